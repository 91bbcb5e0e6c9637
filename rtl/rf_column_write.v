// Write stages 2 and 3 of one column: macro write port and forwarding hold
module rf_column_write (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        stage1_valid,
    input  wire [3:0]  stage1_bank,
    input  wire [6:0]  stage1_row,
    input  wire [1:0]  stage1_lanes,
    input  wire [63:0] stage1_data,
    output reg         stage2_valid,
    output reg  [3:0]  stage2_bank,
    output reg  [6:0]  stage2_row,
    output reg  [63:0] stage2_data,
    output wire [63:0] stage2_bit_mask,
    output wire [3:0]  macro_write_enable,
    output reg  [63:0] stage3_data,
    output reg  [3:0]  stage3_halves
);

    // one enable per 16-bit half lane: {lane 1 high, lane 1 low, lane 0 high, lane 0 low}
    reg  [3:0] stage2_halves;
    wire       stage2_clk;
    wire       stage3_clk;

    clock_gate u_cg_stage2 (
        .clk       (clk),
        .enable    (stage1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    clock_gate u_cg_stage3 (
        .clk       (clk),
        .enable    (stage2_valid),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    // a taken writeback always drains, so stages 2 and 3 ignore the core reset
    always @(posedge clk) begin
        stage2_valid <= stage1_valid;
    end

    always @(posedge stage2_clk) begin
        stage2_bank <= stage1_bank;
        stage2_row <= stage1_row;
        stage2_data <= stage1_data;
        stage2_halves[0] <= stage1_lanes[0];
        stage2_halves[1] <= stage1_lanes[0];
        stage2_halves[2] <= stage1_lanes[1];
        stage2_halves[3] <= stage1_lanes[1];
    end

    always @(posedge stage3_clk) begin
        stage3_data <= stage2_data;
        stage3_halves <= stage2_halves;
    end

    assign stage2_bit_mask = {{16{stage2_halves[3]}}, {16{stage2_halves[2]}},
                              {16{stage2_halves[1]}}, {16{stage2_halves[0]}}};
    assign macro_write_enable = stage2_bank & {4{stage2_valid & ~scan_en}};

endmodule
