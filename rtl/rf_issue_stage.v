// Two-word issue stage. Each word is decoded at capture into bank one-hots,
// rows, register equalities and scalar port assignments, so the arbiter works
// from flops. Words leave in order, both may leave in one cycle, and the
// registered ready stays low whenever two words would be held.
module rf_issue_stage (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_early,
    input  wire        scan_en,
    input  wire        issue_valid,
    input  wire [27:0] issue_vector,
    input  wire [26:0] issue_uniform,
    input  wire [31:0] issue_immediate,
    output reg         issue_ready,
    // bank reads
    output wire [3:0]  bank_valid,
    output wire [27:0] bank_row,
    output wire [3:0]  bank_collector,
    output wire [11:0] bank_slots,
    // scalar ports of the older word
    output wire [2:0]  port_scalar,
    output wire [2:0]  port_a,
    output wire [2:1]  port_b,
    output wire [17:0] port_reg,
    output wire [2:0]  vector_wave,
    output wire [2:0]  uniform_wave,
    output wire        scalar_go,
    output wire        scalar_collector,
    output wire [2:0]  scalar_slots,
    output wire [2:0]  scalar_port_map,
    output wire        uniform_go,
    output wire [3:0]  uniform_op,
    output wire        uniform_imm,
    output wire [31:0] uniform_imm_value,
    output wire [5:0]  uniform_dst,
    // completion and stalls
    output wire [1:0]  depart,
    output wire [5:0]  depart_slots,
    output wire        stall,
    output wire        stall_bank
);

    // word layout
    localparam VWAVE  = 0;
    localparam UWAVE  = 3;
    localparam BANK   = 6;
    localparam ROW    = 18;
    localparam EQUAL  = 39;
    localparam FIRST  = 42;
    localparam PMAP   = 45;
    localparam SSLOTS = 48;
    localparam SREG   = 51;
    localparam SLOTS  = 69;
    localparam READS  = 72;
    localparam OP     = 73;
    localparam IMM    = 77;
    localparam IMMV   = 78;
    localparam RA     = 110;
    localparam RB     = 116;
    localparam RDST   = 122;
    localparam COLL   = 128;
    localparam WIDTH  = 129;

    // capture decode
    reg        next_collector;
    wire       take = issue_valid & issue_ready;
    wire       new_vv = issue_vector[0];
    wire [2:0] new_vwave = issue_vector[3:1];
    wire [2:0] new_used = {issue_vector[20], issue_vector[12], issue_vector[4]} & {3{new_vv}};
    wire [2:0] new_kind = {issue_vector[21], issue_vector[13], issue_vector[5]};
    wire [5:0] new_reg0 = issue_vector[11:6];
    wire [5:0] new_reg1 = issue_vector[19:14];
    wire [5:0] new_reg2 = issue_vector[27:22];
    wire [2:0] new_vector = new_used & ~new_kind;
    wire [2:0] new_scalar = new_used & new_kind;
    wire       new_uv = issue_uniform[0];
    wire [2:0] new_equal = {new_reg1 == new_reg2, new_reg0 == new_reg2, new_reg0 == new_reg1};
    wire       share01 = new_scalar[0] & new_equal[0];
    wire       share02 = new_scalar[0] & new_equal[1];
    wire       share12 = new_scalar[1] & new_equal[2];
    wire [2:0] new_first = new_scalar & {~share02 & ~share12, ~share01, 1'b1};
    wire       new_map1 = ~share01;
    wire [1:0] new_map2 = share02 ? 2'd0 : (share12 ? 2'd1 : 2'd2);
    wire [1:0] new_bank0 = new_reg0[1:0] + new_vwave[1:0];
    wire [1:0] new_bank1 = new_reg1[1:0] + new_vwave[1:0];
    wire [1:0] new_bank2 = new_reg2[1:0] + new_vwave[1:0];

    wire [WIDTH-1:0] new_word = {
        next_collector,
        issue_uniform[26:21],
        issue_uniform[20:15],
        issue_uniform[14:9],
        issue_immediate,
        issue_uniform[8],
        issue_uniform[7:4],
        |new_used,
        new_used,
        new_reg2, new_reg1, new_reg0,
        new_scalar,
        new_map2, new_map1,
        new_first,
        new_equal,
        new_vwave, new_reg2[5:2], new_vwave, new_reg1[5:2], new_vwave, new_reg0[5:2],
        4'b0001 << new_bank2, 4'b0001 << new_bank1, 4'b0001 << new_bank0,
        issue_uniform[3:1],
        new_vwave
    };

    // stage words: static part and pending state
    reg [WIDTH-1:0] older;
    reg [WIDTH-1:0] younger;
    reg             older_valid;
    reg [2:0]       older_vector_pending;
    reg             older_scalar_pending;
    reg             older_uniform_pending;
    reg             older_departure_pending;
    reg             younger_valid;
    reg [2:0]       younger_vector_pending;
    reg             younger_scalar_pending;
    reg             younger_uniform_pending;
    reg             younger_departure_pending;

    wire [2:0] older_vector_left;
    wire [2:0] younger_vector_left;
    wire       older_leaves;
    wire       younger_leaves;
    wire       older_departs;
    wire       younger_departs;

    rf_arbiter u_arbiter (
        .older_valid               (older_valid),
        .older_vector_pending      (older_vector_pending),
        .older_scalar_pending      (older_scalar_pending),
        .older_uniform_pending     (older_uniform_pending),
        .older_departure_pending   (older_departure_pending),
        .older_bank                (older[BANK +: 12]),
        .older_row                 (older[ROW +: 21]),
        .older_equal               (older[EQUAL +: 3]),
        .older_first               (older[FIRST +: 3]),
        .older_imm                 (older[IMM]),
        .older_has_reads           (older[READS]),
        .older_collector           (older[COLL]),
        .younger_valid             (younger_valid),
        .younger_vector_pending    (younger_vector_pending),
        .younger_scalar_pending    (younger_scalar_pending),
        .younger_uniform_pending   (younger_uniform_pending),
        .younger_departure_pending (younger_departure_pending),
        .younger_bank              (younger[BANK +: 12]),
        .younger_row               (younger[ROW +: 21]),
        .younger_equal             (younger[EQUAL +: 3]),
        .younger_has_reads         (younger[READS]),
        .younger_collector         (younger[COLL]),
        .older_vector_left         (older_vector_left),
        .younger_vector_left       (younger_vector_left),
        .older_leaves              (older_leaves),
        .younger_leaves            (younger_leaves),
        .older_departs             (older_departs),
        .younger_departs           (younger_departs),
        .stall                     (stall),
        .stall_bank                (stall_bank),
        .bank_valid                (bank_valid),
        .bank_row                  (bank_row),
        .bank_collector            (bank_collector),
        .bank_slots                (bank_slots),
        .scalar_go                 (scalar_go),
        .uniform_go                (uniform_go),
        .port_scalar               (port_scalar),
        .port_a                    (port_a),
        .port_b                    (port_b)
    );

    // shift
    wire older_stays = older_valid & ~older_leaves;
    wire younger_stays = younger_valid & ~younger_leaves;
    wire new_to_older = take & ~older_stays & ~younger_stays;
    wire new_to_younger = take & (older_stays | younger_stays);
    wire older_load = ~older_stays & (younger_stays | take);
    wire older_clk;
    wire younger_clk;

    clock_gate u_cg_older (
        .clk       (clk),
        .enable    (older_load),
        .scan_en   (scan_en),
        .gated_clk (older_clk)
    );

    clock_gate u_cg_younger (
        .clk       (clk),
        .enable    (new_to_younger),
        .scan_en   (scan_en),
        .gated_clk (younger_clk)
    );

    always @(posedge older_clk) begin
        older <= younger_stays ? younger : new_word;
    end

    always @(posedge younger_clk) begin
        younger <= new_word;
    end

    always @(posedge clk) begin
        if (reset) begin
            older_valid <= 1'b0;
            older_vector_pending <= 3'b000;
            older_scalar_pending <= 1'b0;
            older_uniform_pending <= 1'b0;
            older_departure_pending <= 1'b0;
        end else if (older_stays) begin
            older_vector_pending <= older_vector_left;
            older_scalar_pending <= 1'b0;
            older_uniform_pending <= older_uniform_pending & ~uniform_go;
            older_departure_pending <= older_departure_pending & ~older_departs;
        end else if (younger_stays) begin
            older_valid <= 1'b1;
            older_vector_pending <= younger_vector_left;
            older_scalar_pending <= younger_scalar_pending;
            older_uniform_pending <= younger_uniform_pending;
            older_departure_pending <= younger_departure_pending & ~younger_departs;
        end else begin
            older_valid <= new_to_older;
            older_vector_pending <= new_vector & {3{new_to_older}};
            older_scalar_pending <= (|new_scalar) & new_to_older;
            older_uniform_pending <= new_uv & new_to_older;
            older_departure_pending <= new_vv & new_to_older;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            younger_valid <= 1'b0;
            younger_vector_pending <= 3'b000;
            younger_scalar_pending <= 1'b0;
            younger_uniform_pending <= 1'b0;
            younger_departure_pending <= 1'b0;
        end else if (older_stays & younger_stays) begin
            younger_vector_pending <= younger_vector_left;
            younger_departure_pending <= younger_departure_pending & ~younger_departs;
        end else begin
            younger_valid <= new_to_younger;
            younger_vector_pending <= new_vector & {3{new_to_younger}};
            younger_scalar_pending <= (|new_scalar) & new_to_younger;
            younger_uniform_pending <= new_uv & new_to_younger;
            younger_departure_pending <= new_vv & new_to_younger;
        end
    end

    // vector operations alternate between the two collectors
    always @(posedge clk) begin
        if (reset) begin
            next_collector <= 1'b0;
        end else if (take & new_vv) begin
            next_collector <= ~next_collector;
        end
    end

    // ready: at most one word held next cycle; cleared straight from the synchroniser
    always @(posedge clk) begin
        if (reset_early) begin
            issue_ready <= 1'b0;
        end else begin
            issue_ready <= ~(older_stays & younger_stays) & ~((older_stays | younger_stays) & take);
        end
    end

    // outputs
    assign port_reg[5:0] = port_scalar[0] ? older[SREG +: 6] : older[RA +: 6];
    assign port_reg[11:6] = port_scalar[1] ? older[SREG + 6 +: 6] : (port_a[1] ? older[RA +: 6] : older[RB +: 6]);
    assign port_reg[17:12] = port_scalar[2] ? older[SREG + 12 +: 6] : (port_a[2] ? older[RA +: 6] : older[RB +: 6]);
    assign vector_wave = older[VWAVE +: 3];
    assign uniform_wave = older[UWAVE +: 3];
    assign scalar_collector = older[COLL];
    assign scalar_slots = older[SSLOTS +: 3];
    assign scalar_port_map = older[PMAP +: 3];
    assign uniform_op = older[OP +: 4];
    assign uniform_imm = older[IMM];
    assign uniform_imm_value = older[IMMV +: 32];
    assign uniform_dst = older[RDST +: 6];

    assign depart[0] = (older_departs & ~older[COLL]) | (younger_departs & ~younger[COLL]);
    assign depart[1] = (older_departs & older[COLL]) | (younger_departs & younger[COLL]);
    assign depart_slots[2:0] = (older_departs & ~older[COLL]) ? older[SLOTS +: 3] : younger[SLOTS +: 3];
    assign depart_slots[5:3] = (older_departs & older[COLL]) ? older[SLOTS +: 3] : younger[SLOTS +: 3];

endmodule
