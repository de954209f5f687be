module rsq_tb;

    // REGISTER MAP
    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CTRL          = 12'h004;
    localparam logic [11:0] REG_DRN_CREDIT    = 12'h008;
    localparam logic [11:0] REG_ERR_STATUS    = 12'h00C;
    localparam logic [11:0] REG_BANK_STATUS   = 12'h010;
    localparam logic [11:0] REG_CORE_STATUS   = 12'h020;
    localparam logic [11:0] REG_CHAINS_DONE   = 12'h024;
    localparam logic [11:0] REG_BEATS_DRAINED = 12'h028;
    localparam logic [31:0] ID_VALUE          = 32'h52535101;

    // COMMANDS AND EVENTS
    localparam logic [1:0] OP_DESC = 2'b00;
    localparam logic [1:0] OP_POST = 2'b01;
    localparam logic [1:0] EVT_RELEASED = 2'b01;
    localparam logic [1:0] EVT_COMPLETE = 2'b10;
    localparam logic [1:0] EVT_ERROR    = 2'b11;

    // ERR_STATUS bits
    localparam int ERR_DESC = 0;
    localparam int ERR_BUSY = 4;
    localparam int ERR_POST = 8;
    localparam int ERR_OPCODE = 12;

    localparam int SLOTS = 256;
    localparam int CASE_WORDS = 1 << 18;
    localparam int FAIL_PRINTS = 40;

    // CLOCKS AND RESETS
    real    period_ns;
    real    drive_ns;
    logic   clk;
    logic   pclk;
    real    pclk_slip_ns;
    logic   rst_n;
    logic   presetn;
    longint cycle;
    longint watchdog_cycles;
    real    last_tick_ns;                   // drive point reached by the latest tick

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // A test moves the phase of pclk against clk by a slip, added once to a low phase.
    initial begin
        pclk = 1'b0;
        pclk_slip_ns = 0.0;
        forever begin
            #5.0;
            pclk = ~pclk;
            if (!pclk && pclk_slip_ns > 0.0) begin
                #(pclk_slip_ns);
                pclk_slip_ns = 0.0;
            end
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // PORTS
    logic         pw_valid [4];
    logic [127:0] pw_data [4];
    logic [7:0]   pw_addr [4];
    logic [5:0]   pw_chain [4];
    logic [3:0]   pw_ready;
    logic         cmd_valid [4];
    logic [63:0]  cmd_data [4];
    logic [3:0]   cmd_ready;
    logic         drn_valid;
    logic [127:0] drn_data;
    logic [5:0]   drn_chain;
    logic [6:0]   drn_beat;
    logic         drn_last;
    logic         drn_credit;
    logic [7:0]   evt0;
    logic [7:0]   evt1;
    logic [7:0]   evt2;
    logic [7:0]   evt3;
    logic [11:0]  apb_paddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    rsq_top dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .pw0_valid   (pw_valid[0]),
        .pw0_data    (pw_data[0]),
        .pw0_addr    (pw_addr[0]),
        .pw0_chain   (pw_chain[0]),
        .pw0_ready   (pw_ready[0]),
        .pw1_valid   (pw_valid[1]),
        .pw1_data    (pw_data[1]),
        .pw1_addr    (pw_addr[1]),
        .pw1_chain   (pw_chain[1]),
        .pw1_ready   (pw_ready[1]),
        .pw2_valid   (pw_valid[2]),
        .pw2_data    (pw_data[2]),
        .pw2_addr    (pw_addr[2]),
        .pw2_chain   (pw_chain[2]),
        .pw2_ready   (pw_ready[2]),
        .pw3_valid   (pw_valid[3]),
        .pw3_data    (pw_data[3]),
        .pw3_addr    (pw_addr[3]),
        .pw3_chain   (pw_chain[3]),
        .pw3_ready   (pw_ready[3]),
        .cmd0_valid  (cmd_valid[0]),
        .cmd0_data   (cmd_data[0]),
        .cmd0_ready  (cmd_ready[0]),
        .cmd1_valid  (cmd_valid[1]),
        .cmd1_data   (cmd_data[1]),
        .cmd1_ready  (cmd_ready[1]),
        .cmd2_valid  (cmd_valid[2]),
        .cmd2_data   (cmd_data[2]),
        .cmd2_ready  (cmd_ready[2]),
        .cmd3_valid  (cmd_valid[3]),
        .cmd3_data   (cmd_data[3]),
        .cmd3_ready  (cmd_ready[3]),
        .drn_valid   (drn_valid),
        .drn_data    (drn_data),
        .drn_chain   (drn_chain),
        .drn_beat    (drn_beat),
        .drn_last    (drn_last),
        .drn_credit  (drn_credit),
        .evt0        (evt0),
        .evt1        (evt1),
        .evt2        (evt2),
        .evt3        (evt3),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    rsq_tb_l2 u_l2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .drn_valid  (drn_valid),
        .drn_credit (drn_credit)
    );

    rsq_tb_apb u_apb (
        .pclk    (pclk),
        .presetn (presetn),
        .paddr   (apb_paddr),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    // CHAIN RECORDS
    // A slot holds one use of a chain ID: its descriptor, the partial of every member core,
    // the expected tile, and what the ports have shown of it so far.
    logic [127:0] part_data [SLOTS][4][128];
    logic [127:0] tile_data [SLOTS][128];
    logic [127:0] loose_data [SLOTS];           // second allowed value of the loose beat
    int           loose_beat [SLOTS];
    logic [55:0]  slot_desc [SLOTS];
    int           slot_id [SLOTS];
    int           slot_count [SLOTS];
    int           slot_len [SLOTS];
    int           slot_order [SLOTS][4];
    logic [7:0]   slot_base [SLOTS][4];
    logic [3:0]   slot_members [SLOTS];
    int           slot_desc_core [SLOTS];
    bit           slot_desc_late [SLOTS];
    int           slot_use [SLOTS];
    longint       slot_seq [SLOTS];
    bit           slot_live [SLOTS];
    bit           slot_launched [SLOTS];
    logic [3:0]   slot_posted [SLOTS];
    logic [3:0]   slot_released [SLOTS];
    bit           slot_complete [SLOTS];
    int           slot_drained [SLOTS];
    longint       slot_post_cycle [SLOTS][4];
    longint       slot_write_cycle [SLOTS][4];  // acceptance of the member's last write
    longint       slot_ready_cycle [SLOTS];     // acceptance of the last post
    longint       slot_desc_cycle [SLOTS];
    real          slot_ready_time [SLOTS];
    longint       slot_release_cycle [SLOTS][4];
    longint       slot_complete_cycle [SLOTS];
    int           slot_drained_at_complete [SLOTS];
    longint       slot_first_beat_cycle [SLOTS];
    longint       slot_last_beat_cycle [SLOTS];
    real          slot_last_beat_time [SLOTS];
    bit           core_busy [4][SLOTS];         // region written and not yet released
    int           id_uses [64];
    int           id_completed [64];
    longint       seq_counter;
    int           next_alloc;
    int           program_slots [$];

    // BENCH STATE
    string  test_name;
    string  case_dir;
    int     seed;
    int     random_chains;
    int     errors;
    bit     monitor_on;
    bit     in_core_reset;
    bit     core_abort;
    int     cores_running;
    int     drain_slot;
    longint total_beats;
    longint total_completes;
    longint total_releases;
    longint completes_at_reset;                 // totals when the latest core reset cleared the counters
    longint beats_at_reset;
    int     expect_error_core [$];
    int     expect_error_chain [$];
    logic [3:0] expect_any_cores [$];           // one error from any one of these cores
    int     expect_any_chain [$];
    int     any_error_core;                     // core that took the latest such error
    bit     storm;                              // cores send reserved opcodes between their commands
    logic [127:0] case_words [CASE_WORDS];

    // LIBRARY AND TESTS
    `include "rsq_tb_lib.svh"
    `include "rsq_tb_tests.svh"

    // MONITORS
    logic [7:0] evt [4];
    assign evt[0] = evt0;
    assign evt[1] = evt1;
    assign evt[2] = evt2;
    assign evt[3] = evt3;

    always @(negedge clk) begin
        if (monitor_on && rst_n && !in_core_reset) begin
            for (int c = 0; c < 4; c++) begin
                case (evt[c][7:6])
                    2'b00: if (evt[c] != 8'h00)
                        rsq_tb_lib::fail($sformatf("evt%0d: word %h has no kind but a chain", c, evt[c]));
                    EVT_RELEASED: rsq_tb_lib::on_release(c, int'(evt[c][5:0]));
                    EVT_COMPLETE: rsq_tb_lib::on_complete(c, int'(evt[c][5:0]));
                    EVT_ERROR: rsq_tb_lib::on_error(c, int'(evt[c][5:0]));
                endcase
            end
            if (drn_valid)
                rsq_tb_lib::on_beat();
        end
    end

    // Offered transfers stay unchanged until they are taken.
    logic         held_pw_valid [4];
    logic [135:0] held_pw [4];
    logic         held_cmd_valid [4];
    logic [63:0]  held_cmd [4];

    always @(negedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (monitor_on && !core_abort && !in_core_reset) begin
                if (held_pw_valid[c] && (!pw_valid[c] || {pw_addr[c], pw_data[c]} != held_pw[c]))
                    rsq_tb_lib::fail($sformatf("pw%0d: write withdrawn or changed before it was taken", c));
                if (held_cmd_valid[c] && (!cmd_valid[c] || cmd_data[c] != held_cmd[c]))
                    rsq_tb_lib::fail($sformatf("cmd%0d: command withdrawn or changed before it was taken", c));
            end
            // A core reset drops whatever the ports offered, so nothing is held across it.
            held_pw_valid[c] = pw_valid[c] && !pw_ready[c] && !core_abort && !in_core_reset;
            held_pw[c] = {pw_addr[c], pw_data[c]};
            held_cmd_valid[c] = cmd_valid[c] && !cmd_ready[c] && !core_abort && !in_core_reset;
            held_cmd[c] = cmd_data[c];
        end
    end

    `include "rsq_tb_writeback.svh"

    // GATED PARTITIONS
    // Once a test has seen every gate closed, a port stays closed until its own wake term
    // arrives, and in the cycle of that wake term too. A bank is watched until its write port
    // is offered a transfer or any command is taken, the sequencer until a command is offered.
    logic [3:0] watch_bank;
    bit         watch_seq;
    bit         any_cmd_valid;
    bit         any_cmd_taken;
    longint     wake_pw_offer [4];              // first offer and first transfer after the watch began
    longint     wake_pw_take [4];
    longint     wake_cmd_offer;
    longint     wake_cmd_take;

    always @(negedge clk) begin
        any_cmd_valid = 1'b0;
        any_cmd_taken = 1'b0;
        for (int c = 0; c < 4; c++) begin
            any_cmd_valid |= cmd_valid[c];
            any_cmd_taken |= cmd_valid[c] && cmd_ready[c];
        end
        for (int b = 0; b < 4; b++) begin
            if (wake_pw_offer[b] < 0 && pw_valid[b])
                wake_pw_offer[b] = cycle;
            if (wake_pw_take[b] < 0 && pw_valid[b] && pw_ready[b])
                wake_pw_take[b] = cycle;
            if (watch_bank[b] && pw_ready[b])
                rsq_tb_lib::fail($sformatf("pw%0d_ready high while bank %0d is gated%s", b, b,
                                           pw_valid[b] ? ", in the cycle its write wakes it" : ""));
            if (watch_bank[b] && (pw_valid[b] || any_cmd_taken))
                watch_bank[b] = 1'b0;
        end
        if (wake_cmd_offer < 0 && any_cmd_valid)
            wake_cmd_offer = cycle;
        if (wake_cmd_take < 0 && any_cmd_taken)
            wake_cmd_take = cycle;
        if (watch_seq && cmd_ready != 4'b0)
            rsq_tb_lib::fail($sformatf("cmd_ready %b while the sequencer is gated%s", cmd_ready,
                                       any_cmd_valid ? ", in the cycle a command wakes it" : ""));
        if (watch_seq && any_cmd_valid)
            watch_seq = 1'b0;
    end

    // EVENT LOG AND EVENT BACKPRESSURE
    // While a test watches a core's command port, the port is offered nothing that closes it
    // other than the event queue. Ready low in cycle u then means more than three events wait,
    // so evt carries an event in each of the cycles u+1 to u+4.
    bit         evt_log_on;
    longint     evt_log_cycle [$];
    logic [7:0] evt_log_word [$];
    int         evt_log_core;
    logic [3:0] ready_watch;
    int         evt_run [4];
    longint     ready_due [4][$];
    longint     beats_in_reset;
    longint     cmds_in_reset;

    always @(negedge clk) begin
        if (!rst_n && drn_valid)
            beats_in_reset++;
        for (int c = 0; c < 4; c++)
            if (!rst_n && cmd_valid[c] && cmd_ready[c])
                cmds_in_reset++;
        for (int c = 0; c < 4; c++) begin
            if (!rst_n) begin
                evt_run[c] = 0;
                ready_due[c].delete();
            end else begin
                evt_run[c] = (evt[c] != 8'h00) ? evt_run[c] + 1 : 0;
                if (evt_log_on && c == evt_log_core && evt[c] != 8'h00) begin
                    evt_log_cycle.push_back(cycle);
                    evt_log_word.push_back(evt[c]);
                end
                while (ready_due[c].size() > 0 && ready_due[c][0] <= cycle) begin
                    if (evt_run[c] < 4)
                        rsq_tb_lib::fail($sformatf("cmd%0d_ready low in cycle %0d with fewer than four events waiting for core %0d",
                                                   c, ready_due[c][0] - 4, c));
                    void'(ready_due[c].pop_front());
                end
                if (ready_watch[c] && !cmd_ready[c])
                    ready_due[c].push_back(cycle + 4);
            end
        end
    end

    // Nothing may move on the core ports while the idle run reads registers.
    bit idle_watch;
    bit idle_flagged;

    always @(negedge clk) begin
        if (idle_watch && !idle_flagged) begin
            if (evt0 != 0 || evt1 != 0 || evt2 != 0 || evt3 != 0 || drn_valid || pw_ready != 0 || cmd_ready != 0) begin
                rsq_tb_lib::fail($sformatf("activity while idle: evt %h %h %h %h, drn_valid %0d, pw_ready %b, cmd_ready %b",
                               evt0, evt1, evt2, evt3, drn_valid, pw_ready, cmd_ready));
                idle_flagged = 1'b1;
            end
        end
    end

    `include "rsq_tb_handshake.svh"

    always @(posedge clk) begin
        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
            rsq_tb_lib::report_live();
            $finish;
        end
    end


    // MAIN
    initial begin
        errors = 0;
        cycle = 0;
        monitor_on = 1'b0;
        idle_watch = 1'b0;
        idle_flagged = 1'b0;
        evt_log_on = 1'b0;
        evt_log_core = 0;
        ready_watch = '0;
        beats_in_reset = 0;
        cmds_in_reset = 0;
        for (int c = 0; c < 4; c++)
            evt_run[c] = 0;
        watch_bank = '0;
        watch_seq = 1'b0;
        wake_cmd_offer = 0;
        wake_cmd_take = 0;
        for (int b = 0; b < 4; b++) begin
            wake_pw_offer[b] = 0;
            wake_pw_take[b] = 0;
        end
        last_tick_ns = -1.0;
        in_core_reset = 1'b0;
        core_abort = 1'b0;
        cores_running = 0;
        drain_slot = -1;
        total_beats = 0;
        total_completes = 0;
        total_releases = 0;
        completes_at_reset = 0;
        beats_at_reset = 0;
        storm = 1'b0;
        seq_counter = 0;
        next_alloc = 0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_live[s] = 1'b0;
            for (int c = 0; c < 4; c++)
                core_busy[c][s] = 1'b0;
        end
        for (int id = 0; id < 64; id++) begin
            id_uses[id] = 0;
            id_completed[id] = 0;
        end
        for (int c = 0; c < 4; c++) begin
            pw_valid[c] = 1'b0;
            pw_data[c] = '0;
            pw_addr[c] = '0;
            pw_chain[c] = '0;
            cmd_valid[c] = 1'b0;
            cmd_data[c] = '0;
            held_pw_valid[c] = 1'b0;
            held_cmd_valid[c] = 1'b0;
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        drive_ns = 0.2 * period_ns;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("chains=%d", random_chains))
            random_chains = 32;
        watchdog_cycles = 120000;
        void'($urandom(seed));
        $display("info: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // reset of both domains
        #60.0;
        rsq_tb_lib::tick();
        rst_n = 1'b1;
        presetn = 1'b1;
        rsq_tb_lib::wait_cycles(2);
        monitor_on = 1'b1;
        rsq_tb_lib::wait_reset_status();
        rsq_tb_lib::tick();

        case (test_name)
            "workload":    rsq_tb_suite::test_workload();
            "data":        rsq_tb_suite::test_data();
            "wake":        rsq_tb_suite::test_wake();
            "late_credit": rsq_tb_suite::test_late_credit();
            "bank_pair":   rsq_tb_suite::test_bank_pair();
            "barrier":     rsq_tb_suite::test_barrier();
            "reset":       rsq_tb_suite::test_reset();
            "errors":      rsq_tb_suite::test_errors();
            "review":      begin
                rsq_tb_suite::test_review();
                rsq_tb_writeback::test_writeback();
            end
            "apb":         begin
                rsq_tb_suite::test_apb();
                rsq_tb_handshake::test_handshake();
            end
            "idle":        rsq_tb_suite::test_idle();
            default:       rsq_tb_lib::fail($sformatf("unknown test %s", test_name));
        endcase

        rsq_tb_lib::finish_test();
    end

endmodule
