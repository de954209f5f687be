diff --git a/doc/interface.rst b/doc/interface.rst
index 58cd6be..f51a597 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -168,6 +168,19 @@ chain has this outcome:
    * - none (released, or never posted)
      - Written in order.
 
+The pass of a contributor after the first writes each running sum back to its row,
+so once the pass is done the region holds the sums through that bank until it is
+written again. A region posted again without new writes gives those sums as its
+partial.
+
+A write-back and a partial write that reach the same pair of staging macros (rows
+of one parity) in one cycle cannot both be made, and the write-back goes first. A
+partial write at the head of the ingress FIFO loses in this way at most eight times
+in a row. After the eighth loss the pass holds for one cycle and the partial write
+is made. So while no write in the FIFO waits for the write-back of its own row, a
+write offered at ``pw<i>`` to a running bank waits at most nine cycles for
+``pw<i>_ready``.
+
 Commands
 ========
 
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
@@ -3,14 +3,38 @@
 // metal-only change to the arbitration can take.
 (* keep_hierarchy *)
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
index 5f5548c..6302e13 100644
--- a/tb/rsq_tb.sv
+++ b/tb/rsq_tb.sv
@@ -403,6 +403,7 @@
         end
     end
 
+    `include "rsq_tb_port.svh"
 
     // MAIN
     initial begin
@@ -494,7 +495,10 @@
             "wake":        rsq_tb_suite::test_wake();
             "late_credit": rsq_tb_suite::test_late_credit();
             "bank_pair":   rsq_tb_suite::test_bank_pair();
-            "barrier":     rsq_tb_suite::test_barrier();
+            "barrier":     begin
+                rsq_tb_suite::test_barrier();
+                rsq_tb_port::test_write_port();
+            end
             "reset":       rsq_tb_suite::test_reset();
             "errors":      rsq_tb_suite::test_errors();
             "review":      begin
diff --git a/tb/rsq_tb_port.svh b/tb/rsq_tb_port.svh
new file mode 100644
index 0000000..e39c676
--- /dev/null
+++ b/tb/rsq_tb_port.svh
@@ -0,0 +1,140 @@
+    class rsq_tb_port extends rsq_tb_suite;
+
+        // A write offered at a core's port, and the cycles it waited there for ready.
+        static task timed_write(input int c, input int s, input int beat, output longint when, output int waited);
+            longint offered;
+
+            align();
+            offered = cycle;
+            pw_write(c, row_address(s, c, beat), part_data[s][c][beat], slot_id[s], when);
+            waited = int'(when - offered);
+        endtask
+
+        // Chain X (cores 0 and 1) writes its sums back to rows 0 to 63 of bank 1 buffer 0. From
+        // X's released event on, core 1 streams Y into rows 64 to 127 of that buffer, so its
+        // writes meet the write-backs at the macro pairs. Both run a row a cycle, and a gap
+        // after every third write of Y moves it to the other pair's turn, so that some of its
+        // writes lose the port to a write-back. No row of Y lies in X's region, so a
+        // write of Y waits at pw1 only for the write port: at most eight lost cycles at the head
+        // of the ingress FIFO and the cycle in which ready follows.
+        static task pass_and_stream(input int first_id);
+            int     x;
+            int     y;
+            int     w;
+            longint accepted [64];
+            longint when;
+            int     waited;
+            int     longest;
+            int     overlap;
+
+            x = new_chain(first_id, 2, order4(0, 1, 0, 0), 64, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
+            fill_random(x, 1'b0);
+            y = new_chain(first_id + 1, 1, order4(1, 0, 0, 0), 64, bases4(any_base(), base(0, 64), any_base(), any_base()));
+            fill_random(y, 1'b0);
+            fork
+                sender_run(0, x);
+                write_partial(1, x);
+            join
+            wait_cycles(20);
+
+            longest = 0;
+            fork
+                send_post(1, x);
+                begin
+                    wait_release(x, 1, 500);
+                    core_busy[1][y] = 1'b1;
+                    for (int j = 0; j < 64; j++) begin
+                        timed_write(1, y, j, accepted[j], waited);
+                        if (waited > longest)
+                            longest = waited;
+                        if (j % 3 == 2)
+                            tick();
+                    end
+                    slot_write_cycle[y][1] = accepted[63];
+                end
+            join
+            for (int waited_x = 0; slot_live[x] && waited_x < 5000; waited_x++)
+                tick();
+            if (slot_live[x])
+                fail($sformatf("write port: chain %0d not drained in 5000 cycles", slot_id[x]));
+
+            // The last bank's sums leave for the drain as they are written back.
+            overlap = 0;
+            for (int j = 0; j < 64; j++)
+                if (accepted[j] >= slot_first_beat_cycle[x] - 8 && accepted[j] <= slot_last_beat_cycle[x])
+                    overlap++;
+            if (longest > 9)
+                fail($sformatf("pw1: a write into rows 64 to 127 waited %0d cycles for ready beside the pass, more than 9", longest));
+            if (overlap < 32)
+                fail($sformatf("write port: only %0d of Y's 64 writes were taken while X's sums were written back", overlap));
+
+            // Each row of X's region now holds X's sum. W posts core 1's region of X again with
+            // no write, so it drains the written-back sums as they stand, and Y drains its rows.
+            w = new_chain(first_id + 2, 1, order4(1, 0, 0, 0), 64, bases4(any_base(), base(0, 0), any_base(), any_base()));
+            for (int j = 0; j < 64; j++)
+                part_data[w][1][j] = tile_data[x][j];
+            compute_tile(w);
+            send_desc(1, w);
+            send_post(1, w);
+            send_desc(1, y);
+            send_post(1, y);
+            wait_all_done(5000);
+            $display("info: write port beside a pass: %0d of Y's writes taken while X drained, longest wait at pw1 %0d cycles, X's 64 sums and Y's 64 rows read back",
+                     overlap, longest);
+        endtask
+
+        // As above, but core 1 also refills rows 0 to 63 for Z, one row of Y and one of Z in turn.
+        // A refill waits at the head until the pass has written its row back, so Z drains its own
+        // rows only if every write-back came first and no write was lost.
+        static task pass_and_refill(input int first_id);
+            int     x;
+            int     y;
+            int     z;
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
+            send_desc(1, y);
+            send_post(1, y);
+            send_desc(1, z);
+            send_post(1, z);
+            wait_all_done(5000);
+            $display("info: write port with a refill behind the pass: X, Y and Z drained bit for bit");
+        endtask
+
+        // Pass write-backs alternate between the macro pairs and a bank takes a pass command at
+        // most every second cycle, so no traffic at the ports gives a head more than two straight
+        // losses. The turn after the eighth is therefore not reached here, and the runs check
+        // what the ports show of it: bounded waits, every write-back and every write in place.
+        static task test_write_port();
+            u_l2.delay = 1;
+            pass_and_stream(20);
+            pass_and_refill(30);
+        endtask
+
+    endclass
+
