// Cycle-level reference model of papayo_bwr for the testbench.
// We keep no order matrix. Each entry holds its finish time, its insertion number and the insertion number at
// which it fell behind, and the pick compares two entries exactly as the insert of the newer one would have.
// Status copies and hit bits are not stored per entry either, because every copy equals accounting's status and
// every hit equals the open-row table at every edge, so the model reads those directly.
module bwr_model #(
    parameter int READ_ENTRIES  = 64,
    parameter int WRITE_ENTRIES = 32,
    parameter int ISSUE_CREDITS = 8,

    // Points the specification leaves open. Set them to follow the RTL.
    parameter bit WALK_HOLDS_PERIOD = 1'b0,   // period counter held at 0 through a k walk
    parameter int FAB_DATA_WAITS    = 1       // fabric cycles from address phase to raising the request
) (
    input  logic        ctrl_clk,
    input  logic        ctrl_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        mesh_req_valid,
    output logic        mesh_req_ready,
    input  logic [4:0]  mesh_req_bank,
    input  logic [16:0] mesh_req_row,
    input  logic [6:0]  mesh_req_col,
    input  logic        mesh_req_write,
    input  logic [9:0]  mesh_req_tag,
    input  logic [5:0]  mesh_req_partid,
    output logic [63:0] mesh_req_throttle,
    output logic        seq_issue_valid,
    output logic [4:0]  seq_issue_bank,
    output logic [16:0] seq_issue_row,
    output logic [6:0]  seq_issue_col,
    output logic        seq_issue_write,
    output logic [9:0]  seq_issue_tag,
    output logic [5:0]  seq_issue_partid,
    input  logic        seq_issue_credit,
    input  logic        seq_bcast_valid,
    input  logic [1:0]  seq_bcast_op,
    input  logic [4:0]  seq_bcast_bank,
    input  logic [16:0] seq_bcast_row,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp
);

    localparam int ENTRIES = READ_ENTRIES + WRITE_ENTRIES;

    // register names
    localparam logic [4:0] REG_NONE     = 5'd0;
    localparam logic [4:0] REG_IDR      = 5'd1;
    localparam logic [4:0] REG_MON_IDR  = 5'd2;
    localparam logic [4:0] REG_ACCT     = 5'd3;
    localparam logic [4:0] REG_DRAIN    = 5'd4;
    localparam logic [4:0] REG_CAPTURE  = 5'd5;
    localparam logic [4:0] REG_HI       = 5'd6;
    localparam logic [4:0] REG_STATUS   = 5'd7;
    localparam logic [4:0] REG_PROP     = 5'd8;
    localparam logic [4:0] REG_MIN      = 5'd9;
    localparam logic [4:0] REG_MAX      = 5'd10;
    localparam logic [4:0] REG_CAP      = 5'd11;
    localparam logic [4:0] REG_MBWU_RD  = 5'd12;
    localparam logic [4:0] REG_MBWU_WR  = 5'd13;
    localparam logic [4:0] REG_CAPT_RD  = 5'd14;
    localparam logic [4:0] REG_CAPT_WR  = 5'd15;

    localparam logic [31:0] MBW_IDR_VALUE     = 32'h0000_2C10;
    localparam logic [31:0] MBWUMON_IDR_VALUE = 32'hD006_0080;

    // controller side of a register access, by cycle after a
    localparam logic [2:0] STEP_IDLE = 3'd0;
    localparam logic [2:0] STEP_1    = 3'd1;
    localparam logic [2:0] STEP_2    = 3'd2;
    localparam logic [2:0] STEP_3    = 3'd3;
    localparam logic [2:0] STEP_ACK  = 3'd4;
    localparam logic [2:0] STEP_WALK = 3'd5;
    localparam logic [2:0] STEP_WALK_END = 3'd6;

    // fabric side states
    localparam logic [2:0] FAB_IDLE   = 3'd0;
    localparam logic [2:0] FAB_DATA   = 3'd1;
    localparam logic [2:0] FAB_HOLD   = 3'd2;
    localparam logic [2:0] FAB_WAIT   = 3'd3;
    localparam logic [2:0] FAB_ERROR1 = 3'd4;
    localparam logic [2:0] FAB_ERROR2 = 3'd5;

    // reset synchronizers
    logic ctrl_reset_meta;
    logic ctrl_reset_n;
    logic fab_reset_meta;
    logic fab_reset_n;

    // initialization
    logic       init_active;
    logic [5:0] init_address;
    logic       init_done;

    // port registers
    logic        credit_q;
    logic        b1_valid;
    logic [1:0]  b1_op;
    logic [4:0]  b1_bank;
    logic [16:0] b1_row;

    // open-row table
    logic        open_valid [32];
    logic [16:0] open_row [32];

    // ingress stages
    logic        s1_valid;
    logic [4:0]  s1_bank;
    logic [16:0] s1_row;
    logic [6:0]  s1_col;
    logic        s1_write;
    logic [9:0]  s1_tag;
    logic [5:0]  s1_partid;

    logic        s2_valid;
    logic [4:0]  s2_bank;
    logic [16:0] s2_row;
    logic [6:0]  s2_col;
    logic [9:0]  s2_tag;
    logic [5:0]  s2_partid;
    int          s2_index;

    logic        s3_valid;
    logic [4:0]  s3_bank;
    logic [16:0] s3_row;
    logic [6:0]  s3_col;
    logic [9:0]  s3_tag;
    logic [5:0]  s3_partid;
    int          s3_index;
    logic [25:0] s3_ft;
    logic [63:0] s3_ft_full;

    // partition state words and their read register
    logic [15:0] state_stride [64];
    logic [25:0] state_last [64];
    logic [15:0] state_stride_q;
    logic [25:0] state_last_q;

    // Finish times and vnow without the wrap, so that the stamp takes the true later of the last finish and
    // vnow. Their low 26 bits are the values above.
    logic [63:0] state_last_full [64];
    logic [63:0] state_last_full_q;
    logic [63:0] vnow_full;

    logic [7:0]  live [64];

    // window, reads at 0 to READ_ENTRIES-1 and writes above
    logic        slot_free [ENTRIES];
    logic        entry_valid [ENTRIES];
    logic [4:0]  entry_bank [ENTRIES];
    logic [16:0] entry_row [ENTRIES];
    logic [6:0]  entry_col [ENTRIES];
    logic [9:0]  entry_tag [ENTRIES];
    logic [5:0]  entry_partid [ENTRIES];
    logic [25:0] entry_ft [ENTRIES];
    logic        entry_behind [ENTRIES];
    logic [63:0] entry_behind_since [ENTRIES];
    logic [63:0] entry_sequence [ENTRIES];
    logic        entry_match_prev [ENTRIES];
    logic [63:0] insert_count;

    // pick register and egress
    logic        pick_valid;
    int          pick_index;
    logic        pick_write;
    logic [4:0]  pick_bank;
    logic [16:0] pick_row;
    logic [6:0]  pick_col;
    logic [9:0]  pick_tag;
    logic [5:0]  pick_partid;
    logic [25:0] pick_ft;
    logic        pick_behind;
    logic        pick_cancel;

    logic        egress_valid;
    logic        egress_write;
    logic [4:0]  egress_bank;
    logic [16:0] egress_row;
    logic [6:0]  egress_col;
    logic [9:0]  egress_tag;
    logic [5:0]  egress_partid;

    logic [3:0]  credits;
    logic [25:0] vnow;
    logic        drain_mode;
    logic        tie_turn;                  // 1: the write takes the next behind tie
    logic        release_read;              // gated reads eligible in this cycle
    logic        release_write;

    // accounting
    logic [15:0] period_count;
    logic [4:0]  period_log2;
    logic [16:0] window_count [64];
    logic [3:0]  status_cur [64];
    logic [3:0]  status_start [64];
    logic [6:0]  left_cur [64];
    logic [6:0]  left_start [64];
    logic [15:0] limit_min [64];
    logic [15:0] limit_max [64];
    logic        limit_hard [64];

    logic        acct_valid;
    logic        acct_write;
    logic [5:0]  acct_partid;
    logic        acct_cancel;
    logic [15:0] acct_min;
    logic [15:0] acct_max;
    logic        acct_hard;

    logic [43:0] monitor_rd [64];
    logic [43:0] monitor_wr [64];
    logic [43:0] capture [128];
    logic        copied [128];

    // k walk
    logic        walk_active;
    logic [5:0]  walk_address;
    logic        walk_update_valid;
    logic [5:0]  walk_update_address;
    logic [15:0] walk_min;
    logic [15:0] walk_max;
    logic        walk_hard;

    // software registers in flops
    logic [6:0]  drain_high;
    logic [6:0]  drain_low;
    logic [7:0]  entry_cap [64];
    logic [11:0] mbwu_hi;

    // controller side of the crossing
    logic        req_sync_1;
    logic        req_sync_2;
    logic        access_armed;
    logic [2:0]  access_step;
    logic [4:0]  access_kind;
    logic [5:0]  access_part;
    logic        access_write;
    logic [31:0] access_wdata;
    logic        access_error;
    logic        access_refused;
    logic        sw_suppress;
    logic [15:0] sw_stride_q;
    logic [15:0] sw_min_q;
    logic [15:0] sw_max_q;
    logic        sw_hard_q;
    logic [43:0] sw_monitor_q;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
    logic        xfer_error;

    // fabric side of the crossing
    logic        ack_sync_1;
    logic        ack_sync_2;
    logic        ready_sync_1;
    logic        ready_sync_2;
    logic [2:0]  fab_state;
    logic        hreadyout_q;
    logic        ready_q;
    int          fab_wait_count;
    logic [11:0] phase_addr;
    logic        phase_write;

    // held bus of the crossing, loaded at the edge that raises the request
    logic [11:0] fab_addr;
    logic        fab_write;
    logic [31:0] fab_wdata;
    logic        xfer_req;

    wire ctrl_ready = init_done;

    // HREADYOUT is high and HRESP OKAY in every cycle of a fabric reset, from the cycle that ends with
    // the reset edge.
    logic hresp_q;
    assign ahb_hreadyout = hreadyout_q || !fab_reset_n;
    assign ahb_hresp = hresp_q && fab_reset_n;
    assign mesh_req_ready = ready_q && ctrl_reset_n;

    // a is later than b, modulo 2^26
    function automatic logic later(input logic [25:0] a, input logic [25:0] b);
        logic [25:0] difference;
        difference = a - b;
        return (difference != 26'd0) && !difference[25];
    endfunction

    // ft is at or behind now, modulo 2^26
    function automatic logic reached(input logic [25:0] ft, input logic [25:0] now);
        logic [25:0] difference;
        difference = now - ft;
        return !difference[25];
    endfunction

    // {one_left, gated, demoted, below_min}
    function automatic logic [3:0] status_of(input logic [16:0] count, input logic [15:0] min,
                                             input logic [15:0] max, input logic hardlim,
                                             input logic [4:0] log2);
        logic [17:0] min_budget;
        logic [17:0] max_budget;
        logic [17:0] used;
        logic        over;
        min_budget = {2'b00, min} >> (5'd16 - log2);
        max_budget = {2'b00, max} >> (5'd16 - log2);
        used = {1'b0, count};
        over = used >= max_budget;
        return {hardlim && (used + 18'd1 == max_budget), over && hardlim, over && !hardlim, used < min_budget};
    endfunction

    // issues left under a hard maximum, saturated at 127, and 127 without one
    function automatic logic [6:0] left_of(input logic [16:0] count, input logic [15:0] max,
                                           input logic hardlim, input logic [4:0] log2);
        logic [17:0] max_budget;
        logic [17:0] used;
        max_budget = {2'b00, max} >> (5'd16 - log2);
        used = {1'b0, count};
        if (!hardlim)
            return 7'd127;
        if (used >= max_budget)
            return 7'd0;
        if (max_budget - used >= 18'd127)
            return 7'd127;
        return 7'(max_budget - used);
    endfunction

    function automatic logic [2:0] level_of(input logic [3:0] status, input logic hit);
        if (status[1])
            return hit ? 3'd1 : 3'd0;
        if (status[0])
            return hit ? 3'd5 : 3'd4;
        return hit ? 3'd3 : 3'd2;
    endfunction

    function automatic logic [4:0] decode(input logic [11:0] addr);
        if (addr[1:0] != 2'b00)
            return REG_NONE;
        case (addr[11:8])
            4'h0: begin
                case (addr[7:0])
                    8'h00: return REG_IDR;
                    8'h04: return REG_MON_IDR;
                    8'h08: return REG_ACCT;
                    8'h0C: return REG_DRAIN;
                    8'h10: return REG_CAPTURE;
                    8'h14: return REG_HI;
                    8'h18: return REG_STATUS;
                    default: return REG_NONE;
                endcase
            end
            4'h1: return REG_PROP;
            4'h2: return REG_MIN;
            4'h3: return REG_MAX;
            4'h4: return REG_CAP;
            4'h5: return REG_MBWU_RD;
            4'h6: return REG_MBWU_WR;
            4'h7: return REG_CAPT_RD;
            4'h8: return REG_CAPT_WR;
            default: return REG_NONE;
        endcase
    endfunction

    function automatic logic read_only(input logic [4:0] kind);
        return kind == REG_IDR || kind == REG_MON_IDR || kind == REG_HI || kind == REG_STATUS
            || kind == REG_MBWU_RD || kind == REG_MBWU_WR || kind == REG_CAPT_RD || kind == REG_CAPT_WR;
    endfunction

    function automatic logic entry_hit(input int index);
        return open_valid[entry_bank[index]] && open_row[entry_bank[index]] == entry_row[index];
    endfunction

    // A release lifts the gate of the partition's status but not the one-left gate, which still
    // holds the partition to its maximum after a limit write has raised it.
    function automatic logic eligible(input int index);
        logic gated;
        logic released;
        released = (index < READ_ENTRIES) ? release_read : release_write;
        gated = (status_cur[entry_partid[index]][2] && !released)
              || (status_cur[entry_partid[index]][3] && entry_match_prev[index]);
        return entry_valid[index] && !gated
            && !(pick_valid && entry_bank[index] == pick_bank)
            && !(pick_valid && entry_partid[index] == pick_partid)
            && credits != 4'd0 && !sw_suppress;
    endfunction

    // The order between two entries is the one set when the newer was inserted. A behind flag
    // counts only if it was already set then, so the comparison is made against its set time.
    function automatic logic ahead_at_insert(input int older, input int newer);
        logic [25:0] difference;
        difference = entry_ft[newer] - entry_ft[older];
        return (entry_behind[older] && entry_behind_since[older] <= entry_sequence[newer])
            || !difference[25];
    endfunction

    function automatic logic precedes(input int first, input int second);
        if (entry_sequence[first] < entry_sequence[second])
            return ahead_at_insert(first, second);
        return !ahead_at_insert(second, first);
    endfunction

    // reset synchronizers
    always @(posedge ctrl_clk) begin
        ctrl_reset_meta <= ctrl_rst_n;
        ctrl_reset_n <= ctrl_reset_meta;
    end

    always @(posedge fab_clk) begin
        fab_reset_meta <= fab_rst_n;
        fab_reset_n <= fab_reset_meta;
    end

    // crossing synchronizers
    always @(posedge ctrl_clk) begin
        req_sync_1 <= xfer_req;
        req_sync_2 <= req_sync_1;
    end

    always @(posedge fab_clk) begin
        ack_sync_1 <= xfer_ack;
        ack_sync_2 <= ack_sync_1;
        ready_sync_1 <= ctrl_ready;
        ready_sync_2 <= ready_sync_1;
    end

    // controller
    always @(posedge ctrl_clk) begin : controller
        int          i;
        int          read_winner;
        int          write_winner;
        int          winner;
        int          alloc_index;
        int          free_read;
        int          free_write;
        logic        pressure;
        logic        read_open;
        logic        write_open;
        logic        read_arriving;
        logic        write_arriving;
        int          valid_read;
        int          valid_write;
        logic        read_found;
        logic        write_found;
        logic [2:0]  read_level;
        logic [2:0]  write_level;
        logic        read_behind;
        logic        write_behind;
        logic        behind_tie;
        logic        take_write;
        logic [2:0]  level;
        logic        pick_now;
        logic        boundary;
        logic [16:0] period_mask;
        logic        period_reset;
        logic        busy;
        logic [4:0]  kind;
        logic        access_start;
        logic        start_error;
        logic        k_accept;
        logic        sw_block;
        logic        limit_broadcast;
        logic [63:0] last;
        logic [63:0] base;
        logic [63:0] stamp;
        logic [25:0] vnow_step;
        logic [63:0] insert_count_next;
        logic [6:0]  capture_address;
        logic [31:0] read_value;
        logic [8:0]  pending;

        if (!ctrl_reset_n) begin
            init_active <= 1'b1;
            init_address <= 6'd0;
            init_done <= 1'b0;
            credit_q <= 1'b0;
            b1_valid <= 1'b0;
            b1_op <= 2'b00;
            b1_bank <= 5'd0;
            b1_row <= 17'd0;
            for (i = 0; i < 32; i++) begin
                open_valid[i] <= 1'b0;
                open_row[i] <= 17'd0;
            end
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            for (i = 0; i < 64; i++) begin
                live[i] <= 8'd0;
                window_count[i] <= 17'd0;
                status_cur[i] <= 4'd0;
                status_start[i] <= 4'd0;
                left_cur[i] <= 7'd127;
                left_start[i] <= 7'd127;
                entry_cap[i] <= 8'(WRITE_ENTRIES / 2);
            end
            for (i = 0; i < ENTRIES; i++) begin
                slot_free[i] <= 1'b1;
                entry_valid[i] <= 1'b0;
            end
            for (i = 0; i < 128; i++)
                copied[i] <= 1'b0;
            insert_count <= 64'd0;
            pick_valid <= 1'b0;
            pick_cancel <= 1'b0;
            egress_valid <= 1'b0;
            ready_q <= 1'b0;
            mesh_req_throttle <= 64'd0;
            seq_issue_valid <= 1'b0;
            seq_issue_bank <= 5'd0;
            seq_issue_row <= 17'd0;
            seq_issue_col <= 7'd0;
            seq_issue_write <= 1'b0;
            seq_issue_tag <= 10'd0;
            seq_issue_partid <= 6'd0;
            credits <= 4'(ISSUE_CREDITS);
            vnow <= 26'd0;
            vnow_full <= 64'd0;
            drain_mode <= 1'b0;
            tie_turn <= 1'b0;
            release_read <= 1'b0;
            release_write <= 1'b0;
            period_count <= 16'd0;
            period_log2 <= 5'd16;
            acct_valid <= 1'b0;
            acct_cancel <= 1'b0;
            walk_active <= 1'b0;
            walk_address <= 6'd0;
            walk_update_valid <= 1'b0;
            drain_high <= 7'(WRITE_ENTRIES * 3 / 4);
            drain_low <= 7'(WRITE_ENTRIES / 4);
            mbwu_hi <= 12'd0;
            access_armed <= 1'b0;
            access_step <= STEP_IDLE;
            access_refused <= 1'b0;
            sw_suppress <= 1'b0;
            // an acknowledge already given, and its response, stay until the request falls
            xfer_ack <= xfer_ack && req_sync_2;
        end else begin
            // period boundary
            period_mask = (17'd1 << period_log2) - 17'd1;
            boundary = (period_count & period_mask[15:0]) == period_mask[15:0];

            // occupancy
            busy = s1_valid || s2_valid || s3_valid;
            free_read = 0;
            free_write = 0;
            valid_read = 0;
            valid_write = 0;
            for (i = 0; i < ENTRIES; i++) begin
                if (entry_valid[i])
                    busy = 1'b1;
                if (i < READ_ENTRIES) begin
                    free_read += int'(slot_free[i]);
                    valid_read += int'(entry_valid[i]);
                end else begin
                    free_write += int'(slot_free[i]);
                    valid_write += int'(entry_valid[i]);
                end
            end
            // fewer than a quarter of a direction's slots free: demoted partitions are throttled
            pressure = free_read < READ_ENTRIES / 4 || free_write < WRITE_ENTRIES / 4;

            // register access decode
            kind = decode(fab_addr);
            access_start = access_step == STEP_IDLE && req_sync_2 && access_armed;
            start_error = kind == REG_NONE || (fab_write && read_only(kind))
                       || (fab_write && kind == REG_ACCT && (fab_wdata[4:0] < 5'd10 || fab_wdata[4:0] > 5'd16));
            k_accept = access_step == STEP_2 && access_kind == REG_ACCT && access_write && !access_error && !busy;
            period_reset = boundary || k_accept;
            sw_block = (access_start && !start_error && (kind == REG_PROP || kind == REG_ACCT))
                    || (access_step == STEP_1 && !access_error && (access_kind == REG_PROP || access_kind == REG_ACCT))
                    || k_accept || access_step == STEP_WALK || access_step == STEP_WALK_END;
            limit_broadcast = access_step == STEP_3 && (access_kind == REG_MIN || access_kind == REG_MAX)
                           && access_write && !access_error;

            // read and write winners, each in its own order
            read_found = 1'b0;
            read_winner = 0;
            read_level = 3'd0;
            for (i = 0; i < READ_ENTRIES; i++) begin
                if (eligible(i)) begin
                    level = level_of(status_cur[entry_partid[i]], entry_hit(i));
                    if (!read_found || level > read_level || (level == read_level && precedes(i, read_winner))) begin
                        read_found = 1'b1;
                        read_winner = i;
                        read_level = level;
                    end
                end
            end
            write_found = 1'b0;
            write_winner = READ_ENTRIES;
            write_level = 3'd0;
            for (i = READ_ENTRIES; i < ENTRIES; i++) begin
                if (eligible(i)) begin
                    level = level_of(status_cur[entry_partid[i]], entry_hit(i));
                    if (!write_found || level > write_level || (level == write_level && precedes(i, write_winner))) begin
                        write_found = 1'b1;
                        write_winner = i;
                        write_level = level;
                    end
                end
            end

            // half a step of rank for a behind entry at the side's own top level
            read_behind = 1'b0;
            write_behind = 1'b0;
            for (i = 0; i < ENTRIES; i++) begin
                if (eligible(i) && entry_behind[i]) begin
                    level = level_of(status_cur[entry_partid[i]], entry_hit(i));
                    if (i < READ_ENTRIES && read_found && level == read_level)
                        read_behind = 1'b1;
                    if (i >= READ_ENTRIES && write_found && level == write_level)
                        write_behind = 1'b1;
                end
            end

            // rank compare
            behind_tie = read_found && write_found && read_level == write_level
                      && read_behind && write_behind;
            if (!write_found)
                take_write = 1'b0;
            else if (!read_found)
                take_write = 1'b1;
            else if (write_level != read_level)
                take_write = write_level > read_level;
            else if (behind_tie)
                take_write = tie_turn;
            else if (read_behind != write_behind)
                take_write = write_behind;
            else
                take_write = drain_mode;
            pick_now = read_found || write_found;
            winner = take_write ? write_winner : read_winner;

            // slot for the request in S1
            alloc_index = 0;
            if (s1_valid) begin
                if (s1_write) begin
                    for (i = ENTRIES - 1; i >= READ_ENTRIES; i--)
                        if (slot_free[i])
                            alloc_index = i;
                end else begin
                    for (i = READ_ENTRIES - 1; i >= 0; i--)
                        if (slot_free[i])
                            alloc_index = i;
                end
                if (s1_write)
                    free_write -= 1;
                else
                    free_read -= 1;
            end
            if (pick_valid) begin
                if (pick_write)
                    free_write += 1;
                else
                    free_read += 1;
            end

            // finish-time stamp in S2
            last = (s3_valid && s3_partid == s2_partid) ? s3_ft_full : state_last_full_q;
            base = (live[s2_partid] != 8'd0 && last > vnow_full) ? last : vnow_full;
            stamp = base + 64'(state_stride_q) + 64'd1;

            insert_count_next = insert_count + {63'd0, s3_valid};

            // initialization walk
            if (init_active) begin
                state_stride[init_address] <= 16'h00FF;
                state_last[init_address] <= 26'd0;
                state_last_full[init_address] <= 64'd0;
                limit_min[init_address] <= 16'h0000;
                limit_max[init_address] <= 16'hFFFF;
                limit_hard[init_address] <= 1'b0;
                monitor_rd[init_address] <= 44'd0;
                monitor_wr[init_address] <= 44'd0;
                init_address <= init_address + 6'd1;
                if (init_address == 6'd63) begin
                    init_active <= 1'b0;
                    init_done <= 1'b1;
                end
            end

            // port registers
            credit_q <= seq_issue_credit;
            b1_valid <= seq_bcast_valid;
            b1_op <= seq_bcast_op;
            b1_bank <= seq_bcast_bank;
            b1_row <= seq_bcast_row;

            // open rows
            if (b1_valid) begin
                case (b1_op)
                    2'b01: begin
                        open_valid[b1_bank] <= 1'b1;
                        open_row[b1_bank] <= b1_row;
                    end
                    2'b10: open_valid[b1_bank] <= 1'b0;
                    2'b11: begin
                        for (i = 0; i < 32; i++)
                            open_valid[i] <= 1'b0;
                    end
                    default: ;
                endcase
            end

            // ingress
            ready_q <= init_done && !sw_block && free_read >= 2 && free_write >= 2;

            // release of gated requests
            // A direction that is short of slots and holds only gated entries opens them for the next cycle,
            // never in two cycles running, so that the mesh port cannot stay shut.
            read_open = 1'b0;
            write_open = 1'b0;
            for (i = 0; i < ENTRIES; i++) begin
                if (entry_valid[i] && !status_cur[entry_partid[i]][2]) begin
                    if (i < READ_ENTRIES)
                        read_open = 1'b1;
                    else
                        write_open = 1'b1;
                end
            end
            read_arriving = (s1_valid && !s1_write) || (s2_valid && s2_index < READ_ENTRIES)
                         || (s3_valid && s3_index < READ_ENTRIES) || (mesh_req_valid && mesh_req_ready && !mesh_req_write);
            write_arriving = (s1_valid && s1_write) || (s2_valid && s2_index >= READ_ENTRIES)
                          || (s3_valid && s3_index >= READ_ENTRIES) || (mesh_req_valid && mesh_req_ready && mesh_req_write);
            release_read <= !release_read && free_read < 2 && !read_open && !read_arriving;
            release_write <= !release_write && free_write < 2 && !write_open && !write_arriving;

            s1_valid <= mesh_req_valid && mesh_req_ready;
            s1_bank <= mesh_req_bank;
            s1_row <= mesh_req_row;
            s1_col <= mesh_req_col;
            s1_write <= mesh_req_write;
            s1_tag <= mesh_req_tag;
            s1_partid <= mesh_req_partid;

            s2_valid <= s1_valid;
            s2_bank <= s1_bank;
            s2_row <= s1_row;
            s2_col <= s1_col;
            s2_tag <= s1_tag;
            s2_partid <= s1_partid;
            s2_index <= alloc_index;
            if (s1_valid) begin
                slot_free[alloc_index] <= 1'b0;
                state_stride_q <= state_stride[s1_partid];
                state_last_q <= state_last[s1_partid];
                state_last_full_q <= state_last_full[s1_partid];
            end

            s3_valid <= s2_valid;
            s3_bank <= s2_bank;
            s3_row <= s2_row;
            s3_col <= s2_col;
            s3_tag <= s2_tag;
            s3_partid <= s2_partid;
            s3_index <= s2_index;
            s3_ft <= stamp[25:0];
            s3_ft_full <= stamp;
            if (s2_valid) begin
                state_last[s2_partid] <= stamp[25:0];
                state_last_full[s2_partid] <= stamp;
            end

            // live counts
            if (s2_valid && !(pick_valid && pick_partid == s2_partid))
                live[s2_partid] <= live[s2_partid] + 8'd1;
            if (pick_valid && !(s2_valid && pick_partid == s2_partid))
                live[pick_partid] <= live[pick_partid] - 8'd1;

            // throttle
            for (i = 0; i < 64; i++) begin
                pending = {1'b0, live[i]}
                        + 9'(s1_valid && s1_partid == 6'(i))
                        + 9'(s2_valid && s2_partid == 6'(i))
                        + 9'(mesh_req_valid && mesh_req_ready && mesh_req_partid == 6'(i))
                        + 9'(acct_valid && !acct_cancel && acct_partid == 6'(i));
                mesh_req_throttle[i] <= status_cur[i][2] || (pressure && status_cur[i][1]) || live[i] >= entry_cap[i] || pending >= {2'b00, left_cur[i]};
            end

            // window entries
            for (i = 0; i < ENTRIES; i++) begin
                entry_match_prev[i] <= !period_reset && pick_valid && entry_partid[i] == pick_partid;
                if (entry_valid[i] && !entry_behind[i] && reached(entry_ft[i], vnow)) begin
                    entry_behind[i] <= 1'b1;
                    entry_behind_since[i] <= insert_count_next;
                end
            end
            if (pick_now)
                entry_valid[winner] <= 1'b0;
            if (s3_valid) begin
                entry_valid[s3_index] <= 1'b1;
                entry_bank[s3_index] <= s3_bank;
                entry_row[s3_index] <= s3_row;
                entry_col[s3_index] <= s3_col;
                entry_tag[s3_index] <= s3_tag;
                entry_partid[s3_index] <= s3_partid;
                entry_ft[s3_index] <= s3_ft;
                entry_behind[s3_index] <= 1'b0;
                entry_sequence[s3_index] <= insert_count;
                entry_match_prev[s3_index] <= !period_reset && pick_valid && s3_partid == pick_partid;
            end
            insert_count <= insert_count_next;

            if (behind_tie)
                tie_turn <= !tie_turn;

            if (valid_write >= int'(drain_high))
                drain_mode <= 1'b1;
            else if (valid_write <= int'(drain_low))
                drain_mode <= 1'b0;

            // pick register
            pick_valid <= pick_now;
            pick_cancel <= period_reset;
            if (pick_now) begin
                pick_index <= winner;
                pick_write <= winner >= READ_ENTRIES;
                pick_bank <= entry_bank[winner];
                pick_row <= entry_row[winner];
                pick_col <= entry_col[winner];
                pick_tag <= entry_tag[winner];
                pick_partid <= entry_partid[winner];
                pick_ft <= entry_ft[winner];
                pick_behind <= entry_behind[winner];
            end

            credits <= credits - {3'd0, pick_now} + {3'd0, credit_q};

            // egress
            if (pick_valid) begin
                slot_free[pick_index] <= 1'b1;
                if (!pick_behind && later(pick_ft, vnow)) begin
                    vnow <= pick_ft;
                    vnow_step = pick_ft - vnow;
                    vnow_full <= vnow_full + 64'(vnow_step);
                end
            end
            egress_valid <= pick_valid;
            egress_write <= pick_write;
            egress_bank <= pick_bank;
            egress_row <= pick_row;
            egress_col <= pick_col;
            egress_tag <= pick_tag;
            egress_partid <= pick_partid;

            seq_issue_valid <= egress_valid;
            if (egress_valid) begin
                seq_issue_bank <= egress_bank;
                seq_issue_row <= egress_row;
                seq_issue_col <= egress_col;
                seq_issue_write <= egress_write;
                seq_issue_tag <= egress_tag;
                seq_issue_partid <= egress_partid;
            end

            // accounting, first stage
            if (period_reset) begin
                for (i = 0; i < 64; i++)
                    window_count[i] <= 17'd0;
            end else if (pick_valid && !pick_cancel) begin
                window_count[pick_partid] <= window_count[pick_partid] + 17'd1;
            end
            acct_valid <= pick_valid;
            acct_write <= pick_write;
            acct_partid <= pick_partid;
            acct_cancel <= pick_cancel || period_reset;
            if (pick_valid) begin
                acct_min <= limit_min[pick_partid];
                acct_max <= limit_max[pick_partid];
                acct_hard <= limit_hard[pick_partid];
            end

            // accounting, second stage
            if (period_reset) begin
                for (i = 0; i < 64; i++) begin
                    status_cur[i] <= status_start[i];
                    left_cur[i] <= left_start[i];
                end
            end else if (acct_valid && !acct_cancel) begin
                status_cur[acct_partid] <= status_of(window_count[acct_partid], acct_min, acct_max, acct_hard, period_log2);
                left_cur[acct_partid] <= left_of(window_count[acct_partid], acct_max, acct_hard, period_log2);
            end
            if (acct_valid) begin
                capture_address = {acct_write, acct_partid};
                if (acct_write)
                    monitor_wr[acct_partid] <= monitor_wr[acct_partid] + 44'd1;
                else
                    monitor_rd[acct_partid] <= monitor_rd[acct_partid] + 44'd1;
                if (!copied[capture_address]) begin
                    capture[capture_address] <= acct_write ? monitor_wr[acct_partid] : monitor_rd[acct_partid];
                    copied[capture_address] <= 1'b1;
                end
            end

            if (period_reset)
                period_count <= 16'd0;
            else if (init_active || (WALK_HOLDS_PERIOD && walk_active))
                period_count <= 16'd0;
            else
                period_count <= period_count + 16'd1;

            // limit write broadcast
            if (limit_broadcast) begin
                status_start[access_part] <= status_of(17'd0, limit_min[access_part], limit_max[access_part],
                                                       limit_hard[access_part], period_log2);
                left_start[access_part] <= left_of(17'd0, limit_max[access_part], limit_hard[access_part], period_log2);
                if (period_reset) begin
                    status_cur[access_part] <= status_of(17'd0, limit_min[access_part], limit_max[access_part],
                                                         limit_hard[access_part], period_log2);
                    left_cur[access_part] <= left_of(17'd0, limit_max[access_part], limit_hard[access_part],
                                                     period_log2);
                end else begin
                    status_cur[access_part] <= status_of(window_count[access_part], limit_min[access_part],
                                                         limit_max[access_part], limit_hard[access_part], period_log2);
                    left_cur[access_part] <= left_of(window_count[access_part], limit_max[access_part],
                                                     limit_hard[access_part], period_log2);
                end
            end

            // k walk, one partition per cycle from the limits word read the cycle before
            if (walk_active) begin
                walk_min <= limit_min[walk_address];
                walk_max <= limit_max[walk_address];
                walk_hard <= limit_hard[walk_address];
                walk_update_address <= walk_address;
                walk_address <= walk_address + 6'd1;
                if (walk_address == 6'd63)
                    walk_active <= 1'b0;
            end
            walk_update_valid <= walk_active;
            if (walk_update_valid) begin
                status_cur[walk_update_address] <= status_of(17'd0, walk_min, walk_max, walk_hard, period_log2);
                status_start[walk_update_address] <= status_of(17'd0, walk_min, walk_max, walk_hard, period_log2);
                left_cur[walk_update_address] <= left_of(17'd0, walk_max, walk_hard, period_log2);
                left_start[walk_update_address] <= left_of(17'd0, walk_max, walk_hard, period_log2);
            end

            // register access
            if (!req_sync_2)
                access_armed <= 1'b1;
            // an acknowledge kept through a controller reset falls with the request
            if (access_step == STEP_IDLE && !req_sync_2)
                xfer_ack <= 1'b0;
            // An access refused at decode has no side effect, so it neither holds ready nor suppresses a pick
            sw_suppress <= access_start && !start_error
                        && (kind == REG_MIN || kind == REG_MAX || kind == REG_MBWU_RD || kind == REG_MBWU_WR
                            || kind == REG_CAPT_RD || kind == REG_CAPT_WR || (kind == REG_CAPTURE && fab_write));

            case (access_step)
                STEP_IDLE: begin
                    if (access_start) begin
                        access_kind <= kind;
                        access_part <= fab_addr[7:2];
                        access_write <= fab_write;
                        access_wdata <= fab_wdata;
                        access_error <= start_error;
                        access_refused <= 1'b0;
                        access_step <= STEP_1;
                    end
                end

                STEP_1: access_step <= STEP_2;

                STEP_2: begin
                    capture_address = {access_kind == REG_CAPT_WR, access_part};
                    sw_stride_q <= state_stride[access_part];
                    sw_min_q <= limit_min[access_part];
                    sw_max_q <= limit_max[access_part];
                    sw_hard_q <= limit_hard[access_part];
                    case (access_kind)
                        REG_MBWU_RD: sw_monitor_q <= monitor_rd[access_part];
                        REG_MBWU_WR: sw_monitor_q <= monitor_wr[access_part];
                        REG_CAPT_RD: sw_monitor_q <= copied[capture_address] ? capture[capture_address] : monitor_rd[access_part];
                        REG_CAPT_WR: sw_monitor_q <= copied[capture_address] ? capture[capture_address] : monitor_wr[access_part];
                        default: ;
                    endcase
                    if (access_write && !access_error) begin
                        case (access_kind)
                            REG_MIN: limit_min[access_part] <= access_wdata[15:0];
                            REG_MAX: begin
                                limit_max[access_part] <= access_wdata[15:0];
                                limit_hard[access_part] <= access_wdata[31];
                            end
                            REG_CAPTURE: begin
                                for (i = 0; i < 128; i++)
                                    copied[i] <= 1'b0;
                            end
                            REG_ACCT: begin
                                if (busy)
                                    access_refused <= 1'b1;
                                else
                                    period_log2 <= access_wdata[4:0];
                            end
                            REG_DRAIN: begin
                                drain_high <= access_wdata[6:0];
                                drain_low <= access_wdata[14:8];
                            end
                            REG_CAP: entry_cap[access_part] <= (access_wdata[7:0] > 8'(WRITE_ENTRIES / 2)) ? 8'(WRITE_ENTRIES / 2) : access_wdata[7:0];
                            default: ;
                        endcase
                    end
                    if (k_accept) begin
                        walk_active <= 1'b1;
                        walk_address <= 6'd0;
                        access_step <= STEP_WALK;
                    end else begin
                        access_step <= STEP_3;
                    end
                end

                STEP_3: begin
                    if (access_write && !access_error && access_kind == REG_PROP)
                        state_stride[access_part] <= access_wdata[15:0];
                    case (access_kind)
                        REG_IDR:      read_value = MBW_IDR_VALUE;
                        REG_MON_IDR:  read_value = MBWUMON_IDR_VALUE;
                        REG_ACCT:     read_value = {27'd0, period_log2};
                        REG_DRAIN:    read_value = {17'd0, drain_low, 1'b0, drain_high};
                        REG_HI:       read_value = {20'd0, mbwu_hi};
                        REG_STATUS:   read_value = {14'd0, s1_valid || s2_valid || s3_valid, drain_mode,
                                                    1'b0, 7'(valid_write), 1'b0, 7'(valid_read)};
                        REG_PROP:     read_value = {16'd0, sw_stride_q};
                        REG_MIN:      read_value = {16'd0, sw_min_q};
                        REG_MAX:      read_value = {sw_hard_q, 15'd0, sw_max_q};
                        REG_CAP:      read_value = {24'd0, entry_cap[access_part]};
                        REG_MBWU_RD, REG_MBWU_WR, REG_CAPT_RD, REG_CAPT_WR:
                                      read_value = sw_monitor_q[31:0];
                        default:      read_value = 32'd0;
                    endcase
                    if (access_write || access_error || access_refused)
                        read_value = 32'd0;
                    if (!access_write && !access_error && (access_kind == REG_MBWU_RD || access_kind == REG_MBWU_WR
                                                       || access_kind == REG_CAPT_RD || access_kind == REG_CAPT_WR))
                        mbwu_hi <= sw_monitor_q[43:32];
                    xfer_rdata <= read_value;
                    xfer_error <= access_error || access_refused;
                    xfer_ack <= 1'b1;
                    access_step <= STEP_ACK;
                end

                STEP_WALK: begin
                    if (walk_update_valid && walk_update_address == 6'd63)
                        access_step <= STEP_WALK_END;
                end

                // One cycle after the last rewrite (a+68) ready is still held and the response is registered
                STEP_WALK_END: begin
                    xfer_rdata <= 32'd0;
                    xfer_error <= 1'b0;
                    xfer_ack <= 1'b1;
                    access_step <= STEP_ACK;
                end

                STEP_ACK: begin
                    if (!req_sync_2) begin
                        xfer_ack <= 1'b0;
                        access_step <= STEP_IDLE;
                    end
                end

                default: access_step <= STEP_IDLE;
            endcase
        end
    end

    // fabric side: AHB-Lite slave and the request half of the crossing
    // A fabric reset leaves a raised request and its bus alone. The request falls once the controller has
    // acknowledged it or has lost ready, and a new transfer waits in its data phase until then.
    always @(posedge fab_clk) begin : fabric
        logic take;
        logic refuse;
        logic handshake_over;
        logic abandoned;

        handshake_over = ack_sync_2 || !ready_sync_2;
        abandoned = xfer_req && fab_state != FAB_WAIT;

        if (!fab_reset_n) begin
            fab_state <= FAB_IDLE;
            fab_wait_count <= 0;
            if (handshake_over)
                xfer_req <= 1'b0;
            ahb_hrdata <= 32'd0;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else begin
            take = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
            refuse = !ready_sync_2 || ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || decode(ahb_haddr) == REG_NONE;

            case (fab_state)
                FAB_IDLE, FAB_ERROR2: begin
                    if (take) begin
                        phase_addr <= ahb_haddr;
                        phase_write <= ahb_hwrite;
                        fab_wait_count <= 1;
                        hreadyout_q <= 1'b0;
                        hresp_q <= refuse;
                        fab_state <= refuse ? FAB_ERROR1 : FAB_DATA;
                    end else begin
                        hreadyout_q <= 1'b1;
                        hresp_q <= 1'b0;
                        fab_state <= FAB_IDLE;
                    end
                end

                FAB_DATA: begin
                    if (!ready_sync_2) begin
                        hresp_q <= 1'b1;
                        fab_state <= FAB_ERROR1;
                    end else if (fab_wait_count < FAB_DATA_WAITS) begin
                        fab_wait_count <= fab_wait_count + 1;
                    end else if (ack_sync_2 || xfer_req) begin
                        fab_state <= FAB_HOLD;
                    end else begin
                        xfer_req <= 1'b1;
                        fab_addr <= phase_addr;
                        fab_write <= phase_write;
                        fab_wdata <= ahb_hwdata;
                        fab_state <= FAB_WAIT;
                    end
                end

                FAB_HOLD: begin
                    if (!ready_sync_2) begin
                        hresp_q <= 1'b1;
                        fab_state <= FAB_ERROR1;
                    end else if (!ack_sync_2 && !xfer_req) begin
                        xfer_req <= 1'b1;
                        fab_addr <= phase_addr;
                        fab_write <= phase_write;
                        fab_wdata <= ahb_hwdata;
                        fab_state <= FAB_WAIT;
                    end
                end

                FAB_WAIT: begin
                    if (ack_sync_2) begin
                        xfer_req <= 1'b0;
                        if (!xfer_error)
                            ahb_hrdata <= xfer_rdata;
                        if (xfer_error) begin
                            hresp_q <= 1'b1;
                            fab_state <= FAB_ERROR1;
                        end else begin
                            hreadyout_q <= 1'b1;
                            fab_state <= FAB_IDLE;
                        end
                    end else if (!ready_sync_2) begin
                        xfer_req <= 1'b0;
                        hresp_q <= 1'b1;
                        fab_state <= FAB_ERROR1;
                    end
                end

                FAB_ERROR1: begin
                    hreadyout_q <= 1'b1;
                    hresp_q <= 1'b1;
                    fab_state <= FAB_ERROR2;
                end

                default: fab_state <= FAB_IDLE;
            endcase

            if (abandoned && handshake_over)
                xfer_req <= 1'b0;
        end
    end

endmodule
