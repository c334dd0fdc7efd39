// Two-direction echo canceller with its configuration packet port.
module echo_canceller #(
    parameter TAPS = 6
) (
    input  wire        clk_smp,
    input  wire        clk_mgmt,
    input  wire        rst_smp_n,
    input  wire        rst_mgmt_n,
    input  wire [19:0] dn_adc_data,
    output wire [19:0] dn_dac_data,
    input  wire [19:0] up_adc_data,
    output wire [19:0] up_dac_data,
    input  wire [3:0]  agc_gain,
    input  wire [7:0]  cfg_rx_data,
    input  wire        cfg_rx_valid,
    output wire        cfg_rx_ready,
    output wire [7:0]  cfg_tx_data,
    output wire        cfg_tx_valid,
    input  wire        cfg_tx_ready,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,        // unread until scan insertion
    output wire [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // RESETS
    wire rst_smp_sync_n;
    wire rst_mgmt_sync_n;

    reset_sync u_rst_smp (
        .clk       (clk_smp),
        .rst_in_n  (rst_smp_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_sync_n)
    );

    reset_sync u_rst_mgmt (
        .clk       (clk_mgmt),
        .rst_in_n  (rst_mgmt_n),
        .test_mode (test_mode),
        .rst_out_n (rst_mgmt_sync_n)
    );

    // CANCELLER CONTROL, index 0 for dn and 1 for up
    wire [3:0]  dn_gain;
    wire [1:0]  adapt;
    wire [1:0]  single;
    wire [1:0]  adapt_clear;
    wire [9:0]  align;
    wire [9:0]  shift;
    wire [1:0]  commit_valid;
    wire [3:0]  commit_gain;
    wire [1:0]  commit_busy;
    wire [31:0] select;
    wire [31:0] pending;
    wire [1:0]  update_swap;
    wire [19:0] sat_count0;
    wire [19:0] sat_count1;
    wire [9:0]  last_block;
    wire [1:0]  clear_done;
    wire [1:0]  swap_next;
    wire [1:0]  mem_req;
    wire        mem_write;
    wire [9:0]  mem_addr;
    wire [47:0] mem_wdata;
    wire [1:0]  mem_done;
    wire [5:0]  mem_status;
    wire [95:0] mem_rdata;

    // DOWNSTREAM
    canceller #(
        .TAPS (TAPS)
    ) u_dn (
        .clk          (clk_smp),
        .rst_n        (rst_smp_sync_n),
        .scan_en      (scan_en),
        .adc_data     (dn_adc_data),
        .dac_data     (dn_dac_data),
        .ref_data     (up_dac_data),
        .agc_gain     (agc_gain),
        .adapt        (adapt[0]),
        .single       (single[0]),
        .adapt_clear  (adapt_clear[0]),
        .align        (align[4:0]),
        .shift        (shift[4:0]),
        .commit_valid (commit_valid[0]),
        .commit_gain  (commit_gain),
        .commit_busy  (commit_busy[0]),
        .gain         (dn_gain),
        .select       (select[15:0]),
        .pending      (pending[15:0]),
        .update_swap  (update_swap[0]),
        .sat_count0   (sat_count0[9:0]),
        .sat_count1   (sat_count1[9:0]),
        .last_block   (last_block[4:0]),
        .clear_done   (clear_done[0]),
        .swap_next    (swap_next[0]),
        .mem_req      (mem_req[0]),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .mem_done     (mem_done[0]),
        .mem_status   (mem_status[2:0]),
        .mem_rdata    (mem_rdata[47:0])
    );

    // UPSTREAM
    // Its gain output equals the dn one, because both register agc_gain.
    canceller #(
        .TAPS (TAPS)
    ) u_up (
        .clk          (clk_smp),
        .rst_n        (rst_smp_sync_n),
        .scan_en      (scan_en),
        .adc_data     (up_adc_data),
        .dac_data     (up_dac_data),
        .ref_data     (dn_dac_data),
        .agc_gain     (agc_gain),
        .adapt        (adapt[1]),
        .single       (single[1]),
        .adapt_clear  (adapt_clear[1]),
        .align        (align[9:5]),
        .shift        (shift[9:5]),
        .commit_valid (commit_valid[1]),
        .commit_gain  (commit_gain),
        .commit_busy  (commit_busy[1]),
        .gain         (),
        .select       (select[31:16]),
        .pending      (pending[31:16]),
        .update_swap  (update_swap[1]),
        .sat_count0   (sat_count0[19:10]),
        .sat_count1   (sat_count1[19:10]),
        .last_block   (last_block[9:5]),
        .clear_done   (clear_done[1]),
        .swap_next    (swap_next[1]),
        .mem_req      (mem_req[1]),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .mem_done     (mem_done[1]),
        .mem_status   (mem_status[5:3]),
        .mem_rdata    (mem_rdata[95:48])
    );

    // PACKET ENGINE
    wire        smp_ready;
    wire        bridge_idle;
    wire        bridge_start;
    wire        bridge_write;
    wire [15:0] bridge_address;
    wire [47:0] bridge_data;
    wire        bridge_done;
    wire [2:0]  bridge_status;
    wire [47:0] bridge_rdata;

    packet_engine u_packet (
        .clk            (clk_mgmt),
        .rst_n          (rst_mgmt_sync_n),
        .cfg_rx_data    (cfg_rx_data),
        .cfg_rx_valid   (cfg_rx_valid),
        .cfg_rx_ready   (cfg_rx_ready),
        .cfg_tx_data    (cfg_tx_data),
        .cfg_tx_valid   (cfg_tx_valid),
        .cfg_tx_ready   (cfg_tx_ready),
        .smp_ready      (smp_ready),
        .bridge_idle    (bridge_idle),
        .bridge_start   (bridge_start),
        .bridge_write   (bridge_write),
        .bridge_address (bridge_address),
        .bridge_data    (bridge_data),
        .bridge_done    (bridge_done),
        .bridge_status  (bridge_status),
        .bridge_rdata   (bridge_rdata)
    );

    // BRIDGE
    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [47:0] request_data;
    wire        acknowledge;
    wire [2:0]  reply_status;
    wire [47:0] reply_data;
    wire        ready;

    bridge_mgmt u_bridge_mgmt (
        .clk             (clk_mgmt),
        .rst_n           (rst_mgmt_sync_n),
        .start           (bridge_start),
        .write           (bridge_write),
        .address         (bridge_address),
        .data            (bridge_data),
        .idle            (bridge_idle),
        .done            (bridge_done),
        .status          (bridge_status),
        .rdata           (bridge_rdata),
        .smp_ready       (smp_ready),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .reply_status    (reply_status),
        .reply_data      (reply_data),
        .ready           (ready)
    );

    wire        access;
    wire        access_write;
    wire [15:0] access_address;
    wire [47:0] access_data;
    wire        access_done;
    wire [2:0]  access_status;
    wire [47:0] access_rdata;

    bridge_smp u_bridge_smp (
        .clk             (clk_smp),
        .rst_n           (rst_smp_sync_n),
        .scan_en         (scan_en),
        .clear_done      (&clear_done),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .reply_status    (reply_status),
        .reply_data      (reply_data),
        .ready           (ready),
        .access          (access),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .access_done     (access_done),
        .access_status   (access_status),
        .access_rdata    (access_rdata)
    );

    // REGISTER FILE
    reg_file #(
        .TAPS (TAPS)
    ) u_regs (
        .clk            (clk_smp),
        .rst_n          (rst_smp_sync_n),
        .scan_en        (scan_en),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .access_done    (access_done),
        .access_status  (access_status),
        .access_rdata   (access_rdata),
        .gain           (dn_gain),
        .adapt          (adapt),
        .single         (single),
        .adapt_clear    (adapt_clear),
        .align          (align),
        .shift          (shift),
        .commit_valid   (commit_valid),
        .commit_gain    (commit_gain),
        .commit_busy    (commit_busy),
        .select         (select),
        .pending        (pending),
        .update_swap    (update_swap),
        .sat_count0     (sat_count0),
        .sat_count1     (sat_count1),
        .last_block     (last_block),
        .swap_next      (swap_next),
        .mem_req        (mem_req),
        .mem_write      (mem_write),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_done       (mem_done),
        .mem_status     (mem_status),
        .mem_rdata      (mem_rdata)
    );

endmodule
