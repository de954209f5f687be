// Always-on control: core reset, root-gate enables, port readiness and events.
module rsq_top_aon (
    input  wire        clk,
    input  wire        rst_n,            // raw core reset pin
    output wire        rst_core_n,       // synchronized core reset for every partition
    output reg         reset_window_q,   // core domain in reset or just released
    output reg         reset_status_q,   // reset window stretched for the pclk domain

    // Wake and busy terms
    input  wire        cg_disable,       // from the APB domain
    input  wire        apb_reset_n,      // APB reset synchronized into clk
    input  wire [3:0]  pw_valid,
    input  wire [3:0]  cmd_valid,
    input  wire [3:0]  en_bank,
    input  wire        en_seq,
    input  wire        en_top,
    input  wire [3:0]  bank_idle,
    input  wire        seq_idle,
    input  wire        top_busy,
    input  wire [3:0]  spine_valid,
    input  wire [3:0]  spine_credit,
    input  wire        head_valid,
    output wire [5:0]  gate_en,          // bank0..3, seq, top datapath
    output reg  [3:0]  clk_on_q,         // bank clocks running

    // Port readiness
    input  wire [3:0]  bank_pw_ready,
    input  wire [3:0]  bank_pw_pending,
    input  wire [3:0]  seq_cmd_ready,
    output wire [3:0]  pw_ready,
    output wire [3:0]  cmd_ready,

    // Events
    input  wire [31:0] seq_evt,
    output reg  [31:0] evt_q
);

    // RESET SYNCHRONIZER
    rsq_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_core_n)
    );

    // FORCE-OPEN WINDOW
    reg  [2:0] window_count;
    wire       window_d;
    wire       force_open;

    assign window_d = !rst_core_n | (window_count > 3'd1);

    always @(posedge clk) begin
        if (!rst_core_n) begin
            window_count <= 3'd4;
        end else if (window_count != 3'd0) begin
            window_count <= window_count - 3'd1;
        end
    end

    always @(posedge clk) begin
        reset_window_q <= window_d;
    end

    assign force_open = !rst_core_n | reset_window_q;

    // RESET STATUS
    // CORE_STATUS[0] is sampled in pclk, and the window alone can be shorter than a pclk period,
    // so the status stays set for 24 more cycles. With the shortest reset it lasts 31 cycles
    // (36.5 ns), over two periods of the 100 MHz pclk and the synchronizer's uncertainty.
    reg [4:0] status_count;

    always @(posedge clk) begin
        if (window_d) begin
            status_count <= 5'd24;
        end else if (status_count != 5'd0) begin
            status_count <= status_count - 5'd1;
        end
    end

    always @(posedge clk) begin
        reset_status_q <= window_d | (status_count != 5'd0);
    end

    // CLOCK-GATE DISABLE
    wire cg_disable_sync;

    rsq_sync #(.WIDTH(1)) u_cg_disable_sync (
        .clk (clk),
        .d   (cg_disable),
        .q   (cg_disable_sync)
    );

    // ROOT-GATE ENABLES
    wire force_any;
    wire top_wake;

    // CTRL is undefined until the APB reset has reached it, which can be after a
    // core reset has ended, so the synchronized APB reset masks it.
    assign force_any = force_open | (cg_disable_sync & apb_reset_n);
    assign top_wake = top_busy | head_valid | (|spine_valid) | (|spine_credit);

    // A command taken in the last cycle sits in the sequencer's port register, which
    // the sequencer's registered idle flag does not show yet, so this term holds the gate.
    reg cmd_taken_q;

    always @(posedge clk) begin
        if (!rst_core_n)
            cmd_taken_q <= 1'b0;
        else
            cmd_taken_q <= |(cmd_valid & cmd_ready);
    end

    assign gate_en[0] = force_any | en_bank[0] | pw_valid[0] | !bank_idle[0];
    assign gate_en[1] = force_any | en_bank[1] | pw_valid[1] | !bank_idle[1];
    assign gate_en[2] = force_any | en_bank[2] | pw_valid[2] | !bank_idle[2];
    assign gate_en[3] = force_any | en_bank[3] | pw_valid[3] | !bank_idle[3];
    assign gate_en[4] = force_any | en_seq | (|cmd_valid) | cmd_taken_q | !seq_idle;
    assign gate_en[5] = force_any | en_top | top_wake;

    always @(posedge clk) begin
        clk_on_q <= gate_en[3:0];
    end

    // PORT READINESS
    // A port opens only in a cycle whose starting edge reached its partition and
    // that lies outside the reset window, so these flops fold both terms together.
    reg [3:0] pw_open_q;
    reg       cmd_open_q;

    always @(posedge clk) begin
        pw_open_q <= gate_en[3:0] & {4{!window_d}};
        cmd_open_q <= gate_en[4] & !window_d;
    end

    assign pw_ready = bank_pw_ready & pw_open_q;
    assign cmd_ready = seq_cmd_ready & {4{cmd_open_q}} & ~bank_pw_pending;

    // EVENT OUTPUTS
    always @(posedge clk) begin
        if (!rst_core_n) begin
            evt_q <= 32'd0;
        end else begin
            evt_q <= seq_evt;
        end
    end

endmodule
