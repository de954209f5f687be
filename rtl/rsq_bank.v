// Bank partition: ingress, staging buffers, pass control and the read-add-write pipeline.
module rsq_bank #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    // Partial writes
    input  wire         pw_valid,
    input  wire [127:0] pw_data,
    input  wire [7:0]   pw_addr,
    output reg          pw_ready,

    // Pass command
    input  wire         ctl_valid,
    input  wire [5:0]   ctl_chain,
    input  wire [7:0]   ctl_base,
    input  wire [6:0]   ctl_len,
    input  wire         ctl_first,
    input  wire [2:0]   ctl_dest,
    input  wire [1:0]   ctl_src,
    output wire         ctl_ready,

    // Status
    output wire         sts_start,
    output reg          sts_done,
    output reg          sts_idle,
    output reg          sts_pw_pending,
    output reg          sts_active,

    // Spine
    output reg          sp_out_valid,
    output reg  [127:0] sp_out_data,
    output reg  [2:0]   sp_out_dest,
    input  wire [4:0]   sp_credit_in,
    input  wire         sp_in_valid,
    input  wire [127:0] sp_in_data,
    output wire         sp_credit_out,
    output wire [1:0]   sp_credit_to,

    // Spares and scan
    input  wire [1:0]   eco_in,
    output wire [1:0]   eco_out,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    // RESET
    reg rst_n_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // INGRESS FIFO
    wire [135:0] ingress_head;
    wire         ingress_not_empty;
    wire [3:0]   ingress_level_next;
    wire         core_grant;
    wire [7:0]   head_addr;
    wire [127:0] head_data;

    rsq_bank_fifo #(.WIDTH(136)) u_ingress (
        .clk        (clk),
        .reset_n    (rst_n_q),
        .push       (pw_valid),
        .push_data  ({pw_addr, pw_data}),
        .pop        (core_grant),
        .head       (ingress_head),
        .not_empty  (ingress_not_empty),
        .level_next (ingress_level_next)
    );

    assign head_addr = ingress_head[135:128];
    assign head_data = ingress_head[127:0];

    // RECEIVE BUFFER
    wire [127:0] receive_head;
    wire         receive_ready;
    wire [3:0]   receive_level_next;
    wire         receive_pop;

    rsq_bank_fifo #(.WIDTH(128)) u_receive (
        .clk        (clk),
        .reset_n    (rst_n_q),
        .push       (sp_in_valid),
        .push_data  (sp_in_data),
        .pop        (receive_pop),
        .head       (receive_head),
        .not_empty  (receive_ready),
        .level_next (receive_level_next)
    );

    // PASS CONTROL
    wire         hold;
    wire         issue;
    wire [7:0]   issue_addr;
    wire         issue_first;
    wire [2:0]   issue_dest;
    wire         issue_last;
    wire         active;
    wire         active_buffer;
    wire [6:0]   active_row;
    wire [6:0]   active_last_row;
    wire         pass_busy_next;
    wire [4:0]   writeback_valid;
    wire [39:0]  writeback_addr;

    rsq_bank_pass u_pass (
        .clk             (clk),
        .reset_n         (rst_n_q),
        .ctl_valid       (ctl_valid),
        .ctl_base        (ctl_base),
        .ctl_len         (ctl_len),
        .ctl_first       (ctl_first),
        .ctl_dest        (ctl_dest),
        .ctl_src         (ctl_src),
        .ctl_ready       (ctl_ready),
        .hold            (hold),
        .receive_ready   (receive_ready),
        .writeback_valid (writeback_valid),
        .writeback_addr  (writeback_addr),
        .issue           (issue),
        .issue_addr      (issue_addr),
        .issue_first     (issue_first),
        .issue_dest      (issue_dest),
        .issue_last      (issue_last),
        .active          (active),
        .active_buffer   (active_buffer),
        .active_row      (active_row),
        .active_last_row (active_last_row),
        .start_pulse     (sts_start),
        .credit_out      (sp_credit_out),
        .credit_to       (sp_credit_to),
        .busy_next       (pass_busy_next)
    );

    assign receive_pop = issue & ~issue_first;

    // BEAT PIPELINE
    // One tag a stage: valid, row address, first position, destination and
    // last beat. Every stage freezes while hold is high.
    reg          read_valid;
    reg  [7:0]   read_addr;
    reg          read_first;
    reg  [2:0]   read_dest;
    reg          read_last;

    reg          align_valid;
    reg  [7:0]   align_addr;
    reg          align_first;
    reg  [2:0]   align_dest;
    reg          align_last;

    reg          add_valid;
    reg  [7:0]   add_addr;
    reg          add_first;
    reg  [2:0]   add_dest;
    reg          add_last;

    reg          count_valid;
    reg  [7:0]   count_addr;
    reg          count_first;
    reg  [2:0]   count_dest;
    reg          count_last;

    reg          sum_valid;
    reg  [7:0]   sum_addr;
    reg          sum_first;
    reg  [2:0]   sum_dest;
    reg          sum_last;

    wire         advance;
    wire         read_valid_next;
    wire         align_valid_next;
    wire         add_valid_next;
    wire         count_valid_next;
    wire         sum_valid_next;
    wire [2:0]   sum_dest_next;
    wire         beat_out;

    // Stages whose beat writes its sum back, and their rows, for the pass control's read check
    assign writeback_valid = {sum_valid & ~sum_first, count_valid & ~count_first, add_valid & ~add_first,
                              align_valid & ~align_first, read_valid & ~read_first};
    assign writeback_addr = {sum_addr, count_addr, add_addr, align_addr, read_addr};

    assign advance = ~hold;
    assign read_valid_next = hold ? read_valid : issue;
    assign align_valid_next = hold ? align_valid : read_valid;
    assign add_valid_next = hold ? add_valid : align_valid;
    assign count_valid_next = hold ? count_valid : add_valid;
    assign sum_valid_next = hold ? sum_valid : count_valid;
    assign sum_dest_next = hold ? sum_dest : count_dest;
    assign beat_out = sum_valid & advance;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            read_valid <= 1'b0;
            align_valid <= 1'b0;
            add_valid <= 1'b0;
            count_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            read_valid <= read_valid_next;
            align_valid <= align_valid_next;
            add_valid <= add_valid_next;
            count_valid <= count_valid_next;
            sum_valid <= sum_valid_next;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_addr <= issue_addr;
            read_first <= issue_first;
            read_dest <= issue_dest;
            read_last <= issue_last;
        end
        if (read_valid & advance) begin
            align_addr <= read_addr;
            align_first <= read_first;
            align_dest <= read_dest;
            align_last <= read_last;
        end
        if (align_valid & advance) begin
            add_addr <= align_addr;
            add_first <= align_first;
            add_dest <= align_dest;
            add_last <= align_last;
        end
        if (add_valid & advance) begin
            count_addr <= add_addr;
            count_first <= add_first;
            count_dest <= add_dest;
            count_last <= add_last;
        end
        if (count_valid & advance) begin
            sum_addr <= count_addr;
            sum_first <= count_first;
            sum_dest <= count_dest;
            sum_last <= count_last;
        end
    end

    // CREDITS AND HOLD
    rsq_bank_credit u_credit (
        .clk        (clk),
        .reset_n    (rst_n_q),
        .credit_in  (sp_credit_in),
        .send       (beat_out),
        .send_dest  (sum_dest),
        .next_valid (sum_valid_next),
        .next_dest  (sum_dest_next),
        .hold       (hold)
    );

    // STAGING BUFFERS
    // Rows alternate between the two macro pairs (pair = address bit 0), and
    // each pair has a low macro for lanes 0 and 1 and a high one for 2 and 3.
    wire         pass_write;
    wire         core_request;
    wire [1:0]   pass_to_pair;
    wire [1:0]   core_to_pair;
    wire [1:0]   read_enable;
    wire [6:0]   read_row;
    wire [6:0]   pass_row;
    wire [6:0]   core_row;
    wire [127:0] sum_word;
    wire [127:0] pair0_rdata;
    wire [127:0] pair1_rdata;
    wire [127:0] pair0_wdata;
    wire [127:0] pair1_wdata;
    wire [6:0]   pair0_waddr;
    wire [6:0]   pair1_waddr;
    wire [127:0] row_data;

    assign read_row = {issue_addr[7], issue_addr[6:1]};
    assign read_enable[0] = issue & ~issue_addr[0];
    assign read_enable[1] = issue & issue_addr[0];

    assign pass_write = beat_out & ~sum_first;
    assign pass_row = {sum_addr[7], sum_addr[6:1]};
    assign core_row = {head_addr[7], head_addr[6:1]};
    assign pass_to_pair[0] = pass_write & ~sum_addr[0];
    assign pass_to_pair[1] = pass_write & sum_addr[0];
    assign core_to_pair[0] = core_grant & ~head_addr[0];
    assign core_to_pair[1] = core_grant & head_addr[0];

    assign pair0_waddr = pass_to_pair[0] ? pass_row : core_row;
    assign pair1_waddr = pass_to_pair[1] ? pass_row : core_row;
    assign pair0_wdata = pass_to_pair[0] ? sum_word : head_data;
    assign pair1_wdata = pass_to_pair[1] ? sum_word : head_data;

    rsq_rf128x64 u_rf_pair0_low (
        .clk   (clk),
        .ren   (read_enable[0]),
        .raddr (read_row),
        .rdata (pair0_rdata[63:0]),
        .wen   (pass_to_pair[0] | core_to_pair[0]),
        .waddr (pair0_waddr),
        .wdata (pair0_wdata[63:0])
    );

    rsq_rf128x64 u_rf_pair0_high (
        .clk   (clk),
        .ren   (read_enable[0]),
        .raddr (read_row),
        .rdata (pair0_rdata[127:64]),
        .wen   (pass_to_pair[0] | core_to_pair[0]),
        .waddr (pair0_waddr),
        .wdata (pair0_wdata[127:64])
    );

    rsq_rf128x64 u_rf_pair1_low (
        .clk   (clk),
        .ren   (read_enable[1]),
        .raddr (read_row),
        .rdata (pair1_rdata[63:0]),
        .wen   (pass_to_pair[1] | core_to_pair[1]),
        .waddr (pair1_waddr),
        .wdata (pair1_wdata[63:0])
    );

    rsq_rf128x64 u_rf_pair1_high (
        .clk   (clk),
        .ren   (read_enable[1]),
        .raddr (read_row),
        .rdata (pair1_rdata[127:64]),
        .wen   (pass_to_pair[1] | core_to_pair[1]),
        .waddr (pair1_waddr),
        .wdata (pair1_wdata[127:64])
    );

    assign row_data = read_addr[0] ? pair1_rdata : pair0_rdata;

    // REFILL BEHIND THE PASS
    // An ingress write waits while its row is still ahead of the active pass,
    // or while a beat in the pipeline has yet to write that row back.
    wire         head_ahead;
    wire [4:0]   head_in_flight;
    wire         head_blocked;

    assign head_ahead = active & (head_addr[7] == active_buffer) & (head_addr[6:0] >= active_row) & (head_addr[6:0] <= active_last_row);
    assign head_in_flight[0] = read_valid & ~read_first & (read_addr == head_addr);
    assign head_in_flight[1] = align_valid & ~align_first & (align_addr == head_addr);
    assign head_in_flight[2] = add_valid & ~add_first & (add_addr == head_addr);
    assign head_in_flight[3] = count_valid & ~count_first & (count_addr == head_addr);
    assign head_in_flight[4] = sum_valid & ~sum_first & (sum_addr == head_addr);
    assign head_blocked = head_ahead | (|head_in_flight);
    assign core_request = ingress_not_empty & ~head_blocked;

    rsq_bank_arbiter u_arbiter (
        .pass_write   (pass_write),
        .pass_pair    (sum_addr[0]),
        .core_request (core_request),
        .core_pair    (head_addr[0]),
        .core_grant   (core_grant)
    );

    // ADDER LANES
    wire [127:0] operand;
    wire [LANES-1:0] lane_special;

    assign operand = receive_head & {128{~issue_first}};

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rsq_fadd u_fadd (
                .clk          (clk),
                .operand_load (issue),
                .operand      (operand[32*lane+31:32*lane]),
                .align_load   (read_valid & advance),
                .align_bypass (read_first),
                .row          (row_data[32*lane+31:32*lane]),
                .add_load     (align_valid & advance),
                .count_load   (add_valid & advance),
                .round_load   (count_valid & advance),
                .round_bypass (count_first),
                .sum          (sum_word[32*lane+31:32*lane]),
                .special      (lane_special[lane])
            );
        end
    endgenerate

    // SPINE OUTPUT
    always @(posedge clk) begin
        if (beat_out) begin
            sp_out_data <= sum_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n_q) begin
            sp_out_valid <= 1'b0;
            sp_out_dest <= 3'd0;
            sts_done <= 1'b0;
        end else begin
            sp_out_valid <= beat_out;
            if (beat_out) begin
                sp_out_dest <= sum_dest;
            end
            sts_done <= beat_out & sum_last;
        end
    end

    // STATUS
    // Idle is set only for a state in which no register changes unless an
    // input transfer arrives, so the root gate may close on it.
    wire pipeline_busy_next;
    wire idle_next;

    assign pipeline_busy_next = read_valid_next | align_valid_next | add_valid_next | count_valid_next | sum_valid_next;
    assign idle_next = ~pass_busy_next & ~pipeline_busy_next & ~beat_out & (ingress_level_next == 4'd0) & (receive_level_next == 4'd0);

    always @(posedge clk) begin
        if (!rst_n_q) begin
            pw_ready <= 1'b0;
            sts_pw_pending <= 1'b0;
            sts_active <= 1'b0;
            sts_idle <= 1'b0;
        end else begin
            pw_ready <= ~ingress_level_next[3];
            sts_pw_pending <= ingress_level_next != 4'd0;
            sts_active <= pass_busy_next | pipeline_busy_next;
            sts_idle <= idle_next;
        end
    end

    // SPARES AND SCAN
    assign eco_out = 2'b00;
    assign scan_out = 2'b00;

endmodule
