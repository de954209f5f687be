    class rsq_tb_writeback extends rsq_tb_suite;

        static int next_id;
        static int cases;
        static int misses;

        // Running sum through a position, which the bank at that position writes back
        static function logic [127:0] sum_through(input int s, input int position, input int beat);
            logic [127:0] result;
            logic [31:0]  sum;

            for (int k = 0; k < 4; k++) begin
                sum = part_data[s][slot_order[s][0]][beat][32*k +: 32];
                for (int p = 1; p <= position; p++)
                    sum = fp32_add(sum, part_data[s][slot_order[s][p]][beat][32*k +: 32]);
                result[32*k +: 32] = sum;
            end
            return result;
        endfunction

        static function int take_id();
            next_id = (next_id + 1) % 64;
            return next_id;
        endfunction

        // Four banks in random order with the given bank at the given position
        static function logic [7:0] order_with(input int bank, input int position);
            int perm [4];
            int other;
            int swap;

            for (int i = 0; i < 4; i++)
                perm[i] = i;
            for (int i = 3; i > 0; i--) begin
                other = $urandom_range(i, 0);
                swap = perm[i];
                perm[i] = perm[other];
                perm[other] = swap;
            end
            for (int i = 0; i < 4; i++) begin
                if (perm[i] == bank) begin
                    perm[i] = perm[position];
                    perm[position] = bank;
                end
            end
            return order4(perm[0], perm[1], perm[2], perm[3]);
        endfunction

        // Core c's part of X: its partial, Y's rows outside X's region at bank b, the
        // descriptors that bank b's core sends, and the posts.
        static task x_core(input int c, input int x, input int y, input int b, input int a,
                           input logic [127:0] fresh, input bit desc_late, input bit y_later);
            longint when;

            if (c == b) begin
                fork
                    send_desc(b, x);
                    begin
                        write_partial(b, x);
                        for (int j = 0; j < slot_len[y]; j++) begin
                            if (fresh[j]) begin
                                pw_write(b, row_address(y, b, j), part_data[y][b][j], slot_id[y], when);
                                slot_write_cycle[y][b] = when;
                            end
                        end
                    end
                join
                if (!desc_late)
                    send_desc(b, y);
                send_post(b, x);
            end else begin
                write_partial(c, x);
                if (y_later && c == a)
                    write_partial(a, y);
                send_post(c, x);
                if (y_later && c == a)
                    send_post(a, y);
            end
        endtask

        // X has four contributors with bank b at the given position and L = len. Y posts rows of
        // bank b's region again without writing them, starting offset rows from X's first row,
        // and drains what X wrote back there; rows of Y outside X's region get new writes.
        // Y's post follows X's released event at core b after delay cycles. With y_later, Y
        // starts at another bank a and bank b comes second. With slow_drain a long chain W ahead
        // of X, drained against late L2 credits, runs at bank b's destination, or at bank b itself
        // when it is last, so that bank b holds with X's sums in its pipeline.
        static task posted_again(input int position, input int b, input int len, input int offset,
                                 input int len_y, input int delay, input bit desc_late, input bit y_later,
                                 input bit slow_drain);
            int           x;
            int           y;
            int           w;
            int           a;
            int           ahead;
            int           first_row;
            int           row;
            int           errors_before;
            logic [7:0]   order;
            logic [31:0]  bases;
            logic [7:0]   region;
            logic [127:0] fresh;
            string        how;

            errors_before = errors;
            cases++;

            // X's region at bank b leaves room for Y on either side
            first_row = $urandom_range(128 - len - ((offset + len_y > len) ? offset + len_y - len : 0),
                                       (offset < 0) ? -offset : 0);
            region = base($urandom_range(1, 0), first_row);
            order = order_with(b, position);
            bases = {base($urandom_range(1, 0), $urandom_range(128 - len, 0)),
                     base($urandom_range(1, 0), $urandom_range(128 - len, 0)),
                     base($urandom_range(1, 0), $urandom_range(128 - len, 0)),
                     base($urandom_range(1, 0), $urandom_range(128 - len, 0))};
            bases[8*b +: 8] = region;
            x = new_chain(take_id(), 4, order, len, bases);
            fill_random(x, 1'b0);

            // Y at bank b, and at bank a in the other buffer from X's region there
            a = (b + 1 + $urandom_range(2, 0)) % 4;
            bases = {any_base(), any_base(), any_base(), any_base()};
            bases[8*b +: 8] = base(region[7], first_row + offset);
            bases[8*a +: 8] = base(!slot_base[x][a][7], $urandom_range(128 - len_y, 0));
            y = new_chain(take_id(), y_later ? 2 : 1, y_later ? order4(a, b, 0, 0) : order4(b, 0, 0, 0),
                          len_y, bases);
            fill_random(y, 1'b0);
            fresh = '0;
            for (int j = 0; j < len_y; j++) begin
                row = offset + j;
                if (row >= 0 && row < len)
                    part_data[y][b][j] = sum_through(x, position, row);
                else
                    fresh[j] = 1'b1;
            end
            compute_tile(y);

            // chain ahead of X
            if (slow_drain) begin
                ahead = (position < 3) ? slot_order[x][position + 1] : b;
                bases = '0;
                bases[8*ahead +: 8] = base(!slot_base[x][ahead][7], 0);
                w = new_chain(take_id(), 1, order4(ahead, 0, 0, 0), 24, bases);
                fill_random(w, 1'b0);
                sender_run(ahead, w);
            end

            fork
                x_core(0, x, y, b, a, fresh, desc_late, y_later);
                x_core(1, x, y, b, a, fresh, desc_late, y_later);
                x_core(2, x, y, b, a, fresh, desc_late, y_later);
                x_core(3, x, y, b, a, fresh, desc_late, y_later);
                begin
                    wait_release(x, b, 2000);
                    repeat (delay)
                        tick();
                    if (desc_late)
                        send_desc(b, y);
                    send_post(b, y);
                end
            join
            wait_all_done(3000);
            if (errors != errors_before) begin
                misses++;
                how = "";
                if (desc_late)
                    how = {how, ", DESC after that event"};
                if (slow_drain)
                    how = {how, ", drain held"};
                $display("miss: chain %0d with bank %0d at position %0d and L %0d, chain %0d on rows %0d to %0d of that region at %s, posted %0d cycles after the released event%s",
                         slot_id[x], b, position, len, slot_id[y], offset, offset + len_y - 1,
                         y_later ? "position 1" : "position 0", delay, how);
            end
        endtask

        static task test_writeback();
            next_id = 0;
            cases = 0;
            misses = 0;
            u_l2.delay = 1;
            apb_set(REG_CTRL, 32'h1);
            wait_cycles(10);

            // every position and L = 1 to 8, the region posted again whole
            for (int len = 1; len <= 8; len++)
                for (int position = 0; position < 4; position++)
                    posted_again(position, (position + len) % 4, len, 0, len, 0, 1'b0, 1'b0, 1'b0);

            // DESC after the released event, then the post
            for (int len = 1; len <= 5; len++)
                for (int position = 1; position < 4; position++)
                    posted_again(position, (position + len + 1) % 4, len, 0, len, 0, 1'b1, 1'b0, 1'b0);

            // later posts, so that the pass starts at each stage of the last write-back
            for (int delay = 1; delay <= 20; delay++)
                posted_again(3, delay % 4, 1, 0, 1, delay, 1'b0, 1'b0, 1'b0);
            for (int delay = 1; delay <= 12; delay++)
                posted_again(2, (delay + 2) % 4, 2, 0, 2, delay, 1'b0, 1'b0, 1'b0);

            // part of the region: its last row alone, and two fresh rows ahead of it
            for (int len = 2; len <= 5; len++) begin
                for (int position = 1; position < 4; position++) begin
                    posted_again(position, (position + len + 2) % 4, len, len - 1, 1, 0, 1'b0, 1'b0, 1'b0);
                    posted_again(position, (position + len + 3) % 4, len, -2, len + 2, 0, 1'b0, 1'b0, 1'b0);
                end
            end

            // bank b second in the chain that posts the region again
            for (int len = 1; len <= 5; len += 2)
                for (int position = 1; position < 4; position++)
                    posted_again(position, (position + len) % 4, len, 0, len, 0, 1'b0, 1'b1, 1'b0);

            // bank b held with the region's write-backs in its pipeline
            u_l2.delay = 20;
            for (int len = 1; len <= 5; len++) begin
                for (int position = 1; position < 4; position++) begin
                    posted_again(position, (position + len) % 4, len, 0, len, 0, 1'b0, 1'b0, 1'b1);
                    posted_again(position, (position + len + 1) % 4, len, len - 1, 1, 0, 1'b0, 1'b0, 1'b1);
                end
            end
            u_l2.delay = 1;
            wait_l2_empty(2000);

            // clock gates in use, as the other runs have them
            apb_set(REG_CTRL, 32'h0);
            for (int position = 1; position < 4; position++)
                posted_again(position, 3, 1, 0, 1, 0, 1'b1, 1'b0, 1'b0);
            $display("info: region posted again: %0d cases, %0d with other sums than the write-back", cases, misses);
            if (misses > 0)
                fail($sformatf("region posted again: %0d of %0d cases drained other sums than the write-back", misses, cases));
        endtask

    endclass

