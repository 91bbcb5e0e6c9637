// Scalar values of one column, one register per operand slot
module rf_scalar_broadcast (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [2:0]  in_valid,
    input  wire        in_collector,
    input  wire [95:0] in_data,
    output reg  [2:0]  out_valid,
    output reg         out_collector,
    output wire [95:0] out_data
);

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 3'b000;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_collector <= in_collector;
    end

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            wire       slot_clk;
            reg [31:0] value;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (in_valid[s]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= in_data[32*s +: 32];
            end

            assign out_data[32*s +: 32] = value;
        end
    endgenerate

endmodule
