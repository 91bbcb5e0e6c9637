// Reset synchroniser: reset_n clears the first two stages at once and they release it two edges
// after reset_n rises. Two plain stages behind them make the assertion synchronous as well, so
// every register that samples the output sees it change at the same edge.
module reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg meta;
    reg stable;
    reg settle;
    reg settled;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // stable can fall at any time, so settle may go metastable and settled resolves it
    always @(posedge clk) begin
        settle <= ~stable;
        settled <= settle;
    end

    assign reset = settled;

endmodule
