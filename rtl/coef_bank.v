// Coefficient banks, loader and active coefficient set of one canceller.
module coef_bank #(parameter TAPS = 8) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire [3:0]        agc_gain,         // port
    output wire [3:0]        gain_current,     // registered agc_gain
    output wire [TAPS*10-1:0] coef,            // active set to fir_polyphase
    output wire [15:0]       select,
    output wire [15:0]       pending,
    output wire              clear_done,
    output wire              set_event,        // pulse: gain change, load start or restart, transfer, any select flip
    output wire              select_flip,      // pulse: any select bit flipped (update swap or COMMIT)
    output wire              set_ready,        // level: active set is the current gain's and no load pending or running
    // UPDATE ENGINE
    input  wire              upd_active,
    input  wire [3:0]        upd_gain,
    input  wire              upd_req,
    input  wire              upd_write,
    input  wire [3:0]        upd_tap,
    input  wire [23:0]       upd_wdata,
    output wire              upd_grant,
    output wire              upd_rdata_valid,
    output wire [23:0]       upd_rdata,
    input  wire              swap_req,
    // COMMIT
    input  wire              commit_valid,
    input  wire [3:0]        commit_gain,
    output wire              commit_busy,
    // PACKET ACCESS
    input  wire              mem_req,          // one-cycle pulse; other mem_* held until mem_done
    input  wire              mem_write,
    input  wire              mem_bank,
    input  wire [7:0]        mem_word,
    input  wire [23:0]       mem_wdata,
    output wire              mem_done,
    output wire [2:0]        mem_status,       // 0 OK, 4 BUSY, 5 DENIED
    output wire [23:0]       mem_rdata
);

    localparam [3:0] LAST_TAP = TAPS[3:0] - 4'd1;
    localparam [2:0] STATUS_OK = 3'd0;
    localparam [2:0] STATUS_BUSY = 3'd4;
    localparam [2:0] STATUS_DENIED = 3'd5;

    // GAIN, SELECT AND PENDING
    reg  [3:0]         gain_reg;
    reg  [15:0]        select_reg;
    reg  [15:0]        pending_reg;
    reg                flip_reg;

    // CLEAR
    reg                clear_done_reg;
    reg  [7:0]         clear_address;

    // LOADER
    reg  [3:0]         load_gain;          // target of the running or last finished load
    reg                load_bank;
    reg                load_running;       // from start until transfer
    reg                load_issuing;
    reg  [3:0]         load_tap;
    reg  [4:0]         load_streak;        // consecutive loader reads
    reg                load_yield;
    reg                read1_valid;
    reg  [3:0]         read1_tap;
    reg                read1_bank;
    reg                read1_last;
    reg                read2_valid;
    reg  [3:0]         read2_tap;
    reg                read2_bank;
    reg                read2_last;
    reg                transfer_ready;     // staging set complete
    reg                transfer_reg;
    reg  [TAPS*10-1:0] staging_set;
    reg  [TAPS*10-1:0] active_set;

    // READ DATA
    wire [31:0]        ram0_read_data;
    wire [31:0]        ram1_read_data;
    reg  [23:0]        ram0_data;
    reg  [23:0]        ram1_data;

    // UPDATE PORT
    reg                update_read1_valid;
    reg                update_read1_bank;
    reg                update_read2_valid;
    reg                update_read2_bank;

    // PACKET ACCESS
    reg                packet_waiting;
    reg                packet_read1_valid;
    reg                packet_read2_valid;
    reg                mem_done_reg;
    reg  [2:0]         mem_status_reg;
    reg  [23:0]        mem_rdata_reg;

    // GAIN REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_reg <= 4'd0;
        end else begin
            gain_reg <= agc_gain;
        end
    end

    // POST-RESET CLEAR
    wire clearing = ~clear_done_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address <= 8'd0;
            clear_done_reg <= 1'b0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            clear_done_reg <= (clear_address == 8'd255);
        end
    end

    // LOAD TARGET
    // The load target is compared with the current gain and its select bit
    // every cycle. A gain change or a flip of the current bit restarts the
    // load in the first cycle it is visible, during the clear as well.
    wire       current_bank = select_reg[gain_reg];
    wire       restart = (gain_reg != load_gain) | (current_bank != load_bank);
    wire       loader_issue = clear_done_reg & ~load_yield & (restart | load_issuing);
    wire [3:0] issue_tap = restart ? 4'd0 : load_tap;
    wire       issue_last = (issue_tap == LAST_TAP);
    wire       transfer = transfer_ready & ~restart;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_gain <= 4'd0;
            load_bank <= 1'b0;
            load_running <= 1'b0;
        end else if (restart) begin
            load_gain <= gain_reg;
            load_bank <= current_bank;
            load_running <= 1'b1;
        end else if (transfer) begin
            load_running <= 1'b0;
        end
    end

    // TAP SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_tap <= 4'd0;
            load_issuing <= 1'b0;
        end else if (loader_issue) begin
            load_tap <= issue_tap + 4'd1;
            load_issuing <= ~issue_last;
        end else if (restart) begin
            load_tap <= 4'd0;
            load_issuing <= 1'b1;
        end
    end

    // LOADER YIELD
    // A gain that changes faster than a load completes restarts the loader
    // in every cycle, and the fixed priority would then keep the update and
    // packet access off that bank for as long. After 2*TAPS reads without a
    // break the loader therefore leaves one cycle free. A load restarted at
    // most once never reaches that count, so its latency is unchanged.
    localparam [4:0] STREAK_LIMIT = 2 * TAPS;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_streak <= 5'd0;
            load_yield <= 1'b0;
        end else begin
            load_streak <= loader_issue ? load_streak + 5'd1 : 5'd0;
            load_yield <= loader_issue & (load_streak == STREAK_LIMIT - 5'd1);
        end
    end

    // LOAD READ PIPELINE
    // Reads in flight at a restart are dropped. A transfer then follows a
    // full run of reads from one gain and one bank.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_tap <= 4'd0;
            read1_bank <= 1'b0;
            read1_last <= 1'b0;
            read2_valid <= 1'b0;
            read2_tap <= 4'd0;
            read2_bank <= 1'b0;
            read2_last <= 1'b0;
            transfer_ready <= 1'b0;
            transfer_reg <= 1'b0;
        end else begin
            read1_valid <= loader_issue;
            read1_tap <= issue_tap;
            read1_bank <= current_bank;
            read1_last <= issue_last;
            read2_valid <= read1_valid & ~restart;
            read2_tap <= read1_tap;
            read2_bank <= read1_bank;
            read2_last <= read1_last;
            transfer_ready <= read2_valid & read2_last & ~restart;
            transfer_reg <= transfer;
        end
    end

    // STAGING SET
    wire       staging_clk;
    wire [9:0] load_coef = read2_bank ? ram1_data[23:14] : ram0_data[23:14];

    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (read2_valid),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_staging
            localparam [3:0] TAP_INDEX = tap;

            always @(posedge staging_clk) begin
                if (read2_tap == TAP_INDEX) begin
                    staging_set[tap*10 +: 10] <= load_coef;
                end
            end
        end
    endgenerate

    // ACTIVE SET
    // The gate enable is registered beside the gate from the term that sets
    // transfer_ready, so it is high in every cycle that can transfer.
    reg  active_enable;
    wire active_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_enable <= 1'b0;
        end else begin
            active_enable <= read2_valid & read2_last;
        end
    end

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_enable),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_set <= {TAPS*10{1'b0}};
        end else if (transfer) begin
            active_set <= staging_set;
        end
    end

    // UPDATE PORT ARBITRATION
    wire update_bank = select_reg[upd_gain] ^ upd_write;   // reads from the active bank, writes to the shadow
    wire loader_on_bank0 = loader_issue & ~current_bank;
    wire loader_on_bank1 = loader_issue & current_bank;
    wire update_on_bank0 = clear_done_reg & upd_req & ~update_bank & ~loader_on_bank0;
    wire update_on_bank1 = clear_done_reg & upd_req & update_bank & ~loader_on_bank1;

    assign upd_grant = update_on_bank0 | update_on_bank1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_read1_valid <= 1'b0;
            update_read1_bank <= 1'b0;
            update_read2_valid <= 1'b0;
            update_read2_bank <= 1'b0;
        end else begin
            update_read1_valid <= upd_grant & ~upd_write;
            update_read1_bank <= update_bank;
            update_read2_valid <= update_read1_valid;
            update_read2_bank <= update_read1_bank;
        end
    end

    assign upd_rdata_valid = update_read2_valid;
    assign upd_rdata = update_read2_bank ? ram1_data : ram0_data;

    // PACKET DECISION
    // Status and SRAM access are decided in one cycle, from that cycle's
    // select bits and update state, because both can change while the packet
    // waits. An update still counts as active in its swap cycle.
    wire [3:0] packet_gain = mem_word[7:4];
    wire       packet_active_word = (select_reg[packet_gain] == mem_bank);
    wire       packet_conflict = (upd_active | swap_req) & (upd_gain == packet_gain);
    wire       packet_decide = packet_waiting & clear_done_reg;
    wire       packet_denied = packet_decide & mem_write & packet_active_word;
    wire       packet_busy = packet_decide & mem_write & ~packet_active_word & packet_conflict;
    wire       packet_bank_free = mem_bank ? ~(loader_on_bank1 | update_on_bank1) : ~(loader_on_bank0 | update_on_bank0);
    wire       packet_issue = packet_decide & ~packet_denied & ~packet_busy & packet_bank_free;
    wire       packet_on_bank0 = packet_issue & ~mem_bank;
    wire       packet_on_bank1 = packet_issue & mem_bank;
    wire       packet_written = packet_issue & mem_write;
    wire       packet_refused = packet_denied | packet_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_waiting <= 1'b0;
        end else if (mem_req) begin
            packet_waiting <= 1'b1;
        end else if (packet_issue | packet_refused) begin
            packet_waiting <= 1'b0;
        end
    end

    // PACKET REPLY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_read1_valid <= 1'b0;
            packet_read2_valid <= 1'b0;
            mem_done_reg <= 1'b0;
            mem_status_reg <= STATUS_OK;
        end else begin
            packet_read1_valid <= packet_issue & ~mem_write;
            packet_read2_valid <= packet_read1_valid;
            mem_done_reg <= packet_refused | packet_written | packet_read2_valid;
            if (packet_denied) begin
                mem_status_reg <= STATUS_DENIED;
            end else if (packet_busy) begin
                mem_status_reg <= STATUS_BUSY;
            end else begin
                mem_status_reg <= STATUS_OK;
            end
        end
    end

    // PACKET READ DATA
    // The gate opens for the edge that takes the read data and for the next,
    // which returns the register to zero. Its registered enable is taken from
    // the read pipeline one stage ahead.
    reg  packet_data_enable;
    wire packet_data_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_data_enable <= 1'b0;
        end else begin
            packet_data_enable <= packet_read1_valid | packet_read2_valid;
        end
    end

    clock_gate u_packet_data_gate (
        .clk         (clk),
        .enable      (packet_data_enable),
        .test_enable (scan_en),
        .gated_clk   (packet_data_clk)
    );

    always @(posedge packet_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata_reg <= 24'd0;
        end else if (packet_read2_valid) begin
            mem_rdata_reg <= mem_bank ? ram1_data : ram0_data;
        end else begin
            mem_rdata_reg <= 24'd0;
        end
    end

    assign mem_done = mem_done_reg;
    assign mem_status = mem_status_reg;
    assign mem_rdata = mem_rdata_reg;

    // SWAP AND COMMIT
    // A COMMIT of the gain being swapped in the same cycle is answered BUSY,
    // to avoid two flips that cancel.
    wire        commit_conflict = (upd_active | swap_req) & (upd_gain == commit_gain);
    wire        commit_accept = commit_valid & ~commit_conflict;
    wire [15:0] swap_flip = {15'd0, swap_req} << upd_gain;
    wire [15:0] commit_flip = {15'd0, commit_accept} << commit_gain;
    wire [15:0] written_gain = {15'd0, packet_written} << packet_gain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_reg <= 16'd0;
            flip_reg <= 1'b0;
        end else begin
            select_reg <= select_reg ^ swap_flip ^ commit_flip;
            flip_reg <= swap_req | commit_accept;
        end
    end

    // A packet write decided in the cycle of a COMMIT of its gain lands
    // before the flip, and the COMMIT clears its pending bit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_reg <= 16'd0;
        end else begin
            pending_reg <= (pending_reg | written_gain) & ~commit_flip;
        end
    end

    assign commit_busy = commit_valid & commit_conflict;

    // SRAM PORTS
    wire       ram0_enable = clearing | loader_on_bank0 | update_on_bank0 | packet_on_bank0;
    wire       ram1_enable = clearing | loader_on_bank1 | update_on_bank1 | packet_on_bank1;
    wire       ram0_write = clearing | (update_on_bank0 & upd_write) | (packet_on_bank0 & mem_write);
    wire       ram1_write = clearing | (update_on_bank1 & upd_write) | (packet_on_bank1 & mem_write);
    wire [7:0] ram0_address = clearing ? clear_address
                            : loader_on_bank0 ? {gain_reg, issue_tap}
                            : update_on_bank0 ? {upd_gain, upd_tap}
                            : mem_word;
    wire [7:0] ram1_address = clearing ? clear_address
                            : loader_on_bank1 ? {gain_reg, issue_tap}
                            : update_on_bank1 ? {upd_gain, upd_tap}
                            : mem_word;
    wire [23:0] ram0_state = clearing ? 24'd0 : update_on_bank0 ? upd_wdata : mem_wdata;
    wire [23:0] ram1_state = clearing ? 24'd0 : update_on_bank1 ? upd_wdata : mem_wdata;

    sram_256x32 u_ram0 (
        .clk        (clk),
        .enable     (ram0_enable),
        .write      (ram0_write),
        .address    (ram0_address),
        .write_data ({8'd0, ram0_state}),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (ram0_read_data)
    );

    sram_256x32 u_ram1 (
        .clk        (clk),
        .enable     (ram1_enable),
        .write      (ram1_write),
        .address    (ram1_address),
        .write_data ({8'd0, ram1_state}),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (ram1_read_data)
    );

    // READ DATA FLOPS
    // These flops have no enable mux in front, because the macro output
    // settles about 5.3 ns into the cycle. Each macro's flops are gated
    // instead, open on the edge after a read. The macro holds its output
    // until its next read, so a skipped edge would only reload the same
    // value. The enables reset to one, so the first edge after reset still
    // takes the macro output.
    wire ram0_read = ram0_enable & ~ram0_write;
    wire ram1_read = ram1_enable & ~ram1_write;
    reg  read0_enable;
    reg  read1_enable;
    wire read0_clk;
    wire read1_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read0_enable <= 1'b1;
            read1_enable <= 1'b1;
        end else begin
            read0_enable <= ram0_read;
            read1_enable <= ram1_read;
        end
    end

    clock_gate u_read0_gate (
        .clk         (clk),
        .enable      (read0_enable),
        .test_enable (scan_en),
        .gated_clk   (read0_clk)
    );

    clock_gate u_read1_gate (
        .clk         (clk),
        .enable      (read1_enable),
        .test_enable (scan_en),
        .gated_clk   (read1_clk)
    );

    always @(posedge read0_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_data <= 24'd0;
        end else begin
            ram0_data <= ram0_read_data[23:0];
        end
    end

    always @(posedge read1_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram1_data <= 24'd0;
        end else begin
            ram1_data <= ram1_read_data[23:0];
        end
    end

    // Bits [31:24] are always written as zero
    wire unused_read_bits = ^{ram0_read_data[31:24], ram1_read_data[31:24]};

    // OUTPUTS
    assign gain_current = gain_reg;
    assign coef = active_set;
    assign select = select_reg;
    assign pending = pending_reg;
    assign clear_done = clear_done_reg;
    assign select_flip = flip_reg;
    assign set_event = restart | flip_reg | transfer_reg;
    assign set_ready = clear_done_reg & ~load_running & ~restart;

endmodule
