// Two-flop synchroniser with a synchronous reset value
module sync_cell #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (reset) begin
            meta <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
