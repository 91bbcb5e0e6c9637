// Vector writeback capture at the east edge
module rf_write_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         wb_valid,
    input  wire [255:0] wb_data,
    input  wire [7:0]   wb_mask,
    input  wire [2:0]   wb_wave,
    input  wire [5:0]   wb_reg,
    output reg          write_valid,
    output reg  [3:0]   write_bank,
    output reg  [6:0]   write_row,
    output reg  [7:0]   write_mask,
    output reg  [255:0] write_data
);

    wire       gated_clk;
    wire [1:0] bank_index = wb_reg[1:0] + wb_wave[1:0];

    clock_gate u_cg (
        .clk       (clk),
        .enable    (wb_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge clk) begin
        write_valid <= wb_valid & ~reset;
    end

    always @(posedge gated_clk) begin
        write_bank <= 4'b0001 << bank_index;
        write_row <= {wb_wave, wb_reg[5:2]};
        write_mask <= wb_mask;
        write_data <= wb_data;
    end

endmodule
