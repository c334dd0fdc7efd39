// Register file and memory window decode for packet accesses.
module reg_file #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // BRIDGE
    input  wire        access,         // one-cycle pulse; write, address and data held until done
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [47:0] access_data,
    output wire        access_done,
    output wire [2:0]  access_status,
    output wire [47:0] access_rdata,
    // CANCELLERS, index 0 for dn and 1 for up
    input  wire [3:0]  gain,           // dn only
    output wire [1:0]  adapt,
    output wire [1:0]  single,
    input  wire [1:0]  adapt_clear,
    output wire [9:0]  align,
    output wire [9:0]  shift,
    output wire [1:0]  commit_valid,
    output wire [3:0]  commit_gain,
    input  wire [1:0]  commit_busy,
    input  wire [31:0] select,
    input  wire [31:0] pending,
    input  wire [1:0]  update_swap,
    input  wire [19:0] sat_count0,
    input  wire [19:0] sat_count1,
    input  wire [9:0]  last_block,
    input  wire [1:0]  swap_next,      // a swap can follow next cycle
    output wire [1:0]  mem_req,
    output wire        mem_write,
    output wire [9:0]  mem_addr,
    output wire [47:0] mem_wdata,
    input  wire [1:0]  mem_done,
    input  wire [5:0]  mem_status,
    input  wire [95:0] mem_rdata
);

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] BAD_ADDRESS = 3'd2;
    localparam [2:0] BUSY        = 3'd4;
    localparam [2:0] DENIED      = 3'd5;

    localparam [7:0] TAPS_FIELD = TAPS;

    // ADDRESS DECODE
    wire [7:0] page = access_address[15:8];
    wire [7:0] offset = access_address[7:0];
    wire       write_access = access & access_write;

    wire common_page = (page == 8'h00);
    wire select_id = common_page & (offset == 8'h00);
    wire select_timer = common_page & (offset == 8'h01);
    wire select_gain = common_page & (offset == 8'h02);

    wire [1:0] direction_page;
    wire [1:0] memory_page;

    assign direction_page[0] = (page == 8'h01) & (offset < 8'h0C);
    assign direction_page[1] = (page == 8'h02) & (offset < 8'h0C);
    assign memory_page[0] = (access_address[15:10] == 6'b000100);
    assign memory_page[1] = (access_address[15:10] == 6'b001000);

    // Capture banks 0 and 1 are read only
    wire capture_write = access_write & ~access_address[9];
    wire memory_hit = |memory_page;
    wire common_hit = select_id | select_timer | select_gain;

    // TIMER
    reg [31:0] timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            timer <= 32'd0;
        else
            timer <= timer + 32'd1;
    end

    // DIRECTION REGISTERS
    wire [31:0] direction_read [0:1];
    wire [1:0]  direction_denied;
    wire [1:0]  direction_busy;

    genvar direction;
    generate
        for (direction = 0; direction < 2; direction = direction + 1) begin : g_direction
            wire here = direction_page[direction];
            wire [3:0] index = offset[3:0];

            wire write_ctrl = write_access & here & (index == 4'h0);
            wire write_align = write_access & here & (index == 4'h1);
            wire write_shift = write_access & here & (index == 4'h2);
            wire write_commit = write_access & here & (index == 4'h4);
            wire write_status = write_access & here & (index == 4'h5);
            wire swap = update_swap[direction];

            // CTRL
            // A packet write in the cycle of adapt_clear wins, so that a new
            // SINGLE request issued at the swap is not lost.
            reg adapt_bit;
            reg single_bit;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    adapt_bit <= 1'b0;
                    single_bit <= 1'b0;
                end else if (write_ctrl) begin
                    adapt_bit <= access_data[0];
                    single_bit <= access_data[1];
                end else if (adapt_clear[direction]) begin
                    adapt_bit <= 1'b0;
                    single_bit <= 1'b0;
                end
            end

            // ALIGN AND SHIFT
            reg [4:0] align_value;
            reg [4:0] shift_value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    align_value <= 5'd0;
                    shift_value <= 5'd0;
                end else begin
                    if (write_align)
                        align_value <= access_data[4:0];
                    if (write_shift)
                        shift_value <= access_data[4:0];
                end
            end

            // STATUS
            reg updated;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    updated <= 1'b0;
                else if (swap)
                    updated <= 1'b1;
                else if (write_status && access_data[0])
                    updated <= 1'b0;
            end

            // Reserved flag of the update guard, kept so that the later change only adds its set term
            (* keep = "true" *) reg guard;
            wire clear_guard = write_status & access_data[1];

            (* keep = "true" *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    guard <= 1'b0;
                else
                    guard <= guard & ~clear_guard;
            end

            // SWAP COUNT AND TIME
            // The gate enable is registered beside the gate from swap_next,
            // which is high in the cycle before every possible swap.
            reg [15:0] swap_count;
            reg [31:0] swap_time;
            reg        swap_enable;
            wire       swap_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    swap_enable <= 1'b0;
                else
                    swap_enable <= swap_next[direction];
            end

            clock_gate u_swap_gate (
                .clk         (clk),
                .enable      (swap_enable),
                .test_enable (scan_en),
                .gated_clk   (swap_clk)
            );

            always @(posedge swap_clk or negedge rst_n) begin
                if (!rst_n) begin
                    swap_count <= 16'd0;
                    swap_time <= 32'd0;
                end else if (swap) begin
                    swap_count <= swap_count + 16'd1;
                    swap_time <= timer;
                end
            end

            // READ
            reg [31:0] read_value;

            always @(*) begin
                case (index)
                    4'h0:    read_value = {30'd0, single_bit, adapt_bit};
                    4'h1:    read_value = {27'd0, align_value};
                    4'h2:    read_value = {27'd0, shift_value};
                    4'h3:    read_value = {16'd0, select[16*direction +: 16]};
                    4'h5:    read_value = {30'd0, guard, updated};
                    4'h6:    read_value = {16'd0, swap_count};
                    4'h7:    read_value = swap_time;
                    4'h8:    read_value = {22'd0, sat_count0[10*direction +: 10]};
                    4'h9:    read_value = {22'd0, sat_count1[10*direction +: 10]};
                    4'hA:    read_value = {16'd0, pending[16*direction +: 16]};
                    4'hB:    read_value = {24'd0, last_block[5*direction+1 +: 4], 3'd0, last_block[5*direction]};
                    default: read_value = 32'd0;
                endcase
            end

            wire read_only = (index == 4'h3) | (index > 4'h5);

            assign direction_read[direction] = here ? read_value : 32'd0;
            assign direction_denied[direction] = here & access_write & read_only;
            assign direction_busy[direction] = write_commit & commit_busy[direction];

            assign adapt[direction] = adapt_bit;
            assign single[direction] = single_bit;
            assign align[5*direction +: 5] = align_value;
            assign shift[5*direction +: 5] = shift_value;
            assign commit_valid[direction] = write_commit;
        end
    endgenerate

    assign commit_gain = access_data[3:0];

    // COMMON REGISTERS
    wire [31:0] common_read = ({32{select_id}} & {8'hEC, TAPS_FIELD, 16'h0001})
                            | ({32{select_timer}} & timer)
                            | ({32{select_gain}} & {28'd0, gain});

    // MEMORY WINDOWS
    assign mem_req = {2{access & ~capture_write}} & memory_page;
    assign mem_write = access_write;
    assign mem_addr = access_address[9:0];
    assign mem_wdata = access_data;

    // REPLY
    // Register accesses and refused memory writes end in the cycle of the
    // access; memory accesses end with the canceller's mem_done.
    wire memory_access = memory_hit & ~capture_write;
    wire mapped = common_hit | (|direction_page) | memory_hit;
    wire denied = (common_hit & access_write) | (|direction_denied) | (memory_hit & capture_write);

    wire [2:0] local_status = !mapped ? BAD_ADDRESS
                            : denied ? DENIED
                            : (|direction_busy) ? BUSY
                            : OK;

    wire [31:0] register_read = common_read | direction_read[0] | direction_read[1];

    assign access_done = (access & ~memory_access) | (|mem_done);

    assign access_status = mem_done[0] ? mem_status[2:0]
                         : mem_done[1] ? mem_status[5:3]
                         : local_status;

    assign access_rdata = mem_done[0] ? mem_rdata[47:0]
                        : mem_done[1] ? mem_rdata[95:48]
                        : {16'd0, register_read};

endmodule
