// Uniform ALU and its result register
module rf_uniform_alu #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        alu_valid,
    input  wire [9:0]  alu_op,
    input  wire [31:0] alu_a,
    input  wire [31:0] alu_b,
    input  wire        alu_forward_a,
    input  wire        alu_forward_b,
    input  wire [7:0]  alu_dst,
    output reg         result_valid,
    output reg  [7:0]  result_index,
    output reg  [31:0] result,
    output wire        file_write,
    output reg  [7:0]  file_index,
    output reg  [31:0] file_data
);

    // operands, with the previous result forwarded
    wire [31:0] a = alu_forward_a ? result : alu_a;
    wire [31:0] b = alu_forward_b ? result : alu_b;

    wire [31:0] sum = a + b;
    wire [32:0] difference = {1'b0, a} - {1'b0, b};
    wire        less_unsigned = difference[32];
    wire        less_signed = (a[31] ^ b[31]) ? a[31] : difference[31];

    // one right shifter for all three shifts; a left shift reverses its input and output
    wire [31:0] a_reversed;
    wire [31:0] shift_right;
    wire [31:0] shift_left;
    wire [31:0] shift_fill = {32{alu_op[7] & a[31]}} & ~(32'hffff_ffff >> b[4:0]);
    wire [31:0] shift_in = alu_op[5] ? a_reversed : a;

    assign shift_right = (shift_in >> b[4:0]) | shift_fill;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_reverse
            assign a_reversed[i] = a[31 - i];
            assign shift_left[i] = shift_right[31 - i];
        end
    endgenerate

    wire [31:0] value = ({32{alu_op[0]}} & sum)
                      | ({32{alu_op[1]}} & difference[31:0])
                      | ({32{alu_op[2]}} & (a & b))
                      | ({32{alu_op[3]}} & (a | b))
                      | ({32{alu_op[4]}} & (a ^ b))
                      | ({32{alu_op[5]}} & shift_left)
                      | ({32{alu_op[6] | alu_op[7]}} & shift_right)
                      | {31'd0, alu_op[8] & less_signed}
                      | {31'd0, alu_op[9] & less_unsigned};

    wire in_range = {24'd0, alu_dst} < SCALAR_ENTRIES;
    wire result_clk;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= alu_valid & in_range;
        end
    end

    clock_gate u_cg (
        .clk       (clk),
        .enable    (alu_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // the file takes its own copy, which keeps its 96 loads off the forwarding loop
    always @(posedge result_clk) begin
        result <= value;
        result_index <= alu_dst;
        file_data <= value;
        file_index <= alu_dst;
    end

    // a write that falls on an edge that resets the logic is dropped
    assign file_write = result_valid & ~reset;

endmodule
