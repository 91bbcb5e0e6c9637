// Three operand slots of one collector in one column
module rf_collector (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [2:0]   load,
    input  wire [191:0] load_data,
    output wire [191:0] slots
);

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            wire       slot_clk;
            reg [63:0] value;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (load[s]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= load_data[64*s +: 64];
            end

            assign slots[64*s +: 64] = value;
        end
    endgenerate

endmodule
