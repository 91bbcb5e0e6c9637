// Operand register slice of one column; unused slots leave as 0
module rf_operand_reg (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         transfer,
    input  wire         transfer_collector,
    input  wire [2:0]   transfer_slots,
    input  wire [191:0] collector0,
    input  wire [191:0] collector1,
    output reg  [191:0] operands
);

    wire         operand_clk;
    wire [191:0] chosen = transfer_collector ? collector1 : collector0;
    wire [191:0] slot_mask = {{64{transfer_slots[2]}}, {64{transfer_slots[1]}}, {64{transfer_slots[0]}}};

    clock_gate u_cg (
        .clk       (clk),
        .enable    (transfer),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk) begin
        operands <= chosen & slot_mask;
    end

endmodule
