// Coefficient update of one gain state from a finished correlation.
module update_engine #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // BLOCK CONTROL
    input  wire        block_start,
    input  wire        block_bank,
    input  wire [3:0]  block_gain,
    input  wire        block_abandon,
    output wire        block_end,        // pulse: swap or skip
    output wire        update_locked,    // first read made, swap to follow
    // CORRELATOR
    input  wire        corr_done,
    input  wire [28:0] corr_value,
    output wire        corr_next,
    // REGISTER FILE
    input  wire        single,
    input  wire [4:0]  shift,
    input  wire [15:0] pending,
    output wire        adapt_clear,
    output wire        update_swap,
    output wire [4:0]  last_block,       // {gain, bank}
    // COEFFICIENT BANK
    output wire        upd_active,
    output wire [3:0]  upd_gain,
    output wire        upd_req,
    output wire        upd_write,
    output wire [3:0]  upd_tap,
    output wire [23:0] upd_wdata,
    input  wire        upd_grant,
    input  wire        upd_rdata_valid,
    input  wire [23:0] upd_rdata,
    output wire        swap_req,
    output wire        swap_next         // a swap request can follow next cycle
);

    localparam [3:0] LAST_TAP = TAPS[3:0] - 4'd1;

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] CORRELATE = 3'd1;
    localparam [2:0] READ      = 3'd2;
    localparam [2:0] WAIT_READ = 3'd3;
    localparam [2:0] SUM       = 3'd4;
    localparam [2:0] WRITE     = 3'd5;
    localparam [2:0] WAIT_SWAP = 3'd6;

    // SWAP INTERVAL
    // Loading 4095 at a swap lets the next one go 4096 cycles later. The
    // count runs on the free clock so the engine can stay gated while idle,
    // and its reset value lets the first swap after reset go at once.
    reg  [11:0] swap_wait;
    wire        swap_allowed;

    assign swap_allowed = (swap_wait == 12'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_wait <= 12'd0;
        end else if (swap_req) begin
            swap_wait <= 12'd4095;
        end else if (!swap_allowed) begin
            swap_wait <= swap_wait - 12'd1;
        end
    end

    // CLOCK GATE
    wire gated_clk;
    reg  [2:0] state;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (block_start | (state != IDLE)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // CONTROL
    // Until the first read is granted the update can still be abandoned or
    // skipped. A skip also wins over a grant in the same cycle, and the
    // read data that follow are ignored.
    reg         locked;
    reg   [3:0] gain;
    reg         bank;
    reg   [3:0] tap;
    reg   [4:0] shift_used;
    reg   [4:0] last_entry;
    wire        first_read;
    wire        skip;
    wire        grant_read;
    wire        grant_write;

    assign first_read = (state == READ) & ~locked;
    assign skip = first_read & ~block_abandon & pending[gain];
    assign grant_read = (state == READ) & upd_grant & ~(first_read & (block_abandon | pending[gain]));
    assign grant_write = (state == WRITE) & upd_grant;
    assign swap_req = (state == WAIT_SWAP) & swap_allowed;
    assign block_end = swap_req | skip;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            locked <= 1'b0;
            gain <= 4'd0;
            bank <= 1'b0;
            tap <= 4'd0;
            shift_used <= 5'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (block_start) begin
                        gain <= block_gain;
                        bank <= block_bank;
                        state <= CORRELATE;
                    end
                end
                CORRELATE: begin
                    if (block_abandon) begin
                        state <= IDLE;
                    end else if (corr_done) begin
                        tap <= 4'd0;
                        state <= READ;
                    end
                end
                READ: begin
                    if (skip | (first_read & block_abandon)) begin
                        state <= IDLE;
                    end else if (grant_read) begin
                        if (!locked) begin
                            shift_used <= shift;
                        end
                        locked <= 1'b1;
                        state <= WAIT_READ;
                    end
                end
                WAIT_READ: begin
                    if (upd_rdata_valid) begin
                        state <= SUM;
                    end
                end
                SUM: begin
                    state <= WRITE;
                end
                WRITE: begin
                    if (grant_write) begin
                        if (tap == LAST_TAP) begin
                            state <= WAIT_SWAP;
                        end else begin
                            tap <= tap + 4'd1;
                            state <= READ;
                        end
                    end
                end
                WAIT_SWAP: begin
                    if (swap_allowed) begin
                        locked <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SWAP LOOKAHEAD
    // High in every cycle that can be followed by a swap request: the last
    // tap write or the swap wait, with at most one cycle of the interval
    // left. It leaves out the grant and the skip of the update, so it stays
    // a superset of the next swap whatever decides the skip.
    wire last_write = (state == WRITE) & (tap == LAST_TAP);
    wire interval_ending = (swap_wait < 12'd2);

    assign swap_next = (last_write | (state == WAIT_SWAP)) & interval_ending;

    // Last block used
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_entry <= 5'd0;
        end else if (block_end) begin
            last_entry <= {gain, bank};
        end
    end

    // NEW STATE
    reg  signed [28:0] scaled;
    reg  signed [23:0] old_state;
    reg         [23:0] new_state;
    wire signed [29:0] total;
    wire               clamp;

    assign total = {{6{old_state[23]}}, old_state} + {scaled[28], scaled};
    assign clamp = (total[29:23] != {7{total[29]}});

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= 29'sd0;
            old_state <= 24'sd0;
            new_state <= 24'd0;
        end else begin
            scaled <= $signed(corr_value) >>> shift_used;
            if ((state == WAIT_READ) & upd_rdata_valid) begin
                old_state <= upd_rdata;
            end
            if (state == SUM) begin
                if (clamp) begin
                    new_state <= {total[29], {23{~total[29]}}};
                end else begin
                    new_state <= total[23:0];
                end
            end
        end
    end

    // OUTPUTS
    assign update_locked = locked;
    assign corr_next = grant_write;
    assign adapt_clear = block_end & single;
    assign update_swap = swap_req;
    assign last_block = last_entry;

    // Active from the first read request rather than its grant, so that a
    // COMMIT or packet write of this gain is refused while that read waits.
    assign upd_active = (state != IDLE) & (state != CORRELATE);
    assign upd_gain = gain;
    assign upd_req = (state == READ) | (state == WRITE);
    assign upd_write = (state == WRITE);
    assign upd_tap = tap;
    assign upd_wdata = new_state;

endmodule
