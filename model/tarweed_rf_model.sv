// Cycle model of the Tarweed-RF register file and its ring node
package tarweed_rf_model_pkg;

  localparam int RING_NONE = 0;
  localparam int RING_OPEN = 1;
  localparam int RING_DONE = 2;
  localparam int RING_CANCELLED = 3;

  // Random numbers of our own, so that a seed gives the same run in every simulator
  class tarweed_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
      if (state == 0) state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [95:0] wide96();
      return {next(), next(), next()};
    endfunction
  endclass

  function automatic bit [31:0] uniform_result(bit [3:0] op, bit [31:0] a, bit [31:0] b);
    case (op)
      4'd0: return a + b;
      4'd1: return a - b;
      4'd2: return a & b;
      4'd3: return a | b;
      4'd4: return a ^ b;
      4'd5: return a << b[4:0];
      4'd6: return a >> b[4:0];
      4'd7: return $signed(a) >>> b[4:0];
      4'd8: return {31'b0, $signed(a) < $signed(b)};
      4'd9: return {31'b0, a < b};
      default: return 32'b0;
    endcase
  endfunction

  // One issue word and, for its vector part, the operands it will deliver
  class rf_word;
    bit [95:0] data;
    int number;
    int taken;
    bit v_valid;
    bit [2:0] v_wave;
    bit src_valid [3];
    bit src_scalar [3];
    bit [5:0] src_reg [3];
    bit u_valid;
    bit [2:0] u_wave;
    bit [3:0] u_op;
    bit u_imm;
    bit [5:0] u_src_a;
    bit [5:0] u_src_b;
    bit [5:0] u_dst;
    bit [31:0] u_imm_value;

    bit served [3];
    bit u_served;
    int u_cycle;
    int older_since;
    int read_cycle;
    int transfer;
    bit expect_six;

    // Each slot lane holds a short list of values that the transfer may carry.
    // A write that lands inside the operation's window adds to the list.
    bit [31:0] accept [192];
    int accept_count [24];
    bit accept_any [24];

    function new(bit [95:0] word, int cycle, int id);
      data = word;
      taken = cycle;
      number = id;
      v_valid = word[0];
      v_wave = word[3:1];
      for (int s = 0; s < 3; s++) begin
        src_valid[s] = word[4 + 8 * s];
        src_scalar[s] = word[5 + 8 * s];
        src_reg[s] = word[6 + 8 * s +: 6];
        served[s] = 0;
      end
      u_valid = word[32];
      u_wave = word[35:33];
      u_op = word[39:36];
      u_imm = word[40];
      u_src_a = word[46:41];
      u_src_b = word[52:47];
      u_dst = word[58:53];
      u_imm_value = word[95:64];
      u_served = 0;
      u_cycle = -1;
      older_since = -1;
      read_cycle = -1;
      transfer = -1;
      expect_six = 0;
      for (int q = 0; q < 24; q++) begin
        accept_count[q] = 1;
        accept[q * 8] = 32'b0;
        accept_any[q] = 0;
      end
    endfunction

    function bit vector_source(int s);
      return v_valid && src_valid[s] && !src_scalar[s];
    endfunction

    function bit scalar_source(int s);
      return v_valid && src_valid[s] && src_scalar[s];
    endfunction

    function bit needs_read();
      return v_valid && (src_valid[0] || src_valid[1] || src_valid[2]);
    endfunction

    function bit vector_pending();
      for (int s = 0; s < 3; s++)
        if (vector_source(s) && !served[s]) return 1;
      return 0;
    endfunction

    function bit scalar_pending();
      for (int s = 0; s < 3; s++)
        if (scalar_source(s) && !served[s]) return 1;
      return 0;
    endfunction

    function bit fully_served();
      return !vector_pending() && !scalar_pending() && (!u_valid || u_served);
    endfunction

    function void set_value(int s, int lane, bit [31:0] value, bit known);
      int q = s * 8 + lane;
      accept[q * 8] = value;
      accept_count[q] = 1;
      accept_any[q] = !known;
    endfunction

    function void add_value(int s, int lane, bit [31:0] value);
      int q = s * 8 + lane;
      if (accept_count[q] < 8) begin
        accept[q * 8 + accept_count[q]] = value;
        accept_count[q]++;
      end else begin
        accept_any[q] = 1;
      end
    endfunction

    function bit accepts(int s, int lane, bit [31:0] value);
      int q = s * 8 + lane;
      if (accept_any[q]) return 1;
      for (int k = 0; k < accept_count[q]; k++)
        if (accept[q * 8 + k] == value) return 1;
      return 0;
    endfunction

    function bit [31:0] first_value(int s, int lane);
      return accept[(s * 8 + lane) * 8];
    endfunction
  endclass

  // The core domain: issue stage, banks, scalar file, uniform pipe, operand bus
  class tarweed_rf_model;
    int scalar_entries;
    int cycle;
    int next_number;

    bit [31:0] vbank [4096];
    bit vknown [4096];
    int vwritten [4096];
    bit [31:0] sfile [256];
    bit sknown [256];
    bit [6:0] base [8];

    // counters 0..7 count bank conflicts, 8..15 scalar-port conflicts
    int count_lo [16];
    int count_hi [16];
    int count_peak [16];
    int count_total [16];
    bit clear_pending [16];
    int clear_total [16];

    rf_word stage [$];
    rf_word flight [$];
    int last_transfer;

    // forward[k]: uniform result of the operation served k cycles ago
    bit forward_valid [4];
    int forward_index [4];
    bit [31:0] forward_value [4];
    bit forward_known [4];
    bit now_valid;
    int now_index;
    bit [31:0] now_value;
    bit now_known;

    bit swb_pending;
    int swb_index;
    bit [31:0] swb_value;

    bit bank_used [4];
    // entries a scalar writeback must avoid, for the traffic generator
    bit scalar_busy [256];
    bit scalar_read_last [256];

    // rst_n at the edges that opened the last four cycles, bit 0 the latest.
    // A low sample resets the logic at the third to fifth edge after it, and
    // clears issue_ready one edge ahead of that.
    bit [3:0] rst_history;
    bit reset_edge;
    bit reset_seen;
    bit logic_reset_seen;

    // expectation for the current cycle
    bit exp_ready;
    bit judge_ready;
    bit exp_valid;
    bit judge_valid;
    // operand_data is unknown only until the first transfer. A core reset
    // drops the operations in flight but keeps the operand register.
    bit data_unknown;
    rf_word exp_op;

    bit trace;

    // statistics
    int stalls;
    int words_taken;

    // Cycle in which the last uniform operation writing each entry was taken,
    // and scalar writebacks of that entry counted by their distance from it
    int uniform_taken [256];
    int writeback_distance [9];

    function new(int entries);
      scalar_entries = entries;
      cycle = 0;
      next_number = 0;
      for (int i = 0; i < 4096; i++) begin
        vbank[i] = 32'b0;
        vknown[i] = 0;
        vwritten[i] = -100;
      end
      for (int i = 0; i < 256; i++) begin
        sfile[i] = 32'b0;
        sknown[i] = 0;
        scalar_busy[i] = 0;
        scalar_read_last[i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
        count_peak[i] = 0;
        count_total[i] = 0;
        clear_pending[i] = 0;
        clear_total[i] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        forward_valid[k] = 0;
        forward_index[k] = 0;
        forward_value[k] = 0;
        forward_known[k] = 0;
        bank_used[k] = 0;
      end
      now_valid = 0;
      swb_pending = 0;
      rst_history = 4'b1111;
      reset_edge = 0;
      reset_seen = 0;
      logic_reset_seen = 0;
      exp_ready = 0;
      judge_ready = 0;
      exp_valid = 0;
      judge_valid = 0;
      data_unknown = 1;
      exp_op = null;
      last_transfer = -100;
      trace = 0;
      stalls = 0;
      words_taken = 0;
      for (int i = 0; i < 256; i++) uniform_taken[i] = -100;
      for (int d = 0; d < 9; d++) writeback_distance[d] = 0;
      reset_state();
    endfunction

    function int default_base(int wave);
      return wave * scalar_entries / 8;
    endfunction

    function void reset_state();
      stage.delete();
      flight.delete();
      last_transfer = -100;
      for (int k = 0; k < 4; k++) forward_valid[k] = 0;
      now_valid = 0;
      for (int w = 0; w < 8; w++) base[w] = default_base(w);
      for (int i = 0; i < 16; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
        clear_pending[i] = 0;
      end
    endfunction

    function int scalar_index(bit [2:0] wave, bit [5:0] reg_number);
      return int'(base[wave]) + int'(reg_number);
    endfunction

    function void read_scalar(int index, output bit [31:0] value, output bit known);
      value = 32'b0;
      known = 1;
      if (index >= scalar_entries) return;
      scalar_read_last[index] = 1;
      scalar_busy[index] = 1;
      if (forward_valid[1] && forward_index[1] == index) begin
        value = forward_value[1];
        known = forward_known[1];
      end else if (forward_valid[2] && forward_index[2] == index) begin
        value = forward_value[2];
        known = forward_known[2];
      end else begin
        value = sfile[index];
        known = sknown[index];
      end
    endfunction

    function void read_vector(rf_word word, int s);
      int key = (int'(word.v_wave) * 64 + int'(word.src_reg[s])) * 8;
      for (int lane = 0; lane < 8; lane++) begin
        int i = key + lane;
        // same-edge write from a writeback presented after the issue cycle
        if (vwritten[i] == cycle - 1 && cycle - 1 > word.taken)
          word.set_value(s, lane, vbank[i], vknown[i]);
      end
    endfunction

    function void serve_vector(rf_word word);
      for (int s = 0; s < 3; s++) begin
        if (word.vector_source(s) && !word.served[s]) begin
          int bank = (int'(word.src_reg[s]) + int'(word.v_wave)) % 4;
          if (!bank_used[bank]) begin
            bank_used[bank] = 1;
            for (int t = s; t < 3; t++) begin
              if (word.vector_source(t) && !word.served[t] && word.src_reg[t] == word.src_reg[s]) begin
                word.served[t] = 1;
                read_vector(word, t);
              end
            end
          end
        end
      end
    endfunction

    function void count_stall(int i);
      stalls++;
      if (count_lo[i] < 65535) count_lo[i]++;
      if (count_hi[i] < 65535) count_hi[i]++;
      if (count_hi[i] > count_peak[i]) count_peak[i] = count_hi[i];
      count_total[i]++;
      if (clear_pending[i]) count_lo[i] = 0;
    endfunction

    function void mark_word_entries(rf_word word);
      if (word.v_valid)
        for (int s = 0; s < 3; s++)
          if (word.scalar_source(s)) scalar_busy[scalar_index(word.v_wave, word.src_reg[s])] = 1;
      if (word.u_valid) begin
        scalar_busy[scalar_index(word.u_wave, word.u_src_a)] = 1;
        scalar_busy[scalar_index(word.u_wave, word.u_src_b)] = 1;
        scalar_busy[scalar_index(word.u_wave, word.u_dst)] = 1;
      end
    endfunction

    // First half of a cycle: everything that does not depend on this cycle's inputs
    function void begin_cycle();
      rf_word older;
      int ports;
      bit [5:0] port_regs [$];

      reset_edge = rst_history[3:1] != 3'b111;
      for (int i = 0; i < 256; i++) begin
        scalar_busy[i] = scalar_read_last[i];
        scalar_read_last[i] = 0;
      end
      now_valid = 0;

      // writes that land at this edge, the uniform result last
      if (swb_pending) begin
        if (swb_index < scalar_entries) begin
          sfile[swb_index] = swb_value;
          sknown[swb_index] = 1;
        end
        swb_pending = 0;
      end
      if (reset_edge) begin
        if (trace) $display("model %0d: reset edge", cycle);
        reset_state();
        return;
      end
      if (forward_valid[3]) begin
        sfile[forward_index[3]] = forward_value[3];
        sknown[forward_index[3]] = forward_known[3];
      end

      foreach (stage[i]) mark_word_entries(stage[i]);
      for (int k = 1; k <= 2; k++)
        if (forward_valid[k]) scalar_busy[forward_index[k]] = 1;

      if (stage.size() == 0) return;
      older = stage[0];
      if (older.older_since < 0) older.older_since = cycle;
      for (int b = 0; b < 4; b++) bank_used[b] = 0;

      // vector reads, the older word first
      serve_vector(older);
      if (stage.size() > 1) serve_vector(stage[1]);

      // scalar sources in the first cycle as the older word
      ports = 0;
      if (older.older_since == cycle) begin
        for (int s = 0; s < 3; s++) begin
          if (older.scalar_source(s)) begin
            bit [31:0] value;
            bit known;
            bit shared = 0;
            foreach (port_regs[k]) if (port_regs[k] == older.src_reg[s]) shared = 1;
            if (!shared) port_regs.push_back(older.src_reg[s]);
            older.served[s] = 1;
            read_scalar(scalar_index(older.v_wave, older.src_reg[s]), value, known);
            if (trace)
              $display("model %0d: word %0d source %0d reads [%0d] %h", cycle, older.number, s,
                       scalar_index(older.v_wave, older.src_reg[s]), value);
            for (int lane = 0; lane < 8; lane++) older.set_value(s, lane, value, known);
          end
        end
        ports = port_regs.size();
      end

      // uniform operation on the ports left over
      if (older.u_valid && !older.u_served && !older.scalar_pending() &&
          (3 - ports) >= (older.u_imm ? 1 : 2)) begin
        bit [31:0] a;
        bit [31:0] b;
        bit known_a;
        bit known_b;
        int destination;
        read_scalar(scalar_index(older.u_wave, older.u_src_a), a, known_a);
        if (older.u_imm) begin
          b = older.u_imm_value;
          known_b = 1;
        end else begin
          read_scalar(scalar_index(older.u_wave, older.u_src_b), b, known_b);
        end
        destination = scalar_index(older.u_wave, older.u_dst);
        older.u_served = 1;
        older.u_cycle = cycle;
        now_valid = destination < scalar_entries;
        now_index = destination;
        now_value = uniform_result(older.u_op, a, b);
        now_known = known_a && known_b;
        if (now_valid) scalar_busy[destination] = 1;
        if (trace)
          $display("model %0d: word %0d uniform op %0d a[%0d]=%h b=%h -> [%0d] %h", cycle, older.number,
                   older.u_op, scalar_index(older.u_wave, older.u_src_a), a, b, destination, now_value);
      end

      foreach (stage[i])
        if (stage[i].v_valid && stage[i].read_cycle < 0 && stage[i].needs_read() &&
            !stage[i].vector_pending() && !stage[i].scalar_pending())
          stage[i].read_cycle = cycle;

      // departures and stalls
      if (older.fully_served()) begin
        if (older.v_valid && older.read_cycle < 0) older.read_cycle = cycle;
        void'(stage.pop_front());
        if (stage.size() > 0 && stage[0].fully_served()) begin
          if (stage[0].v_valid && stage[0].read_cycle < 0) stage[0].read_cycle = cycle;
          void'(stage.pop_front());
        end
      end else begin
        if (older.vector_pending()) count_stall(older.v_wave);
        else count_stall(8 + older.u_wave);
      end

      foreach (flight[i]) begin
        if (flight[i].transfer < 0) begin
          if (flight[i].read_cycle < 0) break;
          flight[i].transfer = flight[i].read_cycle + 5;
          if (flight[i].transfer < last_transfer + 1) flight[i].transfer = last_transfer + 1;
          last_transfer = flight[i].transfer;
        end
      end
    endfunction

    // Second half: this cycle's inputs, sampled at its closing edge. rst_sample
    // is rst_n as sampled at the edge that opened this cycle, so that a reset
    // pin may change at any time within a cycle.
    function void end_cycle(bit rst_sample, bit issue_valid, bit [95:0] issue_data,
                            bit wb_valid, bit [255:0] wb_data, bit [7:0] wb_mask,
                            bit [2:0] wb_wave, bit [5:0] wb_reg,
                            bit swb_valid, bit [31:0] swb_data, bit [2:0] swb_wave,
                            bit [5:0] swb_reg);
      bit ready_clear;

      rst_history = {rst_history[2:0], rst_sample};
      ready_clear = rst_history[3:1] != 3'b111;
      if (ready_clear) reset_seen = 1;
      if (reset_edge) begin
        logic_reset_seen = 1;
        exp_ready = !ready_clear;
        judge_ready = 1;
        exp_valid = 0;
        judge_valid = 1;
        exp_op = null;
        for (int k = 0; k < 4; k++) forward_valid[k] = 0;
      end else begin
        if (wb_valid) begin
          int key = (int'(wb_wave) * 64 + int'(wb_reg)) * 8;
          for (int lane = 0; lane < 8; lane++) begin
            if (wb_mask[lane]) begin
              bit [31:0] value = wb_data[32 * lane +: 32];
              vbank[key + lane] = value;
              vknown[key + lane] = 1;
              vwritten[key + lane] = cycle;
              foreach (flight[i])
                for (int s = 0; s < 3; s++)
                  if (flight[i].vector_source(s) && flight[i].v_wave == wb_wave && flight[i].src_reg[s] == wb_reg)
                    flight[i].add_value(s, lane, value);
            end
          end
        end
        if (swb_valid) begin
          swb_pending = 1;
          swb_index = scalar_index(swb_wave, swb_reg);
          swb_value = swb_data;
          if (cycle - uniform_taken[swb_index] >= 1 && cycle - uniform_taken[swb_index] <= 8)
            writeback_distance[cycle - uniform_taken[swb_index]]++;
          if (trace) $display("model %0d: scalar writeback [%0d] %h", cycle, swb_index, swb_data);
        end

        if (issue_valid && exp_ready) begin
          rf_word word = new(issue_data, cycle, next_number);
          next_number++;
          words_taken++;
          if (trace) $display("model %0d: takes word %0d %h", cycle, word.number, issue_data);
          if (word.v_valid) begin
            for (int s = 0; s < 3; s++) begin
              if (word.vector_source(s)) begin
                int key = (int'(word.v_wave) * 64 + int'(word.src_reg[s])) * 8;
                for (int lane = 0; lane < 8; lane++)
                  word.set_value(s, lane, vbank[key + lane], vknown[key + lane]);
              end
            end
            flight.push_back(word);
          end
          if (word.u_valid)
            uniform_taken[scalar_index(word.u_wave, word.u_dst)] = cycle;
          stage.push_back(word);
        end

        exp_ready = !ready_clear && stage.size() <= 1;
        judge_ready = reset_seen;
        exp_op = null;
        exp_valid = 0;
        if (flight.size() > 0 && flight[0].transfer == cycle + 1) begin
          exp_op = flight.pop_front();
          exp_valid = 1;
        end
        judge_valid = logic_reset_seen;
        if (exp_valid) data_unknown = 0;

        forward_valid[3] = forward_valid[2];
        forward_index[3] = forward_index[2];
        forward_value[3] = forward_value[2];
        forward_known[3] = forward_known[2];
        forward_valid[2] = forward_valid[1];
        forward_index[2] = forward_index[1];
        forward_value[2] = forward_value[1];
        forward_known[2] = forward_known[1];
        forward_valid[1] = now_valid;
        forward_index[1] = now_index;
        forward_value[1] = now_value;
        forward_known[1] = now_known;
      end
      cycle++;
    endfunction

    // Queries for the traffic generator

    function bit vector_busy(bit [2:0] wave, bit [5:0] reg_number);
      foreach (flight[i])
        for (int s = 0; s < 3; s++)
          if (flight[i].vector_source(s) && flight[i].v_wave == wave && flight[i].src_reg[s] == reg_number)
            return 1;
      return 0;
    endfunction

    function bit wave_busy(int wave);
      foreach (stage[i]) begin
        if (stage[i].u_valid && stage[i].u_wave == wave) return 1;
        if (stage[i].v_valid && stage[i].v_wave == wave)
          for (int s = 0; s < 3; s++)
            if (stage[i].scalar_source(s)) return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return stage.size() == 0 && flight.size() == 0 && exp_op == null;
    endfunction

    // The clear lands at an unknown edge between the request and its completion
    function void ring_clear_begin(int i, int total_at_request);
      clear_pending[i] = 1;
      clear_total[i] = total_at_request;
      count_lo[i] = 0;
    endfunction

    function void ring_write_done(bit [7:0] address, bit [31:0] value);
      if (address < 8) begin
        base[address] = value[6:0];
      end else if (address < 24) begin
        int i = address - 8;
        clear_pending[i] = 0;
        count_lo[i] = 0;
        count_hi[i] = count_total[i] - clear_total[i];
        if (count_hi[i] > 65535) count_hi[i] = 65535;
        if (count_hi[i] > count_peak[i]) count_peak[i] = count_hi[i];
      end
    endfunction
  endclass

  // The ring node, judged by protocol because the crossing time is not fixed
  class tarweed_ring_model;
    tarweed_rf_model core;
    int rcycle;
    // ring_rst_n at the last four ring edges, as in the core
    bit [3:0] rst_history;
    bit reset_early;
    bit reset_seen;
    bit was_reset;
    int release_edge;
    real now_ns;

    // expectation for the current ring cycle
    bit judge_valid;
    bit exp_valid;
    bit [55:0] exp_data;
    bit acted;
    bit [55:0] request;
    bit [3:0] legal;
    int request_lo;
    int request_hi;
    int request_total;
    bit [6:0] request_base;

    // what the node holds, as far as its answers have shown
    int state;
    int accept_edge;
    real accept_ns;
    bit open_write;
    bit [7:0] open_address;
    bit [31:0] open_data;
    int open_lo;
    bit [6:0] open_base;
    int finish_edge;
    bit [31:0] last_read;
    bit last_read_known;

    bit core_low;
    real core_fall_ns;
    real core_rise_ns;

    string message;
    bit trace;
    int answers;
    int accepted;
    int completed;
    int refused;
    int busy;

    function new(tarweed_rf_model model);
      core = model;
      rcycle = 0;
      rst_history = 4'b1111;
      reset_early = 0;
      reset_seen = 0;
      was_reset = 0;
      release_edge = 0;
      judge_valid = 0;
      exp_valid = 0;
      exp_data = 0;
      acted = 0;
      request = 0;
      legal = 0;
      state = RING_NONE;
      accept_edge = -1000;
      accept_ns = -1.0e6;
      finish_edge = -1000;
      last_read = 0;
      last_read_known = 1;
      core_low = 0;
      core_fall_ns = -1.0e6;
      core_rise_ns = -1.0e6;
      trace = 0;
      answers = 0;
      accepted = 0;
      completed = 0;
      refused = 0;
      busy = 0;
    endfunction

    function void core_reset_change(bit level, real time_ns);
      if (!level && !core_low) core_fall_ns = time_ns;
      if (level && core_low) core_rise_ns = time_ns;
      core_low = !level;
    endfunction

    function bit open_touched();
      return core_fall_ns >= accept_ns - 35.0;
    endfunction

    function bit core_window();
      return core_low || now_ns < core_rise_ns + 100.0;
    endfunction

    function bit [3:0] legal_status(bit [1:0] op);
      bit [3:0] result = 4'b0;
      bit touched = state == RING_OPEN && open_touched();
      bit ring_fresh = rcycle < release_edge + 2;
      bit ring_settling = rcycle < release_edge + 12;
      bit core_deep = core_low && now_ns >= core_fall_ns + 40.0;
      bit busy_possible;
      bit idle_possible;

      if (op == 2'd3) begin
        result[3] = 1;
        if (ring_settling || core_window()) result[2] = 1;
        return result;
      end
      if (op == 2'd2) begin
        case (state)
          RING_NONE: result[3] = 1;
          RING_DONE: result[0] = 1;
          RING_CANCELLED: result[2] = 1;
          default: begin
            if (touched) begin
              result[0] = 1;
              result[2] = 1;
              if (now_ns < (core_fall_ns > accept_ns ? core_fall_ns : accept_ns) + 80.0) result[1] = 1;
            end else begin
              result[1] = rcycle < accept_edge + 15;
              result[0] = rcycle >= accept_edge + 2;
            end
          end
        endcase
        return result;
      end

      // At edge P1 + 2 the synchronised reset already clears the request
      // register, and the node refuses a write or read there.
      if (reset_early) return 4'b0100;

      busy_possible = (state == RING_OPEN && (touched || rcycle < accept_edge + 20)) ||
                      ((state == RING_DONE || state == RING_CANCELLED) && rcycle < finish_edge + 8);
      idle_possible = !ring_fresh && !core_deep &&
                      !(state == RING_OPEN && !touched && rcycle < accept_edge + 3);
      result[0] = idle_possible;
      result[1] = busy_possible;
      result[2] = ring_settling || core_window();
      return result;
    endfunction

    // rst_sample is ring_rst_n as sampled at the edge that opened this ring cycle
    function void step(bit in_valid, bit [55:0] in_data, bit rst_sample, real time_ns);
      bit reset_edge = rst_history[3:1] != 3'b111;
      reset_early = rst_history[2:0] != 3'b111;
      now_ns = time_ns;
      acted = 0;
      if (reset_edge) begin
        if (trace && !was_reset) $display("ring %0d (%0t): node reset", rcycle, $realtime);
        reset_seen = 1;
        was_reset = 1;
        judge_valid = 1;
        exp_valid = 0;
        state = RING_NONE;
        last_read = 0;
        last_read_known = 1;
      end else begin
        if (was_reset) release_edge = rcycle;
        was_reset = 0;
        judge_valid = reset_seen;
        exp_valid = in_valid;
        exp_data = in_data;
        if (in_valid && !in_data[50]) begin
          if (in_data[47:40] != 8'd0) begin
            exp_data[47:40] = in_data[47:40] - 8'd1;
          end else begin
            acted = 1;
            request = in_data;
            legal = legal_status(in_data[49:48]);
            request_lo = 0;
            request_hi = 0;
            request_total = 0;
            request_base = 0;
            if (in_data[39:32] < 8) request_base = core.base[in_data[39:32]];
            if (in_data[39:32] >= 8 && in_data[39:32] < 24) begin
              request_lo = core.count_lo[in_data[39:32] - 8];
              request_hi = core.count_hi[in_data[39:32] - 8];
              request_total = core.count_total[in_data[39:32] - 8];
            end
            exp_data[50] = 1;
            exp_data[55:53] = 3'b0;
          end
        end
      end
      rst_history = {rst_history[2:0], rst_sample};
      rcycle++;
    endfunction

    // A write changes the core when the fetch shows it done, unless a core reset came after it
    function void complete_open();
      if (open_write && !open_touched()) core.ring_write_done(open_address, open_data);
    endfunction

    function bit read_value_ok(bit [31:0] value);
      bit touched = open_touched();
      if (open_address < 8)
        return value == {25'b0, open_base} || value == {25'b0, core.base[open_address]};
      if (open_address < 24) begin
        int i = open_address - 8;
        int low = touched ? 0 : open_lo;
        return value >= low && value <= core.count_peak[i];
      end
      if (open_address == 24) return value == core.scalar_entries;
      return value == 0;
    endfunction

    // Checks the packet that leaves in this cycle; returns 0 on a mismatch
    function bit check(logic out_valid, logic [55:0] out_data);
      message = "";
      if (!judge_valid) return 1;
      if (out_valid !== exp_valid) begin
        $sformat(message, "ring_out_valid %b, expected %b", out_valid, exp_valid);
        return 0;
      end
      if (!exp_valid) return 1;
      if ((^out_data) === 1'bx) begin
        $sformat(message, "ring_out_data %h has unknown bits", out_data);
        return 0;
      end
      if (!acted) begin
        if (out_data !== exp_data) begin
          $sformat(message, "passed packet %h, expected %h", out_data, exp_data);
          return 0;
        end
        return 1;
      end
      answers++;
      if (trace)
        $display("ring %0d (%0t): request %h answer %h legal %b state %0d", rcycle - 1, $realtime, request, out_data, legal, state);
      begin
        bit [1:0] op = request[49:48];
        bit [1:0] status = out_data[52:51];
        bit [31:0] value = out_data[31:0];
        if (out_data[55:53] !== 3'b0 || out_data[50] !== 1'b1 || out_data[49:32] !== {request[49:48], 8'd0, request[39:32]}) begin
          $sformat(message, "answer %h to request %h has wrong fields", out_data, request);
          return 0;
        end
        if (!legal[status]) begin
          $sformat(message, "answer %h to request %h: status %0d, legal %b (ring edge %0d, state %0d, accepted at %0d)",
                   out_data, request, status, legal, rcycle - 1, state, accept_edge);
          return 0;
        end
        if (op == 2'd2) begin
          if (status == 2'd0 && state == RING_OPEN) begin
            if (!open_write) begin
              if (!read_value_ok(value)) begin
                $sformat(message, "fetch of register %h returned %h (base %h, counter peak %0d, low %0d)",
                         open_address, value, open_base,
                         (open_address >= 8 && open_address < 24) ? core.count_peak[open_address - 8] : 0, open_lo);
                return 0;
              end
              last_read = value;
            end else if (value !== last_read && last_read_known) begin
              $sformat(message, "fetch after a write returned %h, expected %h", value, last_read);
              return 0;
            end
            last_read = value;
            last_read_known = 1;
            complete_open();
            state = RING_DONE;
            finish_edge = rcycle;
            completed++;
          end else begin
            if (value !== last_read && last_read_known) begin
              $sformat(message, "fetch returned %h, expected the last read %h", value, last_read);
              return 0;
            end
            last_read = value;
            last_read_known = 1;
            if (status == 2'd2 && state == RING_OPEN) begin
              state = RING_CANCELLED;
              finish_edge = rcycle;
            end
          end
        end else begin
          if (value !== request[31:0]) begin
            $sformat(message, "answer %h changed the data of request %h", out_data, request);
            return 0;
          end
          if (op != 2'd3 && status == 2'd0) begin
            // a request still open here must have ended, unseen by any fetch
            if (state == RING_OPEN) begin
              if (!open_write) last_read_known = 0;
              complete_open();
            end
            state = RING_OPEN;
            accept_edge = rcycle - 1;
            accept_ns = now_ns;
            open_write = op == 2'd0;
            open_address = request[39:32];
            open_data = request[31:0];
            open_base = request_base;
            open_lo = request_lo;
            accepted++;
            if (open_address >= 8 && open_address < 24) begin
              int i = open_address - 8;
              core.count_peak[i] = core.count_hi[i] > request_hi ? core.count_hi[i] : request_hi;
              if (open_write) core.ring_clear_begin(i, request_total);
            end
          end
          if (status == 2'd1) busy++;
          if (status == 2'd2) refused++;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
