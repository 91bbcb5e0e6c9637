// Stall counters: bank conflicts and scalar-port conflicts per wave, saturating
module rf_conflict_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         stall,
    input  wire         stall_bank,
    input  wire [2:0]   vector_wave,
    input  wire [2:0]   uniform_wave,
    input  wire [15:0]  clear,
    output wire [255:0] counts
);

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_counter
            wire       counter_clk;
            reg [15:0] value;
            localparam [3:0] INDEX = n;

            wire       count_up = INDEX[3] ? (stall & ~stall_bank & (uniform_wave == INDEX[2:0]))
                                           : (stall & stall_bank & (vector_wave == INDEX[2:0]));

            clock_gate u_cg (
                .clk       (clk),
                .enable    (count_up | clear[n] | reset),
                .scan_en   (scan_en),
                .gated_clk (counter_clk)
            );

            // a clear at the counting edge wins
            always @(posedge counter_clk) begin
                if (reset | clear[n]) begin
                    value <= 16'd0;
                end else if (~&value) begin
                    value <= value + 16'd1;
                end
            end

            assign counts[16*n +: 16] = value;
        end
    endgenerate

endmodule
