class rsq_tb_handshake extends rsq_tb_suite;

    localparam longint PCLK_PS = 10000;
    localparam int     PHASES = 12;
    localparam int     STATUS_PHASES = 4;

    static longint clk_ps;
    static longint clk_edge_ps;                 // one rising edge of clk
    static int     next_id;
    static int     trial_failures;

    // TIME IN PICOSECONDS
    // The time is taken into a variable first, since an expression with $realtime in it is
    // evaluated in whole nanoseconds here.
    static function longint now_ps();
        real now;

        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    static function longint phase_of(input longint t);
        return ((t - clk_edge_ps) % clk_ps + clk_ps) % clk_ps;
    endfunction

    static function longint next_clk_edge(input longint t);
        return t + clk_ps - phase_of(t);
    endfunction

    // Phase i of count, rounded to 4 ps past a multiple of 8 ps. At the rated clocks every rising
    // pclk edge then lies on a multiple of 8 ps and every rising clk edge 4 ps off one, so the two
    // never coincide and no result hangs on the order of processes at an edge.
    static function longint sweep_phase(input int i, input int count);
        return (clk_ps * longint'(2 * i + 1) / longint'(2 * count)) / 8 * 8 + 4;
    endfunction

    // PCLK PHASE
    // Delays the next rising edge of pclk so that the edge two periods after it lies theta after
    // a rising edge of clk, and returns on that next edge.
    static task move_pclk(input longint theta, output longint rise);
        longint natural;
        longint slip;

        @(posedge pclk);
        natural = now_ps() + PCLK_PS;
        slip = ((theta - 2 * PCLK_PS - phase_of(natural)) % clk_ps + clk_ps) % clk_ps;
        pclk_slip_ns = real'(slip) / 1000.0;
        @(posedge pclk);
        rise = now_ps();
        if (phase_of(rise + 2 * PCLK_PS) != theta)
            fail($sformatf("pclk phase %0d ps, expected %0d ps", phase_of(rise + 2 * PCLK_PS), theta));
    endtask

    // Drive points as tick() makes them, after the given rising edge of clk.
    static task tick_after(input longint edge_ps);
        if (now_ps() > edge_ps)
            fail($sformatf("bench fell behind: edge at %0d ps already passed", edge_ps));
        while (now_ps() < edge_ps)
            @(posedge clk);
        if (now_ps() != edge_ps)
            fail($sformatf("clk edge at %0d ps, expected %0d ps", now_ps(), edge_ps));
        #(drive_ns);
        last_tick_ns = $realtime;
    endtask

    // The APB driver raises psel after the first rising pclk edge that follows the call, so the
    // slave registers the request at the second.
    static task check_request_edge(input longint expected);
        @(posedge apb_psel);
        @(posedge pclk);
        if (now_ps() != expected)
            fail($sformatf("APB request registered at %0d ps, expected %0d ps", now_ps(), expected));
    endtask

    // One-beat chains, whose count since the last core reset CHAINS_DONE must show.
    static task complete_chains(input int count, output logic [31:0] value);
        program_slots.delete();
        for (int k = 0; k < count; k++) begin
            program_slots.push_back(random_chain(next_id, 1, 1, 1, 1, 1'b0));
            next_id = (next_id + 1) % 64;
        end
        run_program();
        wait_all_done(2000);
        value = 32'(total_completes - completes_at_reset);
        apb_expect(REG_CHAINS_DONE, value, 32'hFFFFFFFF, 1'b0);
    endtask

    static task trial_fail(input string message);
        trial_failures++;
        fail(message);
    endtask

    // ACKNOWLEDGED READ
    // The request flop loads at its pclk edge and passes two synchronizer flops, so the
    // acknowledge and the held read data are loaded at the fourth rising clk edge after it. The
    // core reset's first low sample comes after_ack cycles later. The read must return the value
    // it was acknowledged with, or fail with PSLVERR and 0. It completes after the force-open
    // window in every trial, so its data is captured in pclk after the reset. A capture after
    // the held data has changed returns the new value in this simulation, so the ports show a
    // crossing that was not held without a probe inside the design.
    static task acknowledged_read(input longint theta, input int after_ack, input int chains,
                                  inout int valued, inout int failed, inout int late);
        logic [31:0] value;
        logic [31:0] data;
        logic        error;
        logic        done;
        longint      rise;
        longint      request_edge;
        longint      ack_edge;
        longint      window_end;
        longint      completed;

        complete_chains(chains, value);
        move_pclk(theta, rise);
        request_edge = rise + 2 * PCLK_PS;
        ack_edge = next_clk_edge(request_edge) + 3 * clk_ps;
        window_end = ack_edge + (after_ack + 9) * clk_ps;
        @(negedge pclk);
        fork
            begin
                u_apb.transfer(1'b0, REG_CHAINS_DONE, '0, data, error, done);
                completed = now_ps();
            end
            check_request_edge(request_edge);
            begin
                tick_after(ack_edge + (after_ack - 1) * clk_ps);
                core_reset(4, 1'b0);
            end
        join
        if (completed > window_end)
            late++;
        if (!done)
            trial_fail($sformatf("CHAINS_DONE read, phase %0d ps, reset %0d cycles after the acknowledge: not completed",
                                 theta, after_ack));
        else if (!error && data === value)
            valued++;
        else if (error === 1'b1 && data === 32'h0)
            failed++;
        else
            trial_fail($sformatf("CHAINS_DONE read, phase %0d ps, reset %0d cycles after the acknowledge: PSLVERR %0d, PRDATA %h, acknowledged with %h",
                                 theta, after_ack, error, data, value));

        // a new request after the reset is served
        wait_reset_status();
        apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b0);
    endtask

    // WAITING ACCESS
    // The core reset's first low sample comes offset cycles after the first rising clk edge
    // that follows the request's pclk edge, from 7 before it to 1 after it, so the request is
    // registered before the status can show and is not acknowledged before the reset. Together
    // with the phase this puts the reset at every position in a pclk period. The access must
    // fail with PSLVERR and 0.
    static task waiting_access(input longint theta, input int offset, input logic [11:0] addr,
                               input logic write);
        logic [31:0] data;
        logic        error;
        logic        done;
        longint      rise;
        longint      request_edge;
        longint      reset_edge;

        move_pclk(theta, rise);
        request_edge = rise + 2 * PCLK_PS;
        reset_edge = next_clk_edge(request_edge) + offset * clk_ps;
        @(negedge pclk);
        fork
            u_apb.transfer(write, addr, 32'h0000_0001, data, error, done);
            check_request_edge(request_edge);
            begin
                tick_after(reset_edge - clk_ps);
                core_reset(4, 1'b0);
            end
        join
        if (!done || error !== 1'b1 || data !== 32'h0)
            trial_fail($sformatf("APB %s of 0x%03h, phase %0d ps, reset %0d cycles from the request: done %0d, PSLVERR %0d, PRDATA %h, expected PSLVERR and 0",
                                 write ? "write" : "read", addr, theta, offset, done, error, data));
        wait_reset_status();
    endtask

    // STATUS SEEN BY A POLL
    // CORE_STATUS is read back to back, which samples every third pclk edge, while a core
    // reset's first low sample comes offset cycles after the first rising clk edge that follows
    // the first sample. Each reset must read 1 at least once, and the status must clear again.
    static task status_poll(input longint theta, input int offset, inout int reads_high);
        logic [31:0] data;
        logic        error;
        longint      rise;
        longint      reset_edge;
        bit          seen;
        bit          cleared;
        int          reads;

        move_pclk(theta, rise);
        reset_edge = next_clk_edge(rise + 2 * PCLK_PS) + offset * clk_ps;
        @(negedge pclk);
        seen = 1'b0;
        cleared = 1'b0;
        reads = 0;
        fork
            while (!cleared && reads < 16) begin
                u_apb.read(REG_CORE_STATUS, data, error);
                reads++;
                if (error)
                    trial_fail("CORE_STATUS read: PSLVERR");
                if (data[0])
                    reads_high++;
                seen |= data[0];
                cleared = seen && !data[0];
            end
            begin
                tick_after(reset_edge - clk_ps);
                core_reset(4, 1'b0);
            end
        join
        if (!seen)
            trial_fail($sformatf("core reset of 4 cycles, phase %0d ps, offset %0d cycles: CORE_STATUS[0] never read 1",
                                 theta, offset));
        else if (!cleared)
            trial_fail($sformatf("core reset of 4 cycles, phase %0d ps, offset %0d cycles: CORE_STATUS[0] still 1 after %0d reads",
                                 theta, offset, reads));
    endtask

    // RUN
    static task test_handshake();
        int valued;
        int failed;
        int late;
        int reads_high;
        int count;
        int misses;
        logic [11:0] clk_registers [4];

        clk_ps = 2 * longint'(period_ns * 500.0);
        @(posedge clk);
        clk_edge_ps = now_ps();
        next_id = 0;
        u_l2.delay = 1;

        // acknowledged reads of CHAINS_DONE
        trial_failures = 0;
        valued = 0;
        failed = 0;
        late = 0;
        count = 0;
        for (int after_ack = 2; after_ack <= 12; after_ack++) begin
            for (int i = 0; i < PHASES; i++) begin
                acknowledged_read(sweep_phase(i, PHASES), after_ack, 1 + count % 2, valued, failed, late);
                count++;
            end
        end
        $display("info: handshake: %0d reads of CHAINS_DONE at %0d phases, reset 2 to 12 cycles after the acknowledge: %0d returned the acknowledged value, %0d failed with PSLVERR, %0d wrong",
                 count, PHASES, valued, failed, trial_failures);
        if (valued == 0 || failed == 0)
            fail("the acknowledged reads did not include both outcomes, the acknowledge seen in pclk and cut by the reset");
        if (late != count)
            fail($sformatf("%0d of %0d acknowledged reads completed before the force-open window ended", count - late, count));
        misses = trial_failures;

        // accesses waiting for their acknowledge across the reset
        clk_registers = '{REG_DRN_CREDIT, REG_ERR_STATUS, REG_CHAINS_DONE, REG_BEATS_DRAINED};
        trial_failures = 0;
        count = 0;
        for (int offset = -7; offset <= 1; offset++) begin
            for (int i = 0; i < PHASES; i++) begin
                waiting_access(sweep_phase(i, PHASES), offset, clk_registers[count % 4], 1'b0);
                count++;
            end
        end
        for (int i = 0; i < PHASES; i++) begin
            waiting_access(sweep_phase(i, PHASES), i % 9 - 7, REG_ERR_STATUS, 1'b1);
            count++;
        end
        $display("info: handshake: %0d accesses waiting across a core reset at %0d phases and 9 offsets: %0d not failed",
                 count, PHASES, trial_failures);
        misses += trial_failures;

        // status seen by a poll
        trial_failures = 0;
        reads_high = 0;
        count = 0;
        for (int offset = 0; offset < 26; offset++) begin
            for (int i = 0; i < STATUS_PHASES; i++) begin
                status_poll(sweep_phase(i, STATUS_PHASES), offset, reads_high);
                count++;
            end
        end
        $display("info: handshake: %0d core resets of 4 cycles polled at %0d phases and 26 offsets: %0d reads of 1, %0d missed",
                 count, STATUS_PHASES, reads_high, trial_failures);
        misses += trial_failures;
        if (misses > 0)
            $display("info: handshake: %0d trials failed", misses);
    endtask

endclass
