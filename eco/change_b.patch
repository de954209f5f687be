diff --git a/designs/rsq_bank.json b/designs/rsq_bank.json
index ea04d36..f5c2665 100644
--- a/designs/rsq_bank.json
+++ b/designs/rsq_bank.json
@@ -58,6 +58,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
+      "+test=special",
       "+test=data",
       "+test=wake",
       "+test=late_credit",
diff --git a/designs/rsq_top.json b/designs/rsq_top.json
index f2e3efa..a0f009b 100644
--- a/designs/rsq_top.json
+++ b/designs/rsq_top.json
@@ -70,6 +70,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
+      "+test=special",
       "+test=data",
       "+test=wake",
       "+test=late_credit",
diff --git a/doc/interface.rst b/doc/interface.rst
index 949bfff..9d2eff6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -439,12 +439,12 @@ cycles).
      - ``BANK0_STATUS`` to ``BANK3_STATUS``
      - ``pclk``, synchronized
      - RO
-     - bank state
+     - bank state, [4] 0 (``rst_n``)
      - [0] idle, [1] ingress pending (a write accepted at ``pw<i>`` is not yet in
        staging), [2] pass active or pending (the bank holds a pass in its pending
        slot or active, or a beat of one in its pipeline; passes still queued in the
        sequencer do not count), [3] clock running (the bank's root gate is enabled),
-       [4] ``eco_out[0]``, [5] ``eco_out[1]``
+       [4] ``special``, sticky (below), [5] reserved
    * - 0x020
      - ``CORE_STATUS``
      - ``pclk``, synchronized
@@ -496,12 +496,23 @@ leaves its bit set.
   three ``pclk`` cycles and are not coherent with each other. After a core reset,
   software therefore waits for ``CORE_STATUS[0]`` to read 1 and then 0 before it
   reaches a ``clk`` register. An idle bank then reads 0x01 (0x09 while
-  ``CTRL.cg_disable`` is set) and ``CORE_STATUS`` reads 0x2. In the base, bits 4
-  and 5 of the bank status read 0. The respin sets bit 4 when an adder of that bank
-  has produced infinity or NaN since the last core reset.
+  ``CTRL.cg_disable`` is set) and ``CORE_STATUS`` reads 0x2.
 - ``CHAINS_DONE`` may lag the ``complete`` events by a few cycles, because up to
   four chains can complete in one cycle.
 
+``BANK<i>.special`` is set when an adder lane of bank ``i`` returns +inf, -inf or NaN
+for a beat that it adds, that is a beat of any contributor after the first. Overflow of
+finite operands sets it, and so does an infinite or NaN operand. A first contributor's
+partial is forwarded without an addition, so it never sets the bit, even when it holds
+infinity or NaN. The bit stays set through later traffic and while the bank's clock is
+gated, and it reaches the register with the same lag as the other status bits.
+
+Only the core reset clears ``special``. The flag is kept in the bank, and the top ties
+the bank's spare inputs low, so no APB access reaches it and the bit has no
+write-one-to-clear. A write to the register is ignored like any write to a read-only
+register, and an APB reset leaves the bit as the bank holds it. In the base revision
+the bit reads 0.
+
 Resets
 ======
 
diff --git a/rtl/rsq_bank.v b/rtl/rsq_bank.v
index 07929b3..b28c461 100644
--- a/rtl/rsq_bank.v
+++ b/rtl/rsq_bank.v
@@ -421,7 +421,19 @@ module rsq_bank #(
     end
 
     // SPARES AND SCAN
-    assign eco_out = 2'b00;
+    // The lane flags have no reset and keep the last beat's value, so the sum stage's valid
+    // qualifies them. The flag is sticky until the core reset.
+    reg          special_seen;
+
+    always @(posedge clk) begin
+        if (!rst_n_q) begin
+            special_seen <= 1'b0;
+        end else if (sum_valid & (|lane_special)) begin
+            special_seen <= 1'b1;
+        end
+    end
+
+    assign eco_out = {1'b0, special_seen};
     assign scan_out = 2'b00;
 
 endmodule
diff --git a/tb/rsq_tb.sv b/tb/rsq_tb.sv
index 5f5548c..90a4d37 100644
--- a/tb/rsq_tb.sv
+++ b/tb/rsq_tb.sv
@@ -207,6 +207,7 @@ module rsq_tb;
     longint       slot_last_beat_cycle [SLOTS];
     real          slot_last_beat_time [SLOTS];
     bit           core_busy [4][SLOTS];         // region written and not yet released
+    logic [3:0]   slot_special [SLOTS];         // banks whose adders give +inf, -inf or NaN
     int           id_uses [64];
     int           id_completed [64];
     longint       seq_counter;
@@ -235,11 +236,13 @@ module rsq_tb;
     int     expect_any_chain [$];
     int     any_error_core;                     // core that took the latest such error
     bit     storm;                              // cores send reserved opcodes between their commands
+    logic [3:0] special_set;                    // banks whose special flag a completed chain has set
     logic [127:0] case_words [CASE_WORDS];
 
     // LIBRARY AND TESTS
     `include "rsq_tb_lib.svh"
     `include "rsq_tb_tests.svh"
+    `include "rsq_tb_special.svh"
 
     // MONITORS
     logic [7:0] evt [4];
@@ -426,6 +429,7 @@ module rsq_tb;
         completes_at_reset = 0;
         beats_at_reset = 0;
         storm = 1'b0;
+        special_set = '0;
         seq_counter = 0;
         next_alloc = 0;
         for (int s = 0; s < SLOTS; s++) begin
@@ -477,6 +481,7 @@ module rsq_tb;
 
         case (test_name)
             "workload":    rsq_tb_suite::test_workload();
+            "special":     rsq_tb_special::test_special();
             "data":        rsq_tb_suite::test_data();
             "wake":        rsq_tb_suite::test_wake();
             "late_credit": rsq_tb_suite::test_late_credit();
diff --git a/tb/rsq_tb_lib.svh b/tb/rsq_tb_lib.svh
index 23feb34..86c55d5 100644
--- a/tb/rsq_tb_lib.svh
+++ b/tb/rsq_tb_lib.svh
@@ -113,6 +113,7 @@ class rsq_tb_lib;
         slot_first_beat_cycle[s] = -1;
         slot_last_beat_cycle[s] = -1;
         loose_beat[s] = -1;
+        slot_special[s] = '0;
         for (int c = 0; c < 4; c++) begin
             slot_post_cycle[s][c] = -1;
             slot_write_cycle[s][c] = -1;
@@ -132,20 +133,26 @@ class rsq_tb_lib;
     endfunction
 
     // EXPECTED TILES
+    // A bank's adders give a special result when a running sum through its position has an
+    // all-ones exponent. The first contributor's partial passes without an addition.
     static function logic [127:0] reduce_beat(input int s, input int beat);
         logic [127:0] result;
         logic [31:0]  sum;
 
         for (int k = 0; k < 4; k++) begin
             sum = part_data[s][slot_order[s][0]][beat][32*k +: 32];
-            for (int p = 1; p < slot_count[s]; p++)
+            for (int p = 1; p < slot_count[s]; p++) begin
                 sum = fp32_add(sum, part_data[s][slot_order[s][p]][beat][32*k +: 32]);
+                if (sum[30:23] == 8'hFF)
+                    slot_special[s][slot_order[s][p]] = 1'b1;
+            end
             result[32*k +: 32] = sum;
         end
         return result;
     endfunction
 
     static function void compute_tile(input int s);
+        slot_special[s] = '0;
         for (int j = 0; j < slot_len[s]; j++)
             tile_data[s][j] = reduce_beat(s, j);
     endfunction
@@ -554,6 +561,7 @@ class rsq_tb_lib;
         slot_complete_cycle[s] = cycle;
         slot_drained_at_complete[s] = slot_drained[s];
         id_completed[id] = slot_use[s] + 1;
+        special_set |= slot_special[s];
         total_completes++;
         check_retire(s);
     endfunction
@@ -654,6 +662,17 @@ class rsq_tb_lib;
                            wake_cmd_offer, wake_cmd_take));
     endfunction
 
+    // SPECIAL FLAGS
+    // While chains are outstanding a bank's flag may already be set by any of them.
+    static function bit special_may(input int b);
+        bit may;
+
+        may = special_set[b];
+        for (int s = 0; s < SLOTS; s++)
+            may |= slot_live[s] && slot_special[s][b];
+        return may;
+    endfunction
+
     // WAITS
     static function void report_live();
         for (int s = 0; s < SLOTS; s++)
@@ -868,6 +887,7 @@ class rsq_tb_lib;
         for (int id = 0; id < 64; id++)
             id_completed[id] = id_uses[id];
         drain_slot = -1;
+        special_set = '0;
         completes_at_reset = total_completes;
         beats_at_reset = total_beats;
         expect_error_core.delete();
diff --git a/tb/rsq_tb_special.svh b/tb/rsq_tb_special.svh
new file mode 100644
index 0000000..772d55f
--- /dev/null
+++ b/tb/rsq_tb_special.svh
@@ -0,0 +1,159 @@
+    class rsq_tb_special extends rsq_tb_suite;
+
+        // Bit 4 of every bank's status, read once the synchronizers have settled, against the
+        // value the test expects and the one the bench's own additions give.
+        static task expect_special(input logic [3:0] expected, input string when);
+            logic [31:0] data;
+
+            wait_cycles(40);
+            for (int b = 0; b < 4; b++) begin
+                apb_value(REG_BANK_STATUS + 12'(4 * b), data);
+                if (data[5:4] !== {1'b0, expected[b]})
+                    fail($sformatf("BANK%0d_STATUS bits 5:4 read %b %s, expected %b", b, data[5:4], when, {1'b0, expected[b]}));
+                if (special_set[b] !== expected[b])
+                    fail($sformatf("bank %0d: the bench's additions give bit 4 = %b %s, the test expects %b",
+                                   b, special_set[b], when, expected[b]));
+            end
+        endtask
+
+        // Cores first and adder contribute in that order, with finite random lanes except one lane
+        // of one beat, where the running sum and the adder's own row are the case's operands.
+        static function int special_chain(input int id, input int first, input int adder, input int beat,
+                                          input int lane, input logic [31:0] running, input logic [31:0] own);
+            logic [31:0] bases;
+            int          s;
+
+            bases = '0;
+            bases[8*first +: 8] = base(0, 0);
+            bases[8*adder +: 8] = base(0, 0);
+            s = new_chain(id, 2, order4(first, adder, 0, 0), 8, bases);
+            fill_random(s, 1'b0);
+            part_data[s][first][beat][32*lane +: 32] = running;
+            part_data[s][adder][beat][32*lane +: 32] = own;
+            compute_tile(s);
+            return s;
+        endfunction
+
+        static function bit tile_special(input int s);
+            for (int j = 0; j < slot_len[s]; j++)
+                for (int k = 0; k < 4; k++)
+                    if (tile_data[s][j][32*k+23 +: 8] == 8'hFF)
+                        return 1'b1;
+            return 1'b0;
+        endfunction
+
+        // Four chains over every bank in rotated orders, finite throughout.
+        static task finite_traffic(input int first_id);
+            program_slots.delete();
+            for (int k = 0; k < 4; k++)
+                program_slots.push_back(rotated_chain((first_id + k) % 64, k, 32));
+            run_program();
+            wait_all_done(5000);
+        endtask
+
+        static task test_special();
+            logic [31:0] running [6];
+            logic [31:0] own [6];
+            string       name [6];
+            logic [31:0] near_running [3];
+            logic [31:0] near_own [3];
+            logic [31:0] data;
+            int          s;
+            int          lane;
+            int          id;
+
+            // cases that make +inf, -inf and NaN, from finite and special operands
+            running[0] = 32'h7F7FFFFF; own[0] = 32'h7F000000; name[0] = "+inf from finite operands";
+            running[1] = 32'hFF7FFFFF; own[1] = 32'hFF7FFFFF; name[1] = "-inf from finite operands";
+            running[2] = 32'h3F800000; own[2] = 32'h7F800000; name[2] = "+inf from an infinite row";
+            running[3] = 32'hFF800000; own[3] = 32'hC0000000; name[3] = "-inf from an infinite sum";
+            running[4] = 32'h7F800000; own[4] = 32'hFF800000; name[4] = "NaN from +inf and -inf";
+            running[5] = 32'h3F800000; own[5] = 32'h7FA00001; name[5] = "NaN from a signaling NaN row";
+
+            // finite sums at the edge of overflow
+            near_running[0] = 32'h7F7FFFFF; near_own[0] = 32'h72800000;
+            near_running[1] = 32'hFF7FFFFF; near_own[1] = 32'hF2800000;
+            near_running[2] = 32'h7F7FFFFF; near_own[2] = 32'hFF7FFFFF;
+
+            // no special result: finite traffic, sums at the edge of overflow, and specials
+            // that a first contributor forwards unchanged
+            u_l2.delay = 1;
+            finite_traffic(0);
+            program_slots.delete();
+            for (int b = 0; b < 4; b++) begin
+                for (int k = 0; k < 3; k++) begin
+                    s = special_chain(10 + 3 * b + k, (b + 1) % 4, b, 2 * k, (b + k) % 4, near_running[k], near_own[k]);
+                    if (tile_special(s))
+                        fail($sformatf("special run: edge case %0d is not finite in the bench's own addition", k));
+                    program_slots.push_back(s);
+                end
+                s = new_chain(30 + b, 1, order4(b, 0, 0, 0), 4, bases4(base(1, 0), base(1, 0), base(1, 0), base(1, 0)));
+                fill_random(s, 1'b0);
+                part_data[s][b][1] = {32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'h7FA00001};
+                part_data[s][b][3] = {32'h7FFFFFFF, 32'h7F800000, 32'hFF800000, 32'hFFC00000};
+                compute_tile(s);
+                program_slots.push_back(s);
+            end
+            run_program();
+            wait_all_done(5000);
+            expect_special(4'b0000, "after traffic without a special result");
+            $display("info: special: no bank flagged after finite traffic, 12 sums at the edge of overflow and 4 forwarded partials with specials");
+
+            // each case at each bank, after a core reset that clears every flag
+            id = 40;
+            for (int c = 0; c < 6; c++) begin
+                for (int b = 0; b < 4; b++) begin
+                    core_reset(20, 1'b0);
+                    wait_cycles(10);
+                    expect_special(4'b0000, "after the core reset");
+
+                    lane = (c + b) % 4;
+                    s = special_chain(id, (b + 3) % 4, b, 5, lane, running[c], own[c]);
+                    id = (id + 1) % 64;
+                    if (!tile_special(s))
+                        fail($sformatf("special run: %s gives no special result in the bench's own addition", name[c]));
+                    program_slots.delete();
+                    program_slots.push_back(s);
+                    run_program();
+                    wait_all_done(5000);
+                    apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h10, 32'h10, 20);
+                    expect_special(4'b0001 << b, $sformatf("after %s in lane %0d", name[c], lane));
+
+                    finite_traffic(id);
+                    id = (id + 4) % 64;
+                    expect_special(4'b0001 << b, $sformatf("after traffic that followed %s", name[c]));
+                end
+            end
+
+            // The register is read-only and the flag lives in the core domain, so neither a write
+            // of ones nor an APB reset clears it, and the gated bank keeps it.
+            apb_set(REG_BANK_STATUS + 12'(4 * 3), 32'hFFFFFFFF);
+            expect_special(4'b1000, "after a write of ones");
+            apb_reset(6);
+            wait_cycles(40);
+            apb_poll(REG_BANK_STATUS + 12'(4 * 3), 32'h10, 32'h10, 20);
+            expect_special(4'b1000, "after an APB reset");
+            wait_cycles(400);
+            check_gates_closed();
+            expect_special(4'b1000, "with every gate closed");
+            core_reset(20, 1'b0);
+            wait_cycles(10);
+            expect_special(4'b0000, "after the core reset that ends the cases");
+
+            // The lane flags keep the last beat's value through a core reset, so a special result
+            // on the last beat through a bank must not set its flag again after the reset.
+            for (int b = 0; b < 4; b++) begin
+                program_slots.delete();
+                program_slots.push_back(special_chain((id + b) % 64, (b + 1) % 4, b, 7, b, running[b], own[b]));
+                run_program();
+                wait_all_done(5000);
+                expect_special(4'b0001 << b, "after a special result on the bank's last beat");
+                core_reset(20, 1'b0);
+                wait_cycles(10);
+                expect_special(4'b0000, "after a core reset that followed a special last beat");
+            end
+            $display("info: special: 6 cases at each of 4 banks flagged their own bank alone, through later traffic, a write of ones, an APB reset and closed gates, and every core reset cleared the flags");
+        endtask
+
+    endclass
+
diff --git a/tb/rsq_tb_tests.svh b/tb/rsq_tb_tests.svh
index b9e4ca5..e5aeccf 100644
--- a/tb/rsq_tb_tests.svh
+++ b/tb/rsq_tb_tests.svh
@@ -242,7 +242,7 @@ class rsq_tb_suite extends rsq_tb_lib;
 
     static task check_gates_closed();
         for (int b = 0; b < 4; b++)
-            apb_expect(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 1'b0);
+            apb_expect(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h1}, 32'h3F, 1'b0);
         apb_expect(REG_CORE_STATUS, 32'h2, 32'h3, 1'b0);
     endtask
 
@@ -1939,11 +1939,11 @@ class rsq_tb_suite extends rsq_tb_lib;
         apb_set(REG_CTRL, 32'h1);
         apb_expect(REG_CTRL, 32'h1, 32'h1, 1'b0);
         for (int b = 0; b < 4; b++)
-            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h09, 32'h3F, 20);
+            apb_poll(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h9}, 32'h3F, 20);
         apb_set(REG_CTRL, 32'h0);
         apb_expect(REG_CTRL, 32'h0, 32'h1, 1'b0);
         for (int b = 0; b < 4; b++)
-            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 40);
+            apb_poll(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h1}, 32'h3F, 40);
 
         // drain credits written, and status seen while chains run
         // The write is the last core-domain access before the traffic, so a request that the
@@ -1973,7 +1973,7 @@ class rsq_tb_suite extends rsq_tb_lib;
                     seen_pending[b] |= data[1];
                     seen_active[b] |= data[2];
                     seen_clock[b] |= data[3];
-                    if (data[5:4] != 2'b00)
+                    if (data[5] || (data[4] && !special_may(b)))
                         fail($sformatf("BANK%0d_STATUS spare bits read %b", b, data[5:4]));
                 end
                 apb_value(REG_CORE_STATUS, data);
@@ -1993,7 +1993,7 @@ class rsq_tb_suite extends rsq_tb_lib;
         apb_expect(REG_CHAINS_DONE, 32'(total_completes), 32'hFFFFFFFF, 1'b0);
         apb_expect(REG_BEATS_DRAINED, 32'(total_beats), 32'hFFFFFFFF, 1'b0);
         for (int b = 0; b < 4; b++)
-            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 40);
+            apb_poll(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h1}, 32'h3F, 40);
         apb_poll(REG_CORE_STATUS, 32'h2, 32'h3, 40);
 
         // the written credit value is also the value reloaded by a core reset
@@ -2044,7 +2044,7 @@ class rsq_tb_suite extends rsq_tb_lib;
         apb_expect(REG_CHAINS_DONE, 32'(total_completes - completes_at_reset), 32'hFFFFFFFF, 1'b0);
         apb_expect(REG_BEATS_DRAINED, 32'(total_beats - beats_at_reset), 32'hFFFFFFFF, 1'b0);
         for (int b = 0; b < 4; b++)
-            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'hFFFFFFFF, 40);
+            apb_poll(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h1}, 32'hFFFFFFFF, 40);
         apb_poll(REG_CORE_STATUS, 32'h2, 32'hFFFFFFFF, 40);
 
         // reserved bits read 0 and ignore writes
@@ -2093,7 +2093,7 @@ class rsq_tb_suite extends rsq_tb_lib;
             apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
             apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);
             for (int b = 0; b < 4; b++)
-                apb_expect(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 1'b0);
+                apb_expect(REG_BANK_STATUS + 12'(4 * b), {27'd0, special_set[b], 4'h1}, 32'h3F, 1'b0);
             apb_expect(REG_CORE_STATUS, 32'h2, 32'h3, 1'b0);
             apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b0);
             apb_expect(REG_BEATS_DRAINED, 32'h0, 32'hFFFFFFFF, 1'b0);
