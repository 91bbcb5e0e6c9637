// Behavioural model of the fakeregfile_128x64 macro for simulation only.
// A read and a write of one row at the same edge return X in the written
// bits. X on the write enable or address corrupts the row or the array.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    integer row;

    // write port
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= {64{1'bx}};
        end else if (wen_in !== 1'b0) begin
            for (row = 0; row < 128; row = row + 1) begin
                mem[row] <= {64{1'bx}};
            end
        end
    end

    // read port; a same-edge write to the row makes its written bits unknown
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            if (wen_in === 1'b0) begin
                rdata_out <= mem[raddr_in];
            end else if (wen_in === 1'b1 && waddr_in === raddr_in) begin
                rdata_out <= mem[raddr_in] ^ (wmask_in & {64{1'bx}});
            end else if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
                rdata_out <= mem[raddr_in];
            end else begin
                rdata_out <= {64{1'bx}};
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
