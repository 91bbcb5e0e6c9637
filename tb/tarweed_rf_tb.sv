// Self-checking testbench of the Tarweed-RF register file
`timescale 1ns/1ps

package tarweed_rf_tb_pkg;

  // failures of the reset edge checks
  int reset_check_faults = 0;

  // Issue words for directed tests, kept in a class so that each builder is compiled once
  class issue_words;
    // a source is -1 (unused), a vector register 0..63, or 64 + a scalar register
    static function bit [95:0] vector_word(int wave, int s0, int s1 = -1, int s2 = -1);
      bit [95:0] word = '0;
      int sources [3];
      sources[0] = s0;
      sources[1] = s1;
      sources[2] = s2;
      word[0] = 1;
      word[3:1] = wave;
      for (int s = 0; s < 3; s++) begin
        if (sources[s] >= 0) begin
          word[4 + 8 * s] = 1;
          word[5 + 8 * s] = sources[s] >= 64;
          word[6 + 8 * s +: 6] = sources[s] % 64;
        end
      end
      return word;
    endfunction

    static function bit [95:0] add_uniform(bit [95:0] word, int wave, int op, int a, int b, int destination);
      word[32] = 1;
      word[35:33] = wave;
      word[39:36] = op;
      word[40] = 0;
      word[46:41] = a;
      word[52:47] = b;
      word[58:53] = destination;
      return word;
    endfunction

    static function bit [95:0] add_uniform_imm(bit [95:0] word, int wave, int op, int a, bit [31:0] value, int destination);
      word[32] = 1;
      word[35:33] = wave;
      word[39:36] = op;
      word[40] = 1;
      word[46:41] = a;
      word[58:53] = destination;
      word[95:64] = value;
      return word;
    endfunction

    static function bit [95:0] uniform_word(int wave, int op, int a, int b, int destination);
      return add_uniform('0, wave, op, a, b, destination);
    endfunction
  endclass

endpackage

module tarweed_rf_tb;
  import tarweed_rf_model_pkg::*;
  import tarweed_rf_tb_pkg::*;

  localparam int SCALAR_ENTRIES = 96;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic issue_valid = 1'b0;
  logic [95:0] issue_data = '0;
  wire issue_ready;
  wire operand_valid;
  wire [767:0] operand_data;
  logic wb_valid = 1'b0;
  logic [255:0] wb_data = '0;
  logic [7:0] wb_mask = '0;
  logic [2:0] wb_wave = '0;
  logic [5:0] wb_reg = '0;
  logic [1:0] wb_half = '0;
  logic wb_scalar_valid = 1'b0;
  logic [31:0] wb_scalar_data = '0;
  logic [2:0] wb_scalar_wave = '0;
  logic [5:0] wb_scalar_reg = '0;
  logic ring_in_valid = 1'b0;
  logic [55:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [55:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tarweed_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .issue_valid(issue_valid),
    .issue_data(issue_data),
    .issue_ready(issue_ready),
    .operand_valid(operand_valid),
    .operand_data(operand_data),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_mask(wb_mask),
    .wb_wave(wb_wave),
    .wb_reg(wb_reg),
    .wb_half(wb_half),
    .wb_scalar_valid(wb_scalar_valid),
    .wb_scalar_data(wb_scalar_data),
    .wb_scalar_wave(wb_scalar_wave),
    .wb_scalar_reg(wb_scalar_reg),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The bench may not look inside the design, so it runs its own copy of the
  // reset synchroniser on each reset pin and checks its edges. The properties
  // below tie each copy to the design's ports, so the copy shows the same
  // edges as core_reset_early and ring_reset_early.
  wire core_reset_copy;
  wire ring_reset_copy;

  reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset_copy)
  );

  reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset_copy)
  );

  reset_edge_check core_reset_edge (
    .clk(clk),
    .reset(core_reset_copy)
  );

  reset_edge_check ring_reset_edge (
    .clk(ring_clk),
    .reset(ring_reset_copy)
  );

  tarweed_rf_model model;
  tarweed_ring_model ring;
  tarweed_random rng;
  tarweed_random ring_rng;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real ring_phase_ns = 3.3;
  bit started = 0;
  int errors = 0;
  int error_limit = 10;
  bit finished = 0;
  int watchdog_ns = 40000;

  // reset requests, applied at the next falling edge of their clock
  logic rst_n_next = 1'b1;
  logic ring_rst_n_next = 1'b1;

  // reset pins as sampled at the last rising edge of their clock
  logic rst_n_sampled = 1'b1;
  logic ring_rst_n_sampled = 1'b1;
  bit reset_seen = 0;
  bit ring_reset_seen = 0;
  logic ready_seen = 1'b0;

  // directed stimulus
  typedef struct packed {
    bit valid;
    bit [7:0] mask;
    bit [2:0] wave;
    bit [5:0] reg_number;
    bit [255:0] data;
    bit scalar_valid;
    bit [2:0] scalar_wave;
    bit [5:0] scalar_register;
    bit [31:0] scalar_data;
  } writeback_t;

  bit [96:0] word_queue [$];
  writeback_t wb_queue [$];

  // random traffic settings
  bit traffic_on = 0;
  bit conflict_free = 0;
  int idle_percent = 0;
  int vector_percent = 80;
  int uniform_percent = 60;
  int source_percent = 80;
  int scalar_percent = 20;
  int imm_percent = 30;
  int empty_percent = 0;
  int same_bank_percent = 20;
  int reuse_percent = 40;
  int far_percent = 5;
  int vector_wb_percent = 60;
  int scalar_wb_percent = 40;
  int wave_count = 8;
  bit [7:0] wave_lock = 8'h00;
  int recent_scalar [$];
  bit [8:0] recent_vector [$];

  // measurement
  bit window_on = 0;
  bit latency_check = 0;
  int window_cycles = 0;
  int window_vector = 0;
  int window_uniform = 0;
  int last_number = -1;
  logic [767:0] last_data = '0;
  bit data_known = 0;
  int core_cycles = 0;
  int transfers = 0;
  int latency_six = 0;

  // rising edges counted from the start, and the time of the latest
  int core_edges = 0;
  int ring_edges = 0;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  // directed words: the edge that took each one, and its operands
  int taken_edge [int];
  rf_word taken_word [int];
  logic [767:0] operands_of [int];
  int last_queued_number = -1;

  // Reset windows under direct check, as edge numbers: F1 and R1 of a core
  // reset, P1 and Q1 of a ring reset; -1 while none is checked
  int watch_f1 = -1;
  int watch_r1 = -1;
  int watch_p1 = -1;
  int watch_q1 = -1;
  bit ring_in_at [16];

  // ring driver
  bit [55:0] ring_send_queue [$];
  int ring_send_ids [$];
  int ring_next_id = 0;
  int ring_reply_id = 0;
  int ring_wire_id = 0;
  bit ring_reply_valid [1024];
  bit [55:0] ring_reply_data [1024];
  int ring_cycles = 0;
  int ring_requests_driven = 0;
  bit ring_stream = 0;
  bit background_done = 1;
  bit agent_busy = 0;
  int agent_kind = 0;
  bit [1:0] agent_op = 0;
  bit [7:0] agent_address = 0;
  bit [31:0] agent_data = 0;
  int agent_posted = 0;
  int agent_done = 0;
  bit [1:0] agent_status = 0;
  int agent_repeats = 0;
  bit [31:0] agent_value = 0;

  // --------------------------------------------------------------------------
  // checks

  function automatic void fail(string text);
    errors++;
    $display("ERROR %t core cycle %0d: %s", $realtime, model == null ? -1 : model.cycle, text);
    if (errors >= error_limit && !finished) begin
      finished = 1;
      $error("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // issue_ready is low in every cycle whose closing edge resets the core logic
  property ready_low_in_reset;
    @(posedge clk) disable iff (!reset_seen || core_cycles < 6)
      (!$past(rst_n, 3) || !$past(rst_n, 4) || !$past(rst_n, 5)) |-> !issue_ready;
  endproperty
  ready_low: assert property (ready_low_in_reset)
    else $error("issue_ready high in a cycle whose edge resets the logic");

  // issue_ready is cleared straight from the synchronised reset, and the
  // logic one edge later. A gate-level run starts from random state, and the
  // copy's plain stages hold the reset only after the second edge, so these
  // checks wait for edge 6.
  property ready_follows_reset;
    @(posedge clk) disable iff (!reset_seen || core_edges < 6) core_reset_copy |=> !issue_ready;
  endproperty
  ready_cleared: assert property (ready_follows_reset)
    else $error("issue_ready high after an edge at which the synchronised core reset was 1");

  property ready_after_reset;
    @(posedge clk) disable iff (!reset_seen || core_edges < 6) $fell(core_reset_copy) |=> issue_ready;
  endproperty
  ready_released: assert property (ready_after_reset)
    else $error("issue_ready low after the synchronised core reset ended");

  property operands_follow_reset;
    @(posedge clk) disable iff (!reset_seen || core_edges < 6) $past(core_reset_copy, 2) |-> !operand_valid;
  endproperty
  operands_cleared: assert property (operands_follow_reset)
    else $error("operand_valid high two edges after the synchronised core reset");

  property ring_follows_reset;
    @(posedge ring_clk) disable iff (!ring_reset_seen || ring_edges < 6) $past(ring_reset_copy, 2) |-> !ring_out_valid;
  endproperty
  ring_cleared: assert property (ring_follows_reset)
    else $error("ring_out_valid high two ring edges after the synchronised ring reset");

  // one word per clock in the conflict-free window
  property word_per_clock;
    @(posedge clk) window_on |-> (issue_valid && issue_ready);
  endproperty
  full_rate: assert property (word_per_clock)
    else $error("a word was not taken in the conflict-free window");

  // issue_ready comes from a register: it holds while the bench changes issue_valid
  property ready_registered;
    @(posedge clk) disable iff (!reset_seen || !rst_n || core_cycles < 4) issue_ready == ready_seen;
  endproperty
  ready_held: assert property (ready_registered)
    else $error("issue_ready changed within a cycle");

  task automatic check_core();
    ready_seen = issue_ready;
    if (model.judge_ready && issue_ready !== model.exp_ready)
      fail($sformatf("issue_ready %b, expected %b", issue_ready, model.exp_ready));
    if (model.data_unknown) data_known = 0;
    if (!model.judge_valid) return;
    if (operand_valid !== model.exp_valid) begin
      fail($sformatf("operand_valid %b, expected %b%s", operand_valid, model.exp_valid,
                     model.exp_op != null ? $sformatf(" (word %0d taken at %0d)", model.exp_op.number, model.exp_op.taken) : ""));
      return;
    end
    if (model.exp_valid) begin
      rf_word op = model.exp_op;
      transfers++;
      if (window_on) window_vector++;
      for (int s = 0; s < 3; s++)
        for (int lane = 0; lane < 8; lane++)
          if (!op.accepts(s, lane, operand_data[256 * s + 32 * lane +: 32]))
            fail($sformatf("word %0d (taken at %0d, data %h) slot %0d lane %0d: %h, expected %h",
                           op.number, op.taken, op.data, s, lane, operand_data[256 * s + 32 * lane +: 32],
                           op.first_value(s, lane)));
      if (taken_edge.exists(op.number)) operands_of[op.number] = operand_data;
      if (op.number <= last_number)
        fail($sformatf("word %0d transferred after word %0d", op.number, last_number));
      last_number = op.number;
      if (op.expect_six) begin
        if (model.cycle - op.taken != 6)
          fail($sformatf("word %0d took %0d cycles without a conflict", op.number, model.cycle - op.taken));
        else
          latency_six++;
      end
      last_data = operand_data;
      data_known = 1;
    end else if (data_known && operand_data !== last_data) begin
      fail("operand_data changed without operand_valid");
    end
  endtask

  // The core reset by edge number. issue_ready is 0 in every cycle that closes
  // at an edge resetting the logic (F1+3 to R1+4) and 1 in the one closing at
  // R1+5. No operands leave from the first reset edge until the first word
  // after the reset, taken at R1+5 at the earliest, has had its six cycles.
  function automatic void check_core_reset_window();
    int closing = core_edges + 1;
    if (watch_f1 < 0) return;
    if (closing >= watch_f1 + 3 && closing <= watch_r1 + 4 && issue_ready !== 1'b0)
      fail($sformatf("issue_ready %b in the cycle closing at edge F1+%0d", issue_ready, closing - watch_f1));
    if (closing == watch_r1 + 5 && issue_ready !== 1'b1)
      fail($sformatf("issue_ready %b in the cycle closing at edge R1+5", issue_ready));
    if (core_edges >= watch_f1 + 3 && core_edges <= watch_r1 + 9 && operand_valid !== 1'b0)
      fail($sformatf("operand_valid %b after edge F1+%0d", operand_valid, core_edges - watch_f1));
  endfunction

  // The ring reset by edge number: the node still passes packets at P1+2,
  // passes none taken at P1+3 to Q1+4, and passes them again from Q1+5.
  function automatic void check_ring_reset_window();
    int last = ring_edges;
    if (watch_p1 < 0) return;
    if (last >= watch_p1 + 3 && last <= watch_q1 + 4 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b after ring edge P1+%0d", ring_out_valid, last - watch_p1));
    if ((last == watch_p1 + 2 || last == watch_q1 + 5) && ring_in_at[last % 16] && ring_out_valid !== 1'b1)
      fail($sformatf("packet taken at ring edge %s was not passed",
                     last == watch_p1 + 2 ? "P1+2" : "Q1+5"));
  endfunction

  // --------------------------------------------------------------------------
  // random stimulus

  function automatic int pick_wave(bit scalar_use);
    int wave = rng.below(wave_count);
    if (scalar_use && wave_lock[wave]) begin
      for (int k = 0; k < 8; k++)
        if (!wave_lock[(wave + k) % 8] && (wave + k) % 8 < wave_count) return (wave + k) % 8;
      return -1;
    end
    return wave;
  endfunction

  function automatic bit [5:0] pick_scalar(int wave);
    int limit;
    if (recent_scalar.size() > 0 && rng.chance(reuse_percent)) begin
      int entry = recent_scalar[rng.below(recent_scalar.size())];
      int reg_number = entry - int'(model.base[wave]);
      if (reg_number >= 0 && reg_number < 64) return reg_number;
    end
    if (rng.chance(far_percent)) return rng.below(64);
    limit = SCALAR_ENTRIES - int'(model.base[wave]);
    if (limit > 64) limit = 64;
    if (limit <= 0) return rng.below(64);
    return rng.below(limit);
  endfunction

  function automatic bit [5:0] pick_vector(int wave, int bank);
    if (bank < 0) begin
      if (recent_vector.size() > 0 && rng.chance(reuse_percent)) begin
        bit [8:0] pair = recent_vector[rng.below(recent_vector.size())];
        if (pair[8:6] == wave) return pair[5:0];
      end
      return rng.below(64);
    end
    return 6'(rng.below(16) * 4 + ((bank - wave + 8) % 4));
  endfunction

  function automatic void remember_scalar(int entry);
    recent_scalar.push_back(entry);
    if (recent_scalar.size() > 8) void'(recent_scalar.pop_front());
  endfunction

  function automatic void remember_vector(int wave, int reg_number);
    recent_vector.push_back({3'(wave), 6'(reg_number)});
    if (recent_vector.size() > 8) void'(recent_vector.pop_front());
  endfunction

  function automatic bit [95:0] random_word();
    bit [95:0] word = rng.wide96();
    int banks [4];
    int scalar_regs [$];
    int ports;
    int wave;
    bit vector_part;
    bit uniform_part;

    // a word with neither part only where the stage empties, see the report
    if (empty_percent > 0 && model.stage.size() == 0 && rng.chance(empty_percent)) begin
      word[0] = 0;
      word[32] = 0;
      return word;
    end

    vector_part = conflict_free || rng.chance(vector_percent);
    uniform_part = conflict_free || rng.chance(uniform_percent);
    if (!vector_part && !uniform_part) vector_part = 1;

    for (int b = 0; b < 4; b++) banks[b] = b;
    for (int b = 3; b > 0; b--) begin
      int other = rng.below(b + 1);
      int keep = banks[b];
      banks[b] = banks[other];
      banks[other] = keep;
    end

    word[0] = vector_part;
    wave = pick_wave(0);
    word[3:1] = wave;
    if (vector_part) begin
      int same_bank = rng.chance(same_bank_percent) ? rng.below(4) : -1;
      for (int s = 0; s < 3; s++) begin
        bit valid = conflict_free || rng.chance(source_percent);
        bit scalar = !wave_lock[wave] && rng.chance(scalar_percent);
        int reg_number;
        if (conflict_free && scalar && scalar_regs.size() >= 1) scalar = 0;
        word[4 + 8 * s] = valid;
        word[5 + 8 * s] = scalar;
        if (scalar) begin
          reg_number = pick_scalar(wave);
          if (valid) scalar_regs.push_back(reg_number);
        end else if (conflict_free) begin
          reg_number = pick_vector(wave, banks[s]);
        end else if (same_bank >= 0) begin
          reg_number = rng.chance(20) ? int'(word[6 +: 6]) : pick_vector(wave, same_bank);
        end else begin
          reg_number = pick_vector(wave, -1);
        end
        word[6 + 8 * s +: 6] = reg_number;
      end
    end

    ports = 0;
    foreach (scalar_regs[i]) begin
      bit seen = 0;
      for (int k = 0; k < i; k++) if (scalar_regs[k] == scalar_regs[i]) seen = 1;
      if (!seen) ports++;
    end

    if (uniform_part) begin
      int uwave = pick_wave(1);
      if (uwave < 0) begin
        uniform_part = 0;
      end else begin
        bit imm = rng.chance(imm_percent);
        if (conflict_free && ports + (imm ? 1 : 2) > 3) imm = 1;
        word[35:33] = uwave;
        word[39:36] = rng.chance(90) ? rng.below(10) : 10 + rng.below(6);
        word[40] = imm;
        word[46:41] = pick_scalar(uwave);
        word[52:47] = pick_scalar(uwave);
        word[58:53] = pick_scalar(uwave);
        if (rng.chance(30)) word[95:64] = rng.below(40);
        remember_scalar(int'(model.base[uwave]) + int'(word[58:53]));
      end
    end
    word[32] = uniform_part;
    if (!vector_part && !uniform_part) begin
      word[0] = 1;
      word[4] = 0;
      word[12] = 0;
      word[20] = 0;
    end
    return word;
  endfunction

  function automatic bit [7:0] random_mask();
    case (rng.below(6))
      0: return 8'hff;
      1: return 8'h00;
      2: return 8'h55;
      default: return rng.next();
    endcase
  endfunction

  task automatic random_writebacks(bit [95:0] word, bit word_presented);
    wb_valid = 0;
    wb_scalar_valid = 0;
    wb_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    wb_mask = rng.next();
    wb_wave = rng.next();
    wb_reg = rng.next();
    wb_scalar_data = rng.next();
    wb_scalar_wave = rng.next();
    wb_scalar_reg = rng.next();

    if (rng.chance(vector_wb_percent)) begin
      for (int attempt = 0; attempt < 6; attempt++) begin
        int wave = rng.below(wave_count);
        int reg_number = rng.below(64);
        if (word_presented && word[0] && rng.chance(25)) begin
          int s = rng.below(3);
          wave = word[3:1];
          reg_number = word[6 + 8 * s +: 6];
        end
        if (!model.vector_busy(wave, reg_number)) begin
          wb_valid = 1;
          wb_wave = wave;
          wb_reg = reg_number;
          wb_mask = random_mask();
          if (wb_mask != 0) remember_vector(wave, reg_number);
          break;
        end
      end
    end

    if (rng.chance(scalar_wb_percent)) begin
      for (int attempt = 0; attempt < 6; attempt++) begin
        int wave = pick_wave(1);
        int reg_number;
        int entry;
        if (wave < 0) break;
        reg_number = pick_scalar(wave);
        entry = int'(model.base[wave]) + reg_number;
        if (!model.scalar_busy[entry]) begin
          wb_scalar_valid = 1;
          wb_scalar_wave = wave;
          wb_scalar_reg = reg_number;
          break;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // core clock domain: check, then drive, then advance the model

  task automatic core_cycle();
    bit taken;
    bit queued = 0;
    check_core();
    check_core_reset_window();
    model.begin_cycle();

    if (rst_n !== rst_n_next) begin
      rst_n = rst_n_next;
      ring.core_reset_change(rst_n, $realtime);
    end

    if (word_queue.size() > 0) begin
      queued = 1;
      issue_valid = word_queue[0][96];
      issue_data = word_queue[0][95:0];
      if (!issue_valid) issue_data = rng.wide96() & {{63{1'b1}}, 1'b0, {31{1'b1}}, 1'b0};
      if (!issue_valid || model.exp_ready) void'(word_queue.pop_front());
    end else if (traffic_on && !rng.chance(idle_percent)) begin
      issue_valid = 1;
      issue_data = random_word();
    end else begin
      issue_valid = 0;
      issue_data = rng.wide96();
    end

    if (wb_queue.size() > 0) begin
      writeback_t item = wb_queue.pop_front();
      wb_valid = item.valid;
      wb_mask = item.mask;
      wb_wave = item.wave;
      wb_reg = item.reg_number;
      wb_data = item.data;
      wb_scalar_valid = item.scalar_valid;
      wb_scalar_wave = item.scalar_wave;
      wb_scalar_reg = item.scalar_register;
      wb_scalar_data = item.scalar_data;
    end else if (traffic_on) begin
      random_writebacks(issue_data, issue_valid);
    end else begin
      wb_valid = 0;
      wb_scalar_valid = 0;
      wb_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      wb_mask = rng.next();
      wb_scalar_data = rng.next();
    end
    wb_half = rng.next();

    taken = issue_valid && model.exp_ready;
    if (window_on) begin
      window_cycles++;
      if (taken && issue_data[32]) window_uniform++;
    end

    model.end_cycle(rst_n_sampled, issue_valid, issue_data, wb_valid, wb_data, wb_mask, wb_wave, wb_reg,
                    wb_scalar_valid, wb_scalar_data, wb_scalar_wave, wb_scalar_reg);
    if (taken && latency_check && model.stage.size() > 0) model.stage[model.stage.size() - 1].expect_six = 1;
    if (taken && queued) begin
      last_queued_number = model.next_number - 1;
      taken_edge[last_queued_number] = core_edges + 1;
      taken_word[last_queued_number] = model.stage[model.stage.size() - 1];
    end
    if (model.reset_seen) reset_seen = 1;
    core_cycles++;
  endtask

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
    core_edges++;
    core_edge_time = $realtime;
  end
  always @(negedge clk) if (started && !finished) core_cycle();

  // --------------------------------------------------------------------------
  // ring clock domain

  task automatic ring_cycle();
    if (!ring.check(ring_out_valid, ring_out_data)) fail(ring.message);
    check_ring_reset_window();
    if (ring_wire_id != 0) begin
      ring_reply_valid[ring_wire_id % 1024] = ring.judge_valid && ring_out_valid === 1'b1;
      ring_reply_data[ring_wire_id % 1024] = ring_out_data;
      ring_reply_id = ring_wire_id;
      ring_wire_id = 0;
    end

    if (ring_rst_n !== ring_rst_n_next) ring_rst_n = ring_rst_n_next;

    if (ring_send_queue.size() > 0) begin
      ring_in_valid = 1;
      ring_in_data = ring_send_queue.pop_front();
      ring_wire_id = ring_send_ids.pop_front();
      if (!ring_in_data[50] && ring_in_data[47:40] == 0) ring_requests_driven++;
    end else if (ring_stream) begin
      // passing traffic for other nodes
      ring_in_valid = 1;
      ring_in_data = {ring_rng.next(), ring_rng.next()};
      if (!ring_in_data[50] && ring_in_data[47:40] == 0) ring_in_data[47:40] = 8'd1 + ring_rng.below(255);
    end else begin
      ring_in_valid = 0;
      ring_in_data = {ring_rng.next(), ring_rng.next()};
    end
    ring_in_at[(ring_edges + 1) % 16] = ring_in_valid;
    ring.step(ring_in_valid, ring_in_data, ring_rst_n_sampled, $realtime);
    if (ring.reset_seen) ring_reset_seen = 1;
    ring_cycles++;
  endtask

  always @(posedge ring_clk) begin
    ring_rst_n_sampled <= ring_rst_n;
    ring_edges++;
    ring_edge_time = $realtime;
  end
  always @(negedge ring_clk) if (started && !finished) ring_cycle();

  function automatic bit [55:0] ring_packet(bit [1:0] op, bit [7:0] address, bit [31:0] data, bit [7:0] hop = 8'd0);
    return {3'b000, 2'b00, 1'b0, op, hop, address, data};
  endfunction

  function automatic void ring_post(bit [55:0] packet);
    ring_next_id++;
    ring_send_queue.push_back(packet);
    ring_send_ids.push_back(ring_next_id);
  endfunction

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_send(input bit [55:0] packet, output bit got, output bit [55:0] reply);
    int id;
    ring_next_id++;
    id = ring_next_id;
    ring_send_queue.push_back(packet);
    ring_send_ids.push_back(id);
    wait (ring_reply_id >= id);
    got = ring_reply_valid[id % 1024];
    reply = ring_reply_data[id % 1024];
  endtask

  // one request, retried while busy or refused, then fetched until it is no longer pending
  task automatic ring_request(input bit [1:0] op, input bit [7:0] address, input bit [31:0] data,
                              output bit [1:0] status, output bit [31:0] value);
    bit got;
    bit [55:0] reply;
    int tries = 0;
    status = 2'd1;
    value = 0;
    forever begin
      ring_send(ring_packet(op, address, data), got, reply);
      if (got && reply[52:51] == 2'd0) break;
      tries++;
      if (tries > 80) begin
        fail($sformatf("ring request %0d to %h never accepted", op, address));
        return;
      end
      ring_wait(1 + ring_rng.below(3));
    end
    tries = 0;
    forever begin
      ring_send(ring_packet(2'd2, address, 32'h0), got, reply);
      if (got && reply[52:51] != 2'd1) break;
      tries++;
      if (tries > 80) begin
        fail($sformatf("ring request %0d to %h never completed", op, address));
        return;
      end
    end
    status = reply[52:51];
    value = reply[31:0];
  endtask

  // All register accesses go through one agent process, so that the request
  // code is compiled once rather than at every call.
  task automatic ring_command(input int kind, input bit [1:0] op, input bit [7:0] address,
                              input bit [31:0] data, output bit [1:0] status, output bit [31:0] value);
    int ticket;
    while (agent_busy) wait (!agent_busy);
    agent_busy = 1;
    agent_kind = kind;
    agent_op = op;
    agent_address = address;
    agent_data = data;
    agent_posted++;
    ticket = agent_posted;
    wait (agent_done >= ticket);
    status = agent_status;
    value = agent_value;
    agent_busy = 0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
    bit [1:0] status;
    ring_command(0, 2'd1, address, 32'h0, status, value);
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
    bit [1:0] status;
    bit [31:0] value;
    ring_command(0, 2'd0, address, data, status, value);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected);
    bit [1:0] status;
    bit [31:0] value;
    ring_command(0, 2'd1, address, 32'h0, status, value);
    if (value !== expected) fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic set_base(input int wave, input int value);
    bit [1:0] status;
    bit [31:0] result;
    ring_command(1, 2'd0, 8'(wave), value, status, result);
  endtask

  // A base pointer may change only while its wave is idle
  initial begin : ring_agent
    int guard;
    int wave;
    wait (started);
    forever begin
      wait (agent_posted > agent_done);
      wave = agent_address % 8;
      if (agent_kind == 1) begin
        guard = 0;
        wave_lock[wave] = 1;
        @(posedge clk);
        while (model.wave_busy(wave) && guard < 200) begin
          @(posedge clk);
          guard++;
        end
        repeat (2) @(posedge clk);
      end
      ring_request(agent_op, agent_address, agent_op == 2'd1 ? ring_rng.next() : agent_data, agent_status, agent_value);
      // A request accepted while the in-reset flag of a short core reset is
      // still crossing can be cancelled after the core has carried it out. The
      // ring model has judged the cancel legal, so the request is repeated.
      for (int again = 0; again < 3 && agent_status == 2'd2 && agent_kind != 2; again++) begin
        agent_repeats++;
        ring_request(agent_op, agent_address, agent_op == 2'd1 ? ring_rng.next() : agent_data, agent_status, agent_value);
      end
      if (agent_status != 2'd0 && agent_kind != 2)
        fail($sformatf("ring request %0d of %h ended with status %0d", agent_op, agent_address, agent_status));
      if (agent_kind == 1) begin
        repeat (2) @(posedge clk);
        if (model.base[wave] != 7'(agent_data))
          fail($sformatf("base %0d is %0d after writing %0d", wave, model.base[wave], agent_data));
        wave_lock[wave] = 0;
      end
      agent_done++;
    end
  end

  // --------------------------------------------------------------------------
  // directed stimulus

  function automatic void issue(bit [95:0] word);
    word_queue.push_back({1'b1, word});
  endfunction

  function automatic void gap(int cycles);
    repeat (cycles) word_queue.push_back('0);
  endfunction

  // Waits until every queued word is taken and returns the last one's number.
  // Queued words always go ahead of random ones, so their numbers run on.
  task automatic queue_drained(output int number);
    wait (word_queue.size() == 0);
    @(posedge clk);
    number = last_queued_number;
  endtask

  task automatic operands_of_word(input int number, output logic [767:0] data);
    int guard = 0;
    while (!operands_of.exists(number) && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    data = 'x;
    if (operands_of.exists(number)) data = operands_of[number];
    else fail($sformatf("no operands seen for word %0d", number));
  endtask

  // a pin change at a point of the clock period: 0 is one picosecond after the
  // rising edge, 1 mid-period, 2 one picosecond before the next rising edge
  function automatic real phase_delay(int phase, real period);
    case (phase)
      0: return 0.001;
      1: return period / 2.0;
      default: return period - 0.001;
    endcase
  endfunction

  task automatic wait_core_edge(int number);
    wait (core_edges >= number);
    if (core_edges != number) fail($sformatf("directed step for edge %0d came at edge %0d", number, core_edges));
  endtask

  task automatic wait_ring_edge(int number);
    wait (ring_edges >= number);
    if (ring_edges != number) fail($sformatf("directed step for ring edge %0d came at edge %0d", number, ring_edges));
  endtask

  task automatic core_pin(int phase, logic level);
    #(core_edge_time + phase_delay(phase, period_ns) - $realtime);
    rst_n = level;
    rst_n_next = level;
    ring.core_reset_change(level, $realtime);
  endtask

  task automatic ring_pin(int phase, logic level);
    #(ring_edge_time + phase_delay(phase, 10.0) - $realtime);
    ring_rst_n = level;
    ring_rst_n_next = level;
  endtask

  function automatic writeback_t no_writeback();
    writeback_t item = '0;
    return item;
  endfunction

  function automatic writeback_t vector_writeback(int wave, int reg_number, bit [7:0] mask);
    writeback_t item = '0;
    item.valid = 1;
    item.wave = wave;
    item.reg_number = reg_number;
    item.mask = mask;
    item.data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    return item;
  endfunction

  function automatic writeback_t scalar_writeback(writeback_t item, int wave, int reg_number, bit [31:0] value);
    item.scalar_valid = 1;
    item.scalar_wave = wave;
    item.scalar_register = reg_number;
    item.scalar_data = value;
    return item;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    int guard = 0;
    @(posedge clk);
    while ((word_queue.size() > 0 || wb_queue.size() > 0 || !model.idle()) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) fail("the core did not drain");
    wait_cycles(2);
  endtask

  task automatic set_traffic(int preset);
    conflict_free = 0;
    idle_percent = 5;
    vector_percent = 80;
    uniform_percent = 60;
    source_percent = 80;
    scalar_percent = 20;
    imm_percent = 30;
    empty_percent = 0;
    same_bank_percent = 20;
    reuse_percent = 40;
    far_percent = 5;
    vector_wb_percent = 60;
    scalar_wb_percent = 40;
    wave_count = 8;
    case (preset)
      1: begin
        // conflict-free workload
        conflict_free = 1;
        idle_percent = 0;
        scalar_percent = 15;
        vector_wb_percent = 100;
        scalar_wb_percent = 100;
        far_percent = 0;
      end
      2: begin
        // bank conflicts in few waves
        same_bank_percent = 60;
        scalar_percent = 10;
        wave_count = 2;
      end
      3: begin
        // scalar ports and uniform chains
        scalar_percent = 50;
        uniform_percent = 90;
        reuse_percent = 60;
        same_bank_percent = 5;
      end
      4: begin
        // out-of-range indices
        far_percent = 40;
        scalar_percent = 40;
        uniform_percent = 80;
      end
      default: ;
    endcase
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    wait_cycles(cycles);
    traffic_on = 0;
  endtask

  // every bank row and scalar entry gets a known value
  task automatic fill();
    for (int key = 0; key < 512; key++) begin
      writeback_t item = vector_writeback(key / 64, key % 64, 8'hff);
      if (key < SCALAR_ENTRIES)
        item = scalar_writeback(item, key / (SCALAR_ENTRIES / 8), key % (SCALAR_ENTRIES / 8), rng.next());
      wb_queue.push_back(item);
    end
    wait_idle();
  endtask

  // The core leaves reset only after the ring node has been reset, so that it
  // never samples an unknown request from the ring at power-on.
  task automatic power_on();
    rst_n_next = 0;
    ring_rst_n_next = 0;
    ring_wait(4);
    wait_cycles(2);
    rst_n_next = 1;
    ring_wait(1);
    ring_rst_n_next = 1;
    wait_cycles(6);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n_next = 0;
    wait_cycles(cycles);
    rst_n_next = 1;
  endtask

  task automatic read_all_counters();
    bit [31:0] value;
    for (int i = 8; i < 24; i++) ring_read(8'(i), value);
  endtask

  task automatic check_bases_default();
    for (int w = 0; w < 8; w++) expect_register(8'(w), w * SCALAR_ENTRIES / 8);
  endtask

  // --------------------------------------------------------------------------
  // tests

  task automatic test_workload();
    bit [31:0] value;
    set_traffic(1);
    latency_check = 1;
    traffic_on = 1;
    wait_cycles(60);
    window_on = 1;
    background_done = 0;
    fork
      begin
        // counters and pointers read while the window runs
        for (int i = 0; i < 6; i++) begin
          ring_read(8'(8 + i), value);
          ring_read(8'(i), value);
        end
        background_done = 1;
      end
    join_none
    wait_cycles(2400);
    window_on = 0;
    traffic_on = 0;
    latency_check = 0;
    wait (background_done);
    wait_idle();
    $display("FIGURE vector_ops_per_cycle %0.3f", real'(window_vector) / real'(window_cycles));
    $display("FIGURE uniform_ops_per_cycle %0.3f", real'(window_uniform) / real'(window_cycles));
    $display("FIGURE window_cycles %0d", window_cycles);
    if (window_cycles < 2000 || window_vector < window_cycles || window_uniform < window_cycles)
      fail($sformatf("window of %0d cycles moved %0d vector and %0d uniform operations",
                     window_cycles, window_vector, window_uniform));
    if (model.stalls != 0) fail($sformatf("%0d stalls in conflict-free traffic", model.stalls));
    read_all_counters();
  endtask

  task automatic test_bank();
    bit [31:0] value;
    // older word waits on one bank, the younger one collects first
    issue(issue_words::vector_word(0, 0, 4, 8));
    issue(issue_words::vector_word(0, 1, 2, 3));
    gap(4);
    // both words in the same bank
    issue(issue_words::vector_word(1, 3, 7, 11));
    issue(issue_words::vector_word(1, 15, 19, 23));
    gap(6);
    // one register named twice shares its read
    issue(issue_words::vector_word(2, 2, 2, 6));
    issue(issue_words::vector_word(2, 6, 6, 6));
    issue(issue_words::vector_word(2, 10, 14, 10));
    gap(6);
    // younger word with a scalar source and a uniform waits for the older one
    issue(issue_words::vector_word(3, 1, 5, 9));
    issue(issue_words::add_uniform(issue_words::vector_word(3, 2, 64 + 3, 0), 3, 0, 1, 2, 5));
    issue(issue_words::vector_word(3, 64 + 5, 3));
    gap(6);
    // a younger word needing nothing leaves with the older one
    issue(issue_words::vector_word(4, 0, 4));
    issue(issue_words::vector_word(4, -1));
    issue(issue_words::uniform_word(4, 1, 0, 1, 7));
    issue(issue_words::vector_word(4, 1, 64 + 7));
    gap(6);
    // partial overlap of banks, in both orders
    issue(issue_words::vector_word(5, 3, 7, 0));
    issue(issue_words::vector_word(5, 11, 1, 2));
    issue(issue_words::vector_word(5, 4, 8, 12));
    issue(issue_words::vector_word(5, 15, 19, 5));
    issue(issue_words::vector_word(6, 0, 1, 2));
    issue(issue_words::vector_word(6, 6, 10, 14));
    gap(8);
    // a run of conflicts keeps issue_ready low
    for (int k = 0; k < 12; k++) issue(issue_words::vector_word(k % 2, (k * 4) % 64, (k * 4 + 16) % 64, (k * 4 + 32) % 64));
    wait_idle();
    read_all_counters();

    set_traffic(2);
    run_traffic(500);
    wait_idle();
    read_all_counters();

    // counters clear on a write, whatever the data
    ring_write(8'h08, 32'hffff_ffff);
    ring_write(8'h09, 32'h0);
    ring_write(8'h11, 32'h1234);
    expect_register(8'h08, 0);
    expect_register(8'h09, 0);
    expect_register(8'h11, 0);

    // counting while the counters are read and cleared
    set_traffic(2);
    traffic_on = 1;
    for (int i = 0; i < 6; i++) ring_read(8'(8 + i % 2), value);
    ring_write(8'h08, 0);
    ring_write(8'h09, 0);
    ring_read(8'h08, value);
    traffic_on = 0;
    wait_idle();
    read_all_counters();
  endtask

  task automatic test_scalar();
    // port conflicts
    issue(issue_words::add_uniform(issue_words::vector_word(0, 64 + 1, 64 + 2, 64 + 3), 0, 0, 4, 5, 6));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 64 + 1, 64 + 2, 0), 0, 0, 4, 32'd17, 7));
    issue(issue_words::add_uniform(issue_words::vector_word(0, 64 + 1, 64 + 2, 0), 0, 1, 4, 5, 8));
    issue(issue_words::add_uniform(issue_words::vector_word(1, 64 + 1, 64 + 1, 64 + 1), 1, 2, 4, 5, 9));
    issue(issue_words::add_uniform(issue_words::vector_word(1, 64 + 1, 64 + 2, 64 + 3), 2, 3, 4, 5, 9));
    issue(issue_words::add_uniform(issue_words::vector_word(1, 64 + 1, 64 + 2, 64 + 3), 2, 3, 4, 5, 9));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(2, 64 + 1, 64 + 2, 64 + 3), 3, 4, 4, 32'd3, 10));
    issue(issue_words::add_uniform(issue_words::vector_word(2, 4, 64 + 2, 64 + 2), 3, 5, 4, 5, 11));
    gap(8);
    wait_idle();
    read_all_counters();

    // uniform results read at distance 1, 2 and 3, without conflicts
    latency_check = 1;
    for (int distance = 1; distance <= 3; distance++) begin
      for (int k = 0; k < 4; k++) begin
        int wave = k % 3;
        issue(issue_words::add_uniform_imm(issue_words::vector_word(wave, 0, 1, 2), wave, 0, 1, 32'h100 * distance + k, 2));
        for (int d = 1; d < distance; d++)
          issue(issue_words::add_uniform_imm(issue_words::vector_word(wave + 3, 3, 4, 5), wave + 3, 1, 0, 32'd5, 4));
        // uniform to uniform, then uniform to vector
        issue(issue_words::add_uniform(issue_words::vector_word(wave, 1, 2, 64 + 0), wave, 0, 2, 2, 3));
        for (int d = 1; d < distance; d++)
          issue(issue_words::add_uniform_imm(issue_words::vector_word(wave + 3, 3, 4, 5), wave + 3, 2, 1, 32'd9, 6));
        issue(issue_words::add_uniform_imm(issue_words::vector_word(wave, 64 + 3, 1, 64 + 2), wave, 6, 3, 32'd1, 7));
      end
    end
    // the same distances counted in cycles, with idle cycles or words without a uniform between
    for (int spacing = 0; spacing < 4; spacing++) begin
      issue(issue_words::add_uniform_imm(issue_words::vector_word(4, 0, 1, 2), 4, 0, 1, 32'h3000 + spacing, 7));
      gap(spacing);
      issue(issue_words::vector_word(4, 64 + 7, 3, 64 + 1));
      issue(issue_words::add_uniform_imm(issue_words::vector_word(5, 0, 1, 2), 5, 1, 2, 32'h11 * spacing, 8));
      for (int k = 0; k < spacing; k++) issue(issue_words::vector_word(6, 0, 1, 2));
      issue(issue_words::add_uniform(issue_words::vector_word(5, 3, 4, 64 + 8), 5, 0, 8, 8, 9));
      issue(issue_words::vector_word(5, 64 + 9, 0, 1));
    end
    // Two results on one entry some cycles apart, then a read of it. Entry 72
    // is register 36 of wave 3, 24 of wave 4, 12 of wave 5 and 0 of wave 6.
    for (int first = 1; first <= 3; first++) begin
      for (int second = 1; second <= 3; second++) begin
        issue(issue_words::add_uniform_imm(issue_words::vector_word(6, 0, 1, 2), 3, 0, 1, 32'h100 * first + second, 36));
        for (int k = 1; k < first; k++)
          issue(issue_words::add_uniform_imm(issue_words::vector_word(6, 0, 1, 2), 6, 4, 2, 32'hff, 3 + k));
        issue(issue_words::add_uniform_imm(issue_words::vector_word(6, 0, 1, 2), 5, 1, 2, 32'h7, 12));
        gap(second - 1);
        issue(issue_words::add_uniform(issue_words::vector_word(4, 64 + 24, 1, 2), 6, 0, 0, 0, 11));
        issue(issue_words::vector_word(6, 64 + 11, 64 + 0, 2));
      end
    end
    // two results on one entry, read at distance 2 and 1
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 0, 1, 2), 0, 0, 1, 32'hAAAA, 9));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 0, 1, 2), 0, 0, 2, 32'hBBBB, 9));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 64 + 9, 1, 2), 0, 0, 9, 32'h1, 10));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 64 + 10, 64 + 9, 2), 0, 0, 9, 32'h2, 9));
    // vector part and uniform part of one word on one entry: old value
    issue(issue_words::add_uniform_imm(issue_words::vector_word(1, 64 + 4, 1, 2), 1, 0, 4, 32'h77, 4));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(1, 64 + 4, 1, 2), 1, 1, 4, 32'h1, 4));
    issue(issue_words::add_uniform_imm(issue_words::vector_word(1, 64 + 4, 1, 2), 1, 4, 4, 32'hF0F0, 4));
    issue(issue_words::vector_word(1, 64 + 4, 0, 1));
    // shared entry between waves: wave 1 register 0 is wave 0 register 12
    issue(issue_words::add_uniform_imm(issue_words::vector_word(0, 0, 1, 2), 0, 0, 0, 32'h5151, 12));
    issue(issue_words::vector_word(1, 64 + 0, 0, 1));
    issue(issue_words::add_uniform(issue_words::vector_word(0, 64 + 12, 1, 2), 1, 0, 0, 0, 1));
    issue(issue_words::vector_word(0, 64 + 13, 0, 1));
    wait_idle();
    latency_check = 0;

    // every opcode with edge values
    for (int op = 0; op < 16; op++) begin
      bit [31:0] values [5];
      values[0] = 32'h8000_0000;
      values[1] = 32'h7fff_ffff;
      values[2] = 32'hffff_fff0;
      values[3] = 32'h0000_0021;
      values[4] = 32'h0000_001f;
      // wave 7 register 63 is out of range and reads 0
      for (int k = 0; k < 5; k++) begin
        issue(issue_words::add_uniform_imm(issue_words::vector_word(2, 0, 1, 2), 7, 0, 63, values[k], 1));
        issue(issue_words::add_uniform_imm(issue_words::vector_word(2, 0, 1, 2), 7, 0, 63, values[(k + 2) % 5], 2));
        issue(issue_words::add_uniform(issue_words::vector_word(2, 0, 1, 2), 7, op, 1, 2, 3));
        issue(issue_words::add_uniform(issue_words::vector_word(2, 0, 1, 2), 7, op, 2, 1, 4));
        issue(issue_words::vector_word(7, 64 + 3, 64 + 4, 64 + 1));
      end
    end
    wait_idle();

    set_traffic(3);
    run_traffic(800);
    wait_idle();
    read_all_counters();

    test_scalar_order();
  endtask

  task automatic test_forward();
    writeback_t item;
    bit [7:0] masks [8];
    masks[0] = 8'h00;
    masks[1] = 8'hff;
    masks[2] = 8'h01;
    masks[3] = 8'h80;
    masks[4] = 8'h55;
    masks[5] = 8'haa;
    masks[6] = 8'h0f;
    masks[7] = 8'hf0;

    // a writeback in the issue cycle and in the cycle before, with every mask
    latency_check = 1;
    for (int k = 0; k < 16; k++) begin
      int wave = k % 8;
      int reg_number = (k * 5) % 64;
      bit [7:0] mask = k < 8 ? masks[k] : rng.next();
      @(posedge clk);
      wb_queue.push_back(vector_writeback(wave, reg_number, mask));
      wb_queue.push_back(vector_writeback(wave, reg_number + 1, ~mask));
      word_queue.push_back('0);
      issue(issue_words::vector_word(wave, reg_number, reg_number + 1, (reg_number + 2) % 64));
      wb_queue.push_back(no_writeback());
      gap(1);
      wait_idle();
    end

    // the same register written in every cycle while it is read
    @(posedge clk);
    for (int k = 0; k < 12; k++) begin
      wb_queue.push_back(vector_writeback(3, 9, rng.next()));
      issue(issue_words::vector_word(3, 9, 9, 10));
    end
    wait_idle();
    latency_check = 0;

    // reads delayed by a bank conflict meet writebacks at the same edge
    for (int k = 0; k < 8; k++) begin
      int wave = k % 4;
      int r0 = (4 - wave) % 4;
      int r1 = r0 + 4 * (1 + k % 3);
      int r2 = r0 + 4 * (5 + k % 4);
      @(posedge clk);
      issue(issue_words::vector_word(wave, r0, r1, r2));
      gap(4);
      wb_queue.push_back(no_writeback());
      wb_queue.push_back(vector_writeback(wave, r1, masks[k]));
      wb_queue.push_back(vector_writeback(wave, r2, ~masks[k]));
      wb_queue.push_back(no_writeback());
      wait_idle();
    end

    // writebacks inside an operation's window: either value is legal
    for (int k = 0; k < 8; k++) begin
      int wave = k % 4;
      int r0 = (4 - wave) % 4;
      @(posedge clk);
      issue(issue_words::vector_word(wave, r0, r0 + 4, r0 + 9));
      gap(3);
      wb_queue.push_back(no_writeback());
      for (int d = 0; d < 5; d++) wb_queue.push_back(vector_writeback(wave, d % 2 ? r0 + 4 : r0 + 9, rng.next()));
      wait_idle();
    end

    // scalar writebacks in the issue cycle and the cycle before
    latency_check = 1;
    for (int k = 0; k < 8; k++) begin
      int wave = k % 8;
      @(posedge clk);
      item = scalar_writeback(no_writeback(), wave, 1, rng.next());
      wb_queue.push_back(item);
      item = scalar_writeback(no_writeback(), wave, 2, rng.next());
      wb_queue.push_back(item);
      word_queue.push_back('0);
      issue(issue_words::add_uniform_imm(issue_words::vector_word(wave, 64 + 1, 64 + 2, 3), wave, 0, 1, 32'd3, 5));
      issue(issue_words::vector_word(wave, 64 + 5, 64 + 2, 64 + 1));
      wait_idle();
    end
    latency_check = 0;

    // A scalar writeback near a uniform result to the same entry. The uniform
    // operation is served one cycle after the queue starts and lands three
    // cycles later, so offsets 2 (a reader's window) and 3 (same edge) are left out.
    for (int k = 0; k < 6; k++) begin
      if (k == 2 || k == 3) continue;
      @(posedge clk);
      issue(issue_words::uniform_word(2, 0, 0, 1, 6));
      issue(issue_words::vector_word(2, 64 + 6, 0, 1));
      gap(6);
      issue(issue_words::vector_word(2, 64 + 6, 0, 1));
      for (int d = 0; d < k; d++) wb_queue.push_back(no_writeback());
      wb_queue.push_back(scalar_writeback(no_writeback(), 2, 6, rng.next()));
      wait_idle();
    end

    set_traffic(0);
    vector_wb_percent = 90;
    scalar_wb_percent = 80;
    reuse_percent = 70;
    run_traffic(800);
    wait_idle();
  endtask

  task automatic test_ring();
    bit got;
    bit [55:0] reply;
    bit [31:0] value;

    // no request yet: fetch answers none; the reserved opcode answers 3
    ring_send(ring_packet(2'd2, 8'h00, 32'h0), got, reply);
    if (!got || reply[52:51] != 2'd3) fail("fetch after the ring reset did not answer none");
    ring_send(ring_packet(2'd3, 8'h05, 32'hdead_beef), got, reply);
    if (!got || reply[52:51] != 2'd3) fail("reserved opcode did not answer 3");

    // read-only and unmapped registers
    expect_register(8'h18, SCALAR_ENTRIES);
    expect_register(8'h19, 0);
    expect_register(8'h7f, 0);
    expect_register(8'hff, 0);
    ring_write(8'h18, 32'h0000_0011);
    expect_register(8'h18, SCALAR_ENTRIES);
    ring_write(8'h20, 32'h5555_5555);
    expect_register(8'h20, 0);

    // base pointers
    check_bases_default();
    for (int w = 0; w < 8; w++) set_base(w, (w * 11 + 5) | (w == 7 ? 32'hffff_ff80 : 0));
    for (int w = 0; w < 8; w++) expect_register(8'(w), (w * 11 + 5) & 8'h7f);

    // counters, with a few conflicts to count
    read_all_counters();
    issue(issue_words::vector_word(0, 0, 4, 8));
    issue(issue_words::vector_word(1, 3, 7, 11));
    issue(issue_words::add_uniform(issue_words::vector_word(2, 64 + 1, 64 + 2, 64 + 3), 3, 0, 1, 2, 3));
    wait_idle();
    for (int i = 8; i < 24; i++) expect_register(8'(i), model.count_hi[i - 8]);
    ring_write(8'h08, 32'h1);
    ring_write(8'h13, 32'h0);
    expect_register(8'h08, 0);
    expect_register(8'h13, 0);
    expect_register(8'h09, model.count_hi[1]);

    // busy answers, pending fetches and back-to-back requests
    ring_post(ring_packet(2'd1, 8'h18, 32'h0));
    ring_post(ring_packet(2'd2, 8'h18, 32'h0));
    ring_post(ring_packet(2'd1, 8'h01, 32'h0));
    ring_post(ring_packet(2'd1, 8'h18, 32'h0));
    wait (ring_reply_id >= ring_next_id);
    if (ring_reply_data[(ring_next_id - 2) % 1024][52:51] != 2'd1) fail("request behind an open one was not busy");
    if (ring_reply_data[(ring_next_id - 1) % 1024][52:51] != 2'd1) fail("fetch right after a request was not pending");
    ring_wait(20);
    ring_send(ring_packet(2'd2, 8'h18, 32'h0), got, reply);
    if (!got || reply[52:51] != 2'd0 || reply[31:0] != SCALAR_ENTRIES) fail("fetch of the last read failed");
    for (int k = 0; k < 6; k++) begin
      ring_send(ring_packet(2'd1, 8'h18, 32'h0), got, reply);
      ring_send(ring_packet(2'd1, 8'h18, 32'h0), got, reply);
      ring_wait(k);
    end
    ring_wait(20);

    // hop counts and answers of other nodes pass through
    for (int k = 0; k < 24; k++) begin
      bit [55:0] packet = {ring_rng.next(), ring_rng.next()};
      if (k < 8) packet[50] = 0;
      if (k < 4) packet[47:40] = k + 1;
      if (k >= 4 && k < 8) packet[47:40] = 8'hff - k;
      if (k >= 8 && k < 12) packet[47:40] = 8'h00;
      if (k >= 8 && k < 12) packet[50] = 1;
      if (!packet[50] && packet[47:40] == 8'd0) packet[47:40] = 8'd1;
      ring_post(packet);
    end
    wait (ring_reply_id >= ring_next_id);
    ring_stream = 1;
    ring_wait(30);
    ring_stream = 0;
    ring_wait(2);

    // scalar traffic through the changed pointers, some near the top
    set_base(6, 90);
    set_base(7, 120);
    set_base(3, 0);
    set_traffic(3);
    background_done = 0;
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          ring_read(8'(ring_rng.below(24)), value);
          ring_stream = 1;
          ring_wait(3);
          ring_stream = 0;
        end
        background_done = 1;
      end
    join_none
    run_traffic(700);
    wait (background_done);
    wait_idle();
    read_all_counters();
    ring_wait(4);
  endtask

  task automatic reset_during_request(int phase, int length);
    int driven_before;
    bit [1:0] status;
    bit [31:0] value;
    int wave = 2 + phase % 4;
    wave_lock[wave] = 1;
    wait_cycles(20);
    driven_before = ring_requests_driven;
    background_done = 0;
    fork
      begin
        ring_command(2, 2'd0, 8'(wave), 32'd70 + phase, status, value);
        background_done = 1;
      end
    join_none
    wait (ring_requests_driven > driven_before);
    // the request is sampled 5 ns after it is driven
    case (phase)
      0: ;
      1: #(5.5);
      2: #(14.0);
      3: #(32.0);
      4: #(50.0);
      default: #(90.0);
    endcase
    core_reset(length);
    wait (background_done);
    wait_cycles(10);
    wave_lock[wave] = 0;
    if (model.base[wave] != wave * SCALAR_ENTRIES / 8) fail("base pointer not at its reset value");
    check_bases_default();
  endtask

  task automatic test_core_reset();
    set_traffic(0);
    vector_wb_percent = 100;
    scalar_wb_percent = 100;
    idle_percent = 0;

    // alone, with nothing in flight
    core_reset(4);
    wait_cycles(10);
    check_bases_default();
    read_all_counters();

    // in mid-traffic, with writebacks around it and words held through it
    for (int k = 0; k < 6; k++) begin
      int length = k == 0 ? 1 : k == 1 ? 2 : 2 + k;
      traffic_on = 1;
      wait_cycles(40 + 7 * k);
      core_reset(length);
      wait_cycles(30);
      traffic_on = 0;
      wait_idle();
    end

    // changed pointers come back to their reset values
    set_base(1, 77);
    set_base(5, 3);
    core_reset(3);
    wait_cycles(8);
    check_bases_default();

    // in every phase of a ring request
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) reset_during_request(phase, phase == 1 ? 1 : 3);
    traffic_on = 0;
    wait_idle();

    // requests while the core is held in reset are refused
    @(posedge clk);
    rst_n_next = 0;
    fork
      begin
        bit got;
        bit [55:0] reply;
        ring_wait(8);
        ring_send(ring_packet(2'd1, 8'h18, 32'h0), got, reply);
        if (!got || reply[52:51] != 2'd2) fail("request during a core reset was not refused");
        ring_send(ring_packet(2'd2, 8'h18, 32'h0), got, reply);
      end
    join
    rst_n_next = 1;
    wait_cycles(20);
    expect_register(8'h18, SCALAR_ENTRIES);

    // a counter written and a one-cycle reset
    set_traffic(2);
    traffic_on = 1;
    wait_cycles(50);
    core_reset(1);
    wait_cycles(50);
    traffic_on = 0;
    wait_idle();
    read_all_counters();
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    ring_rst_n_next = 0;
    ring_wait(cycles);
    ring_rst_n_next = 1;
  endtask

  task automatic test_ring_reset();
    bit got;
    bit [55:0] reply;
    bit [1:0] status;
    bit [31:0] value;

    set_traffic(0);
    traffic_on = 1;

    // alone, with packets passing around it
    ring_stream = 1;
    ring_wait(4);
    ring_reset_pulse(1);
    ring_wait(8);
    ring_stream = 0;
    ring_wait(2);
    ring_send(ring_packet(2'd2, 8'h00, 32'h0), got, reply);
    if (!got || reply[52:51] != 2'd3) fail("fetch after a ring reset did not answer none");
    expect_register(8'h18, SCALAR_ENTRIES);

    // requests in every cycle around the release
    for (int length = 1; length <= 3; length++) begin
      fork
        ring_reset_pulse(length);
      join_none
      for (int k = 0; k < 14; k++) ring_post(ring_packet(k % 3 == 2 ? 2'd2 : 2'd1, 8'h18, 32'h0));
      wait (ring_reply_id >= ring_next_id);
      ring_wait(20);
      expect_register(8'h18, SCALAR_ENTRIES);
    end

    // in every phase of a request; the requests change nothing
    for (int phase = 0; phase < 5; phase++) begin
      int driven_before = ring_requests_driven;
      background_done = 0;
      fork
        begin
          if (phase % 2 == 0) ring_command(2, 2'd1, 8'(8 + phase), 32'h0, status, value);
          else ring_command(2, 2'd0, 8'(phase), int'(model.base[phase]), status, value);
          background_done = 1;
        end
      join_none
      wait (ring_requests_driven > driven_before);
      ring_wait(phase);
      ring_reset_pulse(1 + phase % 2);
      wait (background_done);
      ring_wait(4);
      expect_register(8'h18, SCALAR_ENTRIES);
      check_bases_default();
    end

    traffic_on = 0;
    wait_idle();
    read_all_counters();
  endtask

  task automatic ring_background(int count);
    bit [31:0] value;
    for (int k = 0; k < count && traffic_on; k++) begin
      case (ring_rng.below(8))
        0, 1: ring_read(8'(8 + ring_rng.below(16)), value);
        2: ring_read(8'(ring_rng.below(8)), value);
        3: ring_read(8'(24 + ring_rng.below(232)), value);
        4: ring_write(8'(8 + ring_rng.below(16)), ring_rng.next());
        5: set_base(ring_rng.below(8), ring_rng.chance(50) ? 84 + ring_rng.below(44) : ring_rng.below(96));
        default: begin
          ring_stream = 1;
          ring_wait(2 + ring_rng.below(6));
          ring_stream = 0;
        end
      endcase
    end
  endtask

  task automatic test_random();
    set_traffic(0);
    idle_percent = 8;
    same_bank_percent = 30;
    scalar_percent = 30;
    far_percent = 10;
    empty_percent = 3;
    set_base(7, 90);
    set_base(6, 93);
    traffic_on = 1;
    background_done = 0;
    fork
      begin
        ring_background(40);
        background_done = 1;
      end
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      same_bank_percent = rng.below(70);
      scalar_percent = rng.below(60);
      uniform_percent = 30 + rng.below(70);
      idle_percent = rng.below(30);
      vector_wb_percent = 20 + rng.below(80);
      scalar_wb_percent = 20 + rng.below(80);
      wave_count = 1 + rng.below(8);
      wait_cycles(400);
    end
    traffic_on = 0;
    wait (background_done);
    wait_idle();
    read_all_counters();
  endtask

  // random traffic with core and ring resets at random moments
  task automatic test_stress();
    bit [1:0] status;
    bit [31:0] value;
    set_traffic(0);
    vector_wb_percent = 90;
    scalar_wb_percent = 90;
    empty_percent = 3;
    traffic_on = 1;
    background_done = 0;
    fork
      begin
        while (traffic_on) begin
          ring_command(2, 2'd1, 8'(ring_rng.below(26)), 32'h0, status, value);
          ring_stream = ring_rng.chance(50);
          ring_wait(1 + ring_rng.below(4));
          ring_stream = 0;
        end
        background_done = 1;
      end
    join_none
    for (int k = 0; k < 10; k++) begin
      wait_cycles(100 + rng.below(200));
      same_bank_percent = rng.below(70);
      scalar_percent = rng.below(60);
      idle_percent = rng.below(20);
      case (rng.below(3))
        0: core_reset(1 + rng.below(5));
        1: ring_reset_pulse(1 + rng.below(3));
        default: begin
          core_reset(1 + rng.below(3));
          ring_reset_pulse(1);
        end
      endcase
    end
    wait_cycles(100);
    traffic_on = 0;
    wait (background_done);
    wait_idle();
    read_all_counters();
  endtask

  // rst_n dropped and raised at a chosen phase of the clock period, in vector
  // traffic. Vector registers 0-3 of wave 6 and scalar registers 0-8 of wave 7
  // are kept out of the random traffic and checked directly after the reset.
  task automatic reset_core_at(int fall_phase, int rise_phase, int low_edges);
    bit [31:0] scalar_old [9];
    bit [255:0] vector_old [4];
    bit [31:0] scalar_new [4];
    bit [255:0] vector_new [4];
    bit [31:0] immediate [4];
    writeback_t item;
    int first;
    int last_uniform;
    int t;
    int f1;
    int r1;
    int number;
    logic [767:0] data;

    // known values, entry 84 (register 0 of wave 7) as the uniform operand
    for (int i = 0; i < 9; i++) begin
      scalar_old[i] = i == 0 ? 32'h0 : rng.next();
      item = scalar_writeback(no_writeback(), 7, i, scalar_old[i]);
      if (i < 4) begin
        item.valid = 1;
        item.wave = 6;
        item.reg_number = i;
        item.mask = 8'hff;
        item.data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
        vector_old[i] = item.data;
      end
      wb_queue.push_back(item);
    end
    for (int i = 0; i < 4; i++) begin
      scalar_new[i] = rng.next();
      vector_new[i] = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      immediate[i] = rng.next();
    end
    traffic_on = 1;
    wait_cycles(30);

    // Four uniform operations taken at edges F1-3 to F1, after the stage has
    // drained. Their results land at F1+1 to F1+4, and the last two are dropped.
    gap(8);
    for (int i = 0; i < 4; i++)
      issue(issue_words::add_uniform_imm(issue_words::vector_word(6, 8, 9, 10), 7, 0, 0, immediate[i], 5 + i));
    wait (word_queue.size() == 3);
    t = core_edges + 1;
    f1 = t + 3;
    r1 = f1 + low_edges;
    watch_f1 = f1;
    watch_r1 = r1;

    for (int e = t + 2; e <= r1 + 4; e++) begin
      wait_core_edge(e);
      // writebacks at F1+2 (kept), F1+3 (ignored), R1+4 (ignored), R1+5 (taken)
      if (e == f1 + 1 || e == f1 + 2 || e == r1 + 3 || e == r1 + 4) begin
        int i = e == f1 + 1 ? 0 : e == f1 + 2 ? 1 : e == r1 + 3 ? 2 : 3;
        item = vector_writeback(6, i, 8'hff);
        item.data = vector_new[i];
        wb_queue.push_back(scalar_writeback(item, 7, 1 + i, scalar_new[i]));
      end
      // presented from the cycle closing at F1+3 on, and held until taken
      if (e == f1) last_uniform = last_queued_number;
      if (e == f1 + 2) issue(issue_words::vector_word(6, 8, 9, 10));
      if (e == t + 2) core_pin(fall_phase, 1'b0);
      if (e == r1 - 1) core_pin(rise_phase, 1'b1);
    end
    queue_drained(first);
    if (taken_edge[first] != r1 + 5)
      fail($sformatf("first word after the reset taken at edge R1+%0d", taken_edge[first] - r1));
    for (int i = 0; i < 4; i++)
      if (taken_edge[last_uniform - 3 + i] != t + i)
        fail($sformatf("uniform word %0d taken at edge %0d, planned %0d", i, taken_edge[last_uniform - 3 + i], t + i));
    wait_core_edge(r1 + 12);
    watch_f1 = -1;
    traffic_on = 0;

    // read back
    issue(issue_words::vector_word(6, 0, 1, 2));
    issue(issue_words::vector_word(6, 3));
    issue(issue_words::vector_word(7, 64 + 1, 64 + 2, 64 + 3));
    issue(issue_words::vector_word(7, 64 + 4, 64 + 5, 64 + 6));
    issue(issue_words::vector_word(7, 64 + 7, 64 + 8));
    queue_drained(number);
    number -= 4;
    operands_of_word(number, data);
    if (data[255:0] !== vector_new[0]) fail("vector writeback taken at F1+2 did not complete");
    if (data[511:256] !== vector_old[1]) fail("vector writeback at F1+3 was not ignored");
    if (data[767:512] !== vector_old[2]) fail("vector writeback at R1+4 was not ignored");
    operands_of_word(number + 1, data);
    if (data[255:0] !== vector_new[3]) fail("vector writeback at R1+5 was not taken");
    operands_of_word(number + 2, data);
    if (data[31:0] !== scalar_new[0]) fail("scalar writeback taken at F1+2 did not complete");
    if (data[287:256] !== scalar_old[2]) fail("scalar writeback at F1+3 was not ignored");
    if (data[543:512] !== scalar_old[3]) fail("scalar writeback at R1+4 was not ignored");
    operands_of_word(number + 3, data);
    if (data[31:0] !== scalar_new[3]) fail("scalar writeback at R1+5 was not taken");
    if (data[287:256] !== immediate[0]) fail("uniform result landing at F1+1 was lost");
    if (data[543:512] !== immediate[1]) fail("uniform result landing at F1+2 was lost");
    operands_of_word(number + 4, data);
    if (data[31:0] !== scalar_old[7]) fail("uniform result landing at F1+3 was written");
    if (data[287:256] !== scalar_old[8]) fail("uniform result landing at F1+4 was written");
    wait_idle();
  endtask

  // ring_rst_n dropped and raised at a chosen phase of the ring clock, with
  // packets passing in every cycle and requests at P1+2 and from Q1+5 on
  task automatic reset_ring_at(int fall_phase, int rise_phase, int low_edges);
    int p1;
    int q1;
    int early;
    int refused [2];
    int fetch;
    ring_stream = 1;
    ring_wait(6);
    p1 = ring_edges + 2;
    q1 = p1 + low_edges;
    watch_p1 = p1;
    watch_q1 = q1;
    for (int e = p1 - 1; e <= q1 + 8; e++) begin
      wait_ring_edge(e);
      if (e == p1 + 1) begin
        ring_post(ring_packet(2'd1, 8'h18, 32'h0));
        early = ring_next_id;
      end
      if (e == q1 + 4 || e == q1 + 5) begin
        ring_post(ring_packet(2'd1, 8'h18, 32'h0));
        refused[e - q1 - 4] = ring_next_id;
      end
      if (e == q1 + 8) begin
        ring_post(ring_packet(2'd2, 8'h18, 32'h0));
        fetch = ring_next_id;
      end
      if (e == p1 - 1) ring_pin(fall_phase, 1'b0);
      if (e == q1 - 1) ring_pin(rise_phase, 1'b1);
    end
    wait (ring_reply_id >= fetch);
    watch_p1 = -1;
    ring_stream = 0;
    if (ring_reply_data[early % 1024][52:51] != 2'd2)
      fail($sformatf("request at ring edge P1+2 answered status %0d, expected refused", ring_reply_data[early % 1024][52:51]));
    for (int k = 0; k < 2; k++)
      if (ring_reply_data[refused[k] % 1024][52:51] != 2'd2)
        fail($sformatf("request at ring edge Q1+%0d answered status %0d", 5 + k, ring_reply_data[refused[k] % 1024][52:51]));
    if (ring_reply_data[fetch % 1024][52:51] != 2'd3)
      fail($sformatf("fetch after the ring reset answered status %0d", ring_reply_data[fetch % 1024][52:51]));
    ring_wait(2);
    expect_register(8'h18, SCALAR_ENTRIES);
  endtask

  task automatic test_reset_phase();
    set_traffic(0);
    uniform_percent = 0;
    scalar_percent = 0;
    scalar_wb_percent = 0;
    idle_percent = 0;
    wave_count = 6;
    vector_wb_percent = 80;
    for (int k = 0; k < 9; k++) reset_core_at(k % 3, k / 3, 1 + k % 4);
    traffic_on = 1;
    for (int k = 0; k < 9; k++) reset_ring_at(k % 3, k / 3, 1 + k % 3);
    traffic_on = 0;
    wait_idle();
    read_all_counters();
  endtask

  // A scalar writeback of a uniform operation's destination, presented 1 to 8
  // cycles after the word was taken in cycle a. Without a stall the operation
  // is served at a+1. With the longest stall it waits behind an older word with
  // three sources in bank 0 and then needs a second cycle for its scalar
  // ports, and is served at a+4. The entry is register 0 of wave 5.
  task automatic scalar_order_case(bit longest, int offset);
    bit [31:0] operand = rng.next();
    bit [31:0] immediate = rng.next();
    bit [31:0] written = rng.next();
    bit [31:0] result = operand + immediate;
    bit [31:0] value;
    bit uniform_last;
    string held;
    int number;
    int service;
    logic [767:0] data;
    rf_word word;

    wb_queue.push_back(scalar_writeback(no_writeback(), 5, 0, rng.next()));
    wb_queue.push_back(scalar_writeback(no_writeback(), 5, 1, operand));
    wait_idle();

    if (longest) begin
      issue(issue_words::vector_word(5, 3, 7, 11));
      issue(issue_words::add_uniform_imm(issue_words::vector_word(5, 64 + 2, 64 + 3, 64 + 4), 5, 0, 1, immediate, 0));
    end else begin
      issue(issue_words::add_uniform_imm(issue_words::vector_word(5, 8, 9, 10), 5, 0, 1, immediate, 0));
    end
    // both queues start in the same cycle, and the uniform word is taken in
    // the cycle of the last word queued
    for (int k = 0; k < offset + longest; k++) wb_queue.push_back(no_writeback());
    wb_queue.push_back(scalar_writeback(no_writeback(), 5, 0, written));
    queue_drained(number);
    word = taken_word[number];
    wait_idle();
    service = word.u_cycle - word.taken;
    if (service != (longest ? 4 : 1))
      fail($sformatf("uniform operation served %0d cycles after it was taken, planned %0d", service, longest ? 4 : 1));

    issue(issue_words::vector_word(5, 64 + 0));
    queue_drained(number);
    operands_of_word(number, data);
    value = data[31:0];
    // writes land in edge order, the uniform result winning a shared edge
    uniform_last = offset + 1 <= service + 3;
    held = value === result ? "uniform result" : value === written ? "writeback" : "wrong value";
    $display("scalar order: served at a+%0d, writeback at a+%0d, the entry holds the %s", service, offset, held);
    if (value !== (uniform_last ? result : written))
      fail($sformatf("writeback at a+%0d with the operation served at a+%0d left %h, expected the %s", offset,
                     service, value, uniform_last ? "uniform result" : "writeback"));
    if (offset <= 3 && value !== result)
      fail($sformatf("writeback at a+%0d was not overwritten by the uniform result", offset));
    if (offset >= 7 && value !== written)
      fail($sformatf("writeback at a+%0d was overwritten by the uniform result", offset));
  endtask

  task automatic test_scalar_order();
    for (int longest = 0; longest < 2; longest++)
      for (int offset = 1; offset <= 8; offset++) scalar_order_case(longest, offset);
  endtask

  task automatic test_range();
    // pointers at and around the top of the scalar file
    set_base(0, 95);
    set_base(1, 96);
    set_base(2, 127);
    set_base(3, 60);
    set_base(4, 33);
    for (int k = 0; k < 4; k++) begin
      // results to entries out of range are dropped and never forwarded
      issue(issue_words::uniform_word(0, 0, 0, 0, 1));
      issue(issue_words::vector_word(0, 64 + 1, 64 + 0, 3));
      issue(issue_words::add_uniform_imm(issue_words::vector_word(1, 64 + 0, 1, 2), 1, 0, 0, 32'h1234, 0));
      issue(issue_words::add_uniform(issue_words::vector_word(1, 64 + 0, 64 + 1, 2), 0, 3, 0, 1, 0));
      issue(issue_words::add_uniform_imm(issue_words::vector_word(2, 64 + 63, 1, 2), 2, 0, 5, 32'hffff, 63));
      issue(issue_words::vector_word(0, 64 + 0, 64 + 1, 64 + 63));
      issue(issue_words::add_uniform_imm(issue_words::vector_word(3, 64 + 35, 64 + 36, 1), 3, 0, 35, 32'h42, 36));
      issue(issue_words::vector_word(3, 64 + 35, 64 + 36, 64 + 37));
      gap(2);
    end
    for (int k = 0; k < 8; k++)
      wb_queue.push_back(scalar_writeback(no_writeback(), k % 4, 63 - k, rng.next()));
    wait_idle();
    issue(issue_words::vector_word(0, 64 + 0, 64 + 1, 64 + 2));
    issue(issue_words::vector_word(3, 64 + 35, 64 + 36, 64 + 34));
    issue(issue_words::vector_word(3, 64 + 30, 64 + 20, 64 + 60));
    wait_idle();

    set_traffic(4);
    run_traffic(600);
    wait_idle();

    // many conflicts, operands still in issue order
    set_traffic(2);
    same_bank_percent = 90;
    source_percent = 95;
    idle_percent = 0;
    run_traffic(600);
    wait_idle();
    read_all_counters();

    // The scalar-port counter of wave 2 saturates. Each word stalls once,
    // because its three scalar sources take every port in its first cycle.
    ring_write(8'h12, 32'h0);
    for (int k = 0; k < 66; k++) begin
      wait (word_queue.size() < 200);
      repeat (1000) issue(issue_words::add_uniform(issue_words::vector_word(2, 64 + 0, 64 + 1, 64 + 2), 2, 0, 3, 4, 5));
    end
    wait (word_queue.size() == 0);
    wait_idle();
    expect_register(8'h12, 16'hffff);
    ring_write(8'h12, 32'h0);
    expect_register(8'h12, 0);
  endtask

  // --------------------------------------------------------------------------

  initial begin
    wait (started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (started);
    #(ring_phase_ns);
    forever #(5.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (started);
    #(watchdog_ns * 1.0);
    $error("BENCH FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    // counter saturation takes 131,000 cycles
    if (test_name == "range") watchdog_ns = 250000;
    rng = new(seed * 7919 + test_name.len() * 104729 + test_name[0]);
    ring_rng = new(seed * 31 + 17);
    ring_phase_ns = 1.0 + rng.below(8000) / 1000.0;
    model = new(SCALAR_ENTRIES);
    ring = new(model);
    model.trace = $test$plusargs("trace");
    ring.trace = $test$plusargs("trace");
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    started = 1;
    power_on();
    fill();

    case (test_name)
      "workload": test_workload();
      "bank": test_bank();
      "scalar": test_scalar();
      "forward": test_forward();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "random": test_random();
      "range": test_range();
      "stress": test_stress();
      "reset_phase": test_reset_phase();
      "scalar_order": test_scalar_order();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_idle();
    ring_wait(4);
    $display("cycles %0d ring cycles %0d words %0d transfers %0d stalls %0d six-cycle %0d ring answers %0d accepted %0d busy %0d refused %0d repeated after a cancel %0d",
             core_cycles, ring_cycles, model.words_taken, transfers, model.stalls, latency_six,
             ring.answers, ring.accepted, ring.busy, ring.refused, agent_repeats);
    $display("scalar writebacks 1 to 8 cycles after a uniform operation on their entry was taken: %0d %0d %0d %0d %0d %0d %0d %0d",
             model.writeback_distance[1], model.writeback_distance[2], model.writeback_distance[3],
             model.writeback_distance[4], model.writeback_distance[5], model.writeback_distance[6],
             model.writeback_distance[7], model.writeback_distance[8]);
    errors += reset_check_faults;
    $display("FIGURE cycles %0d", core_cycles);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule

// A reset synchroniser's output is sampled by more than one register, so it
// must change only in the time step of a rising edge of its clock
module reset_edge_check (
  input wire clk,
  input wire reset
);
  realtime last_rise = -1.0;

  always @(posedge clk) last_rise = $realtime;

  always @(reset)
    if ($realtime > 0.0) begin
      assert ($realtime == last_rise)
      else begin
        tarweed_rf_tb_pkg::reset_check_faults++;
        $error("%m: synchronised reset changed to %b at %t, %0.3f ns after the last rising edge of its clock",
               reset, $realtime, $realtime - last_rise);
      end
    end
endmodule
