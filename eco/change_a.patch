diff --git a/designs/rsq_top.json b/designs/rsq_top.json
index f2e3efa..f09e31e 100644
--- a/designs/rsq_top.json
+++ b/designs/rsq_top.json
@@ -79,7 +79,8 @@
       "+test=errors",
       "+test=review",
       "+test=apb",
-      "+test=idle"
+      "+test=idle",
+      "+test=write_port"
     ]
   },
   "spec": null,
diff --git a/rtl/rsq_bank.v b/rtl/rsq_bank.v
index 07929b3..2d632b5 100644
--- a/rtl/rsq_bank.v
+++ b/rtl/rsq_bank.v
@@ -235,6 +235,8 @@ module rsq_bank #(
     end
 
     // CREDITS AND HOLD
+    wire         core_turn;
+
     rsq_bank_credit u_credit (
         .clk        (clk),
         .reset_n    (rst_n_q),
@@ -243,6 +245,7 @@ module rsq_bank #(
         .send_dest  (sum_dest),
         .next_valid (sum_valid_next),
         .next_dest  (sum_dest_next),
+        .core_turn  (core_turn),
         .hold       (hold)
     );
 
@@ -342,11 +345,14 @@ module rsq_bank #(
     assign core_request = ingress_not_empty & ~head_blocked;
 
     rsq_bank_arbiter u_arbiter (
+        .clk          (clk),
+        .reset_n      (rst_n_q),
         .pass_write   (pass_write),
         .pass_pair    (sum_addr[0]),
         .core_request (core_request),
         .core_pair    (head_addr[0]),
-        .core_grant   (core_grant)
+        .core_grant   (core_grant),
+        .core_turn    (core_turn)
     );
 
     // ADDER LANES
diff --git a/rtl/rsq_bank_arbiter.v b/rtl/rsq_bank_arbiter.v
index e8153c7..48343e5 100644
--- a/rtl/rsq_bank_arbiter.v
+++ b/rtl/rsq_bank_arbiter.v
@@ -1,13 +1,37 @@
 // Staging write-port arbiter between pass write-back and ingress writes.
 module rsq_bank_arbiter (
+    input  wire clk,
+    input  wire reset_n,
     input  wire pass_write,     // sum stage writes back this cycle
     input  wire pass_pair,
     input  wire core_request,   // ingress head is free to be written
     input  wire core_pair,
-    output wire core_grant
+    output wire core_grant,
+    output wire core_turn       // pipeline hold in the next cycle
 );
 
-    // A pass write always takes its pair's port in the base revision
-    assign core_grant = core_request & ~(pass_write & (pass_pair == core_pair));
+    wire       same_pair;
+    wire       loss;
+    reg  [2:0] losses;
+
+    // A pass write takes its pair's port
+    assign same_pair = pass_pair == core_pair;
+    assign core_grant = core_request & ~(pass_write & same_pair);
+    assign loss = core_request & ~core_grant;
+
+    // TURN OF THE INGRESS WRITE
+    // The eighth straight loss is registered by the credit block's hold flop, so in the next
+    // cycle the sum stage does not write and the head takes the port. The count wraps to 0
+    // there. A head misses that cycle only when its row has just joined a newly started pass,
+    // which the partial-write rules leave undefined, and it then counts again from 0.
+    assign core_turn = loss & (&losses);
+
+    always @(posedge clk) begin
+        if (!reset_n | core_grant) begin
+            losses <= 3'd0;
+        end else if (loss) begin
+            losses <= losses + 3'd1;
+        end
+    end
 
 endmodule
diff --git a/rtl/rsq_bank_credit.v b/rtl/rsq_bank_credit.v
index 0cf8c6b..e508917 100644
--- a/rtl/rsq_bank_credit.v
+++ b/rtl/rsq_bank_credit.v
@@ -7,6 +7,7 @@ module rsq_bank_credit (
     input  wire [2:0] send_dest,
     input  wire       next_valid,   // sum stage holds a beat next cycle
     input  wire [2:0] next_dest,
+    input  wire       core_turn,    // an ingress write takes the port next cycle
     output reg        hold
 );
 
@@ -41,7 +42,7 @@ module rsq_bank_credit (
     // HOLD
     // The hold is computed a cycle ahead from next-state values, so that the
     // wide enable tree of the pipeline starts at a flop.
-    assign hold_next = next_valid & ~available_next[next_dest];
+    assign hold_next = (next_valid & ~available_next[next_dest]) | core_turn;
 
     always @(posedge clk) begin
         if (!reset_n) begin
diff --git a/tb/rsq_tb.sv b/tb/rsq_tb.sv
index fe66664..613c6c1 100644
--- a/tb/rsq_tb.sv
+++ b/tb/rsq_tb.sv
@@ -388,6 +388,7 @@ module rsq_tb;
         end
     end
 
+    `include "rsq_tb_port.svh"
 
     // MAIN
     initial begin
@@ -482,6 +483,7 @@ module rsq_tb;
             "review":      rsq_tb_suite::test_review();
             "apb":         rsq_tb_suite::test_apb();
             "idle":        rsq_tb_suite::test_idle();
+            "write_port":  rsq_tb_port::test_write_port();
             default:       rsq_tb_lib::fail($sformatf("unknown test %s", test_name));
         endcase
 
diff --git a/tb/rsq_tb_port.svh b/tb/rsq_tb_port.svh
new file mode 100644
index 0000000..7e51e14
--- /dev/null
+++ b/tb/rsq_tb_port.svh
@@ -0,0 +1,162 @@
+    // INGRESS LOSSES AT THE WRITE PORTS
+    // A cycle in which a bank's ingress head requests the port and is not granted is a loss.
+    // The head may lose at most eight times in a row, in every run.
+    logic [3:0] port_reset_n;
+    logic [3:0] port_request;
+    logic [3:0] port_grant;
+    int         port_streak [4];
+    int         port_longest [4];
+    int         port_losses [4];
+    int         port_turns [4];                 // grants after eight straight losses
+
+    assign port_reset_n = {dut.u_bank3.rst_n_q, dut.u_bank2.rst_n_q, dut.u_bank1.rst_n_q, dut.u_bank0.rst_n_q};
+    assign port_request = {dut.u_bank3.core_request, dut.u_bank2.core_request, dut.u_bank1.core_request, dut.u_bank0.core_request};
+    assign port_grant = {dut.u_bank3.core_grant, dut.u_bank2.core_grant, dut.u_bank1.core_grant, dut.u_bank0.core_grant};
+
+    initial begin
+        for (int b = 0; b < 4; b++) begin
+            port_streak[b] = 0;
+            port_longest[b] = 0;
+            port_losses[b] = 0;
+            port_turns[b] = 0;
+        end
+    end
+
+    always @(negedge clk) begin
+        for (int b = 0; b < 4; b++) begin
+            if (port_reset_n[b] !== 1'b1) begin
+                port_streak[b] = 0;
+            end else if (port_request[b] && port_grant[b]) begin
+                if (port_streak[b] == 8)
+                    port_turns[b]++;
+                port_streak[b] = 0;
+            end else if (port_request[b]) begin
+                port_streak[b]++;
+                port_losses[b]++;
+                if (port_streak[b] > port_longest[b])
+                    port_longest[b] = port_streak[b];
+                if (port_streak[b] == 9)
+                    rsq_tb_lib::fail($sformatf("bank %0d: ingress write lost the port nine times in a row", b));
+            end
+        end
+    end
+
+    // BUFFER 0 OF BANK 1
+    // Every write into buffer 0 of bank 1 is logged by row at the macro ports while the run
+    // watches them. Each macro row m of pair p holds staging row {m[5:0], p}.
+    bit           port_log_on;
+    logic [127:0] port_log [128][$];
+    logic [1:0]   pair_write;
+    logic [6:0]   pair_row [2];
+    logic [127:0] pair_data [2];
+
+    assign pair_write = {dut.u_bank1.u_rf_pair1_low.wen, dut.u_bank1.u_rf_pair0_low.wen};
+    assign pair_row[0] = dut.u_bank1.u_rf_pair0_low.waddr;
+    assign pair_row[1] = dut.u_bank1.u_rf_pair1_low.waddr;
+    assign pair_data[0] = {dut.u_bank1.u_rf_pair0_high.wdata, dut.u_bank1.u_rf_pair0_low.wdata};
+    assign pair_data[1] = {dut.u_bank1.u_rf_pair1_high.wdata, dut.u_bank1.u_rf_pair1_low.wdata};
+
+    initial
+        port_log_on = 1'b0;
+
+    always @(negedge clk) begin
+        if (port_log_on)
+            for (int p = 0; p < 2; p++)
+                if (pair_write[p] && !pair_row[p][6])
+                    port_log[{pair_row[p][5:0], 1'(p)}].push_back(pair_data[p]);
+    end
+
+    class rsq_tb_port extends rsq_tb_suite;
+
+        // One pass of chain X (cores 0 and 1) writes its sums back to rows 0 to 63 of bank 1
+        // buffer 0. From its released event on, core 1 writes the rest of that buffer for Y
+        // and refills rows 0 to 63 for Z, one row of each in turn.
+        static task port_scene(input int first_id, input bit forced);
+            int     x;
+            int     y;
+            int     z;
+            int     losses_before;
+            int     turns_before;
+            int     wrong;
+            string  traffic;
+            string  expected;
+            longint when;
+
+            x = new_chain(first_id, 2, order4(0, 1, 0, 0), 64, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
+            fill_random(x, 1'b0);
+            y = new_chain(first_id + 1, 1, order4(1, 0, 0, 0), 64, bases4(any_base(), base(0, 64), any_base(), any_base()));
+            fill_random(y, 1'b0);
+            z = new_chain(first_id + 2, 1, order4(1, 0, 0, 0), 64, bases4(any_base(), base(0, 0), any_base(), any_base()));
+            fill_random(z, 1'b0);
+            fork
+                sender_run(0, x);
+                write_partial(1, x);
+            join
+            wait_cycles(20);
+
+            for (int r = 0; r < 128; r++)
+                port_log[r].delete();
+            losses_before = port_losses[1];
+            port_longest[1] = 0;
+            turns_before = port_turns[1];
+            port_log_on = 1'b1;
+            if (forced)
+                force dut.u_bank1.u_arbiter.same_pair = 1'b1;
+            fork
+                send_post(1, x);
+                begin
+                    wait_release(x, 1, 500);
+                    core_busy[1][y] = 1'b1;
+                    core_busy[1][z] = 1'b1;
+                    for (int j = 0; j < 64; j++) begin
+                        pw_write(1, row_address(y, 1, j), part_data[y][1][j], slot_id[y], when);
+                        pw_write(1, row_address(z, 1, j), part_data[z][1][j], slot_id[z], when);
+                    end
+                    slot_write_cycle[y][1] = when;
+                    slot_write_cycle[z][1] = when;
+                end
+            join
+            for (int waited = 0; slot_live[x] && waited < 5000; waited++)
+                tick();
+            if (slot_live[x])
+                fail($sformatf("write port: chain %0d not drained in 5000 cycles", slot_id[x]));
+            wait_cycles(20);
+            if (forced)
+                release dut.u_bank1.u_arbiter.same_pair;
+            port_log_on = 1'b0;
+
+            // X's sum lands once in each of its rows before Z's refill, and Y's rows once
+            wrong = 0;
+            for (int r = 0; r < 128; r++) begin
+                if (r < 64 ? (port_log[r].size() != 2 || port_log[r][0] !== tile_data[x][r] || port_log[r][1] !== part_data[z][1][r])
+                           : (port_log[r].size() != 1 || port_log[r][0] !== part_data[y][1][r - 64])) begin
+                    wrong++;
+                    expected = (r < 64) ? "expected the sum of X, then the refill for Z" : "expected the write for Y";
+                    if (wrong <= 8)
+                        fail($sformatf("bank 1 buffer 0 row %0d: %0d writes, %s", r, port_log[r].size(), expected));
+                end
+            end
+            traffic = forced ? "with every pass write seen as a conflict" : "in legal traffic";
+            $display("info: write port %s: %0d ingress losses, longest run %0d, %0d grants after eight, 128 rows checked, %0d wrong",
+                     traffic, port_losses[1] - losses_before, port_longest[1], port_turns[1] - turns_before, wrong);
+            if (forced && port_turns[1] == turns_before)
+                fail("write port: no ingress write reached its eighth loss while every pass write was a conflict");
+
+            send_desc(1, y);
+            send_post(1, y);
+            send_desc(1, z);
+            send_post(1, z);
+            wait_all_done(5000);
+        endtask
+
+        // A pass in step with a refill never takes one pair twice in a row, because rows
+        // alternate between the macro pairs, so legal traffic cannot reach the eighth loss. The
+        // second scene forces the arbiter's pair match high.
+        static task test_write_port();
+            u_l2.delay = 1;
+            port_scene(20, 1'b0);
+            port_scene(30, 1'b1);
+        endtask
+
+    endclass
+
