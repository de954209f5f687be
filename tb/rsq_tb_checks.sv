module rsq_tb_bank_checks (
    input logic        clk,
    input logic        reset_n,
    input logic        active,
    input logic        row_busy,
    input logic [7:0]  issue_addr,
    input logic [4:0]  stage_valid,
    input logic [4:0]  stage_first,
    input logic [39:0] stage_addr
);

    // Stages whose beat has still to write back the row that issues now
    logic [4:0] writes_row;

    always_comb
        for (int s = 0; s < 5; s++)
            writes_row[s] = stage_valid[s] && !stage_first[s] && stage_addr[8*s +: 8] == issue_addr;

    always @(posedge clk)
        if (reset_n && active)
            assert (row_busy == |writes_row)
            else $error("row_busy %0d with row %h to issue, its write-backs in stages %b (sum, count, add, align, read)",
                        row_busy, issue_addr, writes_row);

endmodule

// Only make sim compiles this file. The design files leave it out, since the sign-off
// command's bench may not reach inside the design and its netlists lack these names.
bind rsq_bank rsq_tb_bank_checks u_checks (
    .clk         (clk),
    .reset_n     (rst_n_q),
    .active      (active),
    .row_busy    (u_pass.row_busy),
    .issue_addr  (issue_addr),
    .stage_valid ({sum_valid, count_valid, add_valid, align_valid, read_valid}),
    .stage_first ({sum_first, count_first, add_first, align_first, read_first}),
    .stage_addr  ({sum_addr, count_addr, add_addr, align_addr, read_addr})
);
