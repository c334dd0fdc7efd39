// Echo canceller of one direction with its adaptation loop.
module canceller #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [19:0] adc_data,
    output wire [19:0] dac_data,
    input  wire [19:0] ref_data,       // other direction's DAC output register
    input  wire [3:0]  agc_gain,
    // REGISTER FILE
    input  wire        adapt,
    input  wire        single,
    output wire        adapt_clear,
    input  wire [4:0]  align,
    input  wire [4:0]  shift,
    input  wire        commit_valid,
    input  wire [3:0]  commit_gain,
    output wire        commit_busy,
    output wire [3:0]  gain,
    output wire [15:0] select,
    output wire [15:0] pending,
    output wire        update_swap,
    output wire [9:0]  sat_count0,
    output wire [9:0]  sat_count1,
    output wire [4:0]  last_block,
    output wire        clear_done,
    output wire        swap_next,      // a swap can follow next cycle
    // MEMORY WINDOW
    input  wire        mem_req,
    input  wire        mem_write,
    input  wire [9:0]  mem_addr,       // [9:8] capture 0, capture 1, coefficient 0, coefficient 1
    input  wire [47:0] mem_wdata,
    output wire        mem_done,
    output wire [2:0]  mem_status,
    output wire [47:0] mem_rdata
);

    // DATAPATH
    wire [19:0]        tap0;
    wire [47:0]        sum;
    wire [19:0]        residual;
    wire [1:0]         saturated;
    wire [TAPS*10-1:0] coef;

    ref_align u_align (
        .clk      (clk),
        .rst_n    (rst_n),
        .ref_data (ref_data),
        .align    (align),
        .tap0     (tap0)
    );

    fir_polyphase #(
        .TAPS (TAPS)
    ) u_fir (
        .clk   (clk),
        .rst_n (rst_n),
        .tap0  (tap0),
        .coef  (coef),
        .sum   (sum)
    );

    subtract_stage u_sub (
        .clk       (clk),
        .rst_n     (rst_n),
        .adc_data  (adc_data),
        .sum       (sum),
        .dac_data  (dac_data),
        .residual  (residual),
        .saturated (saturated)
    );

    // MEMORY WINDOW DECODE
    // Capture banks are read only, so a write is refused here and never
    // reaches the capture unit.
    wire        capture_window;
    wire        packet_req;
    wire        packet_done;
    wire [39:0] packet_data;
    wire        coef_mem_req;
    wire        coef_mem_done;
    wire [2:0]  coef_mem_status;
    wire [23:0] coef_mem_rdata;
    reg         denied;

    assign capture_window = ~mem_addr[9];
    assign packet_req = mem_req & capture_window & ~mem_write;
    assign coef_mem_req = mem_req & ~capture_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            denied <= 1'b0;
        end else begin
            denied <= mem_req & capture_window & mem_write;
        end
    end

    assign mem_done = denied | packet_done | coef_mem_done;
    assign mem_status = denied ? 3'd5 : (coef_mem_done ? coef_mem_status : 3'd0);
    assign mem_rdata = packet_done ? {8'd0, packet_data} : (coef_mem_done ? {24'd0, coef_mem_rdata} : 48'd0);

    // ADAPTATION
    wire        set_event;
    wire        set_ready;
    wire        select_flip;
    wire        block_start;
    wire        block_bank;
    wire [3:0]  block_gain;
    wire        block_abandon;
    wire        block_end;
    wire        update_locked;
    wire        corr_read;
    wire [7:0]  corr_address;
    wire [39:0] corr_data;
    wire        corr_done;
    wire [28:0] corr_value;
    wire        corr_next;
    wire        upd_active;
    wire [3:0]  upd_gain;
    wire        upd_req;
    wire        upd_write;
    wire [3:0]  upd_tap;
    wire [23:0] upd_wdata;
    wire        upd_grant;
    wire        upd_rdata_valid;
    wire [23:0] upd_rdata;
    wire        swap_req;

    capture u_capture (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .tap0          (tap0),
        .residual      (residual),
        .saturated     (saturated),
        .adapt         (adapt),
        .set_event     (set_event),
        .set_ready     (set_ready),
        .select_flip   (select_flip),
        .gain_current  (gain),
        .sat_count0    (sat_count0),
        .sat_count1    (sat_count1),
        .block_start   (block_start),
        .block_bank    (block_bank),
        .block_gain    (block_gain),
        .block_abandon (block_abandon),
        .block_end     (block_end),
        .update_locked (update_locked),
        .swap_req      (swap_req),
        .corr_read     (corr_read),
        .corr_address  (corr_address),
        .corr_data     (corr_data),
        .packet_req    (packet_req),
        .packet_bank   (mem_addr[8]),
        .packet_word   (mem_addr[7:0]),
        .packet_done   (packet_done),
        .packet_data   (packet_data)
    );

    correlator #(
        .TAPS (TAPS)
    ) u_corr (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .block_start   (block_start),
        .block_abandon (block_abandon),
        .read_request  (corr_read),
        .read_address  (corr_address),
        .read_data     (corr_data),
        .corr_done     (corr_done),
        .corr_value    (corr_value),
        .corr_next     (corr_next)
    );

    update_engine #(
        .TAPS (TAPS)
    ) u_update (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .block_start     (block_start),
        .block_bank      (block_bank),
        .block_gain      (block_gain),
        .block_abandon   (block_abandon),
        .block_end       (block_end),
        .update_locked   (update_locked),
        .corr_done       (corr_done),
        .corr_value      (corr_value),
        .corr_next       (corr_next),
        .single          (single),
        .shift           (shift),
        .pending         (pending),
        .adapt_clear     (adapt_clear),
        .update_swap     (update_swap),
        .last_block      (last_block),
        .upd_active      (upd_active),
        .upd_gain        (upd_gain),
        .upd_req         (upd_req),
        .upd_write       (upd_write),
        .upd_tap         (upd_tap),
        .upd_wdata       (upd_wdata),
        .upd_grant       (upd_grant),
        .upd_rdata_valid (upd_rdata_valid),
        .upd_rdata       (upd_rdata),
        .swap_req        (swap_req),
        .swap_next       (swap_next)
    );

    // COEFFICIENT BANKS
    coef_bank #(
        .TAPS (TAPS)
    ) u_coef (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .agc_gain        (agc_gain),
        .gain_current    (gain),
        .coef            (coef),
        .select          (select),
        .pending         (pending),
        .clear_done      (clear_done),
        .set_event       (set_event),
        .select_flip     (select_flip),
        .set_ready       (set_ready),
        .upd_active      (upd_active),
        .upd_gain        (upd_gain),
        .upd_req         (upd_req),
        .upd_write       (upd_write),
        .upd_tap         (upd_tap),
        .upd_wdata       (upd_wdata),
        .upd_grant       (upd_grant),
        .upd_rdata_valid (upd_rdata_valid),
        .upd_rdata       (upd_rdata),
        .swap_req        (swap_req),
        .commit_valid    (commit_valid),
        .commit_gain     (commit_gain),
        .commit_busy     (commit_busy),
        .mem_req         (coef_mem_req),
        .mem_write       (mem_write),
        .mem_bank        (mem_addr[8]),
        .mem_word        (mem_addr[7:0]),
        .mem_wdata       (mem_wdata[23:0]),
        .mem_done        (coef_mem_done),
        .mem_status      (coef_mem_status),
        .mem_rdata       (coef_mem_rdata)
    );

    // Bits [47:24] of a coefficient word are ignored by a write
    wire unused_wdata;
    assign unused_wdata = ^mem_wdata[47:24];

endmodule
