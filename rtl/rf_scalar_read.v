// Scalar read pipeline: index sums in the service cycle, file read with
// forwarding in the next, and the values for the vector slots and the uniform
// operands in the one after. Results of the two uniform operations ahead are
// taken from the ALU pipeline (distance 2 at the file read, distance 1 after).
module rf_scalar_read #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    // service cycle
    input  wire [55:0] base,
    input  wire [2:0]  port_scalar,
    input  wire [2:0]  port_a,
    input  wire [2:1]  port_b,
    input  wire [17:0] port_reg,
    input  wire [2:0]  vector_wave,
    input  wire [2:0]  uniform_wave,
    input  wire        scalar_go,
    input  wire        scalar_collector,
    input  wire [2:0]  scalar_slots,
    input  wire [2:0]  scalar_port_map,
    input  wire        uniform_go,
    input  wire [3:0]  uniform_op,
    input  wire        uniform_imm,
    input  wire [31:0] uniform_imm_value,
    input  wire [5:0]  uniform_dst,
    // scalar file
    output wire [23:0] file_index,
    input  wire [95:0] file_data,
    // uniform result register
    input  wire        result_valid,
    input  wire [7:0]  result_index,
    input  wire [31:0] result,
    // uniform operands
    output reg         alu_valid,
    output reg  [9:0]  alu_op,
    output reg  [31:0] alu_a,
    output reg  [31:0] alu_b,
    output reg         alu_forward_a,
    output reg         alu_forward_b,
    output reg  [7:0]  alu_dst,
    // vector slots
    output wire [2:0]  broadcast_valid,
    output wire        broadcast_collector,
    output wire [95:0] broadcast_data
);

    // index sums
    wire [6:0] vector_base = base[7*vector_wave +: 7];
    wire [6:0] uniform_base = base[7*uniform_wave +: 7];

    reg  [7:0] index [0:2];
    reg        scalar1_valid;
    reg        scalar1_collector;
    reg  [2:0] scalar1_slots;
    reg  [2:0] scalar1_map;
    reg  [2:0] scalar1_ports;
    reg        uniform1_valid;
    reg  [3:0] uniform1_op;
    reg        uniform1_imm;
    reg [31:0] uniform1_imm_value;
    reg  [2:0] uniform1_port_a;
    reg  [2:1] uniform1_port_b;
    reg  [7:0] uniform1_dst;
    wire       uniform1_clk;

    always @(posedge clk) begin
        if (reset) begin
            scalar1_valid <= 1'b0;
            uniform1_valid <= 1'b0;
        end else begin
            scalar1_valid <= scalar_go;
            uniform1_valid <= uniform_go;
        end
    end

    always @(posedge clk) begin
        index[0] <= {1'b0, port_scalar[0] ? vector_base : uniform_base} + {2'b00, port_reg[5:0]};
        index[1] <= {1'b0, port_scalar[1] ? vector_base : uniform_base} + {2'b00, port_reg[11:6]};
        index[2] <= {1'b0, port_scalar[2] ? vector_base : uniform_base} + {2'b00, port_reg[17:12]};
        scalar1_collector <= scalar_collector;
        scalar1_slots <= scalar_slots;
        scalar1_map <= scalar_port_map;
        scalar1_ports <= port_scalar;
    end

    clock_gate u_cg_uniform1 (
        .clk       (clk),
        .enable    (uniform_go),
        .scan_en   (scan_en),
        .gated_clk (uniform1_clk)
    );

    always @(posedge uniform1_clk) begin
        uniform1_op <= uniform_op;
        uniform1_imm <= uniform_imm;
        uniform1_imm_value <= uniform_imm_value;
        uniform1_port_a <= port_a;
        uniform1_port_b <= port_b;
        uniform1_dst <= {1'b0, uniform_base} + {2'b00, uniform_dst};
    end

    // file read and forwarding
    wire [31:0] value [0:2];
    wire [2:0]  near_hit;
    wire        alu_dst_in_range = {24'd0, alu_dst} < SCALAR_ENTRIES;

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : g_port
            wire far_hit = result_valid & (index[p] == result_index);

            assign file_index[8*p +: 8] = index[p];
            assign value[p] = far_hit ? result : file_data[32*p +: 32];
            assign near_hit[p] = alu_valid & alu_dst_in_range & (index[p] == alu_dst);
        end
    endgenerate

    wire [31:0] value_a = ({32{uniform1_port_a[0]}} & value[0])
                        | ({32{uniform1_port_a[1]}} & value[1])
                        | ({32{uniform1_port_a[2]}} & value[2]);
    wire [31:0] value_b = ({32{uniform1_port_b[1]}} & value[1])
                        | ({32{uniform1_port_b[2]}} & value[2]);

    // scalar source stage
    wire [31:0] port_value [0:2];
    reg  [2:0] port_near;
    reg        scalar2_valid;
    reg        scalar2_collector;
    reg  [2:0] scalar2_slots;
    reg  [2:0] scalar2_map;

    generate
        for (p = 0; p < 3; p = p + 1) begin : g_port_value
            wire       port_clk;
            reg [31:0] held;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (scalar1_valid & scalar1_ports[p]),
                .scan_en   (scan_en),
                .gated_clk (port_clk)
            );

            always @(posedge port_clk) begin
                held <= value[p];
            end

            assign port_value[p] = held;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            scalar2_valid <= 1'b0;
        end else begin
            scalar2_valid <= scalar1_valid;
        end
    end

    always @(posedge clk) begin
        port_near <= near_hit;
        scalar2_collector <= scalar1_collector;
        scalar2_slots <= scalar1_slots;
        scalar2_map <= scalar1_map;
    end

    // uniform operand stage
    wire uniform2_clk;

    always @(posedge clk) begin
        if (reset) begin
            alu_valid <= 1'b0;
        end else begin
            alu_valid <= uniform1_valid;
        end
    end

    clock_gate u_cg_uniform2 (
        .clk       (clk),
        .enable    (uniform1_valid),
        .scan_en   (scan_en),
        .gated_clk (uniform2_clk)
    );

    always @(posedge uniform2_clk) begin
        alu_op <= 10'd1 << uniform1_op;
        alu_a <= value_a;
        alu_b <= uniform1_imm ? uniform1_imm_value : value_b;
        alu_forward_a <= |(uniform1_port_a & near_hit);
        alu_forward_b <= |(uniform1_port_b & near_hit[2:1]);
        alu_dst <= uniform1_dst;
    end

    // vector slot values, with the result of the operation one ahead; slot 0 always
    // reads port 0, slot 1 port 0 or 1
    wire [31:0] slot_stored [0:2];
    wire [2:0]  slot_near;

    assign slot_stored[0] = port_value[0];
    assign slot_near[0] = port_near[0];
    assign slot_stored[1] = scalar2_map[0] ? port_value[1] : port_value[0];
    assign slot_near[1] = scalar2_map[0] ? port_near[1] : port_near[0];
    assign slot_stored[2] = scalar2_map[2] ? port_value[2] : (scalar2_map[1] ? port_value[1] : port_value[0]);
    assign slot_near[2] = scalar2_map[2] ? port_near[2] : (scalar2_map[1] ? port_near[1] : port_near[0]);

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            assign broadcast_valid[s] = scalar2_valid & scalar2_slots[s];
            assign broadcast_data[32*s +: 32] = slot_near[s] ? result : slot_stored[s];
        end
    endgenerate

    assign broadcast_collector = scalar2_collector;

endmodule
