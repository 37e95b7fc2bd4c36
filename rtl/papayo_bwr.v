// Partition bandwidth regulator of one DDR5 channel
module papayo_bwr (
    input         ctrl_clk,
    input         ctrl_rst_n,
    input         fab_clk,
    input         fab_rst_n,

    input         mesh_req_valid,
    output        mesh_req_ready,
    input  [4:0]  mesh_req_bank,
    input  [16:0] mesh_req_row,
    input  [6:0]  mesh_req_col,
    input         mesh_req_write,
    input  [9:0]  mesh_req_tag,
    input  [5:0]  mesh_req_partid,
    output [63:0] mesh_req_throttle,

    output        seq_issue_valid,
    output [4:0]  seq_issue_bank,
    output [16:0] seq_issue_row,
    output [6:0]  seq_issue_col,
    output        seq_issue_write,
    output [9:0]  seq_issue_tag,
    output [5:0]  seq_issue_partid,
    input         seq_issue_credit,
    input         seq_bcast_valid,
    input  [1:0]  seq_bcast_op,
    input  [4:0]  seq_bcast_bank,
    input  [16:0] seq_bcast_row,

    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp,

    input         scan_en,
    // The scan chains are stitched into the netlist after synthesis, so scan_in has no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [16:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [16:0] scan_out
);

    localparam READ_ENTRIES  = 64;
    localparam WRITE_ENTRIES = 32;
    localparam ISSUE_CREDITS = 8;
    localparam READ_PAIRS    = READ_ENTRIES * (READ_ENTRIES - 1) / 2;
    localparam WRITE_PAIRS   = WRITE_ENTRIES * (WRITE_ENTRIES - 1) / 2;

    assign scan_out = 17'd0;

    // resets
    wire ctrl_reset_n;
    wire fab_reset_n;

    bwr_reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_raw (ctrl_rst_n),
        .rst_n     (ctrl_reset_n)
    );

    bwr_reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_n_raw (fab_rst_n),
        .rst_n     (fab_reset_n)
    );

    // pick register
    wire        pick_valid;
    wire        pick_write;
    wire [5:0]  pick_slot;
    // The pick register bank is read only inside the selector.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  pick_bank;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  pick_partid;
    wire [25:0] pick_ft;
    wire        pick_behind;
    wire [25:0] vnow;

    // window insert and broadcasts
    wire        ins_valid;
    wire        ins_write;
    wire [5:0]  ins_slot;
    wire [4:0]  ins_bank;
    wire [5:0]  ins_partid;
    wire [16:0] ins_row;
    wire [25:0] ins_ft;
    wire        ins_hit;
    wire [3:0]  ins_cur;
    wire [3:0]  ins_start;
    wire        b1_valid;
    wire [1:0]  b1_op;
    wire [4:0]  b1_bank;
    wire [16:0] b1_row;

    // accounting
    wire         acct_bcast_valid;
    wire [5:0]   acct_bcast_partid;
    wire         acct_bcast_counted;
    wire [3:0]   acct_bcast_cur;
    wire         acct_bcast_start_valid;
    wire [3:0]   acct_bcast_start;
    wire         acct_boundary;
    wire [255:0] acct_cur_flat;
    wire [255:0] acct_start_flat;
    wire [447:0] acct_left_flat;
    wire         acct_init_active;
    wire [5:0]   acct_init_addr;
    wire         ctrl_ready;
    wire [43:0]  acct_read_data;
    wire         acct_walk_active;

    // register side
    wire [4:0]   period_log2;
    wire         reg_period_write;
    wire [5:0]   reg_addr;
    wire         reg_limit_read;
    wire         reg_limit_write;
    wire         reg_limit_max;
    wire [15:0]  reg_limit_value;
    wire         reg_hardlim;
    wire         reg_monitor_read;
    wire         reg_capture_read;
    wire         reg_monitor_dir;
    wire         reg_capture_cmd;
    wire         sw_block;
    wire         sw_suppress;
    wire         ps_sw_read_en;
    wire [5:0]   ps_sw_read_addr;
    wire         ps_sw_write_en;
    wire [5:0]   ps_sw_write_addr;
    wire [15:0]  ps_sw_write_stride;
    wire [6:0]   drain_high;
    wire [6:0]   drain_low;
    wire [511:0] entry_cap_flat;
    wire         core_busy;
    wire         ingress_busy;
    wire         window_busy;
    wire         rd_open;
    wire         wr_open;
    wire         rd_release;
    wire         wr_release;
    wire [5:0]   query_partid;
    wire         query_ahead;
    wire [6:0]   read_entries;
    wire [6:0]   write_entries;
    wire         drain_mode;

    // register crossing
    wire         xfer_req;
    wire         xfer_write;
    wire [11:0]  xfer_addr;
    wire [31:0]  xfer_wdata;
    wire         xfer_ack;
    wire [31:0]  xfer_rdata;
    wire         xfer_error;

    // partition state macro
    wire        state_read_en;
    wire [5:0]  state_read_addr;
    wire [63:0] state_read_data;
    wire        state_write_en;
    wire [5:0]  state_write_addr;
    wire [63:0] state_write_data;
    wire [63:0] state_write_mask;

    // descriptor macros
    wire [3:0]  desc_write_en;
    wire [4:0]  desc_write_addr;
    wire [45:0] desc_write_data;
    wire [3:0]  desc_read_en;
    wire [4:0]  desc_read_addr;
    wire [45:0] desc_read_data_rd0;
    wire [45:0] desc_read_data_rd1;
    wire [45:0] desc_read_data_wr0;
    wire [45:0] desc_read_data_wr1;

    // window to selector
    wire [READ_ENTRIES-1:0]     rd_valid;
    wire [5*READ_ENTRIES-1:0]   rd_bank;
    wire [6*READ_ENTRIES-1:0]   rd_partid;
    wire [26*READ_ENTRIES-1:0]  rd_ft;
    wire [READ_ENTRIES-1:0]     rd_behind;
    wire [READ_ENTRIES-1:0]     rd_hit;
    wire [4*READ_ENTRIES-1:0]   rd_cur;
    wire [READ_ENTRIES-1:0]     rd_match_prev;
    wire [READ_PAIRS-1:0]       rd_order;
    wire [WRITE_ENTRIES-1:0]    wr_valid;
    wire [5*WRITE_ENTRIES-1:0]  wr_bank;
    wire [6*WRITE_ENTRIES-1:0]  wr_partid;
    wire [26*WRITE_ENTRIES-1:0] wr_ft;
    wire [WRITE_ENTRIES-1:0]    wr_behind;
    wire [WRITE_ENTRIES-1:0]    wr_hit;
    wire [4*WRITE_ENTRIES-1:0]  wr_cur;
    wire [WRITE_ENTRIES-1:0]    wr_match_prev;
    wire [WRITE_PAIRS-1:0]      wr_order;

    // selector to window
    wire                        take_read;
    wire                        take_write;
    wire [READ_ENTRIES-1:0]     rd_taken;
    wire [WRITE_ENTRIES-1:0]    wr_taken;
    wire [READ_ENTRIES-1:0]     rd_part_match;
    wire [WRITE_ENTRIES-1:0]    wr_part_match;

    // ingress
    bwr_ingress #(
        .READ_ENTRIES  (READ_ENTRIES),
        .WRITE_ENTRIES (WRITE_ENTRIES)
    ) u_ingress (
        .clk                    (ctrl_clk),
        .rst_n                  (ctrl_reset_n),
        .scan_en                (scan_en),
        .mesh_req_valid         (mesh_req_valid),
        .mesh_req_ready         (mesh_req_ready),
        .mesh_req_bank          (mesh_req_bank),
        .mesh_req_row           (mesh_req_row),
        .mesh_req_col           (mesh_req_col),
        .mesh_req_write         (mesh_req_write),
        .mesh_req_tag           (mesh_req_tag),
        .mesh_req_partid        (mesh_req_partid),
        .mesh_req_throttle      (mesh_req_throttle),
        .seq_bcast_valid        (seq_bcast_valid),
        .seq_bcast_op           (seq_bcast_op),
        .seq_bcast_bank         (seq_bcast_bank),
        .seq_bcast_row          (seq_bcast_row),
        .b1_valid               (b1_valid),
        .b1_op                  (b1_op),
        .b1_bank                (b1_bank),
        .b1_row                 (b1_row),
        .ins_valid              (ins_valid),
        .ins_write              (ins_write),
        .ins_slot               (ins_slot),
        .ins_bank               (ins_bank),
        .ins_partid             (ins_partid),
        .ins_row                (ins_row),
        .ins_ft                 (ins_ft),
        .ins_hit                (ins_hit),
        .ins_cur                (ins_cur),
        .ins_start              (ins_start),
        .pick_valid             (pick_valid),
        .pick_write             (pick_write),
        .pick_slot              (pick_slot),
        .pick_partid            (pick_partid),
        .vnow                   (vnow),
        .acct_bcast_valid       (acct_bcast_valid),
        .acct_bcast_partid      (acct_bcast_partid),
        .acct_bcast_counted     (acct_bcast_counted),
        .acct_bcast_cur         (acct_bcast_cur),
        .acct_bcast_start_valid (acct_bcast_start_valid),
        .acct_bcast_start       (acct_bcast_start),
        .acct_boundary          (acct_boundary),
        .acct_cur_flat          (acct_cur_flat),
        .acct_start_flat        (acct_start_flat),
        .acct_left_flat         (acct_left_flat),
        .acct_init_active       (acct_init_active),
        .acct_init_addr         (acct_init_addr),
        .ctrl_ready             (ctrl_ready),
        .sw_block               (sw_block),
        .entry_cap_flat         (entry_cap_flat),
        .ps_sw_read_en          (ps_sw_read_en),
        .ps_sw_read_addr        (ps_sw_read_addr),
        .ps_sw_write_en         (ps_sw_write_en),
        .ps_sw_write_addr       (ps_sw_write_addr),
        .ps_sw_write_stride     (ps_sw_write_stride),
        .window_busy            (window_busy),
        .rd_open                (rd_open),
        .wr_open                (wr_open),
        .rd_release             (rd_release),
        .wr_release             (wr_release),
        .query_partid           (query_partid),
        .query_ahead            (query_ahead),
        .core_busy              (core_busy),
        .ingress_busy           (ingress_busy),
        .state_read_en          (state_read_en),
        .state_read_addr        (state_read_addr),
        .state_read_data        (state_read_data[41:0]),
        .state_write_en         (state_write_en),
        .state_write_addr       (state_write_addr),
        .state_write_data       (state_write_data),
        .state_write_mask       (state_write_mask),
        .desc_write_en          (desc_write_en),
        .desc_write_addr        (desc_write_addr),
        .desc_write_data        (desc_write_data)
    );

    // scheduling window
    bwr_window #(
        .READ_ENTRIES  (READ_ENTRIES),
        .WRITE_ENTRIES (WRITE_ENTRIES)
    ) u_window (
        .clk                    (ctrl_clk),
        .rst_n                  (ctrl_reset_n),
        .scan_en                (scan_en),
        .ins_valid              (ins_valid),
        .ins_write              (ins_write),
        .ins_slot               (ins_slot),
        .ins_bank               (ins_bank),
        .ins_partid             (ins_partid),
        .ins_row                (ins_row),
        .ins_ft                 (ins_ft),
        .ins_hit                (ins_hit),
        .ins_cur                (ins_cur),
        .ins_start              (ins_start),
        .b1_valid               (b1_valid),
        .b1_op                  (b1_op),
        .b1_bank                (b1_bank),
        .b1_row                 (b1_row),
        .acct_bcast_valid       (acct_bcast_valid),
        .acct_bcast_partid      (acct_bcast_partid),
        .acct_bcast_cur         (acct_bcast_cur),
        .acct_bcast_start_valid (acct_bcast_start_valid),
        .acct_bcast_start       (acct_bcast_start),
        .acct_boundary          (acct_boundary),
        .vnow                   (vnow),
        .query_partid           (query_partid),
        .query_ahead            (query_ahead),
        .pick_valid             (pick_valid),
        .pick_partid            (pick_partid),
        .take_read              (take_read),
        .take_write             (take_write),
        .rd_taken               (rd_taken),
        .wr_taken               (wr_taken),
        .rd_part_match          (rd_part_match),
        .wr_part_match          (wr_part_match),
        .rd_valid               (rd_valid),
        .rd_bank                (rd_bank),
        .rd_partid              (rd_partid),
        .rd_ft                  (rd_ft),
        .rd_behind              (rd_behind),
        .rd_hit                 (rd_hit),
        .rd_cur                 (rd_cur),
        .rd_match_prev          (rd_match_prev),
        .rd_order               (rd_order),
        .wr_valid               (wr_valid),
        .wr_bank                (wr_bank),
        .wr_partid              (wr_partid),
        .wr_ft                  (wr_ft),
        .wr_behind              (wr_behind),
        .wr_hit                 (wr_hit),
        .wr_cur                 (wr_cur),
        .wr_match_prev          (wr_match_prev),
        .wr_order               (wr_order),
        .read_entries           (read_entries),
        .write_entries          (write_entries),
        .window_busy            (window_busy),
        .rd_open                (rd_open),
        .wr_open                (wr_open)
    );

    // selector
    bwr_selector #(
        .READ_ENTRIES  (READ_ENTRIES),
        .WRITE_ENTRIES (WRITE_ENTRIES),
        .ISSUE_CREDITS (ISSUE_CREDITS)
    ) u_selector (
        .clk                    (ctrl_clk),
        .rst_n                  (ctrl_reset_n),
        .seq_issue_credit       (seq_issue_credit),
        .sw_suppress            (sw_suppress),
        .rd_release             (rd_release),
        .wr_release             (wr_release),
        .drain_high             (drain_high),
        .drain_low              (drain_low),
        .write_entries          (write_entries),
        .rd_valid               (rd_valid),
        .rd_bank                (rd_bank),
        .rd_partid              (rd_partid),
        .rd_ft                  (rd_ft),
        .rd_behind              (rd_behind),
        .rd_hit                 (rd_hit),
        .rd_cur                 (rd_cur),
        .rd_match_prev          (rd_match_prev),
        .rd_order               (rd_order),
        .wr_valid               (wr_valid),
        .wr_bank                (wr_bank),
        .wr_partid              (wr_partid),
        .wr_ft                  (wr_ft),
        .wr_behind              (wr_behind),
        .wr_hit                 (wr_hit),
        .wr_cur                 (wr_cur),
        .wr_match_prev          (wr_match_prev),
        .wr_order               (wr_order),
        .pick_valid             (pick_valid),
        .pick_write             (pick_write),
        .pick_slot              (pick_slot),
        .pick_bank              (pick_bank),
        .pick_partid            (pick_partid),
        .pick_ft                (pick_ft),
        .pick_behind            (pick_behind),
        .drain_mode             (drain_mode),
        .take_read              (take_read),
        .take_write             (take_write),
        .rd_taken               (rd_taken),
        .wr_taken               (wr_taken),
        .rd_part_match          (rd_part_match),
        .wr_part_match          (wr_part_match)
    );

    // egress
    bwr_egress u_egress (
        .clk                (ctrl_clk),
        .rst_n              (ctrl_reset_n),
        .pick_valid         (pick_valid),
        .pick_write         (pick_write),
        .pick_slot          (pick_slot),
        .pick_ft            (pick_ft),
        .pick_behind        (pick_behind),
        .desc_read_en       (desc_read_en),
        .desc_read_addr     (desc_read_addr),
        .desc_read_data_rd0 (desc_read_data_rd0),
        .desc_read_data_rd1 (desc_read_data_rd1),
        .desc_read_data_wr0 (desc_read_data_wr0),
        .desc_read_data_wr1 (desc_read_data_wr1),
        .seq_issue_valid    (seq_issue_valid),
        .seq_issue_bank     (seq_issue_bank),
        .seq_issue_row      (seq_issue_row),
        .seq_issue_col      (seq_issue_col),
        .seq_issue_write    (seq_issue_write),
        .seq_issue_tag      (seq_issue_tag),
        .seq_issue_partid   (seq_issue_partid),
        .vnow               (vnow)
    );

    // accounting
    bwr_accounting u_accounting (
        .clk                    (ctrl_clk),
        .rst_n                  (ctrl_reset_n),
        .pick_valid             (pick_valid),
        .pick_write             (pick_write),
        .pick_partid            (pick_partid),
        .period_log2            (period_log2),
        .reg_period_write       (reg_period_write),
        .reg_addr               (reg_addr),
        .reg_limit_read         (reg_limit_read),
        .reg_limit_write        (reg_limit_write),
        .reg_limit_max          (reg_limit_max),
        .reg_limit_value        (reg_limit_value),
        .reg_hardlim            (reg_hardlim),
        .reg_monitor_read       (reg_monitor_read),
        .reg_capture_read       (reg_capture_read),
        .reg_monitor_dir        (reg_monitor_dir),
        .reg_capture_cmd        (reg_capture_cmd),
        .acct_read_data         (acct_read_data),
        .acct_walk_active       (acct_walk_active),
        .acct_bcast_valid       (acct_bcast_valid),
        .acct_bcast_partid      (acct_bcast_partid),
        .acct_bcast_counted     (acct_bcast_counted),
        .acct_bcast_cur         (acct_bcast_cur),
        .acct_bcast_start_valid (acct_bcast_start_valid),
        .acct_bcast_start       (acct_bcast_start),
        .acct_boundary          (acct_boundary),
        .acct_cur_flat          (acct_cur_flat),
        .acct_start_flat        (acct_start_flat),
        .acct_left_flat         (acct_left_flat),
        .acct_init_active       (acct_init_active),
        .acct_init_addr         (acct_init_addr),
        .ctrl_ready             (ctrl_ready)
    );

    // register decode
    bwr_reg_ctrl #(
        .WRITE_ENTRIES (WRITE_ENTRIES)
    ) u_reg_ctrl (
        .clk                (ctrl_clk),
        .rst_n              (ctrl_reset_n),
        .xfer_req           (xfer_req),
        .xfer_write         (xfer_write),
        .xfer_addr          (xfer_addr),
        .xfer_wdata         (xfer_wdata),
        .xfer_ack           (xfer_ack),
        .xfer_rdata         (xfer_rdata),
        .xfer_error         (xfer_error),
        .ctrl_ready         (ctrl_ready),
        .period_log2        (period_log2),
        .reg_period_write   (reg_period_write),
        .reg_addr           (reg_addr),
        .reg_limit_read     (reg_limit_read),
        .reg_limit_write    (reg_limit_write),
        .reg_limit_max      (reg_limit_max),
        .reg_limit_value    (reg_limit_value),
        .reg_hardlim        (reg_hardlim),
        .reg_monitor_read   (reg_monitor_read),
        .reg_capture_read   (reg_capture_read),
        .reg_monitor_dir    (reg_monitor_dir),
        .reg_capture_cmd    (reg_capture_cmd),
        .acct_read_data     (acct_read_data),
        .acct_walk_active   (acct_walk_active),
        .sw_block           (sw_block),
        .sw_suppress        (sw_suppress),
        .ps_sw_read_en      (ps_sw_read_en),
        .ps_sw_read_addr    (ps_sw_read_addr),
        .ps_sw_write_en     (ps_sw_write_en),
        .ps_sw_write_addr   (ps_sw_write_addr),
        .ps_sw_write_stride (ps_sw_write_stride),
        .drain_high         (drain_high),
        .drain_low          (drain_low),
        .entry_cap_flat     (entry_cap_flat),
        .ps_read_data       (state_read_data),
        .core_busy          (core_busy),
        .ingress_busy       (ingress_busy),
        .read_entries       (read_entries),
        .write_entries      (write_entries),
        .drain_mode         (drain_mode)
    );

    // AHB-Lite slave on the fabric clock
    bwr_ahb_slave u_ahb_slave (
        .clk           (fab_clk),
        .rst_n         (fab_reset_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .xfer_req      (xfer_req),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .xfer_error    (xfer_error),
        .ctrl_ready    (ctrl_ready)
    );

    // partition state macro
    bwr_sram_64x64 u_part_state (
        .clk        (ctrl_clk),
        .read_en    (state_read_en),
        .read_addr  (state_read_addr),
        .read_data  (state_read_data),
        .write_en   (state_write_en),
        .write_addr (state_write_addr),
        .write_data (state_write_data),
        .write_mask (state_write_mask)
    );

    // descriptor macros
    bwr_sram_32x46 u_desc_rd0 (
        .clk        (ctrl_clk),
        .read_en    (desc_read_en[0]),
        .read_addr  (desc_read_addr),
        .read_data  (desc_read_data_rd0),
        .write_en   (desc_write_en[0]),
        .write_addr (desc_write_addr),
        .write_data (desc_write_data),
        .write_mask ({46{1'b1}})
    );

    bwr_sram_32x46 u_desc_rd1 (
        .clk        (ctrl_clk),
        .read_en    (desc_read_en[1]),
        .read_addr  (desc_read_addr),
        .read_data  (desc_read_data_rd1),
        .write_en   (desc_write_en[1]),
        .write_addr (desc_write_addr),
        .write_data (desc_write_data),
        .write_mask ({46{1'b1}})
    );

    bwr_sram_32x46 u_desc_wr0 (
        .clk        (ctrl_clk),
        .read_en    (desc_read_en[2]),
        .read_addr  (desc_read_addr),
        .read_data  (desc_read_data_wr0),
        .write_en   (desc_write_en[2]),
        .write_addr (desc_write_addr),
        .write_data (desc_write_data),
        .write_mask ({46{1'b1}})
    );

    // A second write macro exists only above 32 write entries.
    generate
        if (WRITE_ENTRIES > 32) begin : gen_desc_wr1
            bwr_sram_32x46 u_desc_wr1 (
                .clk        (ctrl_clk),
                .read_en    (desc_read_en[3]),
                .read_addr  (desc_read_addr),
                .read_data  (desc_read_data_wr1),
                .write_en   (desc_write_en[3]),
                .write_addr (desc_write_addr),
                .write_data (desc_write_data),
                .write_mask ({46{1'b1}})
            );
        end else begin : gen_no_desc_wr1
            assign desc_read_data_wr1 = 46'd0;
        end
    endgenerate

endmodule
