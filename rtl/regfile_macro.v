// One 128 x 64 register file macro, read and write on the core clock
module regfile_macro (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_row),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
