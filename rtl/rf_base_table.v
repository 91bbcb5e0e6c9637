// Scalar base pointers of the eight waves
module rf_base_table #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [7:0]  write,
    input  wire [6:0]  write_data,
    output wire [55:0] base
);

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_wave
            localparam integer RESET_BASE = (w * SCALAR_ENTRIES) / 8;

            wire      base_clk;
            reg [6:0] value;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (write[w] | reset),
                .scan_en   (scan_en),
                .gated_clk (base_clk)
            );

            always @(posedge base_clk) begin
                if (reset) begin
                    value <= RESET_BASE[6:0];
                end else begin
                    value <= write_data;
                end
            end

            assign base[7*w +: 7] = value;
        end
    endgenerate

endmodule
