// Acknowledge side of the clk_mgmt to clk_smp bridge.
module bridge_smp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear_done,     // both cancellers
    // CLK_MGMT SIDE
    input  wire        request,
    input  wire        request_write,
    input  wire [15:0] request_address,
    input  wire [47:0] request_data,
    output wire        acknowledge,
    output wire [2:0]  reply_status,
    output wire [47:0] reply_data,
    output wire        ready,
    // REGISTER FILE
    output wire        access,         // one-cycle pulse
    output wire        access_write,
    output wire [15:0] access_address,
    output wire [47:0] access_data,
    input  wire        access_done,
    input  wire [2:0]  access_status,
    input  wire [47:0] access_rdata
);

    // SYNCHRONIZER
    wire request_sync;

    sync_bit u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // READY LEVEL
    // A request still raised when this domain leaves reset was seen by the
    // clk_mgmt side as lost, so ready stays low until that request falls.
    reg ready_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_level <= 1'b0;
        else if (clear_done && !request_sync)
            ready_level <= 1'b1;
    end

    // TAKE A REQUEST
    reg busy;
    reg acknowledge_level;
    reg access_pulse;

    wire take = ready_level & ~busy & ~acknowledge_level & request_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            access_pulse <= 1'b0;
        else
            access_pulse <= take;
    end

    reg        copy_write;
    reg [15:0] copy_address;
    reg [47:0] copy_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_write <= 1'b0;
            copy_address <= 16'd0;
            copy_data <= 48'd0;
        end else if (take) begin
            copy_write <= request_write;
            copy_address <= request_address;
            copy_data <= request_data;
        end
    end

    // SERVE
    // A request line that falls while the access is running marks the
    // request as dropped. The access still runs to its end, because a memory
    // access cannot be withdrawn, but it is not acknowledged.
    reg dropped;

    wire finish = busy & access_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (take)
                busy <= 1'b1;
            else if (finish)
                busy <= 1'b0;

            if (finish)
                dropped <= 1'b0;
            else if (busy && !request_sync)
                dropped <= 1'b1;
        end
    end

    // ACKNOWLEDGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge_level <= 1'b0;
        else if (finish && !dropped && request_sync)
            acknowledge_level <= 1'b1;
        else if (!request_sync)
            acknowledge_level <= 1'b0;
    end

    // REPLY PAYLOAD
    // No reset, and loaded only while the acknowledge is low, so that the
    // reply stays readable by the clk_mgmt side through a reset of this domain.
    // The gate is open while an access can finish. Its enable is registered
    // from take and busy, a cycle ahead of busy itself.
    reg        reply_enable;
    wire       reply_clk;
    reg [2:0]  payload_status;
    reg [47:0] payload_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reply_enable <= 1'b0;
        else
            reply_enable <= take | busy;
    end

    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (reply_enable),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always @(posedge reply_clk) begin
        if (finish && !acknowledge_level) begin
            payload_status <= access_status;
            payload_data <= access_rdata;
        end
    end

    assign acknowledge = acknowledge_level;
    assign reply_status = payload_status;
    assign reply_data = payload_data;
    assign ready = ready_level;

    assign access = access_pulse;
    assign access_write = copy_write;
    assign access_address = copy_address;
    assign access_data = copy_data;

endmodule
