// Steers bank reads and scalar values of one column into collector slots.
// Each slot takes at most one value per cycle, so the selects are one-hot.
module rf_crossbar (
    input  wire [3:0]   bank_valid,
    input  wire [3:0]   bank_collector,
    input  wire [11:0]  bank_slots,
    input  wire [255:0] bank_data,
    input  wire [2:0]   scalar_valid,
    input  wire         scalar_collector,
    input  wire [95:0]  scalar_data,
    output wire [5:0]   slot_load,
    output wire [383:0] slot_data
);

    genvar c;
    genvar s;
    genvar b;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_collector
            for (s = 0; s < 3; s = s + 1) begin : g_slot
                wire [3:0]  bank_select;
                wire [63:0] bank_term [0:4];
                wire        scalar_select = scalar_valid[s] & ((c == 0) ? ~scalar_collector : scalar_collector);

                assign bank_term[0] = {64{scalar_select}} & {2{scalar_data[32*s +: 32]}};

                for (b = 0; b < 4; b = b + 1) begin : g_bank
                    assign bank_select[b] = bank_valid[b] & ((c == 0) ? ~bank_collector[b] : bank_collector[b])
                                           & bank_slots[3*b + s];
                    assign bank_term[b + 1] = bank_term[b] | ({64{bank_select[b]}} & bank_data[64*b +: 64]);
                end

                assign slot_load[3*c + s] = scalar_select | (|bank_select);
                assign slot_data[64*(3*c + s) +: 64] = bank_term[4];
            end
        end
    endgenerate

endmodule
