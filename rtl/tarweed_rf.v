// Tarweed-RF: banked vector and scalar register file of one SIMD. The top holds
// the issue stage, the scalar file with the uniform ALU, the configuration ring
// and writeback capture; the four lane-pair columns hold the banks, collectors
// and operand register slices.
module tarweed_rf #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         issue_valid,
    // reserved issue bits 31:28 and 63:59 and wb_half have no function in this revision
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]  issue_data,
    output wire         issue_ready,
    output wire         operand_valid,
    output wire [767:0] operand_data,
    input  wire         wb_valid,
    input  wire [255:0] wb_data,
    input  wire [7:0]   wb_mask,
    input  wire [2:0]   wb_wave,
    input  wire [5:0]   wb_reg,
    input  wire [1:0]   wb_half,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         wb_scalar_valid,
    input  wire [31:0]  wb_scalar_data,
    input  wire [2:0]   wb_scalar_wave,
    input  wire [5:0]   wb_scalar_reg,
    input  wire         ring_in_valid,
    input  wire [55:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [55:0]  ring_out_data,
    input  wire         scan_en,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // resets: the logic takes its reset one register behind each synchroniser
    wire core_reset_early;
    wire ring_reset_early;
    reg  core_reset;
    reg  ring_reset;

    reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset_early)
    );

    reset_sync u_ring_reset_sync (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset_early)
    );

    always @(posedge clk) begin
        core_reset <= core_reset_early;
    end

    always @(posedge ring_clk) begin
        ring_reset <= ring_reset_early;
    end

    // issue stage and arbitration
    wire [3:0]  bank_valid;
    wire [27:0] bank_row;
    wire [3:0]  bank_collector;
    wire [11:0] bank_slots;
    wire [2:0]  port_scalar;
    wire [2:0]  port_a;
    wire [2:1]  port_b;
    wire [17:0] port_reg;
    wire [2:0]  vector_wave;
    wire [2:0]  uniform_wave;
    wire        scalar_go;
    wire        scalar_collector;
    wire [2:0]  scalar_slots;
    wire [2:0]  scalar_port_map;
    wire        uniform_go;
    wire [3:0]  uniform_op;
    wire        uniform_imm;
    wire [31:0] uniform_imm_value;
    wire [5:0]  uniform_dst;
    wire [1:0]  depart;
    wire [5:0]  depart_slots;
    wire        stall;
    wire        stall_bank;

    rf_issue_stage u_issue (
        .clk               (clk),
        .reset             (core_reset),
        .reset_early       (core_reset_early),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_vector      (issue_data[27:0]),
        .issue_uniform     (issue_data[58:32]),
        .issue_immediate   (issue_data[95:64]),
        .issue_ready       (issue_ready),
        .bank_valid        (bank_valid),
        .bank_row          (bank_row),
        .bank_collector    (bank_collector),
        .bank_slots        (bank_slots),
        .port_scalar       (port_scalar),
        .port_a            (port_a),
        .port_b            (port_b),
        .port_reg          (port_reg),
        .vector_wave       (vector_wave),
        .uniform_wave      (uniform_wave),
        .scalar_go         (scalar_go),
        .scalar_collector  (scalar_collector),
        .scalar_slots      (scalar_slots),
        .scalar_port_map   (scalar_port_map),
        .uniform_go        (uniform_go),
        .uniform_op        (uniform_op),
        .uniform_imm       (uniform_imm),
        .uniform_imm_value (uniform_imm_value),
        .uniform_dst       (uniform_dst),
        .depart            (depart),
        .depart_slots      (depart_slots),
        .stall             (stall),
        .stall_bank        (stall_bank)
    );

    // configuration registers
    wire [55:0]  base;
    wire [255:0] counts;
    wire [7:0]   base_write;
    wire [6:0]   base_write_data;
    wire [15:0]  counter_clear;

    rf_base_table #(
        .SCALAR_ENTRIES (SCALAR_ENTRIES)
    ) u_base (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .write      (base_write),
        .write_data (base_write_data),
        .base       (base)
    );

    rf_conflict_counters u_counters (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .stall        (stall),
        .stall_bank   (stall_bank),
        .vector_wave  (vector_wave),
        .uniform_wave (uniform_wave),
        .clear        (counter_clear),
        .counts       (counts)
    );

    // scalar file and uniform datapath
    wire [23:0] file_index;
    wire [95:0] file_data;
    wire        result_valid;
    wire [7:0]  result_index;
    wire [31:0] result;
    wire        result_write;
    wire [7:0]  result_file_index;
    wire [31:0] result_file_data;
    wire        alu_valid;
    wire [9:0]  alu_op;
    wire [31:0] alu_a;
    wire [31:0] alu_b;
    wire        alu_forward_a;
    wire        alu_forward_b;
    wire [7:0]  alu_dst;
    wire [2:0]  broadcast_valid;
    wire        broadcast_collector;
    wire [95:0] broadcast_data;
    wire        writeback_write;
    wire [7:0]  writeback_index;
    wire [31:0] writeback_data;

    rf_scalar_read #(
        .SCALAR_ENTRIES (SCALAR_ENTRIES)
    ) u_scalar_read (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .base                (base),
        .port_scalar         (port_scalar),
        .port_a              (port_a),
        .port_b              (port_b),
        .port_reg            (port_reg),
        .vector_wave         (vector_wave),
        .uniform_wave        (uniform_wave),
        .scalar_go           (scalar_go),
        .scalar_collector    (scalar_collector),
        .scalar_slots        (scalar_slots),
        .scalar_port_map     (scalar_port_map),
        .uniform_go          (uniform_go),
        .uniform_op          (uniform_op),
        .uniform_imm         (uniform_imm),
        .uniform_imm_value   (uniform_imm_value),
        .uniform_dst         (uniform_dst),
        .file_index          (file_index),
        .file_data           (file_data),
        .result_valid        (result_valid),
        .result_index        (result_index),
        .result              (result),
        .alu_valid           (alu_valid),
        .alu_op              (alu_op),
        .alu_a               (alu_a),
        .alu_b               (alu_b),
        .alu_forward_a       (alu_forward_a),
        .alu_forward_b       (alu_forward_b),
        .alu_dst             (alu_dst),
        .broadcast_valid     (broadcast_valid),
        .broadcast_collector (broadcast_collector),
        .broadcast_data      (broadcast_data)
    );

    rf_uniform_alu #(
        .SCALAR_ENTRIES (SCALAR_ENTRIES)
    ) u_alu (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .alu_valid     (alu_valid),
        .alu_op        (alu_op),
        .alu_a         (alu_a),
        .alu_b         (alu_b),
        .alu_forward_a (alu_forward_a),
        .alu_forward_b (alu_forward_b),
        .alu_dst       (alu_dst),
        .result_valid  (result_valid),
        .result_index  (result_index),
        .result        (result),
        .file_write    (result_write),
        .file_index    (result_file_index),
        .file_data     (result_file_data)
    );

    rf_scalar_writeback u_scalar_writeback (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .base            (base),
        .wb_scalar_valid (wb_scalar_valid),
        .wb_scalar_data  (wb_scalar_data),
        .wb_scalar_wave  (wb_scalar_wave),
        .wb_scalar_reg   (wb_scalar_reg),
        .write           (writeback_write),
        .write_index     (writeback_index),
        .write_data      (writeback_data)
    );

    rf_scalar_file #(
        .SCALAR_ENTRIES (SCALAR_ENTRIES)
    ) u_scalar_file (
        .clk             (clk),
        .scan_en         (scan_en),
        .read_index      (file_index),
        .read_data       (file_data),
        .uniform_write   (result_write),
        .uniform_index   (result_file_index),
        .uniform_data    (result_file_data),
        .writeback_write (writeback_write),
        .writeback_index (writeback_index),
        .writeback_data  (writeback_data)
    );

    // vector writeback, stage 1
    wire         write_valid;
    wire [3:0]   write_bank;
    wire [6:0]   write_row;
    wire [7:0]   write_mask;
    wire [255:0] write_data;

    rf_write_stage u_write (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .wb_valid    (wb_valid),
        .wb_data     (wb_data),
        .wb_mask     (wb_mask),
        .wb_wave     (wb_wave),
        .wb_reg      (wb_reg),
        .write_valid (write_valid),
        .write_bank  (write_bank),
        .write_row   (write_row),
        .write_mask  (write_mask),
        .write_data  (write_data)
    );

    // operand order
    wire       transfer;
    wire       transfer_collector;
    wire [2:0] transfer_slots;

    rf_operand_order u_order (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .depart             (depart),
        .depart_slots       (depart_slots),
        .operand_valid      (operand_valid),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots)
    );

    // lane-pair columns, placed by name in the floorplan
    rf_column u_col0 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .request_valid      (bank_valid),
        .request_row        (bank_row),
        .request_collector  (bank_collector),
        .request_slots      (bank_slots),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_row          (write_row),
        .write_lanes        (write_mask[1:0]),
        .write_data         (write_data[63:0]),
        .scalar_valid       (broadcast_valid),
        .scalar_collector   (broadcast_collector),
        .scalar_data        (broadcast_data),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots),
        .operands           ({operand_data[575:512], operand_data[319:256], operand_data[63:0]})
    );

    rf_column u_col1 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .request_valid      (bank_valid),
        .request_row        (bank_row),
        .request_collector  (bank_collector),
        .request_slots      (bank_slots),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_row          (write_row),
        .write_lanes        (write_mask[3:2]),
        .write_data         (write_data[127:64]),
        .scalar_valid       (broadcast_valid),
        .scalar_collector   (broadcast_collector),
        .scalar_data        (broadcast_data),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots),
        .operands           ({operand_data[639:576], operand_data[383:320], operand_data[127:64]})
    );

    rf_column u_col2 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .request_valid      (bank_valid),
        .request_row        (bank_row),
        .request_collector  (bank_collector),
        .request_slots      (bank_slots),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_row          (write_row),
        .write_lanes        (write_mask[5:4]),
        .write_data         (write_data[191:128]),
        .scalar_valid       (broadcast_valid),
        .scalar_collector   (broadcast_collector),
        .scalar_data        (broadcast_data),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots),
        .operands           ({operand_data[703:640], operand_data[447:384], operand_data[191:128]})
    );

    rf_column u_col3 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .request_valid      (bank_valid),
        .request_row        (bank_row),
        .request_collector  (bank_collector),
        .request_slots      (bank_slots),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_row          (write_row),
        .write_lanes        (write_mask[7:6]),
        .write_data         (write_data[255:192]),
        .scalar_valid       (broadcast_valid),
        .scalar_collector   (broadcast_collector),
        .scalar_data        (broadcast_data),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots),
        .operands           ({operand_data[767:704], operand_data[511:448], operand_data[255:192]})
    );

    // configuration ring
    wire        request;
    wire        request_read;
    wire [7:0]  request_addr;
    wire [6:0]  request_data;
    wire        core_acknowledge;
    wire        core_in_reset;
    wire [15:0] core_read_data;

    rf_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .reset_early      (ring_reset_early),
        .reset            (ring_reset),
        .scan_en          (scan_en),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_out_valid),
        .out_data         (ring_out_data),
        .request          (request),
        .request_read     (request_read),
        .request_addr     (request_addr),
        .request_data     (request_data),
        .core_acknowledge (core_acknowledge),
        .core_in_reset    (core_in_reset),
        .core_read_data   (core_read_data)
    );

    rf_ring_access #(
        .SCALAR_ENTRIES (SCALAR_ENTRIES)
    ) u_ring_access (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .request         (request),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_data    (request_data),
        .acknowledge     (core_acknowledge),
        .in_reset        (core_in_reset),
        .read_data       (core_read_data),
        .base            (base),
        .counts          (counts),
        .base_write      (base_write),
        .base_write_data (base_write_data),
        .counter_clear   (counter_clear)
    );

endmodule
