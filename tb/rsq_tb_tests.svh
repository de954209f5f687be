// Tests are static tasks of a class so that each is compiled as a function of its own.
class rsq_tb_suite extends rsq_tb_lib;

    // DIRECTED HELPERS
    static function logic [7:0] order4(input int o0, input int o1, input int o2, input int o3);
        return {2'(o3), 2'(o2), 2'(o1), 2'(o0)};
    endfunction

    static function logic [7:0] base(input int buffer, input int row);
        return {1'(buffer), 7'(row)};
    endfunction

    static function logic [31:0] bases4(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                                           input logic [7:0] b3);
        return {b3, b2, b1, b0};
    endfunction

    static function logic [7:0] any_base();
        return 8'($urandom);
    endfunction

    // Rotated orders of the throughput workload, one buffer per chain parity.
    static function int rotated_chain(input int id, input int k, input int len);
        logic [31:0] bases;
        int          s;

        bases = '0;
        for (int b = 0; b < 4; b++)
            bases[8*b +: 8] = base(k % 2, 0);
        s = new_chain(id, 4, order4(k % 4, (k + 1) % 4, (k + 2) % 4, (k + 3) % 4), len, bases);
        fill_random(s, 1'b0);
        return s;
    endfunction

    // A 128-beat pass at one bank, slow while the L2 is, then many short chains of that bank
    // posted behind it, so that its step queue fills. The chains must drain in the order of
    // their posts. Every command goes through the bank's own port, so bursts at several banks
    // can overlap.
    static task queue_burst(input int bank, input int count, input int first_id, input bit with_long,
                            input bit check_order);
        int     long_slot;
        int     shorts [$];
        int     ids [$];
        int     span;
        int     s;
        logic [31:0] bases;

        long_slot = -1;
        if (with_long) begin
            bases = '0;
            long_slot = new_chain(first_id, 1, order4(bank, 0, 0, 0), 128, bases);
            fill_random(long_slot, 1'b0);
        end
        for (int i = 0; i < count; i++)
            ids.push_back(first_id + 1 + i);
        ids.shuffle();
        span = (128 / count > 4) ? 4 : 128 / count;
        for (int i = 0; i < count; i++) begin
            bases = '0;
            bases[8*bank +: 8] = base(1, span * i);
            s = new_chain(ids[i], 1, order4(bank, 0, 0, 0), $urandom_range(span, 1), bases);
            fill_random(s, 1'b1);
            shorts.push_back(s);
        end

        if (with_long)
            write_partial(bank, long_slot);
        foreach (shorts[i])
            write_partial(bank, shorts[i]);
        if (with_long)
            send_desc(bank, long_slot);
        foreach (shorts[i])
            send_desc(bank, shorts[i]);
        wait_cycles(20);
        if (with_long)
            send_post(bank, long_slot);
        foreach (shorts[i])
            send_post(bank, shorts[i]);
        if (check_order) begin
            wait_all_done(20000);
            for (int i = 1; i < count; i++)
                if (slot_first_beat_cycle[shorts[i]] < slot_first_beat_cycle[shorts[i - 1]])
                    fail($sformatf("chain %0d drained before chain %0d, which was posted first",
                                   slot_id[shorts[i]], slot_id[shorts[i - 1]]));
        end
    endtask

    // DESC commands back to back on one port while the step generators read the descriptor
    // memory. Reads and writes alternate while both wait, so a DESC waits for at most one read,
    // and the port, closed in the cycle after each DESC, takes the next one within four cycles.
    static task desc_stream(input int core, input int first_id, input int count);
        int     slots [$];
        longint previous;
        longint gap;
        longint widest;
        logic [31:0] bases;

        for (int i = 0; i < count; i++) begin
            bases = '0;
            bases[8*core +: 8] = base(i % 2, 16 * (i / 2));
            slots.push_back(new_chain(first_id + i, 1, order4(core, 0, 0, 0), 8, bases));
            fill_random(slots[i], 1'b0);
        end
        previous = -1;
        widest = 0;
        foreach (slots[i]) begin
            send_desc(core, slots[i]);
            gap = slot_desc_cycle[slots[i]] - previous;
            if (previous >= 0 && gap > widest)
                widest = gap;
            previous = slot_desc_cycle[slots[i]];
        end
        $display("info: %0d DESC commands on port %0d taken at most %0d cycles apart", count, core, widest);
        if (widest > 4)
            fail($sformatf("DESC commands on port %0d taken %0d cycles apart while reads waited", core, widest));
        foreach (slots[i]) begin
            write_partial(core, slots[i]);
            send_post(core, slots[i]);
        end
    endtask

    // Two batches of one-contributor chains, each batch posted in one cycle and the second in
    // the next cycle. A batch is picked after the one before it, and in ID order.
    static task pick_batches(input int round);
        int     pool [$];
        int     slots [2][4];
        int     sizes [2];
        int     cores [$];
        longint posted [2];
        int     order [$];
        logic [31:0] bases;

        for (int id = 0; id < 64; id++)
            pool.push_back(id);
        pool.shuffle();
        for (int batch = 0; batch < 2; batch++) begin
            sizes[batch] = $urandom_range(4, (round < 4) ? 4 : 1);
            cores.delete();
            for (int c = 0; c < 4; c++)
                cores.push_back(c);
            cores.shuffle();
            for (int i = 0; i < 4; i++) begin
                slots[batch][i] = -1;
                if (i < sizes[batch]) begin
                    bases = '0;
                    bases[8*cores[i] +: 8] = base(round % 2, 8 * batch);
                    slots[batch][i] = new_chain(pool.pop_front(), 1, order4(cores[i], 0, 0, 0), 4, bases);
                    fill_random(slots[batch][i], 1'b0);
                end
            end
        end
        for (int batch = 0; batch < 2; batch++)
            for (int i = 0; i < sizes[batch]; i++)
                fork
                    automatic int s = slots[batch][i];
                    automatic int c = slot_order[s][0];
                    begin
                        write_partial(c, s);
                        send_desc(c, s);
                    end
                join
        wait_cycles(20);
        for (int c = 0; c < 4; c++)
            fork
                automatic int core = c;
                automatic int first = -1;
                automatic int second = -1;
                begin
                    for (int i = 0; i < sizes[0]; i++)
                        if (slot_order[slots[0][i]][0] == core)
                            first = slots[0][i];
                    for (int i = 0; i < sizes[1]; i++)
                        if (slot_order[slots[1][i]][0] == core)
                            second = slots[1][i];
                    if (first >= 0)
                        send_post(core, first);
                    else
                        tick();
                    if (second >= 0)
                        send_post(core, second);
                end
            join_none
        wait fork;
        wait_all_done(2000);

        // expected order: by batch, then by ID
        for (int batch = 0; batch < 2; batch++) begin
            posted[batch] = -1;
            for (int i = 0; i < sizes[batch]; i++) begin
                if (posted[batch] >= 0 && slot_post_cycle[slots[batch][i]][slot_order[slots[batch][i]][0]] != posted[batch])
                    fail($sformatf("round %0d: the posts of batch %0d were not taken in one cycle", round, batch));
                posted[batch] = slot_post_cycle[slots[batch][i]][slot_order[slots[batch][i]][0]];
            end
        end
        if (posted[1] != posted[0] + 1)
            fail($sformatf("round %0d: the second batch was posted %0d cycles after the first", round, posted[1] - posted[0]));
        for (int batch = 0; batch < 2; batch++) begin
            int ranked [$];

            for (int i = 0; i < sizes[batch]; i++)
                ranked.push_back(slots[batch][i]);
            ranked.sort() with (slot_id[item]);
            foreach (ranked[i])
                order.push_back(ranked[i]);
        end
        for (int i = 1; i < order.size(); i++)
            if (slot_first_beat_cycle[order[i]] < slot_first_beat_cycle[order[i - 1]])
                fail($sformatf("round %0d: chain %0d drained before chain %0d, which comes first in pick order",
                               round, slot_id[order[i]], slot_id[order[i - 1]]));
    endtask

    static task raw_cmd(input int c, input logic [63:0] word);
        longint when;

        cmd_send(c, word, when);
    endtask

    static task member_run(input int c, input int s);
        write_partial(c, s);
        send_post(c, s);
    endtask

    static task sender_run(input int c, input int s);
        fork
            send_desc(c, s);
            write_partial(c, s);
        join
        send_post(c, s);
    endtask

    static task wait_beats(input longint count, input int limit);
        int waited;

        waited = 0;
        while (total_beats < count && waited < limit) begin
            tick();
            waited++;
        end
        if (total_beats < count)
            fail($sformatf("only %0d beats drained, %0d awaited", total_beats, count));
    endtask

    static task check_gates_closed();
        for (int b = 0; b < 4; b++)
            apb_expect(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 1'b0);
        apb_expect(REG_CORE_STATUS, 32'h2, 32'h3, 1'b0);
    endtask

    // EVENT ORDER
    // One scene on core 1: chain 36 (core 1 alone) gives a released and a complete event, chain
    // 37 (cores 1 and 2, core 2 posting last) a released event, and a reserved opcode an error
    // event, each from its own offset to the scene's first cycle. Offsets are counted from the
    // drive point that returns start, and the log holds core 1's events from then on.
    static task event_scene(input bit with_x, input bit with_y, input bit with_error, input int y_offset,
                            input int error_offset, output longint start, output longint x_at,
                            output longint y_at, output longint error_at);
        int x;
        int y;

        x = -1;
        y = -1;
        x_at = -1;
        y_at = -1;
        error_at = -1;
        if (with_x) begin
            x = new_chain(36, 1, order4(1, 0, 0, 0), 4, bases4(any_base(), base(0, 100), any_base(), any_base()));
            fill_random(x, 1'b0);
        end
        if (with_y) begin
            y = new_chain(37, 2, order4(1, 2, 0, 0), 4, bases4(any_base(), base(0, 110), base(0, 110), any_base()));
            fill_random(y, 1'b0);
        end
        fork
            begin
                if (with_x)
                    write_partial(1, x);
                if (with_y)
                    write_partial(1, y);
            end
            if (with_y)
                write_partial(2, y);
            begin
                if (with_x)
                    send_desc(3, x);
                if (with_y)
                    send_desc(3, y);
            end
        join
        if (with_y)
            send_post(1, y);
        wait_cycles(30);

        evt_log_cycle.delete();
        evt_log_word.delete();
        evt_log_core = 1;
        evt_log_on = 1'b1;
        ready_watch[1] = 1'b1;
        start = cycle;
        fork
            begin
                if (with_x) begin
                    send_post(1, x);
                    x_at = slot_post_cycle[x][1];
                end
                if (with_error) begin
                    while (cycle < start + error_offset)
                        tick();
                    expect_error(1, 63);
                    cmd_send(1, command(2'b10, 63, '0), error_at);
                end
            end
            if (with_y) begin
                while (cycle < start + y_offset)
                    tick();
                send_post(2, y);
                y_at = slot_post_cycle[y][2];
            end
        join
        wait_all_done(2000);
        wait_errors_seen(300);
        wait_cycles(20);
        ready_watch[1] = 1'b0;
        evt_log_on = 1'b0;
    endtask

    // The event of a kind alone reaches evt a fixed number of cycles after its cause.
    static function longint logged_cycle(input logic [7:0] word);
        foreach (evt_log_word[i])
            if (evt_log_word[i] == word)
                return evt_log_cycle[i];
        fail($sformatf("event %h not seen on evt1", word));
        return 0;
    endfunction

    // Several events for one core in one cycle leave one a cycle, errors first, then complete,
    // then released. The scenes are timed from the latencies of each event alone, so that the
    // three causes land in one cycle and in the cycles around it, and evt1 must match a queue
    // that takes each event at its lone arrival cycle in that order.
    static task test_event_order();
        longint start;
        longint x_at;
        longint y_at;
        longint error_at;
        longint x_start;
        longint lone_released_x;
        longint lone_complete;
        longint lone_released_y;
        longint lone_error;
        longint arrival [4];
        int     rank [4];
        logic [7:0] word [4];
        longint due [4];
        int     order [$];
        int     triples;
        int     mismatches;
        logic [7:0] released_x;
        logic [7:0] complete_x;
        logic [7:0] released_y;
        logic [7:0] error_word;

        released_x = {EVT_RELEASED, 6'd36};
        complete_x = {EVT_COMPLETE, 6'd36};
        released_y = {EVT_RELEASED, 6'd37};
        error_word = {EVT_ERROR, 6'd63};
        apb_set(REG_CTRL, 32'h1);
        wait_cycles(10);

        // each event alone
        event_scene(1'b1, 1'b0, 1'b0, 0, 0, start, x_at, y_at, error_at);
        lone_released_x = logged_cycle(released_x) - x_at;
        lone_complete = logged_cycle(complete_x) - x_at;
        x_start = x_at - start;
        event_scene(1'b0, 1'b1, 1'b0, 0, 0, start, x_at, y_at, error_at);
        lone_released_y = logged_cycle(released_y) - y_at;
        event_scene(1'b0, 1'b0, 1'b1, 0, 0, start, x_at, y_at, error_at);
        lone_error = logged_cycle(error_word) - error_at;
        $display("info: event latencies on core 1: released %0d, complete %0d (chain 36), released %0d (chain 37), error %0d",
                 lone_released_x, lone_complete, lone_released_y, lone_error);

        // all three around one cycle
        triples = 0;
        for (int dy = -2; dy <= 2; dy++) begin
            for (int de = -2; de <= 2; de++) begin
                event_scene(1'b1, 1'b1, 1'b1, int'(x_start + lone_complete + dy - lone_released_y),
                            int'(x_start + lone_complete + de - lone_error), start, x_at, y_at, error_at);
                word = '{error_word, complete_x, released_y, released_x};
                rank = '{0, 1, 2, 2};
                arrival = '{error_at + lone_error, x_at + lone_complete, y_at + lone_released_y, x_at + lone_released_x};
                if (arrival[0] == arrival[1] && arrival[1] == arrival[2])
                    triples++;
                order.delete();
                for (int i = 0; i < 4; i++)
                    order.push_back(i);
                order.sort() with (arrival[item] * 4 + rank[item]);
                mismatches = 0;
                if (evt_log_word.size() != 4) begin
                    fail($sformatf("event order scene %0d %0d: %0d events on evt1, expected 4", dy, de, evt_log_word.size()));
                    continue;
                end
                foreach (order[k]) begin
                    due[k] = (k == 0 || arrival[order[k]] > due[k - 1] + 1) ? arrival[order[k]] : due[k - 1] + 1;
                    if (evt_log_word[k] != word[order[k]] || evt_log_cycle[k] != due[k])
                        mismatches++;
                end
                if (mismatches > 0) begin
                    fail($sformatf("event order scene %0d %0d: evt1 gave %h %h %h %h in cycles +%0d +%0d +%0d +%0d", dy, de,
                                   evt_log_word[0], evt_log_word[1], evt_log_word[2], evt_log_word[3],
                                   evt_log_cycle[0] - start, evt_log_cycle[1] - start, evt_log_cycle[2] - start,
                                   evt_log_cycle[3] - start));
                    foreach (order[k])
                        $display("info: expected %h in cycle +%0d", word[order[k]], due[k] - start);
                end
            end
        end
        $display("info: event order: %0d of 25 scenes put an error, a complete and a released event in one cycle", triples);
        if (triples == 0)
            fail("event order: no scene put an error, a complete and a released event in one cycle");
        check_errors(16'(1 << (ERR_OPCODE + 1)));
        apb_set(REG_CTRL, 32'h0);
    endtask

    // THROUGHPUT WORKLOAD
    static task test_workload();
        longint start;
        longint finish;
        longint beats;
        longint cycles;
        real    start_ns;
        real    finish_ns;
        real    rate;
        int     s;

        u_l2.delay = 1;
        program_slots.delete();
        load_cases("workload.hex", 1'b0);
        if (program_slots.size() != 16)
            fail($sformatf("workload.hex holds %0d chains, not 16", program_slots.size()));
        foreach (program_slots[k]) begin
            s = program_slots[k];
            if (slot_count[s] != 4 || slot_len[s] != 128)
                fail($sformatf("workload chain %0d has %0d contributors and %0d beats", slot_id[s], slot_count[s], slot_len[s]));
        end

        run_program();
        wait_all_done(40000);

        // The window opens in the cycle after the post that makes the first chain eligible, the
        // first cycle in which the ports allow a read to be issued; the read itself is not visible.
        // It closes with the last drained beat.
        start = -1;
        finish = -1;
        beats = 0;
        start_ns = 0.0;
        finish_ns = 0.0;
        foreach (program_slots[k]) begin
            s = program_slots[k];
            beats += slot_count[s] * slot_len[s];
            if (start < 0 || slot_ready_cycle[s] < start) begin
                start = slot_ready_cycle[s];
                start_ns = slot_ready_time[s];
            end
            if (slot_last_beat_cycle[s] > finish) begin
                finish = slot_last_beat_cycle[s];
                finish_ns = slot_last_beat_time[s];
            end
        end
        if (start < 0 || finish <= start) begin
            fail("workload window could not be measured");
            return;
        end
        cycles = finish - start;
        rate = real'(beats) / real'(cycles);
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE beats_per_cycle %0.3f", rate);
        $display("FIGURE workload_start_ns %0.1f", start_ns + period_ns / 2.0);
        $display("FIGURE workload_end_ns %0.1f", finish_ns + period_ns / 2.0);
        if (rate < 3.5)
            fail($sformatf("workload reached %0.3f beats per cycle, below 3.5", rate));
    endtask

    // Alignment edges of the adder. The smaller operand has its lowest set bit at t and is
    // shifted right by t+2, t+3 or t+4, around the point where the sticky bit turns on. Case c
    // of a beat gives t, the shift and which operand is the smaller, the same in every lane, so
    // cases 0 to 143 try every combination in each lane. In the exact variant the signs are
    // opposite and the larger value is a power of two, so the subtraction renormalizes and the
    // sticky bit decides a tie. Otherwise signs and the larger fraction are random.
    static function int alignment_chain(input int id, input int first, input int second, input logic [7:0] region,
                                        input int first_case, input int len, input bit exact);
        logic [31:0] bases;
        logic [31:0] lesser;
        logic [31:0] greater;
        logic [22:0] fraction;
        int          s;
        int          c;
        int          t;
        int          shift;

        bases = '0;
        bases[8*first +: 8] = region;
        bases[8*second +: 8] = region;
        s = new_chain(id, 2, order4(first, second, 0, 0), len, bases);
        for (int j = 0; j < len; j++) begin
            c = (first_case + j) % 144;
            t = c / 6;
            shift = t + 2 + c % 3;
            for (int k = 0; k < 4; k++) begin
                fraction = 23'($urandom);
                if (t == 23)
                    fraction = '0;
                else
                    fraction = (fraction & ~((23'd1 << (t + 1)) - 23'd1)) | (23'd1 << t);
                lesser = {1'($urandom), 8'd100, fraction};
                if (exact)
                    greater = {~lesser[31], 8'(100 + shift), 23'd0};
                else
                    greater = {1'($urandom), 8'(100 + shift), 23'($urandom)};
                if ((c / 3) % 2 == 0) begin
                    part_data[s][first][j][32*k +: 32] = greater;
                    part_data[s][second][j][32*k +: 32] = lesser;
                end else begin
                    part_data[s][first][j][32*k +: 32] = lesser;
                    part_data[s][second][j][32*k +: 32] = greater;
                end
            end
        end
        compute_tile(s);
        return s;
    endfunction

    // SPECIAL AND RANDOM DATA
    static task test_data();
        int ids [64];
        int other;
        int swap;

        // adder alignment edges in every bank
        u_l2.delay = 1;
        program_slots.delete();
        for (int b = 0; b < 4; b++)
            program_slots.push_back(alignment_chain(60 + b, b, (b + 1) % 4, base(b % 2, 0), 0, 72, 1'b1));
        for (int b = 0; b < 4; b++)
            program_slots.push_back(alignment_chain(50 + b, b, (b + 1) % 4, base(b % 2, 72), 72, 56, 1'b1));
        run_program();
        wait_all_done(20000);
        program_slots.delete();
        for (int b = 0; b < 4; b++)
            program_slots.push_back(alignment_chain(40 + b, b, (b + 1) % 4, base(b % 2, 0), 72, 128, 1'b0));
        for (int b = 0; b < 4; b++)
            program_slots.push_back(alignment_chain(44 + b, b, (b + 1) % 4, base((b + 1) % 2, 0), 128, 16, 1'b1));
        run_program();
        wait_all_done(20000);

        u_l2.jitter = 3;
        program_slots.delete();
        load_cases("fadd_special.hex", 1'b1);
        run_program();
        wait_all_done(60000);

        program_slots.delete();
        load_cases("random_mix.hex", 1'b1);
        run_program();
        wait_all_done(60000);

        for (int i = 0; i < 64; i++)
            ids[i] = i;
        for (int i = 63; i > 0; i--) begin
            other = $urandom_range(i, 0);
            swap = ids[i];
            ids[i] = ids[other];
            ids[other] = swap;
        end
        program_slots.delete();
        for (int i = 0; i < random_chains; i++)
            program_slots.push_back(random_chain(ids[i % 64], 1, 4, 1, 128, 1'b1));
        run_program();
        wait_all_done(60000);

        // the same with late L2 credits, so that the adder pipelines hold in mid-chain
        u_l2.delay = 10;
        u_l2.jitter = 8;
        program_slots.delete();
        for (int i = 0; i < random_chains / 2; i++)
            program_slots.push_back(random_chain(ids[(i + 7) % 64], 2, 4, 16, 128, 1'b1));
        run_program();
        wait_all_done(60000);
        u_l2.delay = 1;
        u_l2.jitter = 0;
    endtask

    // WAKE FROM FULL IDLE
    static task test_wake();
        int a;
        int b;
        int c;

        u_l2.delay = 1;
        wait_cycles(400);
        check_gates_closed();
        tick();
        watch_gates();

        // a partial write, a DESC and a one-contributor chain in the first cycles
        a = new_chain(5, 3, order4(1, 2, 3, 0), 3, bases4(any_base(), base(0, 0), base(1, 7), base(0, 125)));
        fill_random(a, 1'b0);
        slot_desc_core[a] = 0;
        b = new_chain(9, 1, order4(0, 1, 2, 3), 2, bases4(base(0, 126), any_base(), any_base(), any_base()));
        fill_random(b, 1'b0);
        slot_desc_core[b] = 0;
        program_slots.delete();
        program_slots.push_back(a);
        program_slots.push_back(b);
        run_program();
        wait_all_done(5000);
        check_wake_taken();
        for (int k = 1; k < 4; k++)
            if (wake_pw_offer[k] != wake_cmd_offer)
                fail($sformatf("pw%0d offered in cycle %0d, the DESC in cycle %0d: not the same first cycle",
                               k, wake_pw_offer[k], wake_cmd_offer));

        // a four-contributor tile whose sender also writes, after full idle again
        wait_cycles(400);
        check_gates_closed();
        tick();
        watch_gates();
        c = new_chain(33, 4, order4(3, 1, 0, 2), 128, bases4(base(1, 0), base(0, 0), base(1, 0), base(0, 0)));
        fill_random(c, 1'b0);
        slot_desc_core[c] = 3;
        program_slots.delete();
        program_slots.push_back(c);
        run_program();
        wait_all_done(5000);
        check_wake_taken();

        // a post alone wakes the sequencer, whose chain waits with every gate closed
        a = new_chain(34, 2, order4(2, 0, 0, 0), 16, bases4(base(1, 64), any_base(), base(0, 64), any_base()));
        fill_random(a, 1'b0);
        slot_desc_core[a] = 2;
        fork
            sender_run(2, a);
            write_partial(0, a);
        join
        wait_cycles(400);
        check_gates_closed();
        tick();
        watch_gates();
        send_post(0, a);
        wait_all_done(5000);
        check_wake_taken();
    endtask

    // LATE L2 CREDITS
    static task test_late_credit();
        int p;
        int q;
        int r;

        u_l2.delay = 20;
        p = random_chain(12, 4, 4, 128, 128, 1'b0);
        program_slots.delete();
        program_slots.push_back(p);
        run_program();
        wait_all_done(10000);

        // idle gap while the last credits come back
        wait_l2_empty(2000);
        wait_cycles(200);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);

        // core reset in mid-drain
        q = random_chain(13, 3, 3, 128, 128, 1'b0);
        program_slots.delete();
        program_slots.push_back(q);
        run_program();
        // The reset falls one cycle into a burst of beats, so the drain sends up to two more
        // before drn_valid is forced low, and the L2 answers none of them.
        while ((slot_drained[q] < 40 || !drn_valid) && slot_live[q])
            tick();
        if (u_l2.held == 0)
            fail("L2 held no beats when the core reset came");
        beats_in_reset = 0;
        u_l2.stray = 1'b1;
        core_reset(40, 1'b0);
        u_l2.stray = 1'b0;
        $display("info: %0d beats on drn_* after rst_n fell", beats_in_reset);
        if (beats_in_reset == 0)
            fail("no beat on drn_* after rst_n fell, so the L2's drop of those credits was not exercised");
        wait_reset_status();
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'hFFFFFFFF, 1'b0);

        r = random_chain(13, 2, 2, 64, 64, 1'b0);
        program_slots.delete();
        program_slots.push_back(r);
        run_program();
        wait_all_done(10000);
        wait_l2_empty(2000);
        wait_cycles(100);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
    endtask

    // TWO CHAINS OF ONE BANK
    static task test_bank_pair();
        longint releases_before;
        int x;
        int y;
        int a;
        int b;

        u_l2.delay = 1;
        x = new_chain(20, 2, order4(0, 1, 0, 0), 128, bases4(base(0, 0), base(1, 0), any_base(), any_base()));
        fill_random(x, 1'b0);
        y = new_chain(21, 2, order4(0, 2, 0, 0), 128, bases4(base(1, 0), any_base(), base(0, 0), any_base()));
        fill_random(y, 1'b0);
        fork
            begin
                write_partial(0, x);
                write_partial(0, y);
            end
            write_partial(1, x);
            write_partial(2, y);
            begin
                send_desc(3, x);
                send_desc(3, y);
            end
        join
        wait_cycles(20);
        fork
            begin
                send_post(0, x);
                send_post(0, y);
            end
            send_post(1, x);
            send_post(2, y);
        join
        wait_all_done(5000);
        if (slot_ready_cycle[x] < slot_ready_cycle[y] && slot_first_beat_cycle[y] < slot_first_beat_cycle[x])
            fail("chain 21 drained before chain 20, which became eligible first");

        // first chain through banks 0, 1 and 3, second through banks 2 and 3
        a = new_chain(30, 3, order4(0, 1, 3, 0), 128, bases4(base(0, 0), base(0, 0), any_base(), base(0, 0)));
        fill_random(a, 1'b0);
        b = new_chain(31, 2, order4(2, 3, 0, 0), 128, bases4(any_base(), any_base(), base(0, 0), base(1, 0)));
        fill_random(b, 1'b0);
        fork
            begin
                fork
                    send_desc(0, a);
                    write_partial(0, a);
                join
            end
            write_partial(1, a);
            begin
                fork
                    send_desc(2, b);
                    write_partial(2, b);
                join
            end
            begin
                write_partial(3, a);
                write_partial(3, b);
            end
        join
        wait_cycles(20);
        fork
            send_post(0, a);
            send_post(1, a);
            send_post(2, b);
            begin
                send_post(3, a);
                send_post(3, b);
            end
        join
        wait_all_done(5000);
        if (slot_ready_cycle[a] >= slot_ready_cycle[b])
            fail("chain 30 did not become eligible before chain 31");
        else if (slot_first_beat_cycle[b] < slot_first_beat_cycle[a])
            fail("chain 31 drained before chain 30, which was picked first");

        // Chains made eligible together, in two cycles in a row, go in the order of ID. The
        // gates are held open, because a post that wakes the sequencer waits one cycle.
        apb_set(REG_CTRL, 32'h1);
        wait_cycles(10);
        for (int round = 0; round < 16; round++)
            pick_batches(round);
        three_in_one_cycle();
        desc_storm();
        apb_set(REG_CTRL, 32'h0);

        source_credit_late();

        // step queues filled behind a slow pass, the longest at bank 0
        u_l2.delay = 20;
        queue_burst(0, 56, 0, 1'b1, 1'b1);
        fork
            queue_burst(1, 18, 0, 1'b1, 1'b1);
            queue_burst(2, 18, 20, 1'b1, 1'b1);
            queue_burst(3, 18, 40, 1'b1, 1'b1);
        join
        u_l2.delay = 1;

        // DESC commands while three banks run many one-beat passes
        fork
            queue_burst(0, 14, 0, 1'b0, 1'b0);
            queue_burst(1, 14, 15, 1'b0, 1'b0);
            queue_burst(2, 14, 30, 1'b0, 1'b0);
            begin
                releases_before = total_releases;
                while (total_releases < releases_before + 2)
                    tick();
                desc_stream(3, 45, 16);
            end
        join
        wait_all_done(5000);

        // A bank that is not first writes each sum back in place, so a later one-contributor
        // chain on the same rows, posted without new writes, drains those sums.
        a = new_chain(32, 2, order4(0, 1, 0, 0), 128, bases4(base(1, 0), base(1, 0), any_base(), any_base()));
        fill_random(a, 1'b1);
        fork
            sender_run(0, a);
            member_run(1, a);
        join
        wait_all_done(5000);
        b = new_chain(33, 1, order4(1, 0, 0, 0), 128, bases4(any_base(), base(1, 0), any_base(), any_base()));
        for (int j = 0; j < 128; j++)
            part_data[b][1][j] = tile_data[a][j];
        compute_tile(b);
        send_desc(1, b);
        send_post(1, b);
        wait_all_done(5000);
    endtask

    // Three one-contributor chains at banks 0 to 2 posted in one cycle, their IDs not in port
    // order. One is picked as it becomes eligible, one from the batch and one from the age
    // queue, and the banks start them in ID order.
    static task three_in_one_cycle();
        int ids [3];
        int slots [3];

        ids = '{61, 59, 60};
        for (int c = 0; c < 3; c++) begin
            slots[c] = new_chain(ids[c], 1, order4(c, 0, 0, 0), 6, bases4(base(1, 120), base(1, 120), base(1, 120), any_base()));
            fill_random(slots[c], 1'b0);
        end
        fork
            sender_run(0, slots[0]);
            sender_run(1, slots[1]);
            sender_run(2, slots[2]);
        join
        wait_all_done(2000);
        for (int c = 0; c < 3; c++) begin
            slots[c] = new_chain(ids[c], 1, order4(c, 0, 0, 0), 6, bases4(base(0, 120), base(0, 120), base(0, 120), any_base()));
            fill_random(slots[c], 1'b0);
        end
        fork
            begin
                fork
                    send_desc(0, slots[0]);
                    write_partial(0, slots[0]);
                join
            end
            begin
                fork
                    send_desc(1, slots[1]);
                    write_partial(1, slots[1]);
                join
            end
            begin
                fork
                    send_desc(2, slots[2]);
                    write_partial(2, slots[2]);
                join
            end
        join
        wait_cycles(20);
        fork
            send_post(0, slots[0]);
            send_post(1, slots[1]);
            send_post(2, slots[2]);
        join
        wait_all_done(2000);
        if (slot_post_cycle[slots[0]][0] != slot_post_cycle[slots[1]][1] || slot_post_cycle[slots[1]][1] != slot_post_cycle[slots[2]][2])
            fail("three posts were not taken in one cycle");
        $display("info: three chains eligible in one cycle: released at +%0d (59), +%0d (60), +%0d (61) after the posts",
                 slot_release_cycle[slots[1]][1] - slot_post_cycle[slots[1]][1],
                 slot_release_cycle[slots[2]][2] - slot_post_cycle[slots[1]][1],
                 slot_release_cycle[slots[0]][0] - slot_post_cycle[slots[1]][1]);
        if (!(slot_release_cycle[slots[1]][1] < slot_release_cycle[slots[2]][2]
                && slot_release_cycle[slots[2]][2] < slot_release_cycle[slots[0]][0]))
            fail("three chains eligible in one cycle were not started in ID order");
        if (!(slot_first_beat_cycle[slots[1]] < slot_first_beat_cycle[slots[2]]
                && slot_first_beat_cycle[slots[2]] < slot_first_beat_cycle[slots[0]]))
            fail("three chains eligible in one cycle were not drained in ID order");
    endtask

    // DESC commands on all four ports, enough to ask for a descriptor write in every cycle,
    // while the step generators wait to read the descriptors of four posted chains. Reads and
    // writes alternate while both wait, so every read is served within a few cycles and the
    // four chains start about as soon as a lone chain does.
    static task desc_storm();
        int     lone;
        int     waiting [4];
        int     stream [4][$];
        int     reference;
        int     latency;
        int     widest;

        lone = new_chain(59, 1, order4(2, 0, 0, 0), 4, bases4(any_base(), any_base(), base(1, 96), any_base()));
        fill_random(lone, 1'b0);
        sender_run(2, lone);
        wait_all_done(2000);
        reference = int'(slot_release_cycle[lone][2] - slot_post_cycle[lone][2]);

        for (int k = 0; k < 4; k++) begin
            waiting[k] = new_chain(60 + k, 1, order4(k, 0, 0, 0), 4, bases4(base(1, 100), base(1, 100), base(1, 100), base(1, 100)));
            fill_random(waiting[k], 1'b0);
            for (int i = 0; i < 10; i++) begin
                stream[k].push_back(new_chain(4 * i + k, 1, order4(k, 0, 0, 0), 2,
                                              bases4(base(0, 2 * i), base(0, 2 * i), base(0, 2 * i), base(0, 2 * i))));
                fill_random(stream[k][i], 1'b0);
            end
        end
        for (int k = 0; k < 4; k++)
            fork
                automatic int core = k;
                begin
                    write_partial(core, waiting[core]);
                    send_desc(core, waiting[core]);
                end
            join_none
        wait fork;
        wait_cycles(20);
        for (int k = 0; k < 4; k++)
            fork
                automatic int core = k;
                begin
                    send_post(core, waiting[core]);
                    foreach (stream[core][i])
                        send_desc(core, stream[core][i]);
                end
            join_none
        wait fork;
        widest = 0;
        for (int k = 0; k < 4; k++) begin
            wait_release(waiting[k], k, 500);
            latency = int'(slot_release_cycle[waiting[k]][k] - slot_post_cycle[waiting[k]][k]);
            if (latency > widest)
                widest = latency;
        end
        $display("info: four chains released at most %0d cycles after their posts during 40 DESC commands, a lone chain %0d",
                 widest, reference);
        if (widest > reference + 8)
            fail($sformatf("descriptor reads waited behind DESC writes: released %0d cycles after the post, a lone chain %0d",
                           widest, reference));
        for (int k = 0; k < 4; k++)
            fork
                automatic int core = k;
                foreach (stream[core][i])
                    member_run(core, stream[core][i]);
            join_none
        wait fork;
        wait_all_done(5000);
    endtask

    // X (0,1) and Y (0,2) back to back, with bank 1 busy on a long pass W behind a slow L2.
    // Bank 1 grants bank 0 no credit for X until W has issued its last read, so bank 0 issues
    // the four reads of X into its pipeline, starts Y, and only then gets the credits for X.
    static task source_credit_late();
        int w;
        int x;
        int y;

        u_l2.delay = 30;
        w = new_chain(25, 1, order4(1, 0, 0, 0), 64, bases4(any_base(), base(1, 64), any_base(), any_base()));
        fill_random(w, 1'b0);
        x = new_chain(26, 2, order4(0, 1, 0, 0), 4, bases4(base(0, 0), base(1, 0), any_base(), any_base()));
        fill_random(x, 1'b0);
        y = new_chain(27, 2, order4(0, 2, 0, 0), 16, bases4(base(1, 0), any_base(), base(0, 0), any_base()));
        fill_random(y, 1'b0);
        fork
            begin
                write_partial(0, x);
                write_partial(0, y);
            end
            begin
                write_partial(1, w);
                write_partial(1, x);
            end
            write_partial(2, y);
            begin
                send_desc(3, w);
                send_desc(3, x);
                send_desc(3, y);
            end
        join
        wait_cycles(20);
        send_post(1, w);
        wait_release(w, 1, 500);
        fork
            begin
                send_post(0, x);
                send_post(0, y);
            end
            send_post(1, x);
            send_post(2, y);
        join
        wait_all_done(5000);
        $display("info: Y released at bank 0 in cycle %0d, X released at bank 1 in cycle %0d",
                 slot_release_cycle[y][0], slot_release_cycle[x][1]);
        if (slot_release_cycle[y][0] >= slot_release_cycle[x][1])
            fail("Y started at bank 0 after X started at bank 1, so no credit for X reached bank 0 after its last read");
        if (!(slot_first_beat_cycle[w] < slot_first_beat_cycle[x] && slot_first_beat_cycle[x] < slot_first_beat_cycle[y]))
            fail("chains 25, 26 and 27 were not drained in pick order");
        wait_l2_empty(2000);
        u_l2.delay = 1;
    endtask

    // INGRESS BARRIER
    static task test_barrier();
        int     r;
        int     w1;
        int     y;
        int     w2;
        int     v;
        int     reference;
        int     latency;
        int     drained_at_post;
        longint when;
        longint write_when;
        logic [127:0] late_value;

        // reference: post long after the writes, first bank idle
        u_l2.delay = 1;
        r = new_chain(40, 2, order4(1, 0, 0, 0), 128, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
        fill_random(r, 1'b0);
        fork
            begin
                fork
                    send_desc(1, r);
                    write_partial(1, r);
                join
                send_post(1, r);
            end
            write_partial(0, r);
        join
        wait_cycles(40);
        send_post(0, r);
        wait_release(r, 1, 500);
        reference = int'(slot_release_cycle[r][1] - slot_post_cycle[r][0]);
        wait_all_done(5000);
        $display("info: released event of an idle first bank %0d cycles after the post", reference);
        if (reference > 20)
            fail($sformatf("released event of an idle first bank %0d cycles after the post, beyond 20", reference));

        // 128 writes and a post in the next cycle, no pass in the bank
        w1 = new_chain(41, 2, order4(1, 0, 0, 0), 64, bases4(base(1, 64), base(1, 0), any_base(), any_base()));
        fill_random(w1, 1'b0);
        fork
            send_desc(1, w1);
            write_partial(1, w1);
        join
        send_post(1, w1);
        wait_cycles(40);
        for (int j = 0; j < 64; j++)
            pw_write(0, row_address(w1, 0, j), ~part_data[w1][0][j], 41, when);
        write_partial(0, w1);
        send_post(0, w1);
        if (slot_post_cycle[w1][0] < slot_write_cycle[w1][0] + 2)
            fail($sformatf("post taken %0d cycles after the last write, while that write was still in the ingress buffer",
                           slot_post_cycle[w1][0] - slot_write_cycle[w1][0]));
        wait_release(w1, 1, 500);
        latency = int'(slot_release_cycle[w1][1] - slot_post_cycle[w1][0]);
        $display("info: post %0d cycles after the last of 128 writes, released event %0d cycles after the post",
                 slot_post_cycle[w1][0] - slot_write_cycle[w1][0], latency);
        if (latency > reference)
            fail($sformatf("released event %0d cycles after a post behind 128 writes, %0d after a late post",
                           latency, reference));
        wait_all_done(5000);

        // the same with a slow pass running in the buffer that the writes refill
        u_l2.delay = 20;
        y = new_chain(42, 2, order4(2, 0, 0, 0), 128, bases4(base(0, 0), any_base(), base(0, 0), any_base()));
        fill_random(y, 1'b0);
        w2 = new_chain(43, 2, order4(1, 0, 0, 0), 128, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
        fill_random(w2, 1'b0);
        drained_at_post = -1;
        fork
            sender_run(2, y);
            sender_run(1, w2);
            begin
                member_run(0, y);
                member_run(0, w2);
            end
            begin
                while (!slot_posted[w2][0])
                    tick();
                drained_at_post = slot_drained[y];
            end
        join

        // At the write-back of row 127 of the pass at most nine of its beats are between the bank
        // and the drain port (eight drain buffer credits and the output register), so a post that
        // waits for the refill of that row sees at least 119 beats drained. Without the barrier it
        // would be taken when the ingress buffer took the last write, about eight rows earlier.
        $display("info: post behind a pass taken with %0d of 128 beats of the pass drained, %0d cycles after the last write",
                 drained_at_post, slot_post_cycle[w2][0] - slot_write_cycle[w2][0]);
        if (drained_at_post < 116)
            fail($sformatf("post taken with %0d beats of the pass drained, before the refill of its last row", drained_at_post));
        wait_release(w2, 1, 500);
        latency = int'(slot_release_cycle[w2][1] - slot_post_cycle[w2][0]);
        if (latency > reference)
            fail($sformatf("released event %0d cycles after a post held behind a pass, %0d after a late post",
                           latency, reference));
        wait_all_done(10000);

        // a write and a post of one core in one cycle, clocks forced open so both ports are ready
        u_l2.delay = 1;
        apb_set(REG_CTRL, 32'h1);
        wait_cycles(20);
        v = new_chain(44, 1, order4(0, 0, 0, 0), 4, bases4(base(1, 10), any_base(), any_base(), any_base()));
        fill_random(v, 1'b0);
        fork
            send_desc(0, v);
            write_partial(0, v);
        join
        wait_cycles(20);
        late_value = ~part_data[v][0][3];
        loose_beat[v] = 3;
        loose_data[v] = late_value;
        fork
            pw_write(0, row_address(v, 0, 3), late_value, 44, write_when);
            send_post(0, v);
        join
        if (write_when != slot_post_cycle[v][0])
            fail($sformatf("write and post offered together were taken in cycles %0d and %0d", write_when,
                           slot_post_cycle[v][0]));
        wait_all_done(2000);
        apb_set(REG_CTRL, 32'h0);

        // Writes just past the region of an active pass are not held behind it, so a post for
        // them is taken while the slow pass still runs.
        u_l2.delay = 20;
        y = new_chain(45, 2, order4(3, 2, 0, 0), 56, bases4(any_base(), any_base(), base(0, 0), base(1, 0)));
        fill_random(y, 1'b0);
        v = new_chain(46, 1, order4(2, 0, 0, 0), 8, bases4(any_base(), any_base(), base(0, 56), any_base()));
        fill_random(v, 1'b0);
        fork
            sender_run(3, y);
            member_run(2, y);
        join
        wait_release(y, 2, 500);
        wait_cycles(4);
        fork
            send_desc(2, v);
            write_partial(2, v);
        join
        send_post(2, v);
        drained_at_post = slot_drained[y];
        $display("info: post for rows past an active pass taken %0d cycles after its last write, with %0d of 56 beats of the pass drained",
                 slot_post_cycle[v][2] - slot_write_cycle[v][2], drained_at_post);
        if (slot_post_cycle[v][2] - slot_write_cycle[v][2] > 20)
            fail($sformatf("post for rows past an active pass taken %0d cycles after its last write",
                           slot_post_cycle[v][2] - slot_write_cycle[v][2]));
        if (drained_at_post > 40)
            fail($sformatf("the pass had drained %0d of 56 beats at the post, so it was not slow enough to matter", drained_at_post));
        wait_all_done(5000);
        u_l2.delay = 1;

        refill_last_row();
    endtask

    // Core 3 refills row L-1 of its region at its released event for X (2,3), before any other
    // row. Y waits at bank 3 behind X, so it becomes active with the last read of X, while the
    // write-back of that row is still in the pipeline. The refill must land after it, so Z,
    // posted on the refilled rows without new writes, drains the refill.
    static task refill_last_row();
        int     x;
        int     y;
        int     z;
        longint when;
        longint last_row_at;

        x = new_chain(47, 2, order4(2, 3, 0, 0), 16, bases4(any_base(), any_base(), base(1, 0), base(0, 32)));
        fill_random(x, 1'b0);
        y = new_chain(48, 1, order4(3, 0, 0, 0), 16, bases4(any_base(), any_base(), any_base(), base(1, 32)));
        fill_random(y, 1'b0);
        z = new_chain(49, 1, order4(3, 0, 0, 0), 16, bases4(any_base(), any_base(), any_base(), base(0, 32)));
        fill_random(z, 1'b0);
        fork
            write_partial(2, x);
            begin
                write_partial(3, x);
                write_partial(3, y);
            end
            begin
                send_desc(0, x);
                send_desc(0, y);
            end
        join
        wait_cycles(20);
        fork
            send_post(2, x);
            begin
                send_post(3, x);
                send_post(3, y);
            end
            begin
                wait_release(x, 3, 500);
                core_busy[3][z] = 1'b1;
                pw_write(3, row_address(z, 3, 15), part_data[z][3][15], 49, last_row_at);
                for (int j = 0; j < 15; j++)
                    pw_write(3, row_address(z, 3, j), part_data[z][3][j], 49, when);
                slot_write_cycle[z][3] = when;
            end
        join
        if (last_row_at >= slot_release_cycle[y][3])
            fail($sformatf("refill of row 15 taken in cycle %0d, not before Y started in cycle %0d",
                           last_row_at, slot_release_cycle[y][3]));
        send_desc(3, z);
        send_post(3, z);
        wait_all_done(2000);
    endtask

    // RESETS OF EACH DOMAIN
    static task test_reset();
        int          n1;
        int          n2;
        logic [31:0] chains_before;
        logic [31:0] beats_before;
        logic [31:0] chains_after;
        logic [31:0] beats_after;
        logic [31:0] data;
        logic        error;
        logic        done;
        longint      completes_before;
        longint      drained_before;
        real         released_ns;
        longint      drained_before_burst;
        int          armed_low;
        int          armed_high;
        longint      taken;
        int          early_events;

        // core reset in mid-traffic, with every bit of ERR_STATUS set before it
        raise_every_error(20, armed_low, armed_high);
        u_l2.delay = 3;
        program_slots.delete();
        for (int k = 0; k < 6; k++)
            program_slots.push_back(rotated_chain(k, k, 128));
        fork
            run_program();
        join_none
        wait_beats(150, 20000);
        core_reset(150, 1'b1);

        // transfers offered in the first cycle after the reset
        n1 = random_chain(2, 4, 4, 32, 32, 1'b0);
        slot_desc_core[n1] = 0;
        slot_desc_late[n1] = 1'b0;
        n2 = new_chain(7, 1, order4(1, 0, 0, 0), 5, bases4(any_base(), base(1, 3), any_base(), any_base()));
        fill_random(n2, 1'b0);
        program_slots.delete();
        program_slots.push_back(n1);
        program_slots.push_back(n2);
        run_program();
        wait_all_done(5000);
        wait_reset_status();
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b0);
        wait_l2_empty(2000);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
        drained_before_burst = total_beats;

        // Core reset of the minimum length, with passes queued and prefetched at every bank.
        // The reserved opcodes that the reset offers are taken while ready is still high, so
        // their errors are in flight when the reset begins. They must leave no error bit and
        // no event, and the first program's DESC and writes are offered in the first cycle.
        u_l2.delay = 20;
        fork
            queue_burst(0, 10, 0, 1'b1, 1'b0);
            queue_burst(1, 10, 16, 1'b1, 1'b0);
            queue_burst(2, 10, 32, 1'b1, 1'b0);
            queue_burst(3, 10, 48, 1'b1, 1'b0);
        join
        wait_cycles(30);
        if (total_beats - drained_before_burst > 100)
            fail("the slow passes ended before the core reset met them");
        cmds_in_reset = 0;
        core_reset(4, 1'b0);
        if (cmds_in_reset == 0)
            fail("no command taken after rst_n fell, so no error was in flight at the minimum-length reset");
        u_l2.delay = 1;
        program_slots.delete();
        for (int k = 0; k < 4; k++)
            program_slots.push_back(rotated_chain(k, k, 64));
        run_program();
        wait_all_done(5000);
        wait_reset_status();
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b0);

        // A reserved opcode taken one to seven cycles before rst_n falls. Its error bit is lost
        // or cleared with the core state, and no event for it follows the reset.
        early_events = 0;
        for (int gap = 0; gap < 7; gap++) begin
            expect_error(gap % 4, 50 + gap);
            cmd_send(gap % 4, command(2'b11, 50 + gap, '0), taken);
            wait_cycles(gap);
            if (expect_error_core.size() == 0)
                early_events++;
            core_reset(5, 1'b0);
            wait_reset_status();
            apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b0);
        end
        $display("info: %0d of 7 reserved opcodes before a core reset gave their error event before rst_n fell", early_events);
        if (early_events == 0 || early_events == 7)
            fail("the reserved opcodes before the core resets did not straddle the error event's latency");
        expect_error(1, 57);
        raw_cmd(1, command(2'b10, 57, '0));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_OPCODE + 1)));

        // a core-domain read waiting for its acknowledge when the core reset comes
        fork
            begin
                u_apb.transfer(1'b0, REG_BEATS_DRAINED, '0, data, error, done);
                if (!done || error !== 1'b1 || data !== 32'h0)
                    fail($sformatf("BEATS_DRAINED read caught by a core reset: done %0d, PSLVERR %0d, PRDATA %h, expected PSLVERR and 0",
                                   done, error, data));
            end
            begin
                @(posedge apb_psel);
                core_reset(60, 1'b0);
            end
        join
        wait_reset_status();
        apb_expect(REG_BEATS_DRAINED, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b0);

        // APB reset in mid-traffic, with a core-domain read in flight
        apb_set(REG_CTRL, 32'h1);
        apb_expect(REG_CTRL, 32'h1, 32'h1, 1'b0);
        apb_value(REG_CHAINS_DONE, chains_before);
        apb_value(REG_BEATS_DRAINED, beats_before);
        completes_before = total_completes;
        drained_before = total_beats;
        program_slots.delete();
        for (int k = 0; k < 4; k++)
            program_slots.push_back(rotated_chain(20 + k, k, 128));
        fork
            run_program();
        join_none
        wait_beats(drained_before + 100, 20000);
        fork
            begin
                logic [31:0] unused;
                logic        failed;
                logic        finished;

                u_apb.transfer(1'b0, REG_BEATS_DRAINED, '0, unused, failed, finished);
                if (finished)
                    fail("core-domain read ended before the APB reset, so the reset did not meet it in flight");
            end
            begin
                repeat (2)
                    @(posedge pclk);
                apb_reset(4);
            end
        join

        // an access whose setup phase is the first cycle after the APB reset
        apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_value(REG_DRN_CREDIT, data);
        if (data[5:0] > 6'd8)
            fail($sformatf("DRN_CREDIT read %0d after the APB reset", data[5:0]));
        apb_expect(REG_BANK_STATUS, 32'h0, 32'h0, 1'b0);
        wait_all_done(20000);
        wait_l2_empty(2000);
        apb_value(REG_CHAINS_DONE, chains_after);
        apb_value(REG_BEATS_DRAINED, beats_after);
        if (longint'(chains_after - chains_before) != total_completes - completes_before)
            fail($sformatf("CHAINS_DONE rose by %0d over the APB reset, %0d chains completed",
                           chains_after - chains_before, total_completes - completes_before));
        if (longint'(beats_after - beats_before) != total_beats - drained_before)
            fail($sformatf("BEATS_DRAINED rose by %0d over the APB reset, %0d beats drained",
                           beats_after - beats_before, total_beats - drained_before));

        // an access presented during the APB reset waits for its end
        fork
            begin
                released_ns = 1.0e9;
                u_apb.hold_in_reset = 1'b1;
                repeat (3)
                    @(posedge pclk);
                u_apb.transfer(1'b0, REG_ID, '0, data, error, done);
                u_apb.hold_in_reset = 1'b0;
                if (!done || error || data !== ID_VALUE)
                    fail($sformatf("ID read held over an APB reset: done %0d, PSLVERR %0d, PRDATA %h", done, error, data));
                else if ($realtime < released_ns || $realtime > released_ns + 60.0)
                    fail($sformatf("ID read held over an APB reset completed %0.1f ns after the reset ended",
                                   $realtime - released_ns));
                else
                    note($sformatf("ID read held over an APB reset completed %0.1f ns after the reset ended",
                                   $realtime - released_ns));
            end
            begin
                apb_reset(6);
                released_ns = $realtime;
            end
        join
        apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
    endtask

    // Every bit of ERR_STATUS from each core, with IDs from first_id up. The two chains it
    // arms stay armed.
    static task raise_every_error(input int first_id, output int armed_low, output int armed_high);
        int low_id;
        int high_id;

        low_id = first_id + 4;
        high_id = first_id + 5;
        armed_low = new_chain(low_id, 2, order4(0, 1, 0, 0), 16, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
        fill_random(armed_low, 1'b0);
        armed_high = new_chain(high_id, 2, order4(2, 3, 0, 0), 16, bases4(any_base(), any_base(), base(0, 0), base(0, 0)));
        fill_random(armed_high, 1'b0);
        send_desc(0, armed_low);
        send_desc(2, armed_high);
        for (int c = 0; c < 4; c++) begin
            expect_error(c, first_id + c);
            raw_cmd(c, command(OP_DESC, first_id + c, make_desc(2, order4(c, c, 0, 0), 8, bases4(base(0, 0), base(0, 0), base(0, 0), base(0, 0)), '0)));
        end
        for (int c = 0; c < 4; c++) begin
            expect_error(c, low_id);
            raw_cmd(c, command(OP_DESC, low_id, make_desc(1, order4(c, 0, 0, 0), 8, bases4(base(0, 0), base(0, 0), base(0, 0), base(0, 0)), '0)));
        end
        for (int c = 0; c < 4; c++) begin
            expect_error(c, (c < 2) ? high_id : low_id);
            raw_cmd(c, command(OP_POST, (c < 2) ? high_id : low_id, '0));
        end
        for (int c = 0; c < 4; c++) begin
            expect_error(c, first_id + 20 + c);
            raw_cmd(c, command(2'(2 + c % 2), first_id + 20 + c, '0));
        end
        wait_errors_seen(300);
        apb_expect(REG_ERR_STATUS, 32'h0000FFFF, 32'hFFFFFFFF, 1'b0);
    endtask

    // ERROR EVENTS
    static task test_errors();
        int s1;
        int s2;
        int s3;
        int s4;
        int s5;
        logic [55:0] desc_a;
        logic [55:0] desc_b;

        u_l2.delay = 1;

        // core named twice
        expect_error(1, 3);
        raw_cmd(1, command(OP_DESC, 3, make_desc(3, order4(2, 1, 2, 0), 8, bases4(base(0, 0), base(0, 0), base(0, 0), base(0, 0)), '0)));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_DESC + 1)));

        // region past row 127
        expect_error(2, 4);
        raw_cmd(2, command(OP_DESC, 4, make_desc(2, order4(0, 3, 0, 0), 40, bases4(base(0, 0), base(0, 0), base(0, 0), base(0, 100)), '0)));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_DESC + 2)));

        // DESC to an armed chain; a non-member base past row 127 is ignored
        s1 = new_chain(6, 2, order4(0, 1, 1, 1), 40, bases4(base(0, 88), base(1, 0), base(0, 127), any_base()));
        fill_random(s1, 1'b0);
        send_desc(3, s1);
        wait_cycles(30);
        expect_error(3, 6);
        raw_cmd(3, command(OP_DESC, 6, make_desc(2, order4(2, 3, 0, 0), 8, bases4(base(1, 0), base(1, 0), base(1, 0), base(1, 0)), '0)));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_BUSY + 3)));
        fork
            member_run(0, s1);
            member_run(1, s1);
        join
        wait_all_done(5000);

        // DESC and a second post to a running chain
        u_l2.delay = 20;
        s2 = new_chain(7, 3, order4(1, 2, 3, 0), 128, bases4(any_base(), base(0, 0), base(1, 0), base(0, 0)));
        fill_random(s2, 1'b0);
        fork
            sender_run(1, s2);
            member_run(2, s2);
            member_run(3, s2);
        join
        wait_release(s2, 1, 500);
        expect_error(0, 7);
        expect_error(2, 7);
        fork
            raw_cmd(0, command(OP_DESC, 7, make_desc(1, order4(0, 0, 0, 0), 4, bases4(base(1, 0), base(1, 0), base(1, 0), base(1, 0)), '0)));
            raw_cmd(2, command(OP_POST, 7, '0));
        join
        wait_errors_seen(300);
        if (slot_complete[s2])
            fail("chain 7 completed before its errors were seen, so it was not running");
        check_errors(16'((1 << (ERR_BUSY + 0)) | (1 << (ERR_POST + 2))));
        wait_all_done(10000);
        u_l2.delay = 1;

        // duplicate post to an armed chain
        s3 = new_chain(8, 2, order4(0, 2, 0, 0), 8, bases4(base(1, 0), any_base(), base(1, 0), any_base()));
        fill_random(s3, 1'b0);
        sender_run(0, s3);
        expect_error(0, 8);
        raw_cmd(0, command(OP_POST, 8, '0));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_POST + 0)));
        member_run(2, s3);
        wait_all_done(5000);

        // post by a non-member to an armed chain
        s4 = new_chain(9, 2, order4(1, 3, 0, 0), 16, bases4(any_base(), base(0, 64), any_base(), base(1, 64)));
        fill_random(s4, 1'b0);
        send_desc(1, s4);
        wait_cycles(30);
        expect_error(0, 9);
        raw_cmd(0, command(OP_POST, 9, '0));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_POST + 0)));
        fork
            member_run(1, s4);
            member_run(3, s4);
        join
        wait_all_done(5000);

        // stray early post, reported when the descriptor is written
        raw_cmd(2, command(OP_POST, 10, '0));
        wait_cycles(30);
        s5 = new_chain(10, 2, order4(0, 1, 0, 0), 16, bases4(base(0, 32), base(0, 32), any_base(), any_base()));
        fill_random(s5, 1'b0);
        expect_error(2, 10);
        send_desc(0, s5);
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_POST + 2)));
        fork
            member_run(0, s5);
            member_run(1, s5);
        join
        wait_all_done(5000);

        // a malformed DESC to an armed chain reports only busy
        s1 = new_chain(14, 2, order4(0, 1, 0, 0), 24, bases4(base(1, 0), base(1, 0), any_base(), any_base()));
        fill_random(s1, 1'b0);
        send_desc(3, s1);
        wait_cycles(10);
        expect_error(2, 14);
        raw_cmd(2, command(OP_DESC, 14, make_desc(3, order4(1, 1, 2, 0), 8, bases4(base(0, 0), base(0, 0), base(0, 0), base(0, 0)), '0)));
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_BUSY + 2)));
        fork
            member_run(0, s1);
            member_run(1, s1);
        join
        wait_all_done(5000);

        // two DESC for one chain in one cycle: one is written, the other is busy
        desc_a = make_desc(3, order4(0, 1, 2, 0), 24, bases4(base(0, 40), base(1, 40), base(0, 40), any_base()), '0);
        desc_b = make_desc(3, order4(2, 1, 0, 0), 24, bases4(base(0, 40), base(1, 40), base(0, 40), any_base()), '0);
        expect_error_any(4'b1001, 15);
        any_error_core = -1;
        fork
            raw_cmd(0, command(OP_DESC, 15, desc_a));
            raw_cmd(3, command(OP_DESC, 15, desc_b));
        join
        wait_errors_seen(300);
        if (any_error_core == 0 || any_error_core == 3) begin
            s2 = alloc_slot(15, (any_error_core == 0) ? desc_b : desc_a);
            fill_random(s2, 1'b1);
            slot_launched[s2] = 1'b1;
            $display("info: of two DESC for chain 15 in one cycle, core %0d's was rejected", any_error_core);
            check_errors(16'(1 << (ERR_BUSY + any_error_core)));
            fork
                member_run(0, s2);
                member_run(1, s2);
                member_run(2, s2);
            join
            wait_all_done(5000);
        end

        // a non-member post in the cycle of the DESC is cleared by it
        s3 = new_chain(16, 2, order4(0, 1, 0, 0), 8, bases4(base(1, 100), base(1, 100), any_base(), any_base()));
        fill_random(s3, 1'b0);
        expect_error(2, 16);
        fork
            send_desc(0, s3);
            raw_cmd(2, command(OP_POST, 16, '0));
        join
        wait_errors_seen(300);
        check_errors(16'(1 << (ERR_POST + 2)));
        fork
            member_run(0, s3);
            member_run(1, s3);
        join
        wait_all_done(5000);

        // three posts to one chain in one cycle all count
        s4 = new_chain(17, 3, order4(3, 1, 2, 0), 32, bases4(any_base(), base(0, 90), base(1, 90), base(0, 90)));
        fill_random(s4, 1'b1);
        send_desc(0, s4);
        fork
            write_partial(1, s4);
            write_partial(2, s4);
            write_partial(3, s4);
        join
        wait_cycles(20);
        fork
            send_post(1, s4);
            send_post(2, s4);
            send_post(3, s4);
        join
        if (slot_post_cycle[s4][1] != slot_post_cycle[s4][2] || slot_post_cycle[s4][1] != slot_post_cycle[s4][3])
            fail("the three posts to chain 17 were not taken in one cycle");
        wait_all_done(5000);

        // every bit of ERR_STATUS, one error class after another from each core
        raise_every_error(20, s4, s5);
        apb_set(REG_ERR_STATUS, 32'hFFFF5A5A);
        apb_expect(REG_ERR_STATUS, 32'h0000A5A5, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, 32'h0000A5A5);
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b0);
        fork
            member_run(0, s4);
            member_run(1, s4);
            member_run(2, s5);
            member_run(3, s5);
        join
        wait_all_done(5000);

        // region ends at row 127 and one past it, for every bit of the length in every bank
        for (int index = 0; index < 28; index++) begin
            int          bit_index;
            int          len;
            int          core;
            logic [31:0] bases;

            bit_index = index / 4;
            len = (1 << bit_index) + 1;
            core = index % 4;
            bases = {4{base(1, 0)}};
            bases[8*core +: 8] = base(bit_index % 2, 129 - len);
            expect_error((core + 1) % 4, 30 + core);
            raw_cmd((core + 1) % 4, command(OP_DESC, 30 + core, make_desc(1, order4(core, 0, 0, 0), len, bases, '0)));
            wait_errors_seen(300);
            check_errors(16'(1 << (ERR_DESC + (core + 1) % 4)));
            bases[8*core +: 8] = base(bit_index % 2, 128 - len);
            s1 = new_chain(30 + core, 1, order4(core, 0, 0, 0), len, bases);
            fill_random(s1, 1'b0);
            sender_run(core, s1);
            wait_all_done(2000);
        end

        // error events mixed with the released and complete events of running chains
        storm = 1'b1;
        program_slots.delete();
        for (int k = 0; k < 8; k++)
            program_slots.push_back(rotated_chain(48 + k, k, 32));
        run_program();
        wait_all_done(5000);
        wait_errors_seen(300);
        storm = 1'b0;
        apb_set(REG_ERR_STATUS, 32'h0000FFFF);

        // reserved opcodes, and one bit cleared at a time
        expect_error(1, 11);
        expect_error(3, 12);
        fork
            raw_cmd(1, command(2'b10, 11, 56'($urandom)));
            raw_cmd(3, command(2'b11, 12, 56'($urandom)));
        join
        wait_errors_seen(300);
        apb_expect(REG_ERR_STATUS, 32'h0000A000, 32'hFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, 32'h00002000);
        apb_expect(REG_ERR_STATUS, 32'h00008000, 32'hFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, 32'h00008000);
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);

        // an error after a clearing write, with no access between them
        apb_set(REG_ERR_STATUS, 32'h0000FFFF);
        wait_cycles(40);
        expect_error(1, 11);
        raw_cmd(1, command(2'b11, 11, '0));
        wait_errors_seen(300);
        wait_cycles(40);
        apb_expect(REG_ERR_STATUS, 32'h00002000, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, 32'h00002000);

        test_event_order();
    endtask

    // SECOND REVIEW CASES
    // Case 1 (two chains sharing bank 3, picked in order) is in the bank pair run and case 2
    // (rotated tiles refilled behind each released event) is the workload.
    static task test_review();
        int     a;
        int     b;
        int     first [4];
        int     second [4];
        int     c1;
        int     d;
        int     last;
        longint taken;
        longint beats_before;

        // case 3: a partial written with no command, then DESC and posts after every gate closed,
        // with the last beats waiting for late L2 credits after the chain completed
        u_l2.delay = 20;
        a = new_chain(60, 2, order4(1, 2, 0, 0), 64, bases4(any_base(), base(1, 32), base(0, 0), any_base()));
        fill_random(a, 1'b1);
        slot_desc_core[a] = 3;
        write_partial(1, a);
        wait_cycles(400);
        check_gates_closed();
        tick();
        watch_gates();
        fork
            send_desc(3, a);
            member_run(2, a);
            send_post(1, a);
        join
        wait_all_done(5000);
        $display("info: review case 3: %0d of %0d beats drained at the complete event", slot_drained_at_complete[a], slot_len[a]);
        if (slot_drained_at_complete[a] >= slot_len[a])
            fail("review case 3: every beat drained before the complete event, so none waited for late credits");
        wait_l2_empty(2000);
        wait_cycles(400);
        check_gates_closed();
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);

        // case 4: posts before the DESC of a reused chain ID count, and the chain starts only
        // with the new descriptor
        u_l2.delay = 1;
        a = new_chain(50, 2, order4(0, 1, 0, 0), 32, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
        fill_random(a, 1'b0);
        fork
            sender_run(0, a);
            member_run(1, a);
        join
        wait_all_done(5000);
        beats_before = total_beats;
        b = new_chain(50, 2, order4(2, 3, 0, 0), 64, bases4(any_base(), any_base(), base(1, 0), base(1, 64)));
        fill_random(b, 1'b0);
        fork
            member_run(2, b);
            member_run(3, b);
        join
        wait_cycles(30);
        if (slot_released[b] != 0 || total_beats != beats_before)
            fail("review case 4: chain 50 moved on its posts before its new DESC");
        send_desc(1, b);
        wait_all_done(5000);
        if (slot_release_cycle[b][2] <= slot_desc_cycle[b])
            fail("review case 4: chain 50 started before its new DESC was taken");

        // case 5: four DESC in one cycle, each port's one-contributor POST offered in the next
        program_slots.delete();
        for (int k = 0; k < 4; k++) begin
            first[k] = new_chain(52 + k, 1, order4(k, 0, 0, 0), 16, bases4(base(0, 16 * k), base(0, 16 * k), base(0, 16 * k), base(0, 16 * k)));
            fill_random(first[k], 1'b0);
            program_slots.push_back(first[k]);
        end
        run_program();
        wait_all_done(5000);
        for (int k = 0; k < 4; k++) begin
            second[k] = new_chain(52 + k, 1, order4(k, 0, 0, 0), 48, bases4(base(1, 40), base(1, 40), base(1, 40), base(1, 40)));
            fill_random(second[k], 1'b0);
        end
        fork
            write_partial(0, second[0]);
            write_partial(1, second[1]);
            write_partial(2, second[2]);
            write_partial(3, second[3]);
        join
        wait_cycles(20);
        fork
            begin
                send_desc(0, second[3]);
                send_post(0, second[0]);
            end
            begin
                send_desc(1, second[0]);
                send_post(1, second[1]);
            end
            begin
                send_desc(2, second[1]);
                send_post(2, second[2]);
            end
            begin
                send_desc(3, second[2]);
                send_post(3, second[3]);
            end
        join
        for (int k = 1; k < 4; k++)
            if (slot_desc_cycle[second[k]] != slot_desc_cycle[second[0]])
                fail("review case 5: the four DESC commands were not taken in one cycle");
        wait_all_done(5000);

        // case 6: the complete event follows the last pass, the ID is used again at once from
        // another core, and a DESC while the chain runs is busy
        u_l2.delay = 20;
        c1 = new_chain(57, 3, order4(0, 1, 2, 0), 128, bases4(base(0, 0), base(1, 0), base(0, 0), any_base()));
        fill_random(c1, 1'b0);
        d = new_chain(57, 2, order4(3, 2, 0, 0), 20, bases4(any_base(), any_base(), base(1, 100), base(0, 50)));
        fill_random(d, 1'b0);
        fork
            sender_run(0, c1);
            member_run(1, c1);
            begin
                member_run(2, c1);
                member_run(2, d);
            end
            begin
                wait_release(c1, 0, 1000);
                expect_error(3, 57);
                raw_cmd(3, command(OP_DESC, 57, make_desc(1, order4(3, 0, 0, 0), 8, bases4(base(1, 0), base(1, 0), base(1, 0), base(1, 0)), '0)));
                wait_errors_seen(300);
                if (slot_complete[c1])
                    fail("review case 6: chain 57 completed before the DESC for it was rejected");
                sender_run(3, d);
            end
        join
        taken = slot_desc_cycle[d] - slot_complete_cycle[c1];
        $display("info: review case 6: DESC for the reused chain ID taken %0d cycles after the complete event, %0d of 128 beats drained then",
                 taken, slot_drained_at_complete[c1]);
        last = slot_order[c1][2];
        if (slot_complete_cycle[c1] < slot_release_cycle[c1][last] + 128)
            fail($sformatf("review case 6: complete event %0d cycles after the last pass started, before its 128 reads",
                           slot_complete_cycle[c1] - slot_release_cycle[c1][last]));
        // Between the last bank and the drain port at most the drain buffer's eight credits,
        // the spine register and the output register hold beats.
        if (slot_drained_at_complete[c1] < 128 - 12)
            fail($sformatf("review case 6: complete event with only %0d of 128 beats drained", slot_drained_at_complete[c1]));
        wait_all_done(10000);
        check_errors(16'(1 << (ERR_BUSY + 3)));
        wait_l2_empty(2000);

        id_reuse_in_drain();
    endtask

    // PROTOCOL MODEL CASES
    // Chain ID 0 used again while the drain still holds its first tile. Early posts for chains
    // 0 and 1, then the descriptors of 1, 0 and 2. Chain 0 completes at core 1 while two L2
    // credits hold its tile in the drain, and core 1 reuses ID 0 at once. The drain must send
    // the first use of 0, then 2, then the second use of 0. The tiles differ in length, so a
    // drain that took a length from the wrong use would cut or stretch a tile.
    static task id_reuse_in_drain();
        int first;
        int other;
        int alone;
        int again;

        apb_set(REG_DRN_CREDIT, 32'd2);
        u_l2.capacity = 2;
        u_l2.delay = 30;
        first = new_chain(0, 2, order4(0, 1, 0, 0), 8, bases4(base(0, 0), base(0, 0), any_base(), any_base()));
        fill_random(first, 1'b0);
        other = new_chain(1, 2, order4(1, 0, 0, 0), 8, bases4(base(0, 8), base(0, 8), any_base(), any_base()));
        fill_random(other, 1'b0);
        alone = new_chain(2, 1, order4(0, 0, 0, 0), 6, bases4(base(0, 16), any_base(), any_base(), any_base()));
        fill_random(alone, 1'b0);
        again = new_chain(0, 1, order4(1, 0, 0, 0), 5, bases4(any_base(), base(1, 0), any_base(), any_base()));
        fill_random(again, 1'b0);
        fork
            begin
                write_partial(0, first);
                write_partial(0, other);
                write_partial(0, alone);
                send_post(0, first);
            end
            begin
                write_partial(1, first);
                write_partial(1, other);
                write_partial(1, again);
                send_post(1, other);
            end
        join
        send_desc(3, other);
        send_desc(3, first);
        send_desc(3, alone);
        wait_cycles(10);
        fork
            send_post(1, first);
            send_post(0, alone);
        join
        fork
            begin
                send_desc(1, again);
                send_post(1, again);
            end
        join
        $display("info: chain 0 completed with %0d of 8 beats drained, used again with %0d drained",
                 slot_drained_at_complete[first], slot_drained[first]);
        if (slot_drained[first] >= slot_len[first])
            fail("chain 0 was drained in full before its ID was used again");
        send_post(0, other);
        wait_all_done(5000);
        if (!(slot_first_beat_cycle[first] < slot_first_beat_cycle[alone]
                && slot_first_beat_cycle[alone] < slot_first_beat_cycle[again]))
            fail($sformatf("drain order of chain 0, chain 2, chain 0 again: first beats in cycles %0d, %0d, %0d",
                           slot_first_beat_cycle[first], slot_first_beat_cycle[alone], slot_first_beat_cycle[again]));
        wait_l2_empty(2000);
        apb_set(REG_DRN_CREDIT, 32'd8);
        u_l2.capacity = 8;
        u_l2.delay = 1;
    endtask

    // APB REGISTERS
    static task test_apb();
        logic [31:0] data;
        logic        error;
        logic [3:0]  seen_idle_low;
        logic [3:0]  seen_pending;
        logic [3:0]  seen_active;
        logic [3:0]  seen_clock;
        bit          seen_core_busy;
        bit          traffic;
        int          s;
        logic [11:0] unmapped [5];
        logic [11:0] unaligned [5];

        // values after reset
        apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_CTRL, 32'h0, 32'h1, 1'b0);
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);
        apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_BEATS_DRAINED, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
        wait_cycles(300);
        check_gates_closed();

        // clock-gate override
        apb_set(REG_CTRL, 32'h1);
        apb_expect(REG_CTRL, 32'h1, 32'h1, 1'b0);
        for (int b = 0; b < 4; b++)
            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h09, 32'h3F, 20);
        apb_set(REG_CTRL, 32'h0);
        apb_expect(REG_CTRL, 32'h0, 32'h1, 1'b0);
        for (int b = 0; b < 4; b++)
            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 40);

        // drain credits written, and status seen while chains run
        // The write is the last core-domain access before the traffic, so a request that the
        // core side took again would keep resetting the count.
        apb_set(REG_DRN_CREDIT, 32'd5);
        u_l2.capacity = 5;
        u_l2.delay = 6;
        program_slots.delete();
        for (int k = 0; k < 8; k++)
            program_slots.push_back(rotated_chain(k, k, 128));
        seen_idle_low = '0;
        seen_pending = '0;
        seen_active = '0;
        seen_clock = '0;
        seen_core_busy = 1'b0;
        traffic = 1'b1;
        fork
            begin
                run_program();
                wait_all_done(30000);
                traffic = 1'b0;
            end
            while (traffic) begin
                for (int b = 0; b < 4; b++) begin
                    apb_value(REG_BANK_STATUS + 12'(4 * b), data);
                    seen_idle_low[b] |= !data[0];
                    seen_pending[b] |= data[1];
                    seen_active[b] |= data[2];
                    seen_clock[b] |= data[3];
                    if (data[5:4] != 2'b00)
                        fail($sformatf("BANK%0d_STATUS spare bits read %b", b, data[5:4]));
                end
                apb_value(REG_CORE_STATUS, data);
                seen_core_busy |= !data[1];
                if (data[0])
                    fail("CORE_STATUS shows the core in reset during traffic");
            end
        join
        for (int b = 0; b < 4; b++)
            if (!seen_idle_low[b] || !seen_pending[b] || !seen_active[b] || !seen_clock[b])
                fail($sformatf("BANK%0d_STATUS during traffic: not idle %0d, ingress pending %0d, pass active %0d, clock running %0d seen",
                               b, seen_idle_low[b], seen_pending[b], seen_active[b], seen_clock[b]));
        if (!seen_core_busy)
            fail("CORE_STATUS never showed the sequencer busy during traffic");
        wait_l2_empty(2000);
        apb_expect(REG_DRN_CREDIT, 32'd5, 32'h3F, 1'b0);
        apb_expect(REG_CHAINS_DONE, 32'(total_completes), 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_BEATS_DRAINED, 32'(total_beats), 32'hFFFFFFFF, 1'b0);
        for (int b = 0; b < 4; b++)
            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 40);
        apb_poll(REG_CORE_STATUS, 32'h2, 32'h3, 40);

        // the written credit value is also the value reloaded by a core reset
        core_reset(30, 1'b0);
        wait_reset_status();
        apb_expect(REG_DRN_CREDIT, 32'd5, 32'h3F, 1'b0);
        s = random_chain(9, 4, 4, 64, 64, 1'b0);
        program_slots.delete();
        program_slots.push_back(s);
        run_program();
        wait_all_done(10000);
        wait_l2_empty(2000);
        apb_expect(REG_DRN_CREDIT, 32'd5, 32'h3F, 1'b0);
        apb_set(REG_DRN_CREDIT, 32'd8);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
        u_l2.capacity = 8;
        u_l2.delay = 1;

        // unmapped addresses
        unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h400, 12'hFFC};
        foreach (unmapped[i])
            apb_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, 1'b1);
        u_apb.write(12'h030, 32'hFFFFFFFF, error);
        if (!error)
            fail("APB write of unmapped 0x030 gave no PSLVERR");

        // unaligned addresses, in both domains, and an unaligned write that must not land
        unaligned = '{12'h001, 12'h006, 12'h00A, 12'h00F, 12'h027};
        foreach (unaligned[i])
            apb_expect(unaligned[i], 32'h0, 32'hFFFFFFFF, 1'b1);
        u_apb.write(12'h005, 32'h1, error);
        if (!error)
            fail("APB write of unaligned 0x005 gave no PSLVERR");
        u_apb.write(12'h009, 32'h3, error);
        if (!error)
            fail("APB write of unaligned 0x009 gave no PSLVERR");
        apb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'hFFFFFFFF, 1'b0);

        // writes to read-only registers are ignored without error
        apb_set(REG_ID, 32'h0);
        apb_set(REG_CHAINS_DONE, 32'h0);
        apb_set(REG_BEATS_DRAINED, 32'h0);
        for (int b = 0; b < 4; b++)
            apb_set(REG_BANK_STATUS + 12'(4 * b), 32'hFFFFFFFF);
        apb_set(REG_CORE_STATUS, 32'hFFFFFFFF);
        apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_CHAINS_DONE, 32'(total_completes - completes_at_reset), 32'hFFFFFFFF, 1'b0);
        apb_expect(REG_BEATS_DRAINED, 32'(total_beats - beats_at_reset), 32'hFFFFFFFF, 1'b0);
        for (int b = 0; b < 4; b++)
            apb_poll(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'hFFFFFFFF, 40);
        apb_poll(REG_CORE_STATUS, 32'h2, 32'hFFFFFFFF, 40);

        // reserved bits read 0 and ignore writes
        apb_set(REG_CTRL, 32'hFFFFFFFE);
        apb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_CTRL, 32'hFFFFFFFF);
        apb_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_CTRL, 32'h0);
        apb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, 32'hFFFF0000);
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_DRN_CREDIT, 32'hFFFFFFFF);
        apb_expect(REG_DRN_CREDIT, 32'd63, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_DRN_CREDIT, 32'hABCDEF2A);
        apb_expect(REG_DRN_CREDIT, 32'd42, 32'hFFFFFFFF, 1'b0);

        // a chain with 42 credits and an L2 that answers after 30 cycles
        u_l2.capacity = 42;
        u_l2.delay = 30;
        s = random_chain(10, 2, 2, 128, 128, 1'b0);
        program_slots.delete();
        program_slots.push_back(s);
        run_program();
        wait_all_done(10000);
        wait_l2_empty(2000);
        apb_expect(REG_DRN_CREDIT, 32'd42, 32'hFFFFFFFF, 1'b0);
        apb_set(REG_DRN_CREDIT, 32'h8);
        apb_expect(REG_DRN_CREDIT, 32'd8, 32'hFFFFFFFF, 1'b0);
        u_l2.capacity = 8;
        u_l2.delay = 1;
    endtask

    // IDLE WITH APB TRAFFIC
    static task test_idle();
        longint start;
        real    start_ns;

        wait_cycles(300);
        check_gates_closed();
        start = cycle;
        start_ns = $realtime;
        idle_watch = 1'b1;
        while (cycle < start + 4000) begin
            apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
            apb_expect(REG_CTRL, 32'h0, 32'h1, 1'b0);
            apb_expect(REG_DRN_CREDIT, 32'd8, 32'h3F, 1'b0);
            apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);
            for (int b = 0; b < 4; b++)
                apb_expect(REG_BANK_STATUS + 12'(4 * b), 32'h01, 32'h3F, 1'b0);
            apb_expect(REG_CORE_STATUS, 32'h2, 32'h3, 1'b0);
            apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b0);
            apb_expect(REG_BEATS_DRAINED, 32'h0, 32'hFFFFFFFF, 1'b0);
        end
        idle_watch = 1'b0;
        $display("FIGURE idle_cycles %0d", cycle - start);
        $display("FIGURE idle_start_ns %0.1f", start_ns);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
    endtask

endclass
