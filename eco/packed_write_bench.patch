--- a/model/tarweed_rf_model.sv
+++ b/model/tarweed_rf_model.sv
@@ -513,7 +513,7 @@
     // pin may change at any time within a cycle.
     function void end_cycle(bit rst_sample, bit issue_valid, bit [95:0] issue_data,
                             bit wb_valid, bit [255:0] wb_data, bit [7:0] wb_mask,
-                            bit [2:0] wb_wave, bit [5:0] wb_reg,
+                            bit [2:0] wb_wave, bit [5:0] wb_reg, bit [1:0] wb_half,
                             bit swb_valid, bit [31:0] swb_data, bit [2:0] swb_wave,
                             bit [5:0] swb_reg);
       bit ready_clear;
@@ -536,8 +536,11 @@
           for (int lane = 0; lane < 8; lane++) begin
             if (wb_mask[lane]) begin
               bit [31:0] value = wb_data[32 * lane +: 32];
+              // 2'b01 writes bits 15:0 and 2'b10 bits 31:16 of the lane
+              if (wb_half == 2'b01) value[31:16] = vbank[key + lane][31:16];
+              if (wb_half == 2'b10) value[15:0] = vbank[key + lane][15:0];
               vbank[key + lane] = value;
-              vknown[key + lane] = 1;
+              vknown[key + lane] = vknown[key + lane] || wb_half == 2'b00 || wb_half == 2'b11;
               vwritten[key + lane] = cycle;
               foreach (flight[i])
                 for (int s = 0; s < 3; s++)
--- a/tb/tarweed_rf_tb.sv
+++ b/tb/tarweed_rf_tb.sv
@@ -180,6 +180,7 @@
     bit [7:0] mask;
     bit [2:0] wave;
     bit [5:0] reg_number;
+    bit [1:0] half;
     bit [255:0] data;
     bit scalar_valid;
     bit [2:0] scalar_wave;
@@ -206,6 +207,7 @@
   int vector_wb_percent = 60;
   int scalar_wb_percent = 40;
   int wave_count = 8;
+  bit packed_random = 0;
   bit [7:0] wave_lock = 8'h00;
   int recent_scalar [$];
   bit [8:0] recent_vector [$];
@@ -539,6 +541,11 @@
     endcase
   endfunction
 
+  // 2'b00 or 2'b11, both whole-lane writes
+  function automatic bit [1:0] whole_lane();
+    return {2{rng.chance(50)}};
+  endfunction
+
   task automatic random_writebacks(bit [95:0] word, bit word_presented);
     wb_valid = 0;
     wb_scalar_valid = 0;
@@ -549,6 +556,7 @@
     wb_scalar_data = rng.next();
     wb_scalar_wave = rng.next();
     wb_scalar_reg = rng.next();
+    wb_half = packed_random ? 2'(rng.next()) : whole_lane();
 
     if (rng.chance(vector_wb_percent)) begin
       for (int attempt = 0; attempt < 6; attempt++) begin
@@ -624,6 +632,7 @@
       wb_wave = item.wave;
       wb_reg = item.reg_number;
       wb_data = item.data;
+      wb_half = item.half;
       wb_scalar_valid = item.scalar_valid;
       wb_scalar_wave = item.scalar_wave;
       wb_scalar_reg = item.scalar_register;
@@ -635,9 +644,9 @@
       wb_scalar_valid = 0;
       wb_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
       wb_mask = rng.next();
+      wb_half = rng.next();
       wb_scalar_data = rng.next();
     end
-    wb_half = rng.next();
 
     taken = issue_valid && model.exp_ready;
     if (window_on) begin
@@ -645,7 +654,7 @@
       if (taken && issue_data[32]) window_uniform++;
     end
 
-    model.end_cycle(rst_n_sampled, issue_valid, issue_data, wb_valid, wb_data, wb_mask, wb_wave, wb_reg,
+    model.end_cycle(rst_n_sampled, issue_valid, issue_data, wb_valid, wb_data, wb_mask, wb_wave, wb_reg, wb_half,
                     wb_scalar_valid, wb_scalar_data, wb_scalar_wave, wb_scalar_reg);
     if (taken && latency_check && model.stage.size() > 0) model.stage[model.stage.size() - 1].expect_six = 1;
     if (taken && queued) begin
@@ -1339,6 +1348,120 @@
     reuse_percent = 70;
     run_traffic(800);
     wait_idle();
+
+    test_packed();
+  endtask
+
+  function automatic bit [255:0] packed_merge(bit [255:0] old, bit [255:0] data, bit [7:0] mask, bit [1:0] half);
+    bit [255:0] result = old;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (mask[lane] && half != 2'b10) result[32 * lane +: 16] = data[32 * lane +: 16];
+      if (mask[lane] && half != 2'b01) result[32 * lane + 16 +: 16] = data[32 * lane + 16 +: 16];
+    end
+    return result;
+  endfunction
+
+  function automatic writeback_t packed_writeback(int wave, int reg_number, bit [7:0] mask, bit [1:0] half);
+    writeback_t item = vector_writeback(wave, reg_number, mask);
+    item.half = half;
+    return item;
+  endfunction
+
+  task automatic packed_check(int number, int slot, bit [255:0] expected, string what);
+    logic [767:0] data;
+    operands_of_word(number, data);
+    if (data[256 * slot +: 256] !== expected)
+      fail($sformatf("%s: slot %0d read %h, expected %h", what, slot, data[256 * slot +: 256], expected));
+  endtask
+
+  // Half-lane writes with the row contents followed in the bench. Registers
+  // 0-15 of wave 3 are written whole first.
+  task automatic test_packed();
+    bit [255:0] row [16];
+    bit [7:0] masks [5];
+    writeback_t first;
+    writeback_t second;
+    int number;
+    masks[0] = 8'hff;
+    masks[1] = 8'h55;
+    masks[2] = 8'h0f;
+    masks[3] = 8'h81;
+    masks[4] = rng.next();
+
+    for (int r = 0; r < 16; r++) begin
+      first = vector_writeback(3, r, 8'hff);
+      row[r] = first.data;
+      wb_queue.push_back(first);
+    end
+    wait_idle();
+
+    // low, high and whole-lane writes, read well after
+    for (int k = 0; k < 20; k++) begin
+      int r = k % 16;
+      first = packed_writeback(3, r, masks[k % 5], 2'(k / 5));
+      wb_queue.push_back(first);
+      row[r] = packed_merge(row[r], first.data, first.mask, first.half);
+      wait_cycles(4);
+      issue(issue_words::vector_word(3, r));
+      queue_drained(number);
+      packed_check(number, 0, row[r], $sformatf("write with wb_half %b and mask %h", first.half, first.mask));
+    end
+
+    // a packed write presented in the issue cycle of a read meets it at one edge
+    for (int k = 0; k < 8; k++) begin
+      int r = 4 + k % 4;
+      @(posedge clk);
+      first = packed_writeback(3, r, masks[k % 5], k % 2 ? 2'b10 : 2'b01);
+      wb_queue.push_back(first);
+      issue(issue_words::vector_word(3, r));
+      row[r] = packed_merge(row[r], first.data, first.mask, first.half);
+      queue_drained(number);
+      packed_check(number, 0, row[r], $sformatf("same-edge read of a write with wb_half %b", first.half));
+      wait_idle();
+    end
+
+    // A read held back by a bank conflict meets a packed write at one edge.
+    // Registers 1, 5 and 9 of wave 3 share bank 0, so register 5 is read in
+    // the cycle after the issue cycle and register 9 in the one after that.
+    for (int k = 0; k < 4; k++) begin
+      @(posedge clk);
+      issue(issue_words::vector_word(3, 1, 5, 9));
+      gap(1);
+      wb_queue.push_back(no_writeback());
+      first = packed_writeback(3, 5, masks[k], k % 2 ? 2'b01 : 2'b10);
+      wb_queue.push_back(first);
+      second = packed_writeback(3, 9, ~masks[k], k % 2 ? 2'b10 : 2'b01);
+      wb_queue.push_back(second);
+      row[5] = packed_merge(row[5], first.data, first.mask, first.half);
+      row[9] = packed_merge(row[9], second.data, second.mask, second.half);
+      queue_drained(number);
+      packed_check(number, 0, row[1], "conflict-delayed read, slot of register 1");
+      packed_check(number, 1, row[5], "conflict-delayed read meeting a packed write");
+      packed_check(number, 2, row[9], "conflict-delayed read meeting a packed write");
+      wait_idle();
+    end
+
+    // back-to-back packed writes to one row, read in the issue cycle of the second and later
+    for (int k = 0; k < 8; k++) begin
+      bit [1:0] halves [8][2] = '{'{2'b01, 2'b10}, '{2'b10, 2'b01}, '{2'b01, 2'b01}, '{2'b10, 2'b10},
+                                  '{2'b11, 2'b01}, '{2'b01, 2'b00}, '{2'b10, 2'b11}, '{2'b00, 2'b10}};
+      int r = 12 + k % 4;
+      @(posedge clk);
+      first = packed_writeback(3, r, masks[k % 5], halves[k][0]);
+      second = packed_writeback(3, r, k % 2 ? 8'hff : masks[(k + 2) % 5], halves[k][1]);
+      wb_queue.push_back(first);
+      wb_queue.push_back(second);
+      word_queue.push_back('0);
+      issue(issue_words::vector_word(3, r));
+      row[r] = packed_merge(packed_merge(row[r], first.data, first.mask, first.half), second.data, second.mask, second.half);
+      queue_drained(number);
+      packed_check(number, 0, row[r], $sformatf("read in the cycle of back-to-back writes %b then %b", first.half, second.half));
+      wait_idle();
+      issue(issue_words::vector_word(3, r));
+      queue_drained(number);
+      packed_check(number, 0, row[r], $sformatf("back-to-back writes %b then %b", first.half, second.half));
+    end
+    wait_idle();
   endtask
 
   task automatic test_ring();
@@ -1619,6 +1742,7 @@
 
   task automatic test_random();
     set_traffic(0);
+    packed_random = 1;
     idle_percent = 8;
     same_bank_percent = 30;
     scalar_percent = 30;
@@ -1655,6 +1779,7 @@
     bit [1:0] status;
     bit [31:0] value;
     set_traffic(0);
+    packed_random = 1;
     vector_wb_percent = 90;
     scalar_wb_percent = 90;
     empty_percent = 3;
@@ -2019,6 +2144,7 @@
       "bank": test_bank();
       "scalar": test_scalar();
       "forward": test_forward();
+      "packed": test_packed();
       "ring": test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
