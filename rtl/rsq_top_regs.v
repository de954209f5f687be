// Core-domain registers behind the APB handshake, and the L2 credit counter.
module rsq_top_regs (
    input  wire        clk,
    input  wire        rst_n,            // synchronized core reset
    input  wire        reset_window,
    input  wire        presetn,          // raw APB reset pin
    output wire        apb_reset_n,      // APB reset synchronized into clk

    // Sequencer reports
    input  wire [15:0] err,
    input  wire        chain_done,

    // Drain link
    input  wire        drn_credit,
    input  wire        drain_load,
    input  wire        drain_beat,
    output reg         credit_ready_q,   // the L2 credit count is above zero

    // Handshake from the APB domain
    input  wire        req,
    input  wire [1:0]  req_addr,         // 0 DRN_CREDIT, 1 ERR_STATUS, 2 CHAINS_DONE, 3 BEATS_DRAINED
    input  wire        req_write,
    input  wire [15:0] req_wdata,
    output reg         ack_q,
    output reg  [31:0] ack_rdata_q,

    // Status toward the APB domain
    input  wire [3:0]  bank_idle,
    input  wire [3:0]  bank_pending,
    input  wire [3:0]  bank_active,
    input  wire [3:0]  bank_clock,
    input  wire [7:0]  bank_eco,
    input  wire        seq_idle,
    output reg  [23:0] bank_status_q,
    output reg         seq_idle_q
);

    // APB RESET IN THE CORE DOMAIN
    // The credit reload value survives a core reset and returns to its default
    // only on an APB reset, so the APB reset is also synchronized into clk.
    rsq_sync #(.WIDTH(1)) u_apb_reset_sync (
        .clk (clk),
        .d   (presetn),
        .q   (apb_reset_n)
    );

    // HANDSHAKE
    wire        req_sync;
    reg         capture_q;
    reg  [1:0]  access_addr;
    reg         access_write;
    reg  [15:0] access_wdata;
    wire        take;

    rsq_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    // A request still high after a core reset was either acknowledged before the reset or is
    // failed by the APB side, so it is not served again, and the read data it may already have
    // taken stays as it was. A new request is taken only once req has been seen low.
    reg req_stale_q;

    always @(posedge clk) begin
        if (!rst_n | reset_window) begin
            req_stale_q <= 1'b1;
        end else if (!req_sync | !apb_reset_n) begin
            req_stale_q <= 1'b0;
        end
    end

    // The request is undefined until the APB reset has reached its flop, which can
    // be after a core reset has ended, so the synchronized APB reset masks it.
    assign take = req_sync & apb_reset_n & !ack_q & !capture_q & !req_stale_q;

    always @(posedge clk) begin
        if (!rst_n | reset_window) begin
            capture_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            capture_q <= take;
            if (capture_q) begin
                ack_q <= 1'b1;
            end else if (!req_sync) begin
                ack_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            access_addr <= req_addr;
            access_write <= req_write;
            access_wdata <= req_wdata[15:0];
        end
    end

    wire write_credit;
    wire clear_errors;

    assign write_credit = capture_q & access_write & (access_addr == 2'd0);
    assign clear_errors = capture_q & access_write & (access_addr == 2'd1);

    // L2 CREDIT COUNTER
    reg        credit_pulse_q;
    reg  [5:0] credit_reload;
    reg  [5:0] credit_count;
    wire [5:0] credit_step;
    wire [5:0] credit_next;

    assign credit_step = credit_count + {5'd0, credit_pulse_q} - {5'd0, drain_load};
    assign credit_next = write_credit ? access_wdata[5:0] : credit_step;

    always @(posedge clk) begin
        if (!apb_reset_n) begin
            credit_reload <= 6'd8;
        end else if (write_credit) begin
            credit_reload <= access_wdata[5:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse_q <= 1'b0;
            credit_count <= credit_reload;
            credit_ready_q <= (credit_reload != 6'd0);
        end else begin
            credit_pulse_q <= drn_credit;
            credit_count <= credit_next;
            credit_ready_q <= (credit_next != 6'd0);
        end
    end

    // ERROR STATUS AND COUNTERS
    reg [15:0] err_q;
    reg        chain_done_q;
    reg [15:0] err_status;
    reg [31:0] chains_done;
    reg [31:0] beats_drained;
    wire [15:0] clear_mask;

    assign clear_mask = access_wdata[15:0] & {16{clear_errors}};

    always @(posedge clk) begin
        if (!rst_n) begin
            err_q <= 16'd0;
            chain_done_q <= 1'b0;
            err_status <= 16'd0;
            chains_done <= 32'd0;
            beats_drained <= 32'd0;
        end else begin
            err_q <= err;
            chain_done_q <= chain_done;
            err_status <= (err_status & ~clear_mask) | err_q;
            chains_done <= chains_done + {31'd0, chain_done_q};
            beats_drained <= beats_drained + {31'd0, drain_beat};
        end
    end

    // READ DATA
    // Captured when the access is performed and held until the next request is taken.
    reg [31:0] read_value;

    always @(*) begin
        case (access_addr)
            2'd0: read_value = {26'd0, credit_count};
            2'd1: read_value = {16'd0, err_status};
            2'd2: read_value = chains_done;
            default: read_value = beats_drained;
        endcase
    end

    always @(posedge clk) begin
        if (capture_q) begin
            ack_rdata_q <= read_value;
        end
    end

    // STATUS SOURCES
    // Every status bit leaves from a flop of this block so that each
    // synchronizer in the APB domain samples exactly one register.
    integer b;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            bank_status_q[6*b +: 6] <= {bank_eco[2*b +: 2], bank_clock[b], bank_active[b], bank_pending[b], bank_idle[b]};
        end
        seq_idle_q <= seq_idle;
    end

endmodule
