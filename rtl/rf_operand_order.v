// Operand transfer order. A vector operation's completion (its collector and
// used slots) is delayed to match the read pipeline and then marks the
// collector complete; the collectors are drained strictly alternately,
// which is issue order.
module rf_operand_order (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire [1:0] depart,
    input  wire [5:0] depart_slots,
    output reg        operand_valid,
    output wire       transfer,
    output wire       transfer_collector,
    output wire [2:0] transfer_slots
);

    reg [1:0] delay_valid [0:2];
    reg [5:0] delay_slots [0:2];
    reg [1:0] complete;
    reg [5:0] complete_slots;
    reg       next;

    always @(posedge clk) begin
        if (reset) begin
            delay_valid[0] <= 2'b00;
            delay_valid[1] <= 2'b00;
            delay_valid[2] <= 2'b00;
        end else begin
            delay_valid[0] <= depart;
            delay_valid[1] <= delay_valid[0];
            delay_valid[2] <= delay_valid[1];
        end
    end

    always @(posedge clk) begin
        delay_slots[0] <= depart_slots;
        delay_slots[1] <= delay_slots[0];
        delay_slots[2] <= delay_slots[1];
    end

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_collector
            wire slots_clk;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (delay_valid[2][c]),
                .scan_en   (scan_en),
                .gated_clk (slots_clk)
            );

            always @(posedge slots_clk) begin
                complete_slots[3*c +: 3] <= delay_slots[2][3*c +: 3];
            end
        end
    endgenerate

    // nothing is transferred at an edge that resets the logic, so the operand
    // register keeps the last transfer's value through a reset
    assign transfer = ~reset & (next ? complete[1] : complete[0]);
    assign transfer_collector = next;
    assign transfer_slots = next ? complete_slots[5:3] : complete_slots[2:0];

    // a new owner completing at the drain edge keeps its flag
    always @(posedge clk) begin
        if (reset) begin
            complete <= 2'b00;
            next <= 1'b0;
            operand_valid <= 1'b0;
        end else begin
            complete <= delay_valid[2] | (complete & ~({next, ~next} & {2{transfer}}));
            next <= next ^ transfer;
            operand_valid <= transfer;
        end
    end

endmodule
