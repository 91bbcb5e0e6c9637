// Reset synchroniser: asserts at once, releases two edges after reset_n rises
module reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign reset = ~stable;

endmodule
