class rsq_tb_lib;

    `include "rsq_tb_fp32.svh"

    // MESSAGES
    static function void fail(input string message);
        errors++;
        if (errors <= FAIL_PRINTS)
            $display("BENCH FAIL: %s (cycle %0d, time %0t)", message, cycle, $realtime);
        else if (errors == FAIL_PRINTS + 1)
            $display("BENCH FAIL: further failures are counted only");
    endfunction

    static function void note(input string message);
        $display("note: %s (cycle %0d)", message, cycle);
    endfunction

    // TIMING
    // Inputs change a fifth of a period after the rising edge and outputs are read at the
    // falling edge, so no result depends on the order of processes at an edge.
    static task tick();
        @(posedge clk);
        #(drive_ns);
        last_tick_ns = $realtime;
    endtask

    // APB tasks return on pclk, so a port driver first moves to the next drive point.
    static task align();
        if ($realtime != last_tick_ns)
            tick();
    endtask

    static task wait_cycles(input int count);
        repeat (count)
            tick();
    endtask

    // DESCRIPTORS
    static function logic [55:0] make_desc(input int count, input logic [7:0] order, input int len,
                                              input logic [31:0] bases, input logic [6:0] reserved);
        return {reserved, bases[31:24], bases[23:16], bases[15:8], bases[7:0],
                7'(len - 1), 2'(count - 1), order};
    endfunction

    static function logic [63:0] command(input logic [1:0] opcode, input int id, input logic [55:0] payload);
        return {opcode, 6'(id), payload};
    endfunction

    // Descriptor error rule: a core named twice among the contributors, or a contributor region
    // that runs past row 127.
    static function bit desc_malformed(input logic [55:0] desc);
        int         count;
        int         len;
        logic [3:0] seen;
        logic [1:0] core;

        count = int'(desc[9:8]) + 1;
        len = int'(desc[16:10]) + 1;
        seen = '0;
        for (int p = 0; p < count; p++) begin
            core = desc[2*p +: 2];
            if (seen[core])
                return 1'b1;
            seen[core] = 1'b1;
            if (int'(desc[17 + 8*core +: 7]) + len - 1 > 127)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    static function int alloc_slot(input int id, input logic [55:0] desc);
        int s;

        s = -1;
        for (int k = 0; k < SLOTS; k++) begin
            if (!slot_live[(next_alloc + k) % SLOTS]) begin
                s = (next_alloc + k) % SLOTS;
                break;
            end
        end
        if (s < 0) begin
            fail("bench has no free chain record");
            return 0;
        end
        next_alloc = (s + 1) % SLOTS;

        slot_live[s] = 1'b1;
        slot_id[s] = id;
        slot_desc[s] = desc;
        slot_count[s] = int'(desc[9:8]) + 1;
        slot_len[s] = int'(desc[16:10]) + 1;
        slot_members[s] = '0;
        for (int p = 0; p < 4; p++)
            slot_order[s][p] = int'(desc[2*p +: 2]);
        for (int p = 0; p < slot_count[s]; p++)
            slot_members[s][slot_order[s][p]] = 1'b1;
        for (int b = 0; b < 4; b++)
            slot_base[s][b] = desc[17 + 8*b +: 8];
        slot_desc_core[s] = slot_order[s][0];
        slot_desc_late[s] = 1'b0;
        slot_use[s] = id_uses[id];
        id_uses[id]++;
        slot_seq[s] = seq_counter;
        seq_counter++;
        slot_launched[s] = 1'b0;
        slot_posted[s] = '0;
        slot_released[s] = '0;
        slot_complete[s] = 1'b0;
        slot_drained[s] = 0;
        slot_ready_cycle[s] = -1;
        slot_desc_cycle[s] = -1;
        slot_complete_cycle[s] = -1;
        slot_first_beat_cycle[s] = -1;
        slot_last_beat_cycle[s] = -1;
        loose_beat[s] = -1;
        for (int c = 0; c < 4; c++) begin
            slot_post_cycle[s][c] = -1;
            slot_write_cycle[s][c] = -1;
            slot_release_cycle[s][c] = -1;
            core_busy[c][s] = 1'b0;
        end
        return s;
    endfunction

    static function int new_chain(input int id, input int count, input logic [7:0] order, input int len,
                                     input logic [31:0] bases);
        return alloc_slot(id, make_desc(count, order, len, bases, 7'($urandom)));
    endfunction

    static function logic [7:0] row_address(input int s, input int core, input int beat);
        return {slot_base[s][core][7], 7'(int'(slot_base[s][core][6:0]) + beat)};
    endfunction

    // EXPECTED TILES
    static function logic [127:0] reduce_beat(input int s, input int beat);
        logic [127:0] result;
        logic [31:0]  sum;

        for (int k = 0; k < 4; k++) begin
            sum = part_data[s][slot_order[s][0]][beat][32*k +: 32];
            for (int p = 1; p < slot_count[s]; p++)
                sum = fp32_add(sum, part_data[s][slot_order[s][p]][beat][32*k +: 32]);
            result[32*k +: 32] = sum;
        end
        return result;
    endfunction

    static function void compute_tile(input int s);
        for (int j = 0; j < slot_len[s]; j++)
            tile_data[s][j] = reduce_beat(s, j);
    endfunction

    static function logic [31:0] random_lane(input bit special);
        int          pick;
        logic [7:0]  exponent;

        pick = $urandom_range(99, 0);
        if (special) begin
            if (pick < 4)
                return {1'($urandom), 8'h00, 23'($urandom)};
            if (pick < 7)
                return {1'($urandom), 31'h0};
            if (pick < 10)
                return {1'($urandom), 8'hFF, 23'h0};
            if (pick < 12)
                return {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
            if (pick < 18)
                return {1'($urandom), 8'(254 - $urandom_range(1, 0)), 23'($urandom)};
            if (pick < 24)
                return {1'($urandom), 8'($urandom_range(3, 1)), 23'($urandom)};
            if (pick < 30)
                return {1'($urandom), 8'($urandom_range(254, 1)), 23'($urandom)};
        end
        exponent = 8'($urandom_range(150, 104));
        return {1'($urandom), exponent, 23'($urandom)};
    endfunction

    static function void fill_random(input int s, input bit special);
        logic [31:0] sum;
        logic [31:0] value;

        for (int j = 0; j < slot_len[s]; j++) begin
            for (int k = 0; k < 4; k++) begin
                sum = '0;
                for (int p = 0; p < slot_count[s]; p++) begin
                    value = random_lane(special);
                    if (p > 0 && $urandom_range(9, 0) == 0)
                        value = sum ^ 32'h80000000;
                    else if (p > 0 && $urandom_range(9, 0) == 0)
                        value = {~sum[31], sum[30:0] ^ 31'($urandom_range(3, 0))};
                    part_data[s][slot_order[s][p]][j][32*k +: 32] = value;
                    sum = (p == 0) ? value : fp32_add(sum, value);
                end
            end
        end
        compute_tile(s);
    endfunction

    // Every member of a chain of 1 to 4 contributors, with random order, length and regions.
    static function int random_chain(input int id, input int min_count, input int max_count,
                                        input int min_len, input int max_len, input bit special);
        int          count;
        int          len;
        int          perm [4];
        int          swap;
        int          other;
        logic [7:0]  order;
        logic [31:0] bases;
        int          s;

        count = $urandom_range(max_count, min_count);
        case ($urandom_range(3, 0))
            0: len = $urandom_range((min_len > 8) ? min_len : 8, min_len);
            1: len = max_len;
            default: len = $urandom_range(max_len, min_len);
        endcase
        for (int i = 0; i < 4; i++)
            perm[i] = i;
        for (int i = 3; i > 0; i--) begin
            other = $urandom_range(i, 0);
            swap = perm[i];
            perm[i] = perm[other];
            perm[other] = swap;
        end
        order = 8'($urandom);
        for (int p = 0; p < count; p++)
            order[2*p +: 2] = 2'(perm[p]);
        bases = $urandom;
        for (int p = 0; p < count; p++)
            bases[8*perm[p] +: 8] = {1'($urandom), 7'($urandom_range(128 - len, 0))};
        s = new_chain(id, count, order, len, bases);
        fill_random(s, special);
        slot_desc_core[s] = $urandom_range(3, 0);
        slot_desc_late[s] = ($urandom_range(3, 0) == 0);
        return s;
    endfunction

    // CASE FILES
    // Every chain of the file becomes a slot in program order; the bench's own addition is
    // held against the file's expected tiles before anything is sent.
    static task load_cases(input string name, input bit random_sender);
        string       path;
        int          handle;
        int          chains;
        int          index;
        int          s;
        int          id;
        int          mismatches;
        logic [55:0] desc;
        logic [127:0] own;

        path = {case_dir, "/", name};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case file %s is missing", path));
            return;
        end
        $fclose(handle);
        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = '0;
        $readmemh(path, case_words);

        chains = int'(case_words[0][7:0]);
        if (case_words[0][15:8] != 8'd1 || chains == 0) begin
            fail($sformatf("%s has header %h, expected version 1 and at least one chain", name, case_words[0]));
            return;
        end

        index = 1;
        mismatches = 0;
        for (int n = 0; n < chains; n++) begin
            if (case_words[index][63:62] != OP_DESC) begin
                fail($sformatf("%s chain %0d: word %0d is not a DESC", name, n, index));
                return;
            end
            id = int'(case_words[index][61:56]);
            desc = case_words[index][55:0];
            if (desc_malformed(desc))
                fail($sformatf("%s chain %0d: descriptor %h is malformed", name, id, desc));
            s = alloc_slot(id, desc);
            index++;
            for (int p = 0; p < slot_count[s]; p++) begin
                for (int j = 0; j < slot_len[s]; j++) begin
                    part_data[s][slot_order[s][p]][j] = case_words[index];
                    index++;
                end
            end
            for (int j = 0; j < slot_len[s]; j++) begin
                tile_data[s][j] = case_words[index];
                index++;
                own = reduce_beat(s, j);
                for (int k = 0; k < 4; k++) begin
                    if (own[32*k +: 32] !== tile_data[s][j][32*k +: 32]) begin
                        mismatches++;
                        if (mismatches <= 8)
                            fail($sformatf("bench addition differs from %s: chain %0d beat %0d lane %0d: file %h, bench %h",
                                           name, id, j, k, tile_data[s][j][32*k +: 32], own[32*k +: 32]));
                    end
                end
            end
            if (random_sender) begin
                slot_desc_core[s] = $urandom_range(3, 0);
                slot_desc_late[s] = ($urandom_range(3, 0) == 0);
            end
            program_slots.push_back(s);
        end
        if (mismatches > 0)
            fail($sformatf("bench addition differs from %s in %0d lanes", name, mismatches));
        $display("info: %s: %0d chains, %0d words, bench addition checked against every expected lane",
                 name, chains, index);
    endtask

    // PORT DRIVERS
    // Each returns at the drive point of the cycle after its acceptance, with the cycle of
    // acceptance in when, or -1 when a core reset dropped it.
    static task pw_write(input int c, input logic [7:0] addr, input logic [127:0] data, input int id,
                            output longint when);
        align();
        pw_valid[c] = 1'b1;
        pw_addr[c] = addr;
        pw_data[c] = data;
        pw_chain[c] = 6'(id);
        forever begin
            @(negedge clk);
            if (pw_ready[c]) begin
                when = cycle;
                break;
            end
            if (core_abort) begin
                when = -1;
                break;
            end
            tick();
        end
        tick();
        pw_valid[c] = 1'b0;
    endtask

    static task cmd_send(input int c, input logic [63:0] word, output longint when);
        align();
        cmd_valid[c] = 1'b1;
        cmd_data[c] = word;
        forever begin
            @(negedge clk);
            if (cmd_ready[c]) begin
                when = cycle;
                break;
            end
            if (core_abort) begin
                when = -1;
                break;
            end
            tick();
        end
        tick();
        cmd_valid[c] = 1'b0;
    endtask

    static function bit region_free(input int c, input int s);
        int first;
        int last;
        int other_first;
        int other_last;

        first = int'(slot_base[s][c][6:0]);
        last = first + slot_len[s] - 1;
        for (int t = 0; t < SLOTS; t++) begin
            if (t != s && core_busy[c][t] && slot_base[t][c][7] == slot_base[s][c][7]) begin
                other_first = int'(slot_base[t][c][6:0]);
                other_last = other_first + slot_len[t] - 1;
                if (first <= other_last && other_first <= last)
                    return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // A core writes a region only after the released event of every earlier chain that used it.
    static task write_partial(input int c, input int s);
        longint when;

        while (!region_free(c, s) && !core_abort)
            tick();
        if (core_abort)
            return;
        core_busy[c][s] = 1'b1;
        for (int j = 0; j < slot_len[s]; j++) begin
            pw_write(c, row_address(s, c, j), part_data[s][c][j], slot_id[s], when);
            if (when < 0)
                return;
        end
        slot_write_cycle[s][c] = when;
    endtask

    // A chain ID is used again only after the complete event of its previous use.
    static task wait_id_turn(input int s);
        while (id_completed[slot_id[s]] != slot_use[s] && !core_abort)
            tick();
    endtask

    static task send_post(input int c, input int s);
        longint when;

        wait_id_turn(s);
        if (core_abort)
            return;
        cmd_send(c, command(OP_POST, slot_id[s], '0), when);
        if (when < 0)
            return;
        slot_posted[s][c] = 1'b1;
        slot_post_cycle[s][c] = when;
        if (slot_posted[s] == slot_members[s]) begin
            slot_ready_cycle[s] = when;
            slot_ready_time[s] = $realtime;
        end
    endtask

    static task send_desc(input int c, input int s);
        longint when;

        wait_id_turn(s);
        if (core_abort)
            return;
        cmd_send(c, command(OP_DESC, slot_id[s], slot_desc[s]), when);
        if (when >= 0) begin
            slot_launched[s] = 1'b1;
            slot_desc_cycle[s] = when;
        end
    endtask

    // Up to three commands that each give one error event for a random chain ID: a reserved
    // opcode, found by the front end, or a DESC that names a core twice, found when written
    // (as busy where the chain runs).
    static task send_noise(input int c);
        longint when;
        int     id;

        repeat ($urandom_range(3, 0)) begin
            id = $urandom_range(63, 0);
            expect_error(c, id);
            if ($urandom_range(1, 0))
                cmd_send(c, command(2'($urandom_range(3, 2)), id, 56'($urandom)), when);
            else
                cmd_send(c, command(OP_DESC, id, make_desc(2, 8'h05, 8, '0, '0)), when);
            if (when < 0)
                break;
        end
    endtask

    static task run_core(input int c);
        int  s;
        bit  member;
        bit  sender;

        cores_running++;
        for (int k = 0; k < program_slots.size(); k++) begin
            if (core_abort)
                break;
            s = program_slots[k];
            member = slot_members[s][c];
            sender = (slot_desc_core[s] == c);
            if (storm && (member || sender))
                send_noise(c);
            if (sender && !slot_desc_late[s]) begin
                if (member) begin
                    fork
                        send_desc(c, s);
                        write_partial(c, s);
                    join
                end else begin
                    send_desc(c, s);
                end
            end else if (member) begin
                write_partial(c, s);
            end
            if (member)
                send_post(c, s);
            if (sender && slot_desc_late[s])
                send_desc(c, s);
        end
        cores_running--;
    endtask

    static task run_program();
        fork
            run_core(0);
            run_core(1);
            run_core(2);
            run_core(3);
        join
    endtask

    // SCOREBOARD
    static function bit slot_running(input int s);
        return slot_live[s] && slot_launched[s] && slot_posted[s] == slot_members[s];
    endfunction

    static function void check_retire(input int s);
        if (slot_running(s) && slot_complete[s] && slot_released[s] == slot_members[s]
                && slot_drained[s] == slot_len[s])
            slot_live[s] = 1'b0;
    endfunction

    static function int oldest_slot(input int id, input int core, input int kind);
        int     best;
        longint best_seq;
        bit     fits;

        best = -1;
        best_seq = 0;
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_running(s) && slot_id[s] == id) begin
                case (kind)
                    0: fits = slot_members[s][core] && !slot_released[s][core];
                    1: fits = !slot_complete[s];
                    default: fits = (slot_drained[s] == 0);
                endcase
                if (fits && (best < 0 || slot_seq[s] < best_seq)) begin
                    best = s;
                    best_seq = slot_seq[s];
                end
            end
        end
        return best;
    endfunction

    static function void on_release(input int c, input int id);
        int s;

        s = oldest_slot(id, c, 0);
        if (s < 0) begin
            fail($sformatf("evt%0d: released event for chain %0d, which has no running use with core %0d", c, id, c));
            return;
        end
        slot_released[s][c] = 1'b1;
        slot_release_cycle[s][c] = cycle;
        core_busy[c][s] = 1'b0;
        total_releases++;
        check_retire(s);
    endfunction

    static function void on_complete(input int c, input int id);
        int s;

        s = oldest_slot(id, c, 1);
        if (s < 0) begin
            fail($sformatf("evt%0d: complete event for chain %0d, which is not running", c, id));
            return;
        end
        if (c != slot_order[s][slot_count[s] - 1])
            fail($sformatf("evt%0d: complete event for chain %0d, whose last contributor is core %0d",
                           c, id, slot_order[s][slot_count[s] - 1]));
        slot_complete[s] = 1'b1;
        slot_complete_cycle[s] = cycle;
        slot_drained_at_complete[s] = slot_drained[s];
        id_completed[id] = slot_use[s] + 1;
        total_completes++;
        check_retire(s);
    endfunction

    static function void on_error(input int c, input int id);
        for (int i = 0; i < expect_error_core.size(); i++) begin
            if (expect_error_core[i] == c && expect_error_chain[i] == id) begin
                expect_error_core.delete(i);
                expect_error_chain.delete(i);
                return;
            end
        end
        for (int i = 0; i < expect_any_chain.size(); i++) begin
            if (expect_any_cores[i][c] && expect_any_chain[i] == id) begin
                expect_any_cores.delete(i);
                expect_any_chain.delete(i);
                any_error_core = c;
                return;
            end
        end
        fail($sformatf("evt%0d: unexpected error event for chain %0d", c, id));
    endfunction

    static function void expect_error_any(input logic [3:0] cores, input int id);
        expect_any_cores.push_back(cores);
        expect_any_chain.push_back(id);
    endfunction

    static function void expect_error(input int c, input int id);
        expect_error_core.push_back(c);
        expect_error_chain.push_back(id);
    endfunction

    static function void on_beat();
        int           s;
        int           j;
        logic [127:0] expected;

        if (drain_slot < 0) begin
            s = oldest_slot(int'(drn_chain), 0, 2);
            if (s < 0) begin
                fail($sformatf("drain beat %0d of chain %0d, which is not posted or was drained already",
                               drn_beat, drn_chain));
                return;
            end
            drain_slot = s;
            slot_first_beat_cycle[s] = cycle;
        end
        s = drain_slot;
        j = slot_drained[s];
        if (int'(drn_chain) != slot_id[s])
            fail($sformatf("drain beat of chain %0d inside chain %0d at its beat %0d", drn_chain, slot_id[s], j));
        if (int'(drn_beat) != j)
            fail($sformatf("chain %0d: drn_beat %0d where beat %0d is due", slot_id[s], drn_beat, j));
        if (drn_last != (j == slot_len[s] - 1))
            fail($sformatf("chain %0d: drn_last %0d on beat %0d of %0d", slot_id[s], drn_last, j, slot_len[s]));
        expected = tile_data[s][j];
        if (j == loose_beat[s] && drn_data == loose_data[s])
            expected = loose_data[s];
        if (drn_data !== expected) begin
            for (int k = 0; k < 4; k++)
                if (drn_data[32*k +: 32] !== expected[32*k +: 32])
                    fail($sformatf("chain %0d beat %0d lane %0d: drained %h, expected %h", slot_id[s], j, k,
                                   drn_data[32*k +: 32], expected[32*k +: 32]));
        end
        slot_drained[s]++;
        total_beats++;
        if (slot_drained[s] == slot_len[s]) begin
            slot_last_beat_cycle[s] = cycle;
            slot_last_beat_time[s] = $realtime;
            drain_slot = -1;
            check_retire(s);
        end
    endfunction

    // GATE WATCH
    // Called once every gate has been seen closed and no transfer is offered.
    static function void watch_gates();
        watch_bank = 4'hF;
        watch_seq = 1'b1;
        wake_cmd_offer = -1;
        wake_cmd_take = -1;
        for (int b = 0; b < 4; b++) begin
            wake_pw_offer[b] = -1;
            wake_pw_take[b] = -1;
        end
    endfunction

    // A transfer that wakes a gated partition is taken in the next cycle, as the ready that
    // follows the opened clock is the only thing that held it.
    static function void check_wake_taken();
        for (int b = 0; b < 4; b++)
            if (wake_pw_offer[b] >= 0 && wake_pw_take[b] != wake_pw_offer[b] + 1)
                fail($sformatf("pw%0d: first write after full idle offered in cycle %0d, taken in cycle %0d",
                               b, wake_pw_offer[b], wake_pw_take[b]));
        if (wake_cmd_offer >= 0 && wake_cmd_take != wake_cmd_offer + 1)
            fail($sformatf("first command after full idle offered in cycle %0d, taken in cycle %0d",
                           wake_cmd_offer, wake_cmd_take));
    endfunction

    // WAITS
    static function void report_live();
        for (int s = 0; s < SLOTS; s++)
            if (slot_live[s])
                $display("info: chain %0d (use %0d): launched %0d posted %b of %b released %b complete %0d drained %0d of %0d",
                         slot_id[s], slot_use[s], slot_launched[s], slot_posted[s], slot_members[s],
                         slot_released[s], slot_complete[s], slot_drained[s], slot_len[s]);
    endfunction

    static task wait_all_done(input int limit);
        int  waited;
        bit  busy;

        waited = 0;
        forever begin
            busy = 1'b0;
            for (int s = 0; s < SLOTS; s++)
                busy |= slot_live[s];
            if (!busy || core_abort)
                break;
            if (waited >= limit) begin
                fail($sformatf("chains still outstanding after %0d cycles", limit));
                report_live();
                break;
            end
            tick();
            waited++;
        end
    endtask

    static task wait_release(input int s, input int c, input int limit);
        int waited;

        waited = 0;
        while (!slot_released[s][c] && waited < limit) begin
            tick();
            waited++;
        end
        if (!slot_released[s][c])
            fail($sformatf("no released event for chain %0d at core %0d in %0d cycles", slot_id[s], c, limit));
    endtask

    static task wait_errors_seen(input int limit);
        int waited;

        waited = 0;
        while ((expect_error_core.size() > 0 || expect_any_chain.size() > 0) && waited < limit) begin
            tick();
            waited++;
        end
        for (int i = 0; i < expect_error_core.size(); i++)
            fail($sformatf("evt%0d: no error event for chain %0d", expect_error_core[i], expect_error_chain[i]));
        for (int i = 0; i < expect_any_chain.size(); i++)
            fail($sformatf("no error event for chain %0d from cores %b", expect_any_chain[i], expect_any_cores[i]));
        expect_error_core.delete();
        expect_error_chain.delete();
        expect_any_cores.delete();
        expect_any_chain.delete();
    endtask

    static task wait_l2_empty(input int limit);
        int waited;

        waited = 0;
        while (u_l2.held > 0 && waited < limit) begin
            tick();
            waited++;
        end
        if (u_l2.held > 0)
            fail($sformatf("L2 still holds %0d beats without credit return", u_l2.held));
        wait_cycles(4);
    endtask

    // APB HELPERS
    static task apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                              input logic error_expected);
        logic [31:0] data;
        logic        error;

        u_apb.read(addr, data, error);
        if (error !== error_expected)
            fail($sformatf("APB read of 0x%03h: PSLVERR %0d, expected %0d", addr, error, error_expected));
        else if ((data & mask) !== (value & mask))
            fail($sformatf("APB read of 0x%03h: %h, expected %h under mask %h", addr, data, value, mask));
    endtask

    static task apb_set(input logic [11:0] addr, input logic [31:0] value);
        logic error;

        u_apb.write(addr, value, error);
        if (error)
            fail($sformatf("APB write of 0x%03h: PSLVERR", addr));
    endtask

    static task apb_value(input logic [11:0] addr, output logic [31:0] data);
        logic error;

        u_apb.read(addr, data, error);
        if (error)
            fail($sformatf("APB read of 0x%03h: PSLVERR", addr));
    endtask

    // Synchronized status takes a few APB cycles to follow the core.
    static task apb_poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input int reads);
        logic [31:0] data;
        logic        error;

        for (int i = 0; i < reads; i++) begin
            u_apb.read(addr, data, error);
            if (!error && (data & mask) == (value & mask))
                return;
        end
        fail($sformatf("APB 0x%03h never read %h under mask %h (last %h, PSLVERR %0d)", addr, value, mask, data, error));
    endtask

    static task check_errors(input logic [15:0] bits);
        apb_expect(REG_ERR_STATUS, {16'b0, bits}, 32'hFFFF, 1'b0);
        apb_set(REG_ERR_STATUS, {16'b0, bits});
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);
    endtask

    // RESETS
    // Shared by every core reset: stop the core programs, hold the ports busy with transfers
    // that must not be taken, and drop every chain on the bench side.
    static task core_reset(input int hold, input bit apb_checks);
        longint fall;
        bit     apb_done;

        rst_n = 1'b0;
        in_core_reset = 1'b1;
        core_abort = 1'b1;
        fall = cycle;
        while (cores_running > 0)
            tick();
        for (int c = 0; c < 4; c++) begin
            pw_valid[c] = 1'b1;
            pw_addr[c] = 8'h00;
            pw_data[c] = {4{32'hDEADBEEF}};
            cmd_valid[c] = 1'b1;
            cmd_data[c] = command(2'b11, 63, '0);
        end

        apb_done = !apb_checks;
        fork
            begin
                while (cycle < fall + hold || !apb_done) begin
                    @(negedge clk);
                    if (cycle >= fall + 4) begin
                        if (pw_ready != 4'b0 || cmd_ready != 4'b0)
                            fail($sformatf("ready high in core reset: pw %b cmd %b", pw_ready, cmd_ready));
                        if (drn_valid)
                            fail("drn_valid in core reset");
                        if (evt0 != 0 || evt1 != 0 || evt2 != 0 || evt3 != 0)
                            fail("event in core reset");
                    end
                    tick();
                end
            end
            begin
                if (apb_checks) begin
                    apb_poll(REG_CORE_STATUS, 32'h1, 32'h1, 40);
                    apb_expect(REG_DRN_CREDIT, 32'h0, 32'hFFFFFFFF, 1'b1);
                    apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFFFFFF, 1'b1);
                    apb_expect(REG_CHAINS_DONE, 32'h0, 32'hFFFFFFFF, 1'b1);
                    apb_expect(REG_BEATS_DRAINED, 32'h0, 32'hFFFFFFFF, 1'b1);
                    apb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
                    apb_expect(REG_CORE_STATUS, 32'h1, 32'h1, 1'b0);
                    apb_expect(REG_BANK_STATUS, 32'h0, 32'h0, 1'b0);
                    apb_done = 1'b1;
                end
            end
        join

        for (int c = 0; c < 4; c++) begin
            pw_valid[c] = 1'b0;
            cmd_valid[c] = 1'b0;
        end
        drop_all();
        core_abort = 1'b0;
        rst_n = 1'b1;
        in_core_reset = 1'b0;
        fork
            check_closed_after_reset();
        join_none
    endtask

    // CORE_STATUS[0] lags the core by up to three pclk cycles, so a poll for 0 right after a core
    // reset can read the state from before it. The status is given that long to show first.
    static task wait_reset_status();
        repeat (3)
            @(posedge pclk);
        apb_poll(REG_CORE_STATUS, 32'h0, 32'h1, 40);
    endtask

    // Two synchronizer flops and the four-cycle window after the reset keep every port closed
    // until the cycle that begins five edges after the first edge that samples rst_n high. A
    // transfer offered in that cycle is taken.
    static task check_closed_after_reset();
        for (int k = 0; k < 6; k++) begin
            @(negedge clk);
            if (pw_ready != 4'b0 || cmd_ready != 4'b0)
                fail($sformatf("ready high in cycle %0d after core reset: pw %b cmd %b", k, pw_ready, cmd_ready));
        end
        @(negedge clk);
        for (int c = 0; c < 4; c++) begin
            if (pw_valid[c] && !pw_ready[c])
                fail($sformatf("pw%0d: write offered in the first cycle after the core reset is not taken", c));
            if (cmd_valid[c] && !cmd_ready[c])
                fail($sformatf("cmd%0d: command offered in the first cycle after the core reset is not taken", c));
        end
    endtask

    static function void drop_all();
        for (int s = 0; s < SLOTS; s++) begin
            slot_live[s] = 1'b0;
            for (int c = 0; c < 4; c++)
                core_busy[c][s] = 1'b0;
        end
        for (int id = 0; id < 64; id++)
            id_completed[id] = id_uses[id];
        drain_slot = -1;
        completes_at_reset = total_completes;
        beats_at_reset = total_beats;
        expect_error_core.delete();
        expect_error_chain.delete();
        expect_any_cores.delete();
        expect_any_chain.delete();
    endfunction

    static task apb_reset(input int hold);
        @(posedge pclk);
        #2.0;
        presetn = 1'b0;
        repeat (hold)
            @(posedge pclk);
        #2.0;
        presetn = 1'b1;
    endtask

    static task finish_test();
        int total;

        wait_all_done(20000);
        wait_cycles(50);
        wait_l2_empty(2000);
        wait_reset_status();
        apb_expect(REG_DRN_CREDIT, u_l2.capacity, 32'h3F, 1'b0);
        apb_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF, 1'b0);
        for (int i = 0; i < expect_error_core.size(); i++)
            fail($sformatf("evt%0d: no error event for chain %0d", expect_error_core[i], expect_error_chain[i]));
        for (int i = 0; i < expect_any_chain.size(); i++)
            fail($sformatf("no error event for chain %0d from cores %b", expect_any_chain[i], expect_any_cores[i]));
        total = errors + u_l2.errors + u_apb.errors;
        $display("info: %0d chains completed, %0d beats drained, %0d releases, %0d cycles",
                 total_completes, total_beats, total_releases, cycle);
        if (total > 0)
            $display("BENCH FAIL: %0d failures in test %s", total, test_name);
        else
            $display("BENCH PASS");
        $finish;
    endtask

endclass
