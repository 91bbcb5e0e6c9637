// Scalar writeback: captured with its wave's base, written one cycle later
module rf_scalar_writeback (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [55:0] base,
    input  wire        wb_scalar_valid,
    input  wire [31:0] wb_scalar_data,
    input  wire [2:0]  wb_scalar_wave,
    input  wire [5:0]  wb_scalar_reg,
    output reg         write,
    output wire [7:0]  write_index,
    output reg  [31:0] write_data
);

    reg  [6:0] write_base;
    reg  [5:0] write_reg;
    wire       capture_clk;

    always @(posedge clk) begin
        write <= wb_scalar_valid & ~reset;
    end

    clock_gate u_cg (
        .clk       (clk),
        .enable    (wb_scalar_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        write_base <= base[7*wb_scalar_wave +: 7];
        write_reg <= wb_scalar_reg;
        write_data <= wb_scalar_data;
    end

    assign write_index = {1'b0, write_base} + {2'b00, write_reg};

endmodule
