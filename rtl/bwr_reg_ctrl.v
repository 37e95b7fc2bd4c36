// Controller side of the register port. A synchronized request starts one access in cycle a, which
// runs a fixed timeline: decode at a, a suppressed pick or held ingress at a+1, macro and flop
// accesses at a+2, read data and response at a+3 and the acknowledge from a+4 until the request
// falls. An accepted write of ACCT_CTL waits for the k walk before it acknowledges.
module bwr_reg_ctrl #(
    parameter WRITE_ENTRIES = 64
) (
    input             clk,
    input             rst_n,

    input             xfer_req,
    input             xfer_write,
    input  [11:0]     xfer_addr,
    input  [31:0]     xfer_wdata,
    output            xfer_ack,
    output [31:0]     xfer_rdata,
    output            xfer_error,
    input             ctrl_ready,

    output [4:0]      period_log2,
    output            reg_period_write,
    output [5:0]      reg_addr,
    output            reg_limit_read,
    output            reg_limit_write,
    output            reg_limit_max,
    output [15:0]     reg_limit_value,
    output            reg_hardlim,
    output            reg_monitor_read,
    output            reg_capture_read,
    output            reg_monitor_dir,
    output            reg_capture_cmd,
    input  [43:0]     acct_read_data,
    input             acct_walk_active,

    output            sw_block,
    output            sw_suppress,
    output            ps_sw_read_en,
    output [5:0]      ps_sw_read_addr,
    output            ps_sw_write_en,
    output [5:0]      ps_sw_write_addr,
    output [15:0]     ps_sw_write_stride,
    output [6:0]      drain_high,
    output [6:0]      drain_low,
    output [511:0]    entry_cap_flat,
    input  [63:0]     ps_read_data,
    input             core_busy,
    input             ingress_busy,
    input  [6:0]      read_entries,
    input  [6:0]      write_entries,
    input             drain_mode
);

    localparam [31:0] MBW_IDR_VALUE = 32'h0000_2C10;
    localparam [31:0] MBWUMON_IDR_VALUE = 32'hD006_0080;

    // request synchronizer
    wire request;

    bwr_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (xfer_req),
        .q   (request)
    );

    // A request still high from before our reset belongs to an access that the fabric side
    // has already ended with ERROR, so we wait for it to fall once.
    reg seen_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen_low <= 1'b0;
        end else if (!request) begin
            seen_low <= 1'b1;
        end
    end

    // address decode
    wire [3:0] region = xfer_addr[11:8];
    wire [5:0] word = xfer_addr[7:2];
    wire       in_global = (region == 4'h0);

    wire hit_mbw_idr = in_global & (word == 6'd0);
    wire hit_mbwumon_idr = in_global & (word == 6'd1);
    wire hit_acct_ctl = in_global & (word == 6'd2);
    wire hit_drain_ctl = in_global & (word == 6'd3);
    wire hit_capture = in_global & (word == 6'd4);
    wire hit_mbwu_hi = in_global & (word == 6'd5);
    wire hit_status = in_global & (word == 6'd6);
    wire hit_prop = (region == 4'h1);
    wire hit_min = (region == 4'h2);
    wire hit_max = (region == 4'h3);
    wire hit_entry_cap = (region == 4'h4);
    wire hit_mbwu_rd = (region == 4'h5);
    wire hit_mbwu_wr = (region == 4'h6);
    wire hit_capt_rd = (region == 4'h7);
    wire hit_capt_wr = (region == 4'h8);

    wire hit_monitor = hit_mbwu_rd | hit_mbwu_wr | hit_capt_rd | hit_capt_wr;
    wire hit_read_only = hit_mbw_idr | hit_mbwumon_idr | hit_mbwu_hi | hit_status | hit_monitor;
    wire hit_any = hit_read_only | hit_acct_ctl | hit_drain_ctl | hit_capture | hit_prop | hit_min | hit_max | hit_entry_cap;

    wire period_legal = (xfer_wdata[4:0] >= 5'd10) & (xfer_wdata[4:0] <= 5'd16);
    wire refused = !hit_any | (xfer_write & hit_read_only) | (xfer_write & hit_acct_ctl & !period_legal);

    wire uses_ingress = hit_prop | hit_acct_ctl;
    wire uses_accounting = hit_min | hit_max | hit_monitor | (hit_capture & xfer_write);

    // access sequence
    reg  busy;
    reg  phase_one;
    reg  phase_two;
    reg  phase_three;
    reg  walking;
    reg  ack;

    wire start = !busy & request & seen_low & ctrl_ready;

    reg        cmd_write;
    reg        cmd_refused;
    reg  [5:0] cmd_word;
    reg [31:0] cmd_wdata;
    reg        cmd_mbw_idr;
    reg        cmd_mbwumon_idr;
    reg        cmd_acct_ctl;
    reg        cmd_drain_ctl;
    reg        cmd_capture;
    reg        cmd_mbwu_hi;
    reg        cmd_status;
    reg        cmd_prop;
    reg        cmd_min;
    reg        cmd_max;
    reg        cmd_entry_cap;
    reg        cmd_mbwu_rd;
    reg        cmd_mbwu_wr;
    reg        cmd_capt_rd;
    reg        cmd_capt_wr;

    always @(posedge clk) begin
        if (start) begin
            cmd_wdata <= xfer_wdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_write <= 1'b0;
            cmd_refused <= 1'b0;
            cmd_word <= 6'd0;
            cmd_mbw_idr <= 1'b0;
            cmd_mbwumon_idr <= 1'b0;
            cmd_acct_ctl <= 1'b0;
            cmd_drain_ctl <= 1'b0;
            cmd_capture <= 1'b0;
            cmd_mbwu_hi <= 1'b0;
            cmd_status <= 1'b0;
            cmd_prop <= 1'b0;
            cmd_min <= 1'b0;
            cmd_max <= 1'b0;
            cmd_entry_cap <= 1'b0;
            cmd_mbwu_rd <= 1'b0;
            cmd_mbwu_wr <= 1'b0;
            cmd_capt_rd <= 1'b0;
            cmd_capt_wr <= 1'b0;
        end else if (start) begin
            cmd_write <= xfer_write;
            cmd_refused <= refused;
            cmd_word <= word;
            cmd_mbw_idr <= hit_mbw_idr;
            cmd_mbwumon_idr <= hit_mbwumon_idr;
            cmd_acct_ctl <= hit_acct_ctl;
            cmd_drain_ctl <= hit_drain_ctl;
            cmd_capture <= hit_capture;
            cmd_mbwu_hi <= hit_mbwu_hi;
            cmd_status <= hit_status;
            cmd_prop <= hit_prop;
            cmd_min <= hit_min;
            cmd_max <= hit_max;
            cmd_entry_cap <= hit_entry_cap;
            cmd_mbwu_rd <= hit_mbwu_rd;
            cmd_mbwu_wr <= hit_mbwu_wr;
            cmd_capt_rd <= hit_capt_rd;
            cmd_capt_wr <= hit_capt_wr;
        end
    end

    // ACCT_CTL write judged against the queue in cycle a+2
    wire period_accepted = phase_two & cmd_acct_ctl & cmd_write & !cmd_refused & !core_busy;
    wire period_busy = phase_two & cmd_acct_ctl & cmd_write & !cmd_refused & core_busy;
    wire respond = phase_three | (walking & !acct_walk_active);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase_one <= 1'b0;
            phase_two <= 1'b0;
            phase_three <= 1'b0;
            walking <= 1'b0;
            // An acknowledge already given stays up until the fabric side drops its request, so a
            // controller reset never changes the answer that the fabric side may be taking.
            ack <= ack & request;
        end else begin
            phase_one <= start;
            phase_two <= phase_one;
            phase_three <= phase_two & !period_accepted;

            if (period_accepted) begin
                walking <= 1'b1;
            end else if (respond) begin
                walking <= 1'b0;
            end

            // The fabric side keeps its request up until it sees the acknowledge, through a fabric
            // reset too, so every access started here is acknowledged.
            if (start) begin
                busy <= 1'b1;
            end else if (ack && !request) begin
                busy <= 1'b0;
            end

            if (respond) begin
                ack <= 1'b1;
            end else if (!request) begin
                ack <= 1'b0;
            end
        end
    end

    // holds and suppression for the core
    reg block_next;
    reg suppress;

    always @(posedge clk) begin
        if (!rst_n) begin
            block_next <= 1'b0;
            suppress <= 1'b0;
        end else begin
            block_next <= start & uses_ingress & !refused;
            suppress <= start & uses_accounting & !refused;
        end
    end

    assign sw_block = (start & uses_ingress & !refused) | block_next | period_accepted | walking;
    assign sw_suppress = suppress;

    // accounting commands for cycle a+2
    reg       limit_read;
    reg       limit_write;
    reg       monitor_read;
    reg       capture_read;
    reg       capture_cmd;
    reg       prop_read;
    reg       prop_write;

    wire      phase_one_ok = phase_one & !cmd_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            limit_read <= 1'b0;
            limit_write <= 1'b0;
            monitor_read <= 1'b0;
            capture_read <= 1'b0;
            capture_cmd <= 1'b0;
            prop_read <= 1'b0;
            prop_write <= 1'b0;
        end else begin
            limit_read <= phase_one_ok & (cmd_min | cmd_max) & !cmd_write;
            limit_write <= phase_one_ok & (cmd_min | cmd_max) & cmd_write;
            monitor_read <= phase_one_ok & (cmd_mbwu_rd | cmd_mbwu_wr);
            capture_read <= phase_one_ok & (cmd_capt_rd | cmd_capt_wr);
            capture_cmd <= phase_one_ok & cmd_capture & cmd_write;
            prop_read <= phase_one_ok & cmd_prop & !cmd_write;
            prop_write <= phase_two & !cmd_refused & cmd_prop & cmd_write;
        end
    end

    assign reg_addr = cmd_word;
    assign reg_limit_read = limit_read;
    assign reg_limit_write = limit_write;
    assign reg_limit_max = cmd_max;
    assign reg_limit_value = cmd_wdata[15:0];
    assign reg_hardlim = cmd_wdata[31];
    assign reg_monitor_read = monitor_read;
    assign reg_capture_read = capture_read;
    assign reg_monitor_dir = cmd_mbwu_wr | cmd_capt_wr;
    assign reg_capture_cmd = capture_cmd;
    assign reg_period_write = period_accepted;

    assign ps_sw_read_en = prop_read;
    assign ps_sw_read_addr = cmd_word;
    assign ps_sw_write_en = prop_write;
    assign ps_sw_write_addr = cmd_word;
    assign ps_sw_write_stride = cmd_wdata[15:0];

    // flop registers, written at edge a+2
    wire flop_write = phase_two & cmd_write & !cmd_refused;

    reg [4:0] period;
    reg [6:0] high_mark;
    reg [6:0] low_mark;

    localparam [6:0] DRAIN_HIGH_RESET = WRITE_ENTRIES * 3 / 4;
    localparam [6:0] DRAIN_LOW_RESET = WRITE_ENTRIES / 4;

    always @(posedge clk) begin
        if (!rst_n) begin
            period <= 5'd16;
        end else if (period_accepted) begin
            period <= cmd_wdata[4:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            high_mark <= DRAIN_HIGH_RESET;
            low_mark <= DRAIN_LOW_RESET;
        end else if (flop_write && cmd_drain_ctl) begin
            high_mark <= cmd_wdata[6:0];
            low_mark <= cmd_wdata[14:8];
        end
    end

    assign period_log2 = period;
    assign drain_high = high_mark;
    assign drain_low = low_mark;

    // A partition's live count stops at its cap plus the three requests still in flight, so a cap of
    // half the write queue leaves every other partition at least WRITE_ENTRIES / 2 - 3 write slots
    // however long this partition's requests wait. Larger values are stored as that limit.
    localparam [7:0] CAP_LIMIT = WRITE_ENTRIES / 2;
    wire [7:0] cap_written = (cmd_wdata[7:0] > CAP_LIMIT) ? CAP_LIMIT : cmd_wdata[7:0];

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : partition
            reg [7:0] cap;

            always @(posedge clk) begin
                if (!rst_n) begin
                    cap <= CAP_LIMIT;
                end else if (flop_write && cmd_entry_cap && (cmd_word == p)) begin
                    cap <= cap_written;
                end
            end

            assign entry_cap_flat[8 * p +: 8] = cap;
        end
    endgenerate

    // read data and response at edge a+3
    wire [7:0] cap_selected = entry_cap_flat[8 * cmd_word +: 8];
    reg [11:0] monitor_high;
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (cmd_mbw_idr) begin
            read_value = MBW_IDR_VALUE;
        end
        if (cmd_mbwumon_idr) begin
            read_value = MBWUMON_IDR_VALUE;
        end
        if (cmd_acct_ctl) begin
            read_value = {27'd0, period};
        end
        if (cmd_drain_ctl) begin
            read_value = {17'd0, low_mark, 1'b0, high_mark};
        end
        if (cmd_mbwu_hi) begin
            read_value = {20'd0, monitor_high};
        end
        if (cmd_status) begin
            read_value = {14'd0, ingress_busy, drain_mode, 1'b0, write_entries, 1'b0, read_entries};
        end
        if (cmd_prop) begin
            read_value = {16'd0, ps_read_data[15:0]};
        end
        if (cmd_min) begin
            read_value = {16'd0, acct_read_data[15:0]};
        end
        if (cmd_max) begin
            read_value = {acct_read_data[32], 15'd0, acct_read_data[31:16]};
        end
        if (cmd_entry_cap) begin
            read_value = {24'd0, cap_selected};
        end
        if (cmd_mbwu_rd | cmd_mbwu_wr | cmd_capt_rd | cmd_capt_wr) begin
            read_value = acct_read_data[31:0];
        end
    end

    reg [31:0] response_data;
    reg        response_error;
    reg        period_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            period_refused <= 1'b0;
        end else if (phase_two) begin
            period_refused <= period_busy;
        end
    end

    // The response registers have no reset: they change only at respond, one edge before ack rises,
    // and ack falls only after the request, so they hold still while the fabric side may sample them,
    // through a controller reset too.
    always @(posedge clk) begin
        if (respond) begin
            response_data <= (cmd_write | cmd_refused) ? 32'd0 : read_value;
            response_error <= cmd_refused | period_refused;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            monitor_high <= 12'd0;
        end else if (respond) begin
            if (!cmd_write && !cmd_refused && (cmd_mbwu_rd || cmd_mbwu_wr || cmd_capt_rd || cmd_capt_wr)) begin
                monitor_high <= acct_read_data[43:32];
            end
        end
    end

    assign xfer_ack = ack;
    assign xfer_rdata = response_data;
    assign xfer_error = response_error;

endmodule
