// Hastings-RSQ top level with its four banks, the sequencer and the root clock gates.
module rsq_top (
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,

    // Partial-write and command port 0
    input  wire         pw0_valid,
    input  wire [127:0] pw0_data,
    input  wire [7:0]   pw0_addr,
    input  wire [5:0]   pw0_chain,
    output wire         pw0_ready,
    input  wire         cmd0_valid,
    input  wire [63:0]  cmd0_data,
    output wire         cmd0_ready,
    // Partial-write and command port 1
    input  wire         pw1_valid,
    input  wire [127:0] pw1_data,
    input  wire [7:0]   pw1_addr,
    input  wire [5:0]   pw1_chain,
    output wire         pw1_ready,
    input  wire         cmd1_valid,
    input  wire [63:0]  cmd1_data,
    output wire         cmd1_ready,
    // Partial-write and command port 2
    input  wire         pw2_valid,
    input  wire [127:0] pw2_data,
    input  wire [7:0]   pw2_addr,
    input  wire [5:0]   pw2_chain,
    output wire         pw2_ready,
    input  wire         cmd2_valid,
    input  wire [63:0]  cmd2_data,
    output wire         cmd2_ready,
    // Partial-write and command port 3
    input  wire         pw3_valid,
    input  wire [127:0] pw3_data,
    input  wire [7:0]   pw3_addr,
    input  wire [5:0]   pw3_chain,
    output wire         pw3_ready,
    input  wire         cmd3_valid,
    input  wire [63:0]  cmd3_data,
    output wire         cmd3_ready,

    // Drain link
    output wire         drn_valid,
    output wire [127:0] drn_data,
    output wire [5:0]   drn_chain,
    output wire [6:0]   drn_beat,
    output wire         drn_last,
    input  wire         drn_credit,

    // Events
    output wire [7:0]   evt0,
    output wire [7:0]   evt1,
    output wire [7:0]   evt2,
    output wire [7:0]   evt3,

    // APB
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // Scan
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESETS AND ROOT-GATE ENABLES
    wire        rst_core_n;
    wire        reset_window;
    wire        reset_status;
    wire [5:0]  gate_en;
    wire [3:0]  clk_on;
    wire        cg_disable;
    wire        apb_reset_n;

    // BANK INTERFACE
    wire [3:0]   pw_valid_all;
    wire [3:0]   pw_ready_all;
    wire [3:0]   pw_take;
    wire [3:0]   bank_pw_ready;
    wire [3:0]   ctl_valid;
    wire [23:0]  ctl_chain;
    wire [31:0]  ctl_base;
    wire [27:0]  ctl_len;
    wire [3:0]   ctl_first;
    wire [11:0]  ctl_dest;
    wire [7:0]   ctl_src;
    wire [3:0]   ctl_ready;
    wire [3:0]   sts_start;
    wire [3:0]   sts_done;
    wire [3:0]   sts_idle;
    wire [3:0]   sts_pw_pending;
    wire [3:0]   sts_active;
    wire [3:0]   sp_out_valid;
    wire [511:0] sp_out_data;
    wire [11:0]  sp_out_dest;
    wire [3:0]   sp_in_valid;
    wire [511:0] sp_in_data;
    wire [3:0]   sp_credit_out;
    wire [7:0]   sp_credit_to;
    wire [15:0]  bank_credit_in;
    wire [7:0]   eco_out;
    wire [7:0]   bank_scan_out;

    // SEQUENCER INTERFACE
    wire [3:0]   cmd_valid_all;
    wire [3:0]   cmd_ready_all;
    wire [3:0]   cmd_take;
    wire [3:0]   seq_cmd_ready;
    wire [31:0]  seq_evt;
    wire [3:0]   en_bank;
    wire         en_seq;
    wire         en_top;
    wire         head_valid;
    wire [1:0]   head_bank;
    wire [5:0]   head_chain;
    wire [6:0]   head_len;
    wire         head_done;
    wire [15:0]  seq_err;
    wire         chain_done;
    wire         seq_idle;

    // TOP DATAPATH
    wire         drain_in_valid;
    wire [127:0] drain_in_data;
    wire [3:0]   drain_grant;
    wire         drain_load;
    wire         spine_busy;
    wire         drain_busy;
    wire         credit_ready;

    // APB HANDSHAKE
    wire         req;
    wire [1:0]   req_addr;
    wire         req_write;
    wire [15:0]  req_wdata;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire [23:0]  bank_status;
    wire         seq_idle_status;

    // PORT QUALIFICATION
    assign pw_valid_all = {pw3_valid, pw2_valid, pw1_valid, pw0_valid};
    assign pw_take = pw_valid_all & pw_ready_all;
    assign pw0_ready = pw_ready_all[0];
    assign pw1_ready = pw_ready_all[1];
    assign pw2_ready = pw_ready_all[2];
    assign pw3_ready = pw_ready_all[3];

    assign cmd_valid_all = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
    assign cmd_take = cmd_valid_all & cmd_ready_all;
    assign cmd0_ready = cmd_ready_all[0];
    assign cmd1_ready = cmd_ready_all[1];
    assign cmd2_ready = cmd_ready_all[2];
    assign cmd3_ready = cmd_ready_all[3];

    // ALWAYS-ON CONTROL
    rsq_top_aon u_aon (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_core_n      (rst_core_n),
        .reset_window_q  (reset_window),
        .reset_status_q  (reset_status),
        .cg_disable      (cg_disable),
        .apb_reset_n     (apb_reset_n),
        .pw_valid        (pw_valid_all),
        .cmd_valid       (cmd_valid_all),
        .en_bank         (en_bank),
        .en_seq          (en_seq),
        .en_top          (en_top),
        .bank_idle       (sts_idle),
        .seq_idle        (seq_idle),
        .top_busy        (spine_busy | drain_busy),
        .spine_valid     (sp_out_valid),
        .spine_credit    (sp_credit_out),
        .head_valid      (head_valid),
        .gate_en         (gate_en),
        .clk_on_q        (clk_on),
        .bank_pw_ready   (bank_pw_ready),
        .bank_pw_pending (sts_pw_pending),
        .seq_cmd_ready   (seq_cmd_ready),
        .pw_ready        (pw_ready_all),
        .cmd_ready       (cmd_ready_all),
        .seq_evt         (seq_evt),
        .evt_q           ({evt3, evt2, evt1, evt0})
    );

    // ROOT CLOCK GATES
    wire [3:0] clk_bank;
    wire       clk_seq;
    wire       clk_top;

    rsq_icg u_icg_bank0 (
        .clk     (clk),
        .en      (gate_en[0]),
        .test_en (scan_en),
        .gclk    (clk_bank[0])
    );

    rsq_icg u_icg_bank1 (
        .clk     (clk),
        .en      (gate_en[1]),
        .test_en (scan_en),
        .gclk    (clk_bank[1])
    );

    rsq_icg u_icg_bank2 (
        .clk     (clk),
        .en      (gate_en[2]),
        .test_en (scan_en),
        .gclk    (clk_bank[2])
    );

    rsq_icg u_icg_bank3 (
        .clk     (clk),
        .en      (gate_en[3]),
        .test_en (scan_en),
        .gclk    (clk_bank[3])
    );

    rsq_icg u_icg_seq (
        .clk     (clk),
        .en      (gate_en[4]),
        .test_en (scan_en),
        .gclk    (clk_seq)
    );

    rsq_icg u_icg_top (
        .clk     (clk),
        .en      (gate_en[5]),
        .test_en (scan_en),
        .gclk    (clk_top)
    );

    // BANKS
    rsq_bank u_bank0 (
        .clk            (clk_bank[0]),
        .rst_n          (rst_core_n),
        .pw_valid       (pw_take[0]),
        .pw_data        (pw0_data),
        .pw_addr        (pw0_addr),
        .pw_ready       (bank_pw_ready[0]),
        .ctl_valid      (ctl_valid[0]),
        .ctl_chain      (ctl_chain[5:0]),
        .ctl_base       (ctl_base[7:0]),
        .ctl_len        (ctl_len[6:0]),
        .ctl_first      (ctl_first[0]),
        .ctl_dest       (ctl_dest[2:0]),
        .ctl_src        (ctl_src[1:0]),
        .ctl_ready      (ctl_ready[0]),
        .sts_start      (sts_start[0]),
        .sts_done       (sts_done[0]),
        .sts_idle       (sts_idle[0]),
        .sts_pw_pending (sts_pw_pending[0]),
        .sts_active     (sts_active[0]),
        .sp_out_valid   (sp_out_valid[0]),
        .sp_out_data    (sp_out_data[127:0]),
        .sp_out_dest    (sp_out_dest[2:0]),
        .sp_credit_in   ({drain_grant[0], bank_credit_in[3:0]}),
        .sp_in_valid    (sp_in_valid[0]),
        .sp_in_data     (sp_in_data[127:0]),
        .sp_credit_out  (sp_credit_out[0]),
        .sp_credit_to   (sp_credit_to[1:0]),
        .eco_in         (2'b00),
        .eco_out        (eco_out[1:0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (bank_scan_out[1:0])
    );

    rsq_bank u_bank1 (
        .clk            (clk_bank[1]),
        .rst_n          (rst_core_n),
        .pw_valid       (pw_take[1]),
        .pw_data        (pw1_data),
        .pw_addr        (pw1_addr),
        .pw_ready       (bank_pw_ready[1]),
        .ctl_valid      (ctl_valid[1]),
        .ctl_chain      (ctl_chain[11:6]),
        .ctl_base       (ctl_base[15:8]),
        .ctl_len        (ctl_len[13:7]),
        .ctl_first      (ctl_first[1]),
        .ctl_dest       (ctl_dest[5:3]),
        .ctl_src        (ctl_src[3:2]),
        .ctl_ready      (ctl_ready[1]),
        .sts_start      (sts_start[1]),
        .sts_done       (sts_done[1]),
        .sts_idle       (sts_idle[1]),
        .sts_pw_pending (sts_pw_pending[1]),
        .sts_active     (sts_active[1]),
        .sp_out_valid   (sp_out_valid[1]),
        .sp_out_data    (sp_out_data[255:128]),
        .sp_out_dest    (sp_out_dest[5:3]),
        .sp_credit_in   ({drain_grant[1], bank_credit_in[7:4]}),
        .sp_in_valid    (sp_in_valid[1]),
        .sp_in_data     (sp_in_data[255:128]),
        .sp_credit_out  (sp_credit_out[1]),
        .sp_credit_to   (sp_credit_to[3:2]),
        .eco_in         (2'b00),
        .eco_out        (eco_out[3:2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (bank_scan_out[3:2])
    );

    rsq_bank u_bank2 (
        .clk            (clk_bank[2]),
        .rst_n          (rst_core_n),
        .pw_valid       (pw_take[2]),
        .pw_data        (pw2_data),
        .pw_addr        (pw2_addr),
        .pw_ready       (bank_pw_ready[2]),
        .ctl_valid      (ctl_valid[2]),
        .ctl_chain      (ctl_chain[17:12]),
        .ctl_base       (ctl_base[23:16]),
        .ctl_len        (ctl_len[20:14]),
        .ctl_first      (ctl_first[2]),
        .ctl_dest       (ctl_dest[8:6]),
        .ctl_src        (ctl_src[5:4]),
        .ctl_ready      (ctl_ready[2]),
        .sts_start      (sts_start[2]),
        .sts_done       (sts_done[2]),
        .sts_idle       (sts_idle[2]),
        .sts_pw_pending (sts_pw_pending[2]),
        .sts_active     (sts_active[2]),
        .sp_out_valid   (sp_out_valid[2]),
        .sp_out_data    (sp_out_data[383:256]),
        .sp_out_dest    (sp_out_dest[8:6]),
        .sp_credit_in   ({drain_grant[2], bank_credit_in[11:8]}),
        .sp_in_valid    (sp_in_valid[2]),
        .sp_in_data     (sp_in_data[383:256]),
        .sp_credit_out  (sp_credit_out[2]),
        .sp_credit_to   (sp_credit_to[5:4]),
        .eco_in         (2'b00),
        .eco_out        (eco_out[5:4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (bank_scan_out[5:4])
    );

    rsq_bank u_bank3 (
        .clk            (clk_bank[3]),
        .rst_n          (rst_core_n),
        .pw_valid       (pw_take[3]),
        .pw_data        (pw3_data),
        .pw_addr        (pw3_addr),
        .pw_ready       (bank_pw_ready[3]),
        .ctl_valid      (ctl_valid[3]),
        .ctl_chain      (ctl_chain[23:18]),
        .ctl_base       (ctl_base[31:24]),
        .ctl_len        (ctl_len[27:21]),
        .ctl_first      (ctl_first[3]),
        .ctl_dest       (ctl_dest[11:9]),
        .ctl_src        (ctl_src[7:6]),
        .ctl_ready      (ctl_ready[3]),
        .sts_start      (sts_start[3]),
        .sts_done       (sts_done[3]),
        .sts_idle       (sts_idle[3]),
        .sts_pw_pending (sts_pw_pending[3]),
        .sts_active     (sts_active[3]),
        .sp_out_valid   (sp_out_valid[3]),
        .sp_out_data    (sp_out_data[511:384]),
        .sp_out_dest    (sp_out_dest[11:9]),
        .sp_credit_in   ({drain_grant[3], bank_credit_in[15:12]}),
        .sp_in_valid    (sp_in_valid[3]),
        .sp_in_data     (sp_in_data[511:384]),
        .sp_credit_out  (sp_credit_out[3]),
        .sp_credit_to   (sp_credit_to[7:6]),
        .eco_in         (2'b00),
        .eco_out        (eco_out[7:6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (bank_scan_out[7:6])
    );

    // SEQUENCER
    rsq_seq u_seq (
        .clk            (clk_seq),
        .rst_n          (rst_core_n),
        .cmd_valid      (cmd_take),
        .cmd_data       ({cmd3_data, cmd2_data, cmd1_data, cmd0_data}),
        .cmd_ready      (seq_cmd_ready),
        .ctl0_valid   (ctl_valid[0]),
        .ctl0_chain   (ctl_chain[5:0]),
        .ctl0_base    (ctl_base[7:0]),
        .ctl0_len     (ctl_len[6:0]),
        .ctl0_first   (ctl_first[0]),
        .ctl0_dest    (ctl_dest[2:0]),
        .ctl0_src     (ctl_src[1:0]),
        .ctl0_ready   (ctl_ready[0]),
        .sts0_start   (sts_start[0]),
        .sts0_done    (sts_done[0]),
        .ctl1_valid   (ctl_valid[1]),
        .ctl1_chain   (ctl_chain[11:6]),
        .ctl1_base    (ctl_base[15:8]),
        .ctl1_len     (ctl_len[13:7]),
        .ctl1_first   (ctl_first[1]),
        .ctl1_dest    (ctl_dest[5:3]),
        .ctl1_src     (ctl_src[3:2]),
        .ctl1_ready   (ctl_ready[1]),
        .sts1_start   (sts_start[1]),
        .sts1_done    (sts_done[1]),
        .ctl2_valid   (ctl_valid[2]),
        .ctl2_chain   (ctl_chain[17:12]),
        .ctl2_base    (ctl_base[23:16]),
        .ctl2_len     (ctl_len[20:14]),
        .ctl2_first   (ctl_first[2]),
        .ctl2_dest    (ctl_dest[8:6]),
        .ctl2_src     (ctl_src[5:4]),
        .ctl2_ready   (ctl_ready[2]),
        .sts2_start   (sts_start[2]),
        .sts2_done    (sts_done[2]),
        .ctl3_valid   (ctl_valid[3]),
        .ctl3_chain   (ctl_chain[23:18]),
        .ctl3_base    (ctl_base[31:24]),
        .ctl3_len     (ctl_len[27:21]),
        .ctl3_first   (ctl_first[3]),
        .ctl3_dest    (ctl_dest[11:9]),
        .ctl3_src     (ctl_src[7:6]),
        .ctl3_ready   (ctl_ready[3]),
        .sts3_start   (sts_start[3]),
        .sts3_done    (sts_done[3]),
        .evt            (seq_evt),
        .en_bank        (en_bank),
        .en_seq         (en_seq),
        .en_top         (en_top),
        .drn_head_valid (head_valid),
        .drn_head_bank  (head_bank),
        .drn_head_chain (head_chain),
        .drn_head_len   (head_len),
        .drn_head_done  (head_done),
        .err            (seq_err),
        .chain_done     (chain_done),
        .seq_idle       (seq_idle),
        .scan_en        (scan_en),
        .scan_in        (bank_scan_out),
        .scan_out       (scan_out)
    );

    // SPINE AND CROSSBAR
    rsq_top_spine u_spine (
        .clk         (clk_top),
        .rst_n       (rst_core_n),
        .out_valid   (sp_out_valid),
        .out_data    (sp_out_data),
        .out_dest    (sp_out_dest),
        .credit_out  (sp_credit_out),
        .credit_to   (sp_credit_to),
        .in_valid    (sp_in_valid),
        .in_data     (sp_in_data),
        .credit_in   (bank_credit_in),
        .drain_valid (drain_in_valid),
        .drain_data  (drain_in_data),
        .busy_q      (spine_busy)
    );

    // DRAIN
    rsq_top_drain u_drain (
        .clk             (clk_top),
        .rst_n           (rst_core_n),
        .in_valid        (drain_in_valid),
        .in_data         (drain_in_data),
        .head_valid      (head_valid),
        .head_bank       (head_bank),
        .head_chain      (head_chain),
        .head_len        (head_len),
        .head_done_q     (head_done),
        .grant_q         (drain_grant),
        .l2_credit_ready (credit_ready),
        .load            (drain_load),
        .drn_valid_q     (drn_valid),
        .drn_data_q      (drn_data),
        .drn_chain_q     (drn_chain),
        .drn_beat_q      (drn_beat),
        .drn_last_q      (drn_last),
        .busy_q          (drain_busy)
    );

    // CORE-DOMAIN REGISTERS
    rsq_top_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .reset_window   (reset_window),
        .presetn        (presetn),
        .apb_reset_n    (apb_reset_n),
        .err            (seq_err),
        .chain_done     (chain_done),
        .drn_credit     (drn_credit),
        .drain_load     (drain_load),
        .drain_beat     (drn_valid),
        .credit_ready_q (credit_ready),
        .req            (req),
        .req_addr       (req_addr),
        .req_write      (req_write),
        .req_wdata      (req_wdata),
        .ack_q          (ack),
        .ack_rdata_q    (ack_rdata),
        .bank_idle      (sts_idle),
        .bank_pending   (sts_pw_pending),
        .bank_active    (sts_active),
        .bank_clock     (clk_on),
        .bank_eco       (eco_out),
        .seq_idle       (seq_idle),
        .bank_status_q  (bank_status),
        .seq_idle_q     (seq_idle_status)
    );

    // APB
    rsq_top_apb u_apb (
        .pclk         (pclk),
        .presetn      (presetn),
        .paddr        (apb_paddr),
        .psel         (apb_psel),
        .penable      (apb_penable),
        .pwrite       (apb_pwrite),
        .pwdata       (apb_pwdata),
        .prdata_q     (apb_prdata),
        .pready_q     (apb_pready),
        .pslverr_q    (apb_pslverr),
        .cg_disable_q (cg_disable),
        .req_q        (req),
        .req_addr_q   (req_addr),
        .req_write_q  (req_write),
        .req_wdata_q  (req_wdata),
        .ack          (ack),
        .ack_rdata    (ack_rdata),
        .bank_status  (bank_status),
        .seq_idle     (seq_idle_status),
        .core_reset   (reset_status)
    );

endmodule
