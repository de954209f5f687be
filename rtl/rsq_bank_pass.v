// Pass control: pending slot, active pass, beat issue and credit grants.
module rsq_bank_pass (
    input  wire       clk,
    input  wire       reset_n,

    // Pass command
    input  wire       ctl_valid,
    input  wire [7:0] ctl_base,
    input  wire [6:0] ctl_len,
    input  wire       ctl_first,
    input  wire [2:0] ctl_dest,
    input  wire [1:0] ctl_src,
    output reg        ctl_ready,

    // Issue
    input  wire       hold,
    input  wire       receive_ready,     // receive buffer holds a beat
    input  wire [4:0] writeback_valid,   // read, align, add, count and sum stages will write back
    input  wire [39:0] writeback_addr,   // their rows, read stage in the low byte
    output wire       issue,
    output wire [7:0] issue_addr,
    output wire       issue_first,
    output wire [2:0] issue_dest,
    output wire       issue_last,

    // Region not yet reached by the active pass
    output reg        active,
    output reg        active_buffer,
    output reg  [6:0] active_row,
    output reg  [6:0] active_last_row,

    // Status and credits
    output reg        start_pulse,
    output reg        credit_out,
    output reg  [1:0] credit_to,
    output wire       busy_next
);

    // PENDING SLOT
    reg        pending;
    reg  [7:0] pending_base;
    reg  [6:0] pending_len;
    reg  [6:0] pending_last_row;
    reg        pending_first;
    reg  [2:0] pending_dest;
    reg  [1:0] pending_src;

    wire       accept;
    wire       start;
    wire       pending_next;

    assign accept = ctl_valid & ctl_ready;

    always @(posedge clk) begin
        if (accept) begin
            pending_base <= ctl_base;
            pending_len <= ctl_len;
            pending_last_row <= ctl_base[6:0] + ctl_len;
            pending_first <= ctl_first;
            pending_dest <= ctl_dest;
            pending_src <= ctl_src;
        end
    end

    // ACTIVE PASS
    reg  [6:0] active_left;           // beats to issue after this one
    reg        active_first;
    reg  [2:0] active_dest;
    reg  [1:0] active_src;
    reg  [7:0] grant_left;
    reg  [3:0] reserved;              // granted and not yet issued

    wire       finish;
    wire       active_next;
    wire       grant;
    wire       consume;

    reg        row_busy;              // a beat in the pipeline has yet to write the row back

    assign issue = active & (active_first | receive_ready) & ~hold & ~row_busy;
    assign issue_addr = {active_buffer, active_row};
    assign issue_first = active_first;
    assign issue_dest = active_dest;
    assign issue_last = active_left == 7'd0;

    // The next pass starts in the cycle in which the last beat issues
    assign finish = issue & issue_last;
    assign start = pending & (~active | finish);
    assign active_next = start | (active & ~finish);
    assign pending_next = accept | (pending & ~start);
    assign busy_next = pending_next | active_next;

    always @(posedge clk) begin
        if (start) begin
            active_buffer <= pending_base[7];
            active_row <= pending_base[6:0];
            active_last_row <= pending_last_row;
            active_left <= pending_len;
            active_first <= pending_first;
            active_dest <= pending_dest;
            active_src <= pending_src;
            grant_left <= pending_first ? 8'd0 : {1'b0, pending_len} + 8'd1;
        end else begin
            if (issue) begin
                active_row <= active_row + 7'd1;
                active_left <= active_left - 7'd1;
            end
            if (grant) begin
                grant_left <= grant_left - 8'd1;
            end
        end
    end

    // WRITE-BACK BEFORE READ
    // A row is read only after every beat in the pipeline that writes it back has done so, since
    // a read and a write of one row in one cycle return the old data. The flag is computed a
    // cycle ahead, for the row that issues next, against the stages as they will stand: all five
    // while hold freezes them, otherwise read to count with the beat issued now in the read stage.
    wire [7:0] next_row_addr;
    wire [4:0] match_base;
    wire [4:0] match_step;
    wire [4:0] match_same;
    wire       base_on_issue;
    wire [4:0] kept;
    wire       row_busy_next;

    assign next_row_addr = {active_buffer, active_row + 7'd1};

    genvar stage;
    generate
        for (stage = 0; stage < 5; stage = stage + 1) begin : g_writeback
            assign match_base[stage] = writeback_valid[stage] & (writeback_addr[8*stage +: 8] == pending_base);
            assign match_step[stage] = writeback_valid[stage] & (writeback_addr[8*stage +: 8] == next_row_addr);
            assign match_same[stage] = writeback_valid[stage] & (writeback_addr[8*stage +: 8] == issue_addr);
        end
    endgenerate

    // The sum stage writes back at the end of any cycle without hold, so it stays only under hold.
    assign kept = {hold, 4'b1111};
    assign base_on_issue = issue & ~active_first & (issue_addr == pending_base);
    assign row_busy_next = start ? (|(match_base & kept)) | base_on_issue
                         : issue ? |(match_step & kept)
                         : |(match_same & kept);

    // CREDIT GRANTS
    // A credit is granted only to the active pass's source, and only while the
    // receive buffer has room for every beat granted and not yet issued.
    assign grant = active & ~active_first & (grant_left != 8'd0) & ~reserved[3];
    assign consume = issue & ~active_first;

    // CONTROL STATE
    always @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            row_busy <= 1'b0;
            reserved <= 4'd0;
            ctl_ready <= 1'b0;
            start_pulse <= 1'b0;
            credit_out <= 1'b0;
            credit_to <= 2'd0;
        end else begin
            pending <= pending_next;
            active <= active_next;
            row_busy <= row_busy_next;
            reserved <= reserved + {3'd0, grant} - {3'd0, consume};
            ctl_ready <= ~pending_next;
            start_pulse <= start;
            credit_out <= grant;
            if (grant) begin
                credit_to <= active_src;
            end
        end
    end

endmodule
