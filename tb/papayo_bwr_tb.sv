// Top-level testbench of papayo_bwr: reference model comparison and scoreboard
`timescale 1ns/1ps

module papayo_bwr_tb;

  localparam int ISSUE_CREDITS = 8;
  localparam int READ_ENTRIES = 64;
  localparam int WRITE_ENTRIES = 32;
  localparam int EMPTY_LATENCY = 7;
  localparam int TAGS = 1024;
  localparam int NO_BOUND = 1 << 30;

  localparam logic [11:0] MBW_IDR     = 12'h000;
  localparam logic [11:0] MBWUMON_IDR = 12'h004;
  localparam logic [11:0] ACCT_CTL    = 12'h008;
  localparam logic [11:0] DRAIN_CTL   = 12'h00C;
  localparam logic [11:0] CAPTURE     = 12'h010;
  localparam logic [11:0] MBWU_HI     = 12'h014;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] MBW_PROP    = 12'h100;
  localparam logic [11:0] MBW_MIN     = 12'h200;
  localparam logic [11:0] MBW_MAX     = 12'h300;
  localparam logic [11:0] ENTRY_CAP   = 12'h400;
  localparam int          CAP_LIMIT   = 16;         // largest ENTRY_CAP value stored, and its reset value
  localparam logic [11:0] MBWU_RD     = 12'h500;
  localparam logic [11:0] MBWU_WR     = 12'h600;
  localparam logic [11:0] CAPT_RD     = 12'h700;
  localparam logic [11:0] CAPT_WR     = 12'h800;

  localparam logic [31:0] MBW_IDR_VALUE     = 32'h0000_2C10;
  localparam logic [31:0] MBWUMON_IDR_VALUE = 32'hD006_0080;

  localparam logic [1:0] OP_NONE          = 2'b00;
  localparam logic [1:0] OP_ACTIVATE      = 2'b01;
  localparam logic [1:0] OP_PRECHARGE     = 2'b10;
  localparam logic [1:0] OP_PRECHARGE_ALL = 2'b11;

  typedef struct packed {
    logic [5:0]  partid;
    logic [9:0]  tag;
    logic        write;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [6:0]  col;
  } request_t;

  typedef struct packed {
    int          at;
    logic [1:0]  op;
    logic [4:0]  bank;
    logic [16:0] row;
  } broadcast_t;

  typedef struct packed {
    int       at;
    int       accepted;
    request_t request;
  } issue_t;

  // clocks
  real  ctrl_period;
  real  fab_period;
  logic ctrl_clk;
  logic fab_clk;

  initial begin
    ctrl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", ctrl_period))
      ctrl_period = 1.25;
    forever #(ctrl_period / 2.0) ctrl_clk = !ctrl_clk;
  end

  // The fabric clock starts 0.37 ns late, so at 1.25 ns no edge of it meets one of ctrl_clk.
  initial begin
    fab_clk = 1'b0;
    fab_period = 4.0;
    #0.37;
    forever #(fab_period / 2.0) fab_clk = !fab_clk;
  end

  // inputs
  logic        ctrl_rst_n;
  logic        fab_rst_n;
  logic        mesh_req_valid;
  logic [4:0]  mesh_req_bank;
  logic [16:0] mesh_req_row;
  logic [6:0]  mesh_req_col;
  logic        mesh_req_write;
  logic [9:0]  mesh_req_tag;
  logic [5:0]  mesh_req_partid;
  logic        seq_issue_credit;
  logic        seq_bcast_valid;
  logic [1:0]  seq_bcast_op;
  logic [4:0]  seq_bcast_bank;
  logic [16:0] seq_bcast_row;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        other_slave_ready;
  logic        scan_en;
  logic [16:0] scan_in;

  // outputs
  wire         dut_mesh_req_ready;
  wire  [63:0] dut_mesh_req_throttle;
  wire         dut_seq_issue_valid;
  wire  [4:0]  dut_seq_issue_bank;
  wire  [16:0] dut_seq_issue_row;
  wire  [6:0]  dut_seq_issue_col;
  wire         dut_seq_issue_write;
  wire  [9:0]  dut_seq_issue_tag;
  wire  [5:0]  dut_seq_issue_partid;
  wire  [31:0] dut_ahb_hrdata;
  wire         dut_ahb_hreadyout;
  wire         dut_ahb_hresp;
  wire  [16:0] dut_scan_out;

  wire         model_mesh_req_ready;
  wire  [63:0] model_mesh_req_throttle;
  wire         model_seq_issue_valid;
  wire  [4:0]  model_seq_issue_bank;
  wire  [16:0] model_seq_issue_row;
  wire  [6:0]  model_seq_issue_col;
  wire         model_seq_issue_write;
  wire  [9:0]  model_seq_issue_tag;
  wire  [5:0]  model_seq_issue_partid;
  wire  [31:0] model_ahb_hrdata;
  wire         model_ahb_hreadyout;
  wire         model_ahb_hresp;

  // Another slave's wait states pull HREADY low while our slave sits idle.
  wire         ahb_hready = dut_ahb_hreadyout & other_slave_ready;

  papayo_bwr dut (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_ready    (dut_mesh_req_ready),
    .mesh_req_bank     (mesh_req_bank),
    .mesh_req_row      (mesh_req_row),
    .mesh_req_col      (mesh_req_col),
    .mesh_req_write    (mesh_req_write),
    .mesh_req_tag      (mesh_req_tag),
    .mesh_req_partid   (mesh_req_partid),
    .mesh_req_throttle (dut_mesh_req_throttle),
    .seq_issue_valid   (dut_seq_issue_valid),
    .seq_issue_bank    (dut_seq_issue_bank),
    .seq_issue_row     (dut_seq_issue_row),
    .seq_issue_col     (dut_seq_issue_col),
    .seq_issue_write   (dut_seq_issue_write),
    .seq_issue_tag     (dut_seq_issue_tag),
    .seq_issue_partid  (dut_seq_issue_partid),
    .seq_issue_credit  (seq_issue_credit),
    .seq_bcast_valid   (seq_bcast_valid),
    .seq_bcast_op      (seq_bcast_op),
    .seq_bcast_bank    (seq_bcast_bank),
    .seq_bcast_row     (seq_bcast_row),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (dut_ahb_hrdata),
    .ahb_hreadyout     (dut_ahb_hreadyout),
    .ahb_hresp         (dut_ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (dut_scan_out)
  );

  bwr_model model (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_ready    (model_mesh_req_ready),
    .mesh_req_bank     (mesh_req_bank),
    .mesh_req_row      (mesh_req_row),
    .mesh_req_col      (mesh_req_col),
    .mesh_req_write    (mesh_req_write),
    .mesh_req_tag      (mesh_req_tag),
    .mesh_req_partid   (mesh_req_partid),
    .mesh_req_throttle (model_mesh_req_throttle),
    .seq_issue_valid   (model_seq_issue_valid),
    .seq_issue_bank    (model_seq_issue_bank),
    .seq_issue_row     (model_seq_issue_row),
    .seq_issue_col     (model_seq_issue_col),
    .seq_issue_write   (model_seq_issue_write),
    .seq_issue_tag     (model_seq_issue_tag),
    .seq_issue_partid  (model_seq_issue_partid),
    .seq_issue_credit  (seq_issue_credit),
    .seq_bcast_valid   (seq_bcast_valid),
    .seq_bcast_op      (seq_bcast_op),
    .seq_bcast_bank    (seq_bcast_bank),
    .seq_bcast_row     (seq_bcast_row),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (model_ahb_hrdata),
    .ahb_hreadyout     (model_ahb_hreadyout),
    .ahb_hresp         (model_ahb_hresp)
  );

  // random numbers, one stream per process
  localparam int MESH_STREAM = 0;
  localparam int SEQ_STREAM = 1;
  localparam int TEST_STREAM = 2;
  localparam int FAB_STREAM = 3;

  logic [31:0] rng_state [4];

  function automatic void seed_random(input int seed);
    rng_state[MESH_STREAM] = 32'h1234_5678 ^ (32'(seed) * 32'h0100_0193);
    rng_state[SEQ_STREAM] = 32'h9E37_79B9 ^ (32'(seed) * 32'h01F3_5A73);
    rng_state[TEST_STREAM] = 32'h0BAD_CAFE ^ (32'(seed) * 32'h2545_F491);
    rng_state[FAB_STREAM] = 32'h5151_7A7A ^ (32'(seed) * 32'h0AC3_2E6D);
  endfunction

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state;
    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic int below(input int stream, input int limit);
    logic [31:0] value;
    value = next_random(stream);
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return below(stream, 100) < percent;
  endfunction

  // verdict
  bit  failed = 1'b0;
  bit  trace = 1'b0;
  int  trace_from = 0;
  real case_start_ns = 0.0;
  int  run_cycles = 0;
  bit  case_finished;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Directed checks report each outcome and let the run go on, so one run shows every rule it breaks.
  int directed_failures;

  function automatic void directed(input bit ok, input string message);
    $display("%0d: %s %s", cycle, ok ? "PASS" : "FAIL", message);
    if (!ok)
      directed_failures++;
  endfunction

  function automatic void end_directed(input string name);
    if (directed_failures != 0)
      fail($sformatf("%s: %0d directed checks failed", name, directed_failures));
  endfunction

  // scoreboard state
  int       cycle;
  int       fab_cycle;
  bit       compare_ctrl;
  bit       compare_fab;
  int       mismatches = 0;
  int       mismatch_cycles = 0;
  int       mismatch_limit = 1;
  int       port_faults = 0;

  bit       ctrl_reset_hold;
  bit       fab_reset_hold;
  bit       ctrl_down;
  int       ctrl_assert_cycle;
  int       ctrl_release_cycle;
  int       ctrl_ready_cycle;
  int       fab_assert_cycle;
  int       fab_release_cycle;

  bit       tag_pending [TAGS];
  request_t tag_request [TAGS];
  int       tag_accept_cycle [TAGS];
  int       tag_issue_cycle [TAGS];
  int       next_tag;

  int       outstanding;
  int       outstanding_part [64];
  int       issued_count [2][64];
  int       issues_since_reset;
  int       issues_total;
  int       accepts_total;
  int       last_issue_cycle;
  request_t last_issue;
  int       pulses_since_reset;
  int       pulse_history [64];
  int       pulse_clear_cycle;

  bit       issue_log_on;
  issue_t   issue_log [$];
  bit       behind_turn;    // turn of the behind ties, 1 when the write takes the next

  // accounting as the bench sees it
  int          period_log2;
  bit          period_valid;
  int          period_base;
  int          period_index;
  int          period_count [64];
  int          period_bound [64];
  int          period_history [64][$];
  logic [31:0] max_value [64];
  logic [31:0] max_previous [64];
  bit          max_pending [64];
  int          cap_bound [64];
  int          cap_target [64];
  bit          k_watch;
  int          k_low_cycle;

  // software view of the registers
  logic [15:0] stride_shadow [64];
  logic [15:0] min_shadow [64];
  logic [7:0]  cap_shadow [64];
  logic [31:0] drain_shadow;
  int          capture_low [2][64];
  int          capture_high [2][64];
  int          capture_seen [2][64];
  logic [43:0] monitor_start [2][64];
  bit          hrdata_unmodelled;

  // throughput window
  bit       measure_on;
  int       window_cycles;
  int       window_accepts;
  int       window_issues;
  logic [63:0] window_partitions;

  // mesh driver
  bit          mesh_random;
  int          mesh_valid_pct;
  int          mesh_write_pct;
  logic [63:0] mesh_partitions;
  logic [31:0] mesh_banks;
  int          mesh_rows;
  int          mesh_favoured;
  int          mesh_favoured_pct;
  request_t    script_queue [$];
  int          script_at [$];
  int          script_accepted_tag [$];
  int          script_accepted_cycle [$];
  bit          mesh_have;
  bit          mesh_scripted;
  bit          mesh_ignore_throttle;
  request_t    mesh_current;

  // fixed-rate sources: cycle slot i presents a request of source i when its partition is not throttled
  typedef struct packed {
    logic [5:0] partid;
    logic       write;
    logic [4:0] first_bank;
    logic [5:0] banks;
  } source_t;

  source_t     mesh_sources [$];

  // sequencer
  int          credit_delay_min;
  int          credit_delay_max;
  bit          credit_hold;
  int          credits_held;
  int          credits_owed;
  int          credit_due [64];
  bit          bcast_random;
  int          bcast_pct;
  broadcast_t  bcast_queue [$];
  bit          bank_open [32];

  // register port
  bit          ahb_data_phase;
  int          ahb_errors_seen;

  // checks that a directed case takes over from the continuous ones
  logic [63:0] cap_watch;
  int          cap_peak [64];
  bit          fab_reset_watch;
  bit          throttle_trace_on;
  logic [63:0] throttle_trace [int];

  function automatic int hard_bound(input logic [31:0] value);
    return value[31] ? int'(value[15:0] >> (16 - period_log2)) : NO_BOUND;
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [16:0] row_of(input logic [4:0] bank, input int index);
    return {index[3:0], bank, 8'h5A};
  endfunction

  // controller defaults, as after ctrl_rst_n
  function automatic void reset_bench_state();
    for (int t = 0; t < TAGS; t++) begin
      tag_pending[t] = 1'b0;
      tag_issue_cycle[t] = -1;
    end
    for (int p = 0; p < 64; p++) begin
      outstanding_part[p] = 0;
      issued_count[0][p] = 0;
      issued_count[1][p] = 0;
      period_count[p] = 0;
      period_bound[p] = NO_BOUND;
      period_history[p].delete();
      max_value[p] = 32'h0000_FFFF;
      max_previous[p] = 32'h0000_FFFF;
      max_pending[p] = 1'b0;
      cap_bound[p] = CAP_LIMIT;
      cap_target[p] = CAP_LIMIT;
      stride_shadow[p] = 16'h00FF;
      min_shadow[p] = 16'h0000;
      cap_shadow[p] = 8'(CAP_LIMIT);
      capture_low[0][p] = 0;
      capture_low[1][p] = 0;
      capture_high[0][p] = 0;
      capture_high[1][p] = 0;
      capture_seen[0][p] = 0;
      capture_seen[1][p] = 0;
      monitor_start[0][p] = '0;
      monitor_start[1][p] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      pulse_history[i] = 0;
      credit_due[i] = 0;
    end
    for (int b = 0; b < 32; b++) begin
      bank_open[b] = 1'b0;
    end
    outstanding = 0;
    issues_since_reset = 0;
    pulses_since_reset = 0;
    pulse_clear_cycle = cycle;
    credits_owed = 0;
    credits_held = 0;
    period_log2 = 16;
    period_valid = 1'b0;
    period_index = -1;
    drain_shadow = 32'h0000_0818;
    last_issue_cycle = -10;
    behind_turn = 1'b0;
  endfunction

  // Every case starts from these values, the first at time 0 and each later one after both resets. The
  // mismatch count and limit belong to the whole run.
  function automatic void clear_bench(input int seed);
    seed_random(seed);
    directed_failures = 0;
    case_finished = 1'b0;

    // inputs
    ctrl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    mesh_req_valid = 1'b0;
    mesh_req_bank = '0;
    mesh_req_row = '0;
    mesh_req_col = '0;
    mesh_req_write = 1'b0;
    mesh_req_tag = '0;
    mesh_req_partid = '0;
    seq_issue_credit = 1'b0;
    seq_bcast_valid = 1'b0;
    seq_bcast_op = '0;
    seq_bcast_bank = '0;
    seq_bcast_row = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    other_slave_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // resets and comparison
    cycle = 0;
    fab_cycle = 0;
    compare_ctrl = 1'b0;
    compare_fab = 1'b0;
    ctrl_reset_hold = 1'b1;
    fab_reset_hold = 1'b1;
    ctrl_down = 1'b1;
    ctrl_assert_cycle = 0;
    ctrl_release_cycle = -1;
    ctrl_ready_cycle = -1;
    fab_assert_cycle = 0;
    fab_release_cycle = -1;

    // requests and issues
    for (int t = 0; t < TAGS; t++) begin
      tag_request[t] = '0;
      tag_accept_cycle[t] = 0;
    end
    next_tag = 0;
    issues_total = 0;
    accepts_total = 0;
    last_issue = '0;
    issue_log_on = 1'b0;
    issue_log.delete();
    period_base = 0;
    k_watch = 1'b0;
    k_low_cycle = -1;

    // throughput window
    measure_on = 1'b0;
    window_cycles = 0;
    window_accepts = 0;
    window_issues = 0;
    window_partitions = '1;

    // mesh driver
    mesh_random = 1'b0;
    mesh_valid_pct = 100;
    mesh_write_pct = 40;
    mesh_partitions = 64'hFF;
    mesh_banks = '1;
    mesh_rows = 4;
    mesh_favoured = -1;
    mesh_favoured_pct = 0;
    script_queue.delete();
    script_at.delete();
    script_accepted_tag.delete();
    script_accepted_cycle.delete();
    mesh_have = 1'b0;
    mesh_scripted = 1'b0;
    mesh_ignore_throttle = 1'b0;
    mesh_current = '0;
    mesh_sources.delete();

    // sequencer and register port
    credit_delay_min = 0;
    credit_delay_max = 2;
    credit_hold = 1'b0;
    bcast_random = 1'b0;
    bcast_pct = 20;
    bcast_queue.delete();
    ahb_data_phase = 1'b0;
    ahb_errors_seen = 0;
    hrdata_unmodelled = 1'b0;
    cap_watch = '0;
    fab_reset_watch = 1'b0;
    throttle_trace_on = 1'b0;
    throttle_trace.delete();
    for (int p = 0; p < 64; p++)
      cap_peak[p] = 0;

    reset_bench_state();
  endfunction

  // Port rules checked in every cycle count with the mismatches: a raised +mismatch_limit lets the run
  // reach its directed checks, and the run still fails at its end.
  function automatic void port_fault(input string message);
    if (mismatch_limit <= 1) begin
      fail(message);
    end else if (port_faults++ < 20) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  // output comparison
  function automatic void compare(input string name, input logic [63:0] dut_value, input logic [63:0] model_value);
    if (dut_value !== model_value) begin
      mismatches++;
      $display("%0.3f ns: mismatch on %s: dut %h, model %h", $realtime, name, dut_value, model_value);
    end
  endfunction

  function automatic void compare_ctrl_outputs();
    compare("mesh_req_ready", 64'(dut_mesh_req_ready), 64'(model_mesh_req_ready));
    compare("mesh_req_throttle", dut_mesh_req_throttle, model_mesh_req_throttle);
    compare("seq_issue_valid", 64'(dut_seq_issue_valid), 64'(model_seq_issue_valid));
    compare("seq_issue_bank", 64'(dut_seq_issue_bank), 64'(model_seq_issue_bank));
    compare("seq_issue_row", 64'(dut_seq_issue_row), 64'(model_seq_issue_row));
    compare("seq_issue_col", 64'(dut_seq_issue_col), 64'(model_seq_issue_col));
    compare("seq_issue_write", 64'(dut_seq_issue_write), 64'(model_seq_issue_write));
    compare("seq_issue_tag", 64'(dut_seq_issue_tag), 64'(model_seq_issue_tag));
    compare("seq_issue_partid", 64'(dut_seq_issue_partid), 64'(model_seq_issue_partid));
    if (mismatches != 0) begin
      mismatches = 0;
      mismatch_cycles++;
      if (mismatch_cycles >= mismatch_limit)
        fail("design and model disagree");
    end
  endfunction

  function automatic void compare_fab_outputs();
    if (!hrdata_unmodelled)
      compare("ahb_hrdata", 64'(dut_ahb_hrdata), 64'(model_ahb_hrdata));
    compare("ahb_hreadyout", 64'(dut_ahb_hreadyout), 64'(model_ahb_hreadyout));
    compare("ahb_hresp", 64'(dut_ahb_hresp), 64'(model_ahb_hresp));
    if (mismatches != 0) begin
      mismatches = 0;
      mismatch_cycles++;
      if (mismatch_cycles >= mismatch_limit)
        fail("design and model disagree");
    end
  endfunction

  // accounting periods, in pick cycles (an issue shows its pick three cycles later)
  function automatic void track_period();
    int pick_cycle;
    int index;
    if (!period_valid)
      return;
    pick_cycle = cycle - 3;
    if (pick_cycle < period_base)
      return;
    index = (pick_cycle - period_base) >> period_log2;
    if (index == period_index)
      return;
    for (int p = 0; p < 64; p++) begin
      if (period_index >= 0)
        period_history[p].push_back(period_count[p]);
      period_count[p] = 0;
      period_bound[p] = hard_bound(max_value[p]);
      if (max_pending[p])
        period_bound[p] = max_of(period_bound[p], hard_bound(max_previous[p]));
    end
    period_index = index;
  endfunction

  function automatic int pulses_up_to(input int at);
    if (at < pulse_clear_cycle)
      return 0;
    return pulse_history[at % 64];
  endfunction

  function automatic void schedule_credit();
    int delay;
    if (!ctrl_rst_n)
      return;
    if (credit_hold) begin
      credits_held++;
      return;
    end
    delay = credit_delay_min + below(SEQ_STREAM, credit_delay_max - credit_delay_min + 1);
    if (delay == 0)
      credits_owed++;
    else
      credit_due[(cycle + delay) % 64]++;
  endfunction

  // issue port checks
  function automatic void observe_issue();
    request_t seen;
    request_t expected;
    int       latency;
    if (!compare_ctrl || !dut_seq_issue_valid)
      return;
    seen.partid = dut_seq_issue_partid;
    seen.tag = dut_seq_issue_tag;
    seen.write = dut_seq_issue_write;
    seen.bank = dut_seq_issue_bank;
    seen.row = dut_seq_issue_row;
    seen.col = dut_seq_issue_col;
    if (!tag_pending[seen.tag]) begin
      fail($sformatf("issue of tag %0d (partition %0d, bank %0d), which is not outstanding", seen.tag, seen.partid, seen.bank));
      return;
    end
    expected = tag_request[seen.tag];
    if (seen != expected)
      fail($sformatf("issue of tag %0d carries partition %0d bank %0d row %h col %0d write %0d, accepted as partition %0d bank %0d row %h col %0d write %0d",
                     seen.tag, seen.partid, seen.bank, seen.row, seen.col, seen.write,
                     expected.partid, expected.bank, expected.row, expected.col, expected.write));
    latency = cycle - tag_accept_cycle[seen.tag];
    if (latency < EMPTY_LATENCY)
      fail($sformatf("tag %0d issued %0d cycles after its accept", seen.tag, latency));
    if (last_issue_cycle == cycle - 1 && (seen.bank == last_issue.bank || seen.partid == last_issue.partid))
      fail($sformatf("back-to-back issues share bank %0d/%0d or partition %0d/%0d",
                     last_issue.bank, seen.bank, last_issue.partid, seen.partid));
    if (issues_since_reset >= ISSUE_CREDITS + pulses_up_to(cycle - 5))
      fail($sformatf("issue without a credit: %0d issues, %0d credits returned in time", issues_since_reset, pulses_up_to(cycle - 5)));

    tag_pending[seen.tag] = 1'b0;
    tag_issue_cycle[seen.tag] = cycle;
    outstanding--;
    outstanding_part[seen.partid]--;
    issued_count[seen.write][seen.partid]++;
    issues_since_reset++;
    issues_total++;
    last_issue_cycle = cycle;
    last_issue = seen;

    if (period_valid && period_index >= 0) begin
      period_count[seen.partid]++;
      // A direction that holds only gated requests releases one or two of them, which can pass a hard maximum.
      // Its pick needed all but one slot of the direction taken, and those requests are still queued here.
      if (period_count[seen.partid] > period_bound[seen.partid]
          && queued(seen.write) + 1 < (seen.write ? WRITE_ENTRIES : READ_ENTRIES) - 1)
        fail($sformatf("partition %0d issued %0d times in period %0d against a hard maximum of %0d",
                       seen.partid, period_count[seen.partid], period_index, period_bound[seen.partid]));
    end
    if (issue_log_on)
      issue_log.push_back('{cycle, tag_accept_cycle[seen.tag], seen});
    schedule_credit();
  endfunction

  // sequencer model
  function automatic void drive_sequencer();
    broadcast_t bcast;
    int         pick;
    int         banks [$];

    seq_issue_credit = 1'b0;
    if (ctrl_rst_n) begin
      credits_owed += credit_due[cycle % 64];
      credit_due[cycle % 64] = 0;
      if (credits_owed > 0) begin
        seq_issue_credit = 1'b1;
        credits_owed--;
        pulses_since_reset++;
      end
    end
    pulse_history[cycle % 64] = pulses_since_reset;

    seq_bcast_valid = 1'b0;
    seq_bcast_op = 2'(next_random(SEQ_STREAM));
    seq_bcast_bank = 5'(next_random(SEQ_STREAM));
    seq_bcast_row = 17'(next_random(SEQ_STREAM));
    if (!ctrl_rst_n)
      return;
    if (bcast_queue.size() > 0 && bcast_queue[0].at <= cycle) begin
      bcast = bcast_queue.pop_front();
    end else if (bcast_random && chance(SEQ_STREAM, bcast_pct)) begin
      for (int b = 0; b < 32; b++)
        if (mesh_banks[b])
          banks.push_back(b);
      if (banks.size() == 0)
        banks.push_back(0);
      bcast.bank = 5'(banks[below(SEQ_STREAM, banks.size())]);
      pick = below(SEQ_STREAM, 100);
      if (pick < 3) begin
        bcast.op = OP_PRECHARGE_ALL;
      end else if (pick < 6) begin
        bcast.op = OP_NONE;
        bcast.bank = 5'(next_random(SEQ_STREAM));
      end else if (bank_open[bcast.bank]) begin
        bcast.op = OP_PRECHARGE;
      end else begin
        bcast.op = OP_ACTIVATE;
      end
      if (mesh_rows == 0)
        bcast.row = 17'(next_random(SEQ_STREAM));
      else
        bcast.row = row_of(bcast.bank, below(SEQ_STREAM, mesh_rows));
    end else begin
      return;
    end

    seq_bcast_valid = 1'b1;
    seq_bcast_op = bcast.op;
    seq_bcast_bank = bcast.bank;
    seq_bcast_row = bcast.row;
    case (bcast.op)
      OP_ACTIVATE: begin
        if (bank_open[bcast.bank])
          fail($sformatf("bench error: activate of open bank %0d", bcast.bank));
        bank_open[bcast.bank] = 1'b1;
      end
      OP_PRECHARGE:
        bank_open[bcast.bank] = 1'b0;
      OP_PRECHARGE_ALL:
        for (int b = 0; b < 32; b++)
          bank_open[b] = 1'b0;
      default: ;
    endcase
  endfunction

  // mesh model
  function automatic bit choose_partition(output logic [5:0] partid);
    int candidates [$];
    if (mesh_favoured >= 0 && mesh_partitions[mesh_favoured] && !dut_mesh_req_throttle[mesh_favoured]
        && chance(MESH_STREAM, mesh_favoured_pct)) begin
      partid = 6'(mesh_favoured);
      return 1'b1;
    end
    for (int p = 0; p < 64; p++)
      if (mesh_partitions[p] && !dut_mesh_req_throttle[p])
        candidates.push_back(p);
    if (candidates.size() == 0)
      return 1'b0;
    partid = 6'(candidates[below(MESH_STREAM, candidates.size())]);
    return 1'b1;
  endfunction

  function automatic int allocate_tag();
    for (int i = 0; i < TAGS; i++) begin
      next_tag = (next_tag + 1) % TAGS;
      if (!tag_pending[next_tag])
        return next_tag;
    end
    fail("bench error: no free tag");
    return 0;
  endfunction

  function automatic void drive_mesh();
    request_t    request;
    logic [5:0]  partid;
    logic [63:0] junk;
    int          banks [$];
    bit          valid;
    source_t     source;

    // A random request whose partition became throttled goes back upstream; a scripted one waits.
    if (mesh_have && !mesh_scripted && dut_mesh_req_throttle[mesh_current.partid])
      mesh_have = 1'b0;

    if (mesh_sources.size() > 0) begin
      source = mesh_sources[cycle % mesh_sources.size()];
      request.partid = source.partid;
      request.tag = 10'(allocate_tag());
      request.write = source.write;
      request.bank = source.first_bank + 5'(cycle % int'(source.banks));
      request.row = row_of(request.bank, 0);
      request.col = 7'(next_random(MESH_STREAM));
      mesh_current = request;
      mesh_have = 1'b1;
      mesh_scripted = 1'b0;
    end else if (!mesh_have && script_queue.size() > 0 && script_at[0] <= cycle) begin
      mesh_current = script_queue.pop_front();
      void'(script_at.pop_front());
      mesh_current.tag = 10'(allocate_tag());
      mesh_have = 1'b1;
      mesh_scripted = 1'b1;
    end else if (!mesh_have && mesh_random && chance(MESH_STREAM, mesh_valid_pct) && choose_partition(partid)) begin
      for (int b = 0; b < 32; b++)
        if (mesh_banks[b])
          banks.push_back(b);
      request.partid = partid;
      request.tag = 10'(allocate_tag());
      request.write = chance(MESH_STREAM, mesh_write_pct);
      request.bank = 5'(banks[below(MESH_STREAM, banks.size())]);
      request.row = (mesh_rows == 0) ? 17'(next_random(MESH_STREAM)) : row_of(request.bank, below(MESH_STREAM, mesh_rows));
      request.col = 7'(next_random(MESH_STREAM));
      mesh_current = request;
      mesh_have = 1'b1;
      mesh_scripted = 1'b0;
    end

    valid = mesh_have && (mesh_ignore_throttle || !dut_mesh_req_throttle[mesh_current.partid]);
    junk[63:32] = next_random(MESH_STREAM);
    junk[31:0] = next_random(MESH_STREAM);
    request = valid ? mesh_current : request_t'(junk[45:0]);
    mesh_req_valid = valid;
    mesh_req_partid = request.partid;
    mesh_req_tag = request.tag;
    mesh_req_write = request.write;
    mesh_req_bank = request.bank;
    mesh_req_row = request.row;
    mesh_req_col = request.col;

    if (valid && compare_ctrl && dut_mesh_req_ready) begin
      tag_pending[request.tag] = 1'b1;
      tag_request[request.tag] = request;
      tag_accept_cycle[request.tag] = cycle;
      tag_issue_cycle[request.tag] = -1;
      outstanding++;
      outstanding_part[request.partid]++;
      accepts_total++;
      if (mesh_scripted) begin
        script_accepted_tag.push_back(int'(request.tag));
        script_accepted_cycle.push_back(cycle);
      end
      mesh_have = 1'b0;
      if (measure_on)
        window_accepts++;
    end
  endfunction

  // controller clock domain
  always @(posedge ctrl_clk)
    cycle <= cycle + 1;

  always @(negedge ctrl_clk) begin
    if (ctrl_reset_hold && ctrl_rst_n) begin
      ctrl_rst_n = 1'b0;
      ctrl_assert_cycle = cycle;
      ctrl_down = 1'b1;
      compare_ctrl = 1'b0;
      credits_owed = 0;
      credits_held = 0;
      for (int i = 0; i < 64; i++)
        credit_due[i] = 0;
    end else if (!ctrl_reset_hold && !ctrl_rst_n) begin
      ctrl_rst_n = 1'b1;
      ctrl_release_cycle = cycle;
    end

    // Controller outputs are unknown until the reset acts, three edges after ctrl_rst_n fell, so
    // neither the checks nor the accepts use them before that.
    if (cycle >= ctrl_assert_cycle + 3)
      compare_ctrl = 1'b1;
    if (compare_ctrl)
      compare_ctrl_outputs();

    // reset has acted three edges after ctrl_rst_n fell
    if (ctrl_down && cycle == ctrl_assert_cycle + 3)
      reset_bench_state();
    if (ctrl_down && cycle >= ctrl_assert_cycle + 3 && (dut_seq_issue_valid || dut_mesh_req_throttle != 0
        || (dut_mesh_req_ready && !ctrl_rst_n)))
      fail("controller outputs active while its reset is asserted");
    // The period counter starts with ctrl_ready, one cycle before mesh_req_ready rises.
    if (ctrl_down && ctrl_rst_n && dut_mesh_req_ready) begin
      ctrl_down = 1'b0;
      ctrl_ready_cycle = cycle;
      period_valid = 1'b1;
      period_base = cycle - 1;
      period_index = -1;
    end

    if (throttle_trace_on)
      throttle_trace[cycle] = dut_mesh_req_throttle;
    track_period();
    observe_issue();
    drive_sequencer();
    drive_mesh();

    for (int p = 0; p < 64; p++) begin
      if (cap_bound[p] > cap_target[p] && outstanding_part[p] <= cap_target[p] + 5)
        cap_bound[p] = cap_target[p];
      if (cap_watch[p])
        cap_peak[p] = max_of(cap_peak[p], outstanding_part[p]);
      else if (outstanding_part[p] > cap_bound[p] + 5)
        fail($sformatf("partition %0d holds %0d requests against an entry cap of %0d", p, outstanding_part[p], cap_bound[p]));
    end

    if (k_watch && k_low_cycle < 0 && !dut_mesh_req_ready)
      k_low_cycle = cycle;

    if (trace && cycle >= trace_from)
      $display("%0d (%0.2f ns): ready %0d/%0d valid %0d p%0d b%0d w%0d t%0d | issue %0d p%0d b%0d t%0d | credit %0d bcast %0d/%0d b%0d | thr %h out %0d",
               cycle, $realtime, dut_mesh_req_ready, model_mesh_req_ready, mesh_req_valid, mesh_req_partid, mesh_req_bank, mesh_req_write, mesh_req_tag,
               dut_seq_issue_valid, dut_seq_issue_partid, dut_seq_issue_bank, dut_seq_issue_tag,
               seq_issue_credit, seq_bcast_valid, seq_bcast_op, seq_bcast_bank, dut_mesh_req_throttle, outstanding);

    if (measure_on) begin
      window_cycles++;
      if (dut_seq_issue_valid && window_partitions[dut_seq_issue_partid])
        window_issues++;
    end
  end

  // fabric clock domain
  always @(negedge fab_clk) begin
    if (fab_reset_hold && fab_rst_n) begin
      fab_rst_n = 1'b0;
      fab_assert_cycle = fab_cycle;
      compare_fab = 1'b0;
    end else if (!fab_reset_hold && !fab_rst_n) begin
      fab_rst_n = 1'b1;
      fab_release_cycle = fab_cycle;
    end
    if (trace && cycle >= trace_from)
      $display("%0.2f ns fab: sel %0d trans %0d addr %h write %0d wdata %h ready %0d | dut %0d %0d %h | model %0d %0d %h",
               $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hready,
               dut_ahb_hreadyout, dut_ahb_hresp, dut_ahb_hrdata, model_ahb_hreadyout, model_ahb_hresp, model_ahb_hrdata);
    if (fab_cycle >= fab_assert_cycle + 3)
      compare_fab = 1'b1;
    if (compare_fab)
      compare_fab_outputs();
  end

  // The response of the cycle that ends here is judged at the edge, after the master's half-cycle updates.
  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    if (!fab_reset_watch && !fab_rst_n && fab_cycle >= fab_assert_cycle + 3 && (!dut_ahb_hreadyout || dut_ahb_hresp))
      port_fault("ahb_hreadyout low or ahb_hresp high while the fabric reset is asserted");
    if (fab_rst_n && fab_cycle >= fab_release_cycle + 4 && !ahb_data_phase && (!dut_ahb_hreadyout || dut_ahb_hresp))
      port_fault("the register port is not ready and OKAY outside a transfer");
  end

  // The master's own reset: asserted with fab_rst_n and released two fab_clk edges after it, as by a
  // two-flop reset synchronizer on fab_clk like the block's. A master in reset drives IDLE.
  logic [1:0] master_reset_sync;
  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      master_reset_sync <= 2'b00;
    else
      master_reset_sync <= {master_reset_sync[0], 1'b1};
  wire master_rst_n = master_reset_sync[1];

  // AHB-Lite master
  // other_waits stretches the address phase with another slave's wait states (HREADY low).
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] rdata, output bit error, output bit aborted,
                              input int other_waits = 0);
    int waits;
    bit error_started;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    @(negedge fab_clk);
    while (fab_rst_n && !fab_reset_hold && !master_rst_n)
      @(negedge fab_clk);
    if (fab_reset_hold || !master_rst_n) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = next_random(FAB_STREAM);
    other_slave_ready = other_waits == 0;
    waits = 0;
    while (!(dut_ahb_hreadyout && other_slave_ready)) begin
      @(negedge fab_clk);
      if (fab_reset_hold || !master_rst_n) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        other_slave_ready = 1'b1;
        aborted = 1'b1;
        return;
      end
      waits++;
      if (waits >= other_waits)
        other_slave_ready = 1'b1;
      if (waits > 200)
        fail($sformatf("address phase at %h not taken in 200 cycles", address));
    end

    @(negedge fab_clk);
    ahb_data_phase = 1'b1;
    ahb_hsel = 1'(next_random(FAB_STREAM));
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(next_random(FAB_STREAM));
    ahb_hwrite = 1'(next_random(FAB_STREAM));
    ahb_hwdata = write ? data : next_random(FAB_STREAM);
    error_started = 1'b0;
    waits = 0;
    forever begin
      if (fab_reset_hold || !master_rst_n) begin
        aborted = 1'b1;
        ahb_data_phase = 1'b0;
        return;
      end
      if (dut_ahb_hreadyout) begin
        if (dut_ahb_hresp && !error_started)
          fail($sformatf("one-cycle ERROR response at %h", address));
        if (!dut_ahb_hresp && error_started)
          fail($sformatf("ERROR response at %h ends with OKAY", address));
        error = dut_ahb_hresp;
        rdata = dut_ahb_hrdata;
        break;
      end
      if (error_started)
        fail($sformatf("ERROR response at %h longer than two cycles", address));
      error_started = dut_ahb_hresp;
      @(negedge fab_clk);
      waits++;
      if (waits > 400)
        fail($sformatf("access at %h not answered in 400 cycles", address));
    end
    if (trace && cycle >= trace_from)
      $display("%0d (%0.2f ns): %s %h data %h %s", cycle, $realtime, write ? "write" : "read", address,
               write ? data : rdata, error ? "ERROR" : "OKAY");
    @(negedge fab_clk);
    ahb_data_phase = 1'b0;
    if (error)
      ahb_errors_seen++;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb_transfer(1'b1, address, 3'b010, data, rdata, error, aborted);
    if (aborted)
      fail($sformatf("write of %h aborted", address));
    if (error != expect_error)
      fail($sformatf("write of %h to %h: response %s, expected %s", data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 3'b010, '0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %h aborted", address));
    if (error != expect_error)
      fail($sformatf("read of %h: response %s, expected %s", address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic logic [31:0] shadow(input logic [11:0] address);
    int p;
    p = int'(address[7:2]);
    case (address[11:8])
      4'h0:
        case (address)
          MBW_IDR:     return MBW_IDR_VALUE;
          MBWUMON_IDR: return MBWUMON_IDR_VALUE;
          ACCT_CTL:    return 32'(period_log2);
          DRAIN_CTL:   return drain_shadow;
          default:     return '0;
        endcase
      4'h1: return {16'h0, stride_shadow[p]};
      4'h2: return {16'h0, min_shadow[p]};
      4'h3: return max_value[p];
      4'h4: return {24'h0, cap_shadow[p]};
      default: return '0;
    endcase
  endfunction

  // register writes that the scoreboard follows
  task automatic write_max(input int p, input logic [31:0] value);
    logic [31:0] stored;
    stored = value & 32'h8000_FFFF;
    max_previous[p] = max_value[p];
    max_value[p] = stored;
    max_pending[p] = 1'b1;
    period_bound[p] = max_of(period_bound[p], hard_bound(stored));
    reg_write(MBW_MAX + 12'(4 * p), value);
    max_pending[p] = 1'b0;
  endtask

  task automatic write_min(input int p, input logic [31:0] value);
    reg_write(MBW_MIN + 12'(4 * p), value);
    min_shadow[p] = value[15:0];
  endtask

  task automatic write_stride(input int p, input logic [31:0] value);
    reg_write(MBW_PROP + 12'(4 * p), value);
    stride_shadow[p] = value[15:0];
  endtask

  // A raised cap may act before the write completes, a lowered one only binds once the partition is down.
  // ENTRY_CAP stores values above CAP_LIMIT (half the write queue) as CAP_LIMIT.
  task automatic write_cap(input int p, input logic [31:0] value);
    int stored;
    stored = (int'(value[7:0]) > CAP_LIMIT) ? CAP_LIMIT : int'(value[7:0]);
    cap_bound[p] = max_of(cap_bound[p], stored);
    cap_target[p] = max_of(cap_target[p], stored);
    reg_write(ENTRY_CAP + 12'(4 * p), value);
    cap_shadow[p] = 8'(stored);
    cap_target[p] = stored;
  endtask

  task automatic write_drain(input logic [31:0] value);
    reg_write(DRAIN_CTL, value);
    drain_shadow = value & 32'h0000_7F7F;
  endtask

  // A k write holds mesh_req_ready low from the cycle after the command is decoded (cycle a + 1), and the
  // period counter is 0 in cycle a + 3, so the bench anchors the new periods two cycles after that fall.
  task automatic write_k(input logic [31:0] value, input bit expect_error);
    k_low_cycle = -1;
    k_watch = 1'b1;
    reg_write(ACCT_CTL, value, expect_error);
    k_watch = 1'b0;
    if (expect_error)
      return;
    if (k_low_cycle < 0)
      fail("mesh_req_ready never fell during an accepted k write");
    period_log2 = int'(value[4:0]);
    period_base = k_low_cycle + 2;
    period_index = -1;
    for (int p = 0; p < 64; p++)
      period_history[p].delete();
  endtask

  // monitors
  task automatic check_monitor_exact(input int p, input bit write, input bit check_high = 1'b0);
    logic [31:0] value;
    logic [43:0] expected;
    expected = monitor_start[write][p] + 44'(issued_count[write][p]);
    reg_read((write ? MBWU_WR : MBWU_RD) + 12'(4 * p), value);
    if (value != expected[31:0])
      fail($sformatf("%s monitor of partition %0d reads %0d, the bench counted %0d issues from %0d",
                     write ? "write" : "read", p, value, issued_count[write][p], monitor_start[write][p]));
    if (check_high)
      reg_expect(MBWU_HI, {20'h0, expected[43:32]});
  endtask

  task automatic check_monitor_live(input int p, input bit write);
    logic [31:0] value;
    int          low;
    int          high;
    low = issued_count[write][p];
    reg_read((write ? MBWU_WR : MBWU_RD) + 12'(4 * p), value);
    repeat (4) @(posedge ctrl_clk);
    high = issued_count[write][p];
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s monitor of partition %0d reads %0d during traffic, outside %0d..%0d",
                     write ? "write" : "read", p, value, low, high));
  endtask

  task automatic capture_command();
    for (int p = 0; p < 64; p++) begin
      capture_low[0][p] = issued_count[0][p];
      capture_low[1][p] = issued_count[1][p];
      capture_seen[0][p] = -1;
      capture_seen[1][p] = -1;
    end
    reg_write(CAPTURE, next_random(TEST_STREAM));
    repeat (4) @(posedge ctrl_clk);
    for (int p = 0; p < 64; p++) begin
      capture_high[0][p] = issued_count[0][p];
      capture_high[1][p] = issued_count[1][p];
    end
  endtask

  // The copied flags are clear after a controller reset, so the first update of each monitor copies its
  // reset value and every capture reads 0 until the first capture command.
  task automatic check_capture(input int p, input bit write);
    logic [31:0] value;
    int          low;
    int          high;
    low = capture_low[write][p];
    reg_read((write ? CAPT_WR : CAPT_RD) + 12'(4 * p), value);
    repeat (4) @(posedge ctrl_clk);
    high = capture_high[write][p];
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s capture of partition %0d reads %0d, outside %0d..%0d", write ? "write" : "read", p, value, low, high));
    if (capture_seen[write][p] >= 0 && int'(value) != capture_seen[write][p])
      fail($sformatf("%s capture of partition %0d changed from %0d to %0d", write ? "write" : "read", p,
                     capture_seen[write][p], value));
    capture_seen[write][p] = int'(value);
  endtask

  // sequencing helpers
  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  task automatic wait_ctrl_up();
    int waited;
    waited = 0;
    while (ctrl_down || !ctrl_rst_n) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > 400)
        fail("mesh_req_ready did not rise after the controller reset");
    end
  endtask

  task automatic start_up();
    fork
      begin
        ctrl_cycles(8);
        ctrl_reset_hold = 1'b0;
      end
      begin
        repeat (4) @(posedge fab_clk);
        fab_reset_hold = 1'b0;
      end
    join
    wait_ctrl_up();
    if (ctrl_ready_cycle - ctrl_release_cycle != 67)
      fail($sformatf("mesh_req_ready rose %0d cycles after ctrl_rst_n, expected 67", ctrl_ready_cycle - ctrl_release_cycle));
    repeat (6) @(posedge fab_clk);
  endtask

  task automatic schedule_request(input int at, input int partid, input int bank, input logic [16:0] row,
                                  input bit write, input int col = -1);
    request_t request;
    request.partid = 6'(partid);
    request.tag = '0;
    request.write = write;
    request.bank = 5'(bank);
    request.row = row;
    request.col = (col < 0) ? 7'(next_random(TEST_STREAM)) : 7'(col);
    script_queue.push_back(request);
    script_at.push_back(at);
  endtask

  task automatic schedule_broadcast(input int at, input logic [1:0] op, input int bank, input logic [16:0] row);
    bcast_queue.push_back('{at, op, 5'(bank), row});
  endtask

  task automatic release_credits(input int count);
    int moved;
    moved = (count < credits_held) ? count : credits_held;
    credits_held -= moved;
    credits_owed += moved;
  endtask

  task automatic quiesce(input int timeout);
    int waited;
    mesh_random = 1'b0;
    credit_hold = 1'b0;
    release_credits(credits_held);
    waited = 0;
    while (mesh_have || script_queue.size() > 0 || outstanding != 0 || cycle - last_issue_cycle < 8
           || credits_owed != 0) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > timeout) begin
        for (int t = 0; t < TAGS; t++)
          if (tag_pending[t])
            $display("  tag %0d partition %0d bank %0d write %0d accepted in cycle %0d", t,
                     tag_request[t].partid, tag_request[t].bank, tag_request[t].write, tag_accept_cycle[t]);
        fail($sformatf("%0d requests still outstanding %0d cycles after the traffic stopped", outstanding, timeout));
      end
    end
  endtask

  task automatic wait_issued(input int tag, input int timeout);
    int waited;
    waited = 0;
    while (tag_pending[tag] || tag_issue_cycle[tag] < 0) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("tag %0d not issued within %0d cycles", tag, timeout));
    end
  endtask

  task automatic wait_accepted(output int tag, output int at, input int timeout);
    int waited;
    waited = 0;
    while (script_accepted_tag.size() == 0) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > timeout)
        fail("scripted request not accepted");
    end
    tag = script_accepted_tag.pop_front();
    at = script_accepted_cycle.pop_front();
  endtask

  task automatic wait_accepts_stop();
    int seen;
    int still;
    int waited;
    seen = accepts_total;
    still = 0;
    waited = 0;
    while (still < 10) begin
      @(posedge ctrl_clk);
      waited++;
      still = (accepts_total == seen) ? still + 1 : 0;
      seen = accepts_total;
      if (waited > 1000)
        fail("the mesh port kept accepting with the credits withheld");
    end
  endtask

  task automatic measure_empty_latency(input int partid, output int latency);
    int tag;
    int at;
    quiesce(20000);
    ctrl_cycles(12);
    schedule_request(cycle + 2, partid, 3, row_of(3, 0), 1'b0);
    wait_accepted(tag, at, 100);
    wait_issued(tag, 200);
    latency = tag_issue_cycle[tag] - at;
  endtask

  // end of every run
  task automatic finish_run(input int timeout);
    logic [31:0] value;
    quiesce(timeout);
    reg_read(STATUS, value);
    if (value[17:0] != 0)
      fail($sformatf("STATUS reads %h with the block idle", value));
    for (int p = 0; p < 64; p++)
      if (issued_count[0][p] != 0 || issued_count[1][p] != 0 || p == 63) begin
        check_monitor_exact(p, 1'b0);
        check_monitor_exact(p, 1'b1, p == 63);
      end
    $display("%0d requests accepted, %0d issued, %0d ERROR responses", accepts_total, issues_total, ahb_errors_seen);
    case_finished = 1'b1;
  endtask

  function automatic void traffic(input logic [63:0] partitions, input int valid_pct, input int write_pct);
    mesh_partitions = partitions;
    mesh_valid_pct = valid_pct;
    mesh_write_pct = write_pct;
    mesh_random = 1'b1;
  endfunction

  function automatic logic [63:0] partition_range(input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int p = first; p <= last; p++)
      mask[p] = 1'b1;
    return mask;
  endfunction

  function automatic int history_count(input int p, input int index);
    if (index < 0 || index >= period_history[p].size())
      return -1;
    return period_history[p][index];
  endfunction

  // runs
  task automatic run_workload();
    int  latency;
    real accept_gbps;
    real issue_gbps;
    real start_ns;

    start_up();
    measure_empty_latency(0, latency);
    $display("FIGURE empty_latency_cycles %0d", latency);
    if (latency != EMPTY_LATENCY)
      fail($sformatf("a request into an empty window took %0d cycles to issue", latency));

    mesh_banks = '1;
    mesh_rows = 4;
    bcast_random = 1'b1;
    bcast_pct = 25;
    credit_delay_min = 0;
    credit_delay_max = 2;
    traffic(partition_range(0, 7), 100, 40);

    // The mesh offers one request per cycle, the issue rate, so the window keeps only
    // as many requests as picks were lost, and with a few queued the bank and partition
    // masks can leave nothing eligible. The sequencer holds its credits until 24
    // requests wait, so the measurement sees a window that has a choice.
    credit_hold = 1'b1;
    while (outstanding < 24)
      @(posedge ctrl_clk);
    credit_hold = 1'b0;
    release_credits(credits_held);
    ctrl_cycles(2500);

    start_ns = $realtime;
    window_cycles = 0;
    window_accepts = 0;
    window_issues = 0;
    measure_on = 1'b1;
    ctrl_cycles(8000);
    measure_on = 1'b0;
    accept_gbps = 64.0 * window_accepts / (window_cycles * ctrl_period);
    issue_gbps = 64.0 * window_issues / (window_cycles * ctrl_period);
    $display("%0d accepts and %0d issues in %0d cycles", window_accepts, window_issues, window_cycles);
    $display("FIGURE accept_gbps %0.2f", accept_gbps);
    $display("FIGURE issue_gbps %0.2f", issue_gbps);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (window_accepts < window_cycles - window_cycles / 100 || window_issues < window_cycles - window_cycles / 100)
      fail("sustained throughput below one request per cycle");

    for (int p = 0; p < 8; p++) begin
      check_monitor_live(p, 1'b0);
      check_monitor_live(p, 1'b1);
    end
    finish_run(4000);
  endtask

  task automatic run_limits();
    int first;
    int count;
    int at;
    bit reached;

    start_up();
    write_k(32'd10, 1'b0);
    reg_expect(ACCT_CTL, 32'd10);
    credit_delay_max = 1;

    // budget of 2, one partition sending every cycle
    write_max(4, 32'h8000_0080);
    reg_expect(MBW_MAX + 12'h10, 32'h8000_0080);
    first = period_history[4].size();
    traffic(64'h10, 100, 30);
    ctrl_cycles(4 * 1024);
    for (int i = first + 1; i < period_history[4].size(); i++)
      if (history_count(4, i) != 2)
        fail($sformatf("partition 4 issued %0d times in a period with a budget of 2", history_count(4, i)));

    // fresh bursts into a quiet window, one partition per period
    mesh_random = 1'b0;
    write_max(4, 32'h0000_FFFF);
    quiesce(4000);
    for (int i = 0; i < 4; i++) begin
      write_max(20 + i, 32'h8000_0080);
      while (((cycle - 3 - period_base) & 1023) > 100)
        @(posedge ctrl_clk);
      first = period_history[20 + i].size();
      at = cycle + 200 + below(TEST_STREAM, 400);
      for (int j = 0; j < 6; j++)
        schedule_request(at + j, 20 + i, j, row_of(5'(j), 0), 1'(j & 1));
      ctrl_cycles(1024);

      // The throttle keeps the rest of the burst upstream, so it is dropped before the next partition's.
      script_queue.delete();
      script_at.delete();
      if (mesh_scripted)
        mesh_have = 1'b0;
      if (history_count(20 + i, first) != 2)
        fail($sformatf("partition %0d issued %0d times in its burst period, budget 2", 20 + i, history_count(20 + i, first)));
    end

    // minimum and soft maximum
    write_min(6, 32'h0000_4B00);
    write_max(7, 32'h0000_0C80);
    mesh_favoured = 6;
    mesh_favoured_pct = 40;
    first = period_history[6].size();
    traffic(64'h3C0, 100, 40);
    ctrl_cycles(3 * 1024);
    for (int i = first + 1; i < period_history[6].size(); i++)
      if (history_count(6, i) < 300)
        fail($sformatf("partition 6 issued %0d times in a period with a minimum of 300", history_count(6, i)));
    mesh_favoured = -1;
    first = period_history[7].size();
    traffic(64'h80, 100, 40);
    ctrl_cycles(2 * 1024);
    if (history_count(7, first + 1) <= 50)
      fail($sformatf("partition 7 with a soft maximum of 50 issued only %0d times alone", history_count(7, first + 1)));
    write_min(6, 32'h0);
    write_max(7, 32'h0000_FFFF);

    // pause with HARDLIM and MAX = 0, then restore
    credit_delay_min = 8;
    credit_delay_max = 20;
    traffic(partition_range(10, 13), 100, 40);
    ctrl_cycles(400);
    write_max(10, 32'h8000_0000);
    ctrl_cycles(8);
    count = issued_count[0][10] + issued_count[1][10];
    credit_delay_min = 0;
    credit_delay_max = 1;
    ctrl_cycles(600);
    mesh_partitions = partition_range(11, 13);
    ctrl_cycles(2 * 1024);
    if (issued_count[0][10] + issued_count[1][10] != count)
      fail("partition 10 issued while paused with MAX = 0 and HARDLIM");
    if (outstanding_part[10] == 0)
      fail("partition 10 has no queued requests to restore");
    $display("partition 10 paused with %0d requests queued", outstanding_part[10]);
    write_max(10, 32'h0000_8000);
    at = cycle;
    while (outstanding_part[10] != 0) begin
      @(posedge ctrl_clk);
      if (cycle - at > 400)
        fail($sformatf("partition 10 still holds %0d requests after its limit was restored", outstanding_part[10]));
    end

    // lower a budget from 512 to 1 with requests queued
    write_max(12, 32'h8000_8000);
    mesh_favoured = 12;
    mesh_favoured_pct = 60;
    traffic(partition_range(12, 14), 100, 40);
    ctrl_cycles(700);
    write_max(12, 32'h8000_0040);
    first = period_history[12].size();
    ctrl_cycles(3 * 1024);
    for (int i = first + 1; i < period_history[12].size(); i++)
      if (history_count(12, i) != 1)
        fail($sformatf("partition 12 issued %0d times in a period after its budget fell to 1", history_count(12, i)));
    mesh_favoured = -1;

    // k writes, refused with traffic, taken when idle
    write_k(32'd11, 1'b1);
    reg_expect(ACCT_CTL, 32'd10);
    write_max(12, 32'h0000_FFFF);
    quiesce(4000);
    write_k(32'd11, 1'b0);
    reg_expect(ACCT_CTL, 32'd11);
    write_max(4, 32'h8000_0080);
    first = period_history[4].size();
    traffic(64'h10, 100, 30);
    ctrl_cycles(2 * 2048 + 100);
    for (int i = first + 1; i < period_history[4].size(); i++)
      if (history_count(4, i) != 4)
        fail($sformatf("partition 4 issued %0d times in a period with a budget of 4 at k = 11", history_count(4, i)));
    write_max(4, 32'h0000_FFFF);
    for (int i = 0; i < 4; i++)
      write_max(20 + i, 32'h0000_FFFF);

    // a minimum and a hard budget of 2 to 5 in every partition, all sending
    mesh_random = 1'b0;
    quiesce(4000);
    write_k(32'd10, 1'b0);
    for (int p = 0; p < 64; p++) begin
      write_min(p, 32'(1 + p % 2) << 6);
      write_max(p, 32'h8000_0000 | (32'(2 + p % 4) << 6));
    end
    first = period_history[0].size();
    mesh_rows = 2;
    bcast_random = 1'b1;
    traffic('1, 100, 40);
    ctrl_cycles(3 * 1024 + 200);
    mesh_random = 1'b0;
    for (int p = 0; p < 64; p++) begin
      reached = 1'b0;
      for (int i = first + 1; i < period_history[p].size(); i++)
        reached |= history_count(p, i) == 2 + p % 4;
      if (!reached)
        fail($sformatf("partition %0d never reached its budget of %0d", p, 2 + p % 4));
    end
    finish_run(8000);
  endtask

  // One request waits behind an older one of another partition and bank while the credits are held. A
  // broadcast at a chosen offset from its accept decides its hit bit, and one returned credit shows which
  // of the two the selector ranks first.
  task automatic rowhit_case(input int kind, input int offset);
    int          older_tag;
    int          younger_tag;
    int          at;
    int          accepted;
    logic [16:0] row;
    bit          expect_hit;

    row = row_of(3, 1);
    credit_hold = 1'b1;
    for (int i = 0; i < ISSUE_CREDITS; i++)
      schedule_request(cycle + 2 + i, 40 + i, 16 + i, row_of(5'(16 + i), 0), 1'b0);
    while (credits_held < ISSUE_CREDITS)
      @(posedge ctrl_clk);
    for (int i = 0; i < ISSUE_CREDITS; i++)
      wait_accepted(older_tag, accepted, 100);

    at = cycle + 4;
    if (bank_open[3])
      schedule_broadcast(at, OP_PRECHARGE, 3, '0);
    if (kind == 1 || kind == 2)
      schedule_broadcast(at + 2, OP_ACTIVATE, 3, row);
    at = at + 10;
    schedule_request(at - 4, 2, 5, row_of(5, 0), 1'b0);
    schedule_request(at, 1, 3, row, 1'b0);
    case (kind)
      0: begin
        schedule_broadcast(at + offset, OP_ACTIVATE, 3, row);
        expect_hit = 1'b1;
      end
      1: begin
        schedule_broadcast(at + offset, OP_PRECHARGE, 3, '0);
        expect_hit = 1'b0;
      end
      2: begin
        schedule_broadcast(at + offset, OP_PRECHARGE_ALL, 0, '0);
        expect_hit = 1'b0;
      end
      default: begin
        schedule_broadcast(at + offset, OP_ACTIVATE, 3, row ^ 17'h100);
        expect_hit = 1'b0;
      end
    endcase
    wait_accepted(older_tag, accepted, 100);
    wait_accepted(younger_tag, accepted, 100);
    if (accepted != at)
      fail($sformatf("rowhit request accepted in cycle %0d, planned for %0d", accepted, at));
    ctrl_cycles(at + 12 - cycle);

    issue_log.delete();
    issue_log_on = 1'b1;
    release_credits(1);
    while (issue_log.size() == 0)
      @(posedge ctrl_clk);
    issue_log_on = 1'b0;
    if (int'(issue_log[0].request.tag) != (expect_hit ? younger_tag : older_tag))
      fail($sformatf("broadcast kind %0d at offset %0d: partition %0d issued first, hit expected %0d",
                     kind, offset, issue_log[0].request.partid, expect_hit));
    quiesce(200);
  endtask

  task automatic run_rowhit();
    start_up();
    for (int kind = 0; kind < 4; kind++)
      for (int offset = -2; offset <= 5; offset++)
        rowhit_case(kind, offset);

    mesh_banks = 32'h0000_00FF;
    mesh_rows = 2;
    bcast_random = 1'b1;
    bcast_pct = 40;
    credit_delay_max = 4;
    traffic(partition_range(0, 5), 90, 40);
    ctrl_cycles(3000);
    finish_run(4000);
  endtask

  task automatic expect_error_access(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb_transfer(write, address, size, next_random(TEST_STREAM), rdata, error, aborted);
    if (!error || aborted)
      fail($sformatf("%s of %h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int          partitions [$];
    logic [11:0] addresses [$];
    logic [2:0]  sizes [$];
    int          first;
    int          p;
    int          operation;
    bit          reached;

    start_up();

    // reset values
    for (int a = 0; a <= 'h18; a += 4)
      reg_expect(12'(a), shadow(12'(a)));
    for (int q = 0; q < 64; q++) begin
      reg_expect(MBW_PROP + 12'(4 * q), 32'h0000_00FF);
      reg_expect(MBW_MIN + 12'(4 * q), 32'h0);
      reg_expect(MBW_MAX + 12'(4 * q), 32'h0000_FFFF);
      reg_expect(ENTRY_CAP + 12'(4 * q), 32'(CAP_LIMIT));
    end
    for (int q = 0; q < 64; q += 9)
      for (int base = 'h500; base <= 'h800; base += 'h100)
        reg_expect(12'(base + 4 * q), 32'h0);

    // read-back
    write_k(32'd12, 1'b0);
    reg_expect(ACCT_CTL, 32'd12);
    write_k(32'hFFFF_FFF0, 1'b0);
    reg_expect(ACCT_CTL, 32'd16);
    write_drain(32'hFFFF_FFFF);
    reg_expect(DRAIN_CTL, 32'h0000_7F7F);
    write_drain(32'h0000_2838);
    reg_expect(DRAIN_CTL, 32'h0000_2838);
    partitions = '{0, 21, 42, 63};
    foreach (partitions[i]) begin
      p = partitions[i];
      write_stride(p, 32'hFFFF_FFFF);
      write_min(p, 32'hFFFF_FFFF);
      write_max(p, 32'hFFFF_FFFF);
      write_cap(p, 32'hFFFF_FFFF);
      for (int base = 'h100; base <= 'h400; base += 'h100)
        reg_expect(12'(base + 4 * p), shadow(12'(base + 4 * p)));
    end

    // a different value in every partition, read back once all are written
    for (int q = 0; q < 64; q++) begin
      write_stride(q, next_random(TEST_STREAM));
      write_min(q, next_random(TEST_STREAM));
      write_max(q, next_random(TEST_STREAM));
      write_cap(q, next_random(TEST_STREAM));
    end
    for (int q = 0; q < 64; q++)
      for (int base = 'h100; base <= 'h400; base += 'h100)
        reg_expect(12'(base + 4 * q), shadow(12'(base + 4 * q)));

    // defaults again where traffic follows
    for (int q = 0; q <= 9; q++) begin
      write_stride(q, 32'h00FF);
      write_min(q, 32'h0);
      write_max(q, 32'hFFFF);
      write_cap(q, 32'd32);
    end
    reg_expect(CAPTURE, 32'h0);

    // illegal accesses leave everything as it was
    write_cap(9, 32'd12);
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4};
    foreach (sizes[i]) begin
      expect_error_access(1'b1, ENTRY_CAP + 12'h24, sizes[i]);
      expect_error_access(1'b0, ENTRY_CAP + 12'h24, sizes[i]);
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_access(1'b1, ENTRY_CAP + 12'h24 + 12'(offset), 3'b010);
      expect_error_access(1'b0, ENTRY_CAP + 12'h24 + 12'(offset), 3'b010);
    end
    addresses = '{12'h01C, 12'h020, 12'h0FC, 12'h900, 12'hA40, 12'hFFC};
    foreach (addresses[i]) begin
      expect_error_access(1'b0, addresses[i], 3'b010);
      expect_error_access(1'b1, addresses[i], 3'b010);
    end
    addresses = '{MBW_IDR, MBWUMON_IDR, MBWU_HI, STATUS, MBWU_RD + 12'h8, MBWU_WR + 12'hFC, CAPT_RD, CAPT_WR + 12'h40};
    foreach (addresses[i])
      expect_error_access(1'b1, addresses[i], 3'b010);
    partitions = '{0, 9, 17, 31};
    foreach (partitions[i])
      write_k(32'(partitions[i]), 1'b1);
    for (int a = 0; a <= 'h18; a += 4)
      reg_expect(12'(a), shadow(12'(a)));
    reg_expect(ENTRY_CAP + 12'h24, 32'd12);
    write_cap(9, 32'd32);

    // register traffic against sustained issue
    write_k(32'd10, 1'b0);
    write_min(5, 32'h0000_7800);
    write_max(5, 32'h8000_7800);
    credit_delay_max = 1;
    mesh_favoured = 5;
    mesh_favoured_pct = 60;
    first = period_history[5].size();
    traffic(partition_range(1, 8), 100, 40);
    ctrl_cycles(200);
    while (period_history[5].size() < first + 5) begin
      operation = below(TEST_STREAM, 10);
      case (operation)
        0: check_monitor_live(5, 1'b0);
        1: check_monitor_live(5, 1'b1);
        2: capture_command();
        3: check_capture(1 + below(TEST_STREAM, 8), 1'(below(TEST_STREAM, 2)));
        4: begin
          reg_read(STATUS, value);
          if (value[6:0] > 64 || value[14:8] > 64)
            fail($sformatf("STATUS reads %h", value));
        end
        5: write_max(7, below(TEST_STREAM, 2) ? 32'h8000_1900 : 32'h0000_FFFF);
        6: write_min(2, 32'(below(TEST_STREAM, 2) * 16'h2000));
        7: write_stride(3, 32'(below(TEST_STREAM, 1024)));
        8: write_drain(32'(below(TEST_STREAM, 32'h8000)));
        default: reg_expect(MBW_MAX + 12'h14, 32'h8000_7800);
      endcase
    end
    reached = 1'b0;
    for (int i = first + 1; i < period_history[5].size(); i++) begin
      $display("partition 5 issued %0d times in period %0d (minimum and hard maximum 480)", history_count(5, i), i);
      reached |= history_count(5, i) == 480;
    end
    if (!reached)
      fail("partition 5 never reached its hard maximum under register traffic");
    mesh_favoured = -1;
    mesh_random = 1'b0;
    capture_command();
    write_max(5, 32'h0000_FFFF);
    write_max(7, 32'h0000_FFFF);
    quiesce(4000);
    for (int q = 0; q < 64; q++) begin
      check_monitor_exact(q, 1'b0);
      check_monitor_exact(q, 1'b1);
    end
    for (int q = 1; q <= 8; q++) begin
      check_capture(q, 1'b0);
      check_capture(q, 1'b1);
    end
    finish_run(4000);
  endtask

  // A usage monitor passes 2^32 only after some 8.6e9 picks, so the macro model stores a start word from
  // +macro_load=TAIL,ADDRESS,WORD,NS once the reset walk has cleared the monitors. The case must come first
  // in its run, because the load time counts from the start of the run. The reference model never sees the
  // word, so ahb_hrdata is left out of the comparison until the next case resets both.
  task automatic run_monitor_high();
    string       load;
    string       tail;
    int          separator;
    int          p;
    int          load_ns;
    int          waited;
    bit          write;
    logic [63:0] word;
    logic [43:0] target;
    logic [43:0] expected;
    logic [31:0] low;
    logic [31:0] high;

    // load plusarg
    if (!$value$plusargs("macro_load=%s", load)) begin
      fail("monitor_high needs +macro_load=TAIL,ADDRESS,WORD,NS");
      return;
    end
    separator = 0;
    while (separator < load.len() && load[separator] != ",")
      separator++;
    tail = load.substr(0, separator - 1);
    if ($sscanf(load.substr(separator + 1, load.len() - 1), "%d,%h,%d", p, word, load_ns) != 3)
      fail($sformatf("+macro_load=%s is not TAIL,ADDRESS,WORD,NS", load));
    if (tail == "u_mon_rd.u_macro")
      write = 1'b0;
    else if (tail == "u_mon_wr.u_macro")
      write = 1'b1;
    else
      fail($sformatf("+macro_load names %s, which is not a usage monitor", tail));
    if (p < 0 || p > 63 || word[63:44] != 0)
      fail($sformatf("+macro_load=%s holds no monitor word of a partition", load));
    target = {word[43:32] + 12'd1, 32'h10};
    if (target - word[43:0] > 44'd1000)
      fail($sformatf("+macro_load=%s starts the monitor more than 1000 counts below a multiple of 2^32", load));

    start_up();
    if ($realtime >= real'(load_ns)) begin
      fail($sformatf("the monitor load at %0d ns comes before the reset walk has ended", load_ns));
      return;
    end
    #(real'(load_ns) - $realtime + 1.0);
    @(negedge ctrl_clk);
    monitor_start[write][p] = word[43:0];
    hrdata_unmodelled = 1'b1;

    // start word
    reg_read((write ? MBWU_WR : MBWU_RD) + 12'(4 * p), low);
    reg_read(MBWU_HI, high);
    directed(low == word[31:0] && high == {20'h0, word[43:32]},
             $sformatf("monitor_high: %s monitor of partition %0d starts at %h_%h, loaded %h",
                       direction_name(write), p, high[11:0], low, word[43:0]));

    // traffic across 2^32
    traffic(64'(1) << p, 70, 50);
    waited = 0;
    while (monitor_start[write][p] + 44'(issued_count[write][p]) < target) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > 8000)
        fail($sformatf("partition %0d made %0d issues in 8000 cycles", p, issued_count[write][p]));
    end
    quiesce(2000);
    expected = monitor_start[write][p] + 44'(issued_count[write][p]);

    reg_read((write ? MBWU_WR : MBWU_RD) + 12'(4 * p), low);
    reg_read(MBWU_HI, high);
    directed(low == expected[31:0] && high == {20'h0, expected[43:32]},
             $sformatf("monitor_high: after %0d issues the monitor and MBWU_HI read %h_%h, expected %h_%h",
                       issued_count[write][p], high[11:0], low, expected[43:32], expected[31:0]));
    check_monitor_exact(p, !write, 1'b1);
    end_directed("monitor_high");
    finish_run(4000);
  endtask

  task automatic run_credits();
    int count;
    int at;

    start_up();
    credit_hold = 1'b1;
    traffic(partition_range(0, 5), 100, 40);
    ctrl_cycles(400);
    if (issues_total != ISSUE_CREDITS)
      fail($sformatf("%0d issues with the credits withheld, expected %0d", issues_total, ISSUE_CREDITS));
    if (dut_mesh_req_ready && dut_mesh_req_throttle[5:0] != 6'h3F)
      fail("the mesh port still takes requests with every credit withheld and the window full");
    for (int i = 0; i < 6; i++) begin
      count = issues_total;
      release_credits(1);
      ctrl_cycles(20);
      if (issues_total != count + 1)
        fail($sformatf("one returned credit gave %0d issues", issues_total - count));
    end
    credit_hold = 1'b0;
    at = issues_total;
    release_credits(credits_held);
    ctrl_cycles(200);
    if (issues_total - at < 150)
      fail($sformatf("only %0d issues in 200 cycles once the credits came back", issues_total - at));

    credit_delay_min = 0;
    credit_delay_max = 24;
    ctrl_cycles(2000);
    credit_delay_min = 3;
    credit_delay_max = 3;
    window_partitions = '1;
    window_cycles = 0;
    window_issues = 0;
    window_accepts = 0;
    measure_on = 1'b1;
    ctrl_cycles(1000);
    measure_on = 1'b0;
    $display("%0d issues in %0d cycles with every credit returned three cycles after its issue", window_issues, window_cycles);
    if (window_issues < window_cycles - window_cycles / 50)
      fail("credits returned three cycles late no longer sustain one issue per cycle");
    finish_run(4000);
  endtask

  // Partition 9 is paused with most of the window while partition 1, at the largest stride, moves vnow on by
  // about 1.4 x 2^25. Its entries are then more than half the range behind vnow, and once it is restored they
  // must still precede every newer entry and leave vnow where it is.
  task automatic run_idle_vnow();
    int tag;
    int at;
    int start_count;
    int write_tag;
    int early_tag;
    int late_tag;

    start_up();
    write_stride(1, 32'h0000_FFFF);
    write_stride(2, 32'h0000_003F);
    write_stride(3, 32'h0000_0000);

    // partitions 3 and 4 issue once and go idle
    schedule_request(cycle + 2, 3, 7, row_of(7, 0), 1'b0);
    schedule_request(cycle + 3, 4, 8, row_of(8, 0), 1'b1);
    wait_accepted(tag, at, 100);
    wait_accepted(tag, at, 100);
    quiesce(200);

    // partitions 9 to 12 send 16 requests each (46 reads and 18 writes in all, up to their entry caps),
    // then are paused
    credit_hold = 1'b1;
    for (int i = 0; i < 64; i++)
      schedule_request(cycle + 2 + i, 9 + i % 4, i % 32, row_of(5'(i % 32), i % 3), i % 7 == 2 || i % 7 == 5);
    for (int i = 0; i < 64; i++)
      wait_accepted(tag, at, 400);
    for (int q = 9; q <= 12; q++)
      write_max(q, 32'h8000_0000);
    if (outstanding_part[9] + outstanding_part[10] + outstanding_part[11] + outstanding_part[12] < 56)
      fail($sformatf("partitions 9 to 12 hold only %0d requests",
                     outstanding_part[9] + outstanding_part[10] + outstanding_part[11] + outstanding_part[12]));
    credit_hold = 1'b0;
    release_credits(credits_held);

    // vnow moves on while partitions 9 to 12 wait
    traffic(64'h6, 100, 40);
    while (issued_count[0][1] + issued_count[1][1] < 700)
      @(posedge ctrl_clk);
    for (int q = 9; q <= 12; q++)
      write_max(q, 32'h0000_FFFF);
    at = cycle;
    while (outstanding_part[9] + outstanding_part[10] + outstanding_part[11] + outstanding_part[12] != 0) begin
      @(posedge ctrl_clk);
      if (cycle - at > 1000)
        fail($sformatf("partitions 9 to 12 still hold %0d requests after their restore",
                       outstanding_part[9] + outstanding_part[10] + outstanding_part[11] + outstanding_part[12]));
    end

    // idle partitions are stamped from vnow
    for (int p = 3; p <= 4; p++) begin
      schedule_request(cycle + 1, p, 9 + p, row_of(5'(9 + p), 0), 1'(p & 1));
      wait_accepted(tag, at, 100);
      wait_issued(tag, 400);
      $display("idle partition %0d issued %0d cycles after its accept", p, tag_issue_cycle[tag] - at);
      if (tag_issue_cycle[tag] - at > 64)
        fail($sformatf("idle partition %0d waited %0d cycles", p, tag_issue_cycle[tag] - at));
    end
    ctrl_cycles(200);
    quiesce(4000);

    // one write of partition 10 held back by a hard maximum of 0
    spend_credits();
    schedule_request(cycle + 2, 10, 24, row_of(24, 0), 1'b1);
    wait_accepted(write_tag, at, 100);
    write_max(10, 32'h8000_0000);
    ctrl_cycles(8);
    credit_hold = 1'b0;
    release_credits(credits_held);

    // vnow moves on by about 1.4 x 2^25 while the write waits
    start_count = issued_count[0][1] + issued_count[1][1];
    traffic(64'h6, 100, 40);
    while (issued_count[0][1] + issued_count[1][1] - start_count < 700)
      @(posedge ctrl_clk);
    mesh_random = 1'b0;
    at = cycle;
    while (mesh_have || outstanding != 1 || cycle - last_issue_cycle < 8 || credits_owed != 0) begin
      @(posedge ctrl_clk);
      if (cycle - at > 1000)
        fail($sformatf("%0d requests still outstanding besides the gated write", outstanding - 1));
    end
    directed(tag_pending[write_tag], "idle_vnow: the write of partition 10 waits through its hard maximum of 0");

    // A read of partition 1 is stamped vnow + 65,536 and the restored write goes first. Modulo 2^26 its finish
    // time is now ahead of vnow, so only its behind flag keeps vnow from jumping to it, which would leave the
    // read behind and ahead of the read of partition 3 stamped next.
    spend_credits();
    schedule_request(cycle + 2, 1, 25, row_of(25, 0), 1'b0);
    wait_accepted(early_tag, at, 100);
    write_max(10, 32'h0000_FFFF);
    ctrl_cycles(8);
    issue_log.delete();
    issue_log_on = 1'b1;
    release_for(1, 100);
    directed(int'(issue_log[0].request.tag) == write_tag,
             "idle_vnow: a write more than half the range behind vnow issues before a read that is not behind");
    schedule_request(cycle + 2, 3, 26, row_of(26, 0), 1'b0);
    wait_accepted(late_tag, at, 100);
    ctrl_cycles(8);
    release_for(2, 100);
    issue_log_on = 1'b0;
    directed(int'(issue_log[1].request.tag) == late_tag,
             $sformatf("idle_vnow: the behind write left vnow alone, so partition 3 at vnow + 1 issues before partition 1 at vnow + 65,536 (tag %0d first)",
                       issue_log[1].request.tag));
    end_directed("idle_vnow");
    finish_run(4000);
  endtask

  // Partition 3 is demoted (soft maximum of zero) with one read queued while reads of partitions 1 and 2,
  // at stride 65,535, move vnow on by about 1.5 x 2^25 past its finish time. Then partitions 1 and 2 drop to
  // stride 10, partition 3 sends again and is restored. Its queued read keeps its live count up, and its last
  // finish is more than half the range behind vnow, so a compare modulo 2^26 would take that last finish as
  // the later one and stamp the new read about 2^24 ahead of everything else.
  localparam int STALE_STEPS = 768;

  // Stamped vnow + 256, the new read follows only the entries of partitions 1 and 2 at or below that, one
  // or two of each, since their queued reads lie 65,535 apart and their later ones are stamped past their
  // own last finish. So it issues a few picks after the restore write, which takes about 30 cycles.
  localparam int STALE_BOUND = 64;

  task automatic run_stale_last_finish();
    int tag;
    int at;
    int queued_tag;
    int fresh_tag;
    int first_count [1:2];
    int restore_at;
    bit issued;

    start_up();
    write_stride(1, 32'h0000_FFFE);
    write_stride(2, 32'h0000_FFFE);
    write_max(3, 32'h0000_0000);

    // Credits come back late, so reads of both partitions queue up to their caps a level above the
    // demoted read, and it never wins.
    credit_delay_min = 4;
    credit_delay_max = 8;
    traffic(64'h6, 100, 0);
    ctrl_cycles(200);
    schedule_request(cycle + 1, 3, 7, row_of(7, 0), 1'b0);
    wait_accepted(queued_tag, at, 400);
    first_count[1] = issued_count[0][1];
    first_count[2] = issued_count[0][2];
    while (issued_count[0][1] - first_count[1] < STALE_STEPS || issued_count[0][2] - first_count[2] < STALE_STEPS) begin
      @(posedge ctrl_clk);
      if (cycle - at > 4 * STALE_STEPS)
        fail("stale_last_finish: partitions 1 and 2 stopped issuing");
    end
    directed(tag_pending[queued_tag],
             $sformatf("stale_last_finish: the demoted read of partition 3 waits while partitions 1 and 2 issue %0d and %0d reads at stride 65,535",
                       issued_count[0][1] - first_count[1], issued_count[0][2] - first_count[2]));

    credit_delay_min = 0;
    credit_delay_max = 2;
    write_stride(1, 32'd9);
    write_stride(2, 32'd9);
    schedule_request(cycle + 1, 3, 9, row_of(9, 0), 1'b0);
    wait_accepted(fresh_tag, at, 400);
    ctrl_cycles(8);
    restore_at = cycle;
    write_max(3, 32'h0000_FFFF);
    await_issue(fresh_tag, max_of(restore_at + STALE_BOUND - cycle, 0), issued);
    directed(tag_issue_cycle[queued_tag] >= 0, "stale_last_finish: the queued read of partition 3 issues once restored");
    directed(issued && tag_issue_cycle[fresh_tag] - restore_at <= STALE_BOUND,
             $sformatf("stale_last_finish: the new read of partition 3 is stamped from vnow and issues within %0d cycles of the restore write (%s)",
                       STALE_BOUND, issued ? $sformatf("after %0d", tag_issue_cycle[fresh_tag] - restore_at) : "still waiting"));
    end_directed("stale_last_finish");

    mesh_random = 1'b0;
    finish_run(4000);
  endtask

  task automatic run_throttle();
    int          count;
    int          low;
    int          high;
    int          p;
    int          index;
    logic [63:0] touched;

    start_up();
    write_k(32'd10, 1'b0);
    credit_delay_max = 1;
    traffic(partition_range(1, 7), 100, 40);
    ctrl_cycles(500);
    write_max(1, 32'h8000_0000);
    ctrl_cycles(8);
    count = issued_count[0][1] + issued_count[1][1];
    ctrl_cycles(100);
    if (!dut_mesh_req_throttle[1])
      fail("partition 1 is gated but not throttled");

    window_partitions = partition_range(2, 7);
    window_cycles = 0;
    window_issues = 0;
    window_accepts = 0;
    measure_on = 1'b1;
    ctrl_cycles(2048);
    measure_on = 1'b0;
    $display("%0d issues of the other partitions in %0d cycles, partition 1 holding %0d requests",
             window_issues, window_cycles, outstanding_part[1]);
    if (window_issues < window_cycles - window_cycles / 20)
      fail("the other partitions lost throughput behind a gated partition");
    if (issued_count[0][1] + issued_count[1][1] != count)
      fail("partition 1 issued at MAX = 0 with HARDLIM");

    // entry cap
    write_cap(2, 32'd4);
    ctrl_cycles(1000);
    write_cap(2, 32'd32);
    write_max(1, 32'h0000_FFFF);
    ctrl_cycles(300);

    // Every partition, in a group of four 16 apart, fills the window with the credits held until its
    // cap (written as 17 to 28, stored as CAP_LIMIT) or the free slots stop it, then drains in an order
    // set by random row hits.
    quiesce(4000);
    mesh_rows = 2;
    bcast_random = 1'b1;
    for (int i = 0; i < 16; i++) begin
      low = (i * 13) % 16;
      for (int g = 0; g < 4; g++)
        write_cap(low + 16 * g, 32'(17 + below(TEST_STREAM, 12)));
      credit_hold = 1'b1;
      traffic((64'h1 << low) | (64'h1 << (low + 16)) | (64'h1 << (low + 32)) | (64'h1 << (low + 48)), 100, 30);
      wait_accepts_stop();
      for (int g = 0; g < 4; g++)
        if (outstanding_part[low + 16 * g] < CAP_LIMIT)
          fail($sformatf("partition %0d holds only %0d requests", low + 16 * g, outstanding_part[low + 16 * g]));
      quiesce(1000);
    end

    // full window while limits change under it
    credit_delay_min = 16;
    credit_delay_max = 48;
    traffic(partition_range(0, 62), 100, 15);
    ctrl_cycles(300);
    touched = '0;
    for (int i = 0; i < 60; i++) begin
      p = below(TEST_STREAM, 63);
      touched[p] = 1'b1;
      case (below(TEST_STREAM, 6))
        0: write_max(p, 32'h8000_0000);
        1: write_max(p, 32'h0000_FFFF);
        2: write_min(p, 32'(below(TEST_STREAM, 32'h4000)));
        3: write_max(p, 32'(below(TEST_STREAM, 32'h100)));
        4: write_max(p, 32'h8000_0000 | 32'((1 + below(TEST_STREAM, 4)) << 6));
        default: write_min(p, 32'h0);
      endcase
    end

    // A minimum for the idle partition 63 changes its period-start status alone, so every queued entry
    // must leave the next boundary with its own partition's status.
    write_min(63, 32'h0000_4000);
    index = period_index;
    while (period_index == index)
      @(posedge ctrl_clk);
    ctrl_cycles(200);
    write_min(63, 32'h0);

    // limits back to their defaults
    for (int q = 0; q < 64; q++)
      if (touched[q]) begin
        write_max(q, 32'h0000_FFFF);
        write_min(q, 32'h0);
      end
    credit_delay_min = 0;
    credit_delay_max = 1;
    finish_run(4000);
  endtask

  task automatic run_ctrl_reset();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          errors;
    int          at;

    start_up();
    write_stride(3, 32'h0000_0040);
    write_max(2, 32'h8000_1234);
    write_cap(4, 32'd10);
    write_drain(32'h0000_0830);
    credit_delay_max = 3;
    bcast_random = 1'b1;
    traffic(partition_range(0, 5), 100, 40);
    ctrl_cycles(1500);
    capture_command();

    // an access waiting when the reset asserts
    fork
      ahb_transfer(1'b0, MBW_PROP + 12'hC, 3'b010, '0, rdata, error, aborted);
      begin
        @(negedge fab_clk);
        @(posedge fab_clk);
        ctrl_reset_hold = 1'b1;
      end
    join
    if (!error)
      fail("an access waiting across the controller reset ended OKAY");
    ctrl_cycles(6);
    if (outstanding != 0)
      fail("the controller reset left requests in the scoreboard");

    // during the reset, and in the first cycle after it
    expect_error_access(1'b0, MBW_IDR, 3'b010);
    expect_error_access(1'b1, MBW_MIN, 3'b010);
    ctrl_cycles(20);
    ctrl_reset_hold = 1'b0;
    @(negedge ctrl_clk);
    at = cycle;
    expect_error_access(1'b0, ACCT_CTL, 3'b010);

    // during initialization, until the controller is ready
    errors = 0;
    do begin
      ahb_transfer(1'b1, MBW_MAX + 12'h18, 3'b010, 32'h8000_1234, rdata, error, aborted);
      errors += error;
      if (cycle - at > 300)
        fail("register writes still refused 300 cycles after the controller reset");
    end while (error);
    max_value[6] = 32'h8000_1234;
    if (errors == 0)
      fail("a write during initialization was answered OKAY");
    $display("%0d writes refused after the reset ended, ready rose %0d cycles after the release",
             errors, ctrl_ready_cycle - ctrl_release_cycle);
    if (ctrl_down || ctrl_ready_cycle - ctrl_release_cycle != 67)
      fail("mesh_req_ready did not rise 67 cycles after ctrl_rst_n (2 to synchronize, 64 to initialize, 1 to load)");
    reg_expect(MBW_MAX + 12'h18, 32'h8000_1234);
    reg_expect(MBW_PROP + 12'hC, 32'h0000_00FF);
    reg_expect(MBW_MAX + 12'h8, 32'h0000_FFFF);
    reg_expect(ENTRY_CAP + 12'h10, 32'(CAP_LIMIT));
    reg_expect(ACCT_CTL, 32'd16);
    reg_expect(DRAIN_CTL, 32'h0000_0818);
    check_capture(1, 1'b0);
    check_capture(1, 1'b1);

    // the request held since the first cycle after the reset went into an empty window
    at = ctrl_ready_cycle;
    for (int t = 0; t < TAGS; t++)
      if (tag_issue_cycle[t] >= 0 && tag_accept_cycle[t] == at && tag_issue_cycle[t] != at + EMPTY_LATENCY)
        fail($sformatf("first request after the reset issued %0d cycles after its accept", tag_issue_cycle[t] - at));

    ctrl_cycles(1500);
    write_max(6, 32'h0000_FFFF);
    finish_run(4000);
  endtask

  task automatic run_fab_reset();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    start_up();
    credit_delay_max = 2;
    traffic(partition_range(0, 5), 100, 40);
    ctrl_cycles(800);

    window_partitions = '1;
    window_cycles = 0;
    window_issues = 0;
    window_accepts = 0;
    measure_on = 1'b1;
    fork
      ahb_transfer(1'b1, MBW_MIN + 12'h1C, 3'b010, 32'h0000_0055, rdata, error, aborted);
      begin
        @(negedge fab_clk);
        @(posedge fab_clk);
        @(posedge fab_clk);
        fab_reset_hold = 1'b1;
      end
    join
    if (!aborted)
      fail("the register access was not cut by the fabric reset");
    repeat (5) @(posedge fab_clk);
    fab_reset_hold = 1'b0;
    @(negedge fab_clk);

    // first cycle after the reset
    ahb_transfer(1'b0, MBW_MIN + 12'h1C, 3'b010, '0, rdata, error, aborted);
    if (error || aborted)
      fail("the first access after the fabric reset failed");
    if (rdata != 32'h0 && rdata != 32'h55)
      fail($sformatf("MBW_MIN[7] reads %h after a write cut by the fabric reset", rdata));
    min_shadow[7] = rdata[15:0];
    ctrl_cycles(300);
    measure_on = 1'b0;
    if (window_issues < window_cycles - window_cycles / 20)
      fail($sformatf("%0d issues in %0d cycles across the fabric reset", window_issues, window_cycles));

    write_min(7, 32'h0000_1111);
    reg_expect(MBW_MIN + 12'h1C, 32'h0000_1111);
    check_monitor_live(2, 1'b0);
    ctrl_cycles(500);
    finish_run(4000);
  endtask

  // Limits that differ in every word, so that a write landing on the wrong word shows in a read-back
  function automatic logic [31:0] limit_value(input logic [11:0] address);
    return (address[11:8] == 4'h2) ? {16'h0, min_shadow[address[7:2]]} : max_value[address[7:2]];
  endfunction

  task automatic set_limit(input logic [11:0] address, input logic [31:0] value);
    if (address[11:8] == 4'h2)
      min_shadow[address[7:2]] = value[15:0];
    else
      max_value[address[7:2]] = value & 32'h8000_FFFF;
  endtask

  // Reads MBW_MIN and MBW_MAX of every partition and counts the words that differ from the bench's view,
  // which the caller has set for the word that the cut write may or may not have reached.
  task automatic check_limits(input string when, output int wrong);
    logic [31:0] rdata;
    logic [11:0] address;
    bit          error;
    bit          aborted;
    string       first;
    wrong = 0;
    first = "";
    for (int q = 0; q < 64; q++)
      for (int base = 'h200; base <= 'h300; base += 'h100) begin
        address = 12'(base + 4 * q);
        ahb_transfer(1'b0, address, 3'b010, '0, rdata, error, aborted);
        if (error || aborted || rdata != limit_value(address)) begin
          if (wrong == 0)
            first = $sformatf(", first %h reads %h, expected %h, error %0d, aborted %0d", address, rdata,
                              limit_value(address), error, aborted);
          wrong++;
        end
      end
    directed(wrong == 0, $sformatf("fab_reset_write: %s, every MBW_MIN and MBW_MAX reads back as expected (%0d differ%s)",
                                   when, wrong, first));
  endtask

  // A write of MBW_MIN or MBW_MAX of a partition other than 0 is cut by a fabric reset held for the
  // shortest legal time, three edges. The edge at which the reset acts steps through every fabric cycle of
  // the access, from before its address phase to after the acknowledge has fallen. The target then holds
  // its old or its new value, the new one whenever the write was answered OKAY, no other word changes, and
  // the first access after the reset completes. The mesh and the sequencer keep going throughout. Which of
  // old and new is right at each point is the model's to say, since it raises and holds the request as the
  // design must, so the read-back and the issue stream are also compared with it.
  task automatic run_fab_reset_write();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] probe_value;
    logic [11:0] address;
    logic [11:0] probe_address;
    bit          error;
    bit          aborted;
    bit          cut;
    bit          refused;
    bit          probe_error;
    bit          probe_aborted;
    string       probe_kind;
    string       outcome;
    int          p;
    int          start;
    int          length;
    int          wrong;
    int          kept_old;
    int          took_new;

    start_up();
    kept_old = 0;
    took_new = 0;
    for (int q = 0; q < 64; q++) begin
      write_min(q, 32'h0000_0100 + 32'(q));
      write_max(q, 32'h0000_F000 + 32'(q));
    end
    credit_delay_max = 2;
    traffic(partition_range(0, 7), 60, 40);

    // fabric cycles of an undisturbed write
    @(posedge fab_clk);
    start = fab_cycle;
    write_min(1, 32'h0000_0201);
    length = fab_cycle - start;
    $display("fab_reset_write: an undisturbed limit write takes %0d fabric cycles", length);

    for (int fall = 0; fall <= length + 6; fall++) begin
      p = 1 + fall % 63;
      address = ((fall % 2 == 0) ? MBW_MIN : MBW_MAX) + 12'(4 * p);
      previous = limit_value(address);
      value = ((fall % 2 == 0) ? 32'h0000_5000 : 32'h0000_A000) + 32'(fall);

      // The write's address phase is driven in the fourth fabric cycle and the reset input falls in
      // cycle fall + 1, so it acts at the edge that ends cycle fall + 3.
      @(posedge fab_clk);
      fork
        begin
          repeat (3) @(posedge fab_clk);
          ahb_transfer(1'b1, address, 3'b010, value, rdata, refused, cut);
        end
        begin
          repeat (fall) @(posedge fab_clk);
          fab_reset_hold = 1'b1;
          repeat (3) @(posedge fab_clk);
          fab_reset_hold = 1'b0;
        end
      join
      while (!fab_rst_n)
        @(posedge fab_clk);

      // the first access after the reset: a read, or a write of another partition
      probe_address = ((fall % 2 == 0) ? MBW_MAX : MBW_MIN) + 12'(4 * ((p + 32) % 64));
      probe_value = 32'h0000_3000 + 32'(fall);
      ahb_transfer(fall % 4 >= 2, probe_address, 3'b010, probe_value, rdata, probe_error, probe_aborted);
      probe_kind = (fall % 4 >= 2) ? "write" : $sformatf("read, expected %h, read %h", limit_value(probe_address), rdata);
      directed(!probe_error && !probe_aborted && (fall % 4 >= 2 || rdata == limit_value(probe_address)),
               $sformatf("fab_reset_write: reset %0d cycles into a write, the first access after it ends OKAY (%h, %s)",
                         fall, probe_address, probe_kind));
      if (fall % 4 >= 2 && !probe_error && !probe_aborted)
        set_limit(probe_address, probe_value);

      // the target, old or new, and new when the write was answered OKAY
      ahb_transfer(1'b0, address, 3'b010, '0, readback, error, aborted);
      outcome = cut ? "cut" : refused ? "answered ERROR" : "answered OKAY";
      directed(!error && !aborted && (cut ? (readback == previous || readback == value) : (!refused && readback == value)),
               $sformatf("fab_reset_write: reset %0d cycles into a write of %h to %h (%s), the word reads %h, old %h",
                         fall, value, address, outcome, readback, previous));
      if (readback == value)
        set_limit(address, value);
      if (cut && !error && !aborted) begin
        kept_old += int'(readback == previous);
        took_new += int'(readback == value);
      end
      check_limits($sformatf("reset %0d cycles into a write of %h", fall, address), wrong);
    end

    // both outcomes of a cut write
    directed(kept_old > 0 && took_new > 0,
             $sformatf("fab_reset_write: %0d cut writes kept the old value and %0d took the new one", kept_old, took_new));
    end_directed("fab_reset_write");
    mesh_random = 1'b0;
    finish_run(4000);
  endtask

  task automatic random_register_operation();
    logic [31:0] value;
    logic [11:0] address;
    bit          error;
    bit          aborted;
    int          p;
    p = below(TEST_STREAM, 64);
    case (below(TEST_STREAM, 16))
      0: check_monitor_live(p, 1'(below(TEST_STREAM, 2)));
      1: capture_command();
      2: check_capture(p, 1'(below(TEST_STREAM, 2)));
      3: write_max(p, (below(TEST_STREAM, 3) == 0) ? 32'h0000_FFFF
                      : {1'(below(TEST_STREAM, 2)), 15'h0, 16'(32 + below(TEST_STREAM, 4096))});
      4: write_min(p, 32'(below(TEST_STREAM, 2) ? 0 : below(TEST_STREAM, 8192)));
      5: write_stride(p, 32'(below(TEST_STREAM, 2) ? below(TEST_STREAM, 512) : next_random(TEST_STREAM)));
      6: write_cap(p, 32'(2 + below(TEST_STREAM, 40)));
      7: begin
        value[6:0] = 7'(16 + below(TEST_STREAM, 48));
        value[14:8] = 7'(below(TEST_STREAM, int'(value[6:0])));
        write_drain({17'h0, value[14:8], 1'b0, value[6:0]});
      end
      8: begin
        reg_read(STATUS, value);
        if (value[6:0] > 64 || value[14:8] > 64)
          fail($sformatf("STATUS reads %h", value));
      end
      9: expect_error_access(1'(below(TEST_STREAM, 2)), 12'h900 + 12'(4 * below(TEST_STREAM, 64)), 3'b010);
      10: expect_error_access(1'(below(TEST_STREAM, 2)), MBW_MAX + 12'(4 * p + 1 + below(TEST_STREAM, 3)), 3'b010);
      11: write_k(32'(below(TEST_STREAM, 2) ? below(TEST_STREAM, 10) : 17 + below(TEST_STREAM, 15)), 1'b1);
      12: begin
        address = (below(TEST_STREAM, 2) ? MBW_PROP : MBW_MAX) + 12'(4 * p);
        reg_expect(address, shadow(address));
      end
      13: begin
        // idle and busy transfers, then a read held by another slave's wait states
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'(below(TEST_STREAM, 2));
        ahb_haddr = 12'(next_random(TEST_STREAM));
        ahb_hwrite = 1'(next_random(TEST_STREAM));
        repeat (below(TEST_STREAM, 3)) @(negedge fab_clk);
        ahb_transfer(1'b0, MBW_IDR, 3'b010, '0, value, error, aborted, 1 + below(TEST_STREAM, 3));
        if (error || aborted || value != MBW_IDR_VALUE)
          fail($sformatf("read of MBW_IDR behind another slave's wait states returned %h", value));
      end
      14: reg_expect(MBWUMON_IDR, MBWUMON_IDR_VALUE);
      default: expect_error_access(1'b1, MBWU_RD + 12'(4 * p), 3'b010);
    endcase
  endtask

  task automatic run_random();
    int phase_end;
    start_up();
    write_k(32'(10 + below(TEST_STREAM, 3)), 1'b0);
    for (int p = 0; p < 64; p++) begin
      if (chance(TEST_STREAM, 30))
        write_stride(p, 32'(below(TEST_STREAM, 2) ? below(TEST_STREAM, 1024) : next_random(TEST_STREAM)));
      if (chance(TEST_STREAM, 20))
        write_min(p, 32'(below(TEST_STREAM, 16384)));
      if (chance(TEST_STREAM, 30))
        write_max(p, {1'(below(TEST_STREAM, 2)), 15'h0, 16'(64 + below(TEST_STREAM, 16384))});
    end
    bcast_random = 1'b1;
    for (int phase = 0; phase < 5; phase++) begin
      mesh_banks = (below(TEST_STREAM, 3) == 0) ? 32'(3 << below(TEST_STREAM, 30)) : next_random(TEST_STREAM) | 32'h3;
      mesh_rows = below(TEST_STREAM, 5);
      bcast_pct = below(TEST_STREAM, 50);
      credit_delay_min = below(TEST_STREAM, 4);
      credit_delay_max = credit_delay_min + below(TEST_STREAM, 12);
      mesh_favoured = below(TEST_STREAM, 64);
      mesh_favoured_pct = below(TEST_STREAM, 60);
      traffic({next_random(TEST_STREAM), next_random(TEST_STREAM)} | 64'h3, 30 + below(TEST_STREAM, 71),
              below(TEST_STREAM, 101));
      phase_end = cycle + 1200 + below(TEST_STREAM, 800);
      while (cycle < phase_end) begin
        if (chance(TEST_STREAM, 5)) begin
          credit_hold = 1'b1;
          ctrl_cycles(below(TEST_STREAM, 60));
          credit_hold = 1'b0;
          release_credits(credits_held);
        end
        random_register_operation();
      end
    end
    mesh_random = 1'b0;
    mesh_favoured = -1;
    for (int p = 0; p < 64; p++)
      if (max_value[p][31])
        write_max(p, 32'h0000_FFFF);
    finish_run(10000);
  endtask

  // Credits held and all eight spent on reads of partitions 40 to 47 (banks 16 to 23), so that the
  // requests that follow wait in the window until a credit is released.
  task automatic spend_credits();
    int tag;
    int at;
    credit_hold = 1'b1;
    for (int i = 0; i < ISSUE_CREDITS; i++)
      schedule_request(cycle + 2 + i, 40 + i, 16 + i, row_of(5'(16 + i), 0), 1'b0);
    while (credits_held < ISSUE_CREDITS)
      @(posedge ctrl_clk);
    for (int i = 0; i < ISSUE_CREDITS; i++)
      wait_accepted(tag, at, 100);
  endtask

  task automatic await_accept(output int tag, output int at, input int timeout, output bit taken);
    int waited;
    waited = 0;
    while (script_accepted_tag.size() == 0 && waited < timeout) begin
      @(posedge ctrl_clk);
      waited++;
    end
    taken = script_accepted_tag.size() != 0;
    tag = -1;
    at = -1;
    if (taken) begin
      tag = script_accepted_tag.pop_front();
      at = script_accepted_cycle.pop_front();
    end
  endtask

  task automatic await_issue(input int tag, input int timeout, output bit issued);
    int waited;
    waited = 0;
    while (tag_issue_cycle[tag] < 0 && waited < timeout) begin
      @(posedge ctrl_clk);
      waited++;
    end
    issued = tag_issue_cycle[tag] >= 0;
  endtask

  // Two requests of idle partitions wait together without a credit, both stamped from one vnow, and one
  // returned credit shows which ranks first. Both sit at level 2, since banks 3 and 5 stay closed and
  // neither partition has a minimum.
  task automatic rank_pair(input int first_partid, input bit first_write, input int second_partid,
                           input bit second_write, output int first_tag, output int second_tag,
                           output int winner_tag, output logic [31:0] status);
    int at;
    spend_credits();
    schedule_request(cycle + 2, first_partid, 3, row_of(3, 0), first_write);
    schedule_request(cycle + 3, second_partid, 5, row_of(5, 0), second_write);
    wait_accepted(first_tag, at, 100);
    wait_accepted(second_tag, at, 100);
    ctrl_cycles(8);
    reg_read(STATUS, status);
    issue_log.delete();
    issue_log_on = 1'b1;
    release_credits(1);
    at = cycle;
    while (issue_log.size() == 0) begin
      @(posedge ctrl_clk);
      if (cycle - at > 100)
        fail("no issue within 100 cycles of a returned credit");
    end
    issue_log_on = 1'b0;
    winner_tag = int'(issue_log[0].request.tag);
    quiesce(400);
  endtask

  // Returns credits one at a time as they come back until the issue log holds count issues.
  task automatic release_for(input int count, input int timeout);
    int owed;
    int waited;
    owed = count - issue_log.size();
    waited = 0;
    while (issue_log.size() < count) begin
      if (owed > 0 && credits_held > 0) begin
        release_credits(1);
        owed--;
      end
      @(posedge ctrl_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%0d of %0d requests issued within %0d cycles of their credits", issue_log.size(), count, timeout));
    end
  endtask

  function automatic string direction_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string direction_pattern();
    string pattern;
    pattern = "";
    foreach (issue_log[i])
      pattern = {pattern, issue_log[i].request.write ? "W" : "R"};
    return pattern;
  endfunction

  // vnow takes a pick one edge after P1 is loaded, and the behind flag follows one edge later. So once the
  // read that moves vnow past a waiting write is picked, two more reads can be picked before the write is
  // behind, and the write then outranks a read side that is not.
  localparam int PASSED_WRITE_BOUND = 1 + 2;

  task automatic run_vt_order();
    int          tag;
    int          at;
    int          first_tag;
    int          second_tag;
    int          winner_tag;
    int          write_tag;
    int          write_ft;
    int          early_reads;
    int          expected_early;
    int          passing_reads;
    int          last_read_ft;
    int          read_ft [TAGS];
    bit          write_seen;
    bit          in_order;
    bit          ok;
    logic [31:0] status;

    start_up();
    reg_expect(DRAIN_CTL, 32'h0000_0818);

    // Behind ties. Reads of partitions 8 to 15 and writes of partitions 16 to 23 at stride 1 are all
    // stamped vnow + 1. The oldest read goes first, and once vnow has reached its finish time every other
    // entry is behind at level 2. No tie has been decided since the reset, so the read takes the first.
    for (int p = 8; p < 24; p++)
      write_stride(p, 32'h0);
    spend_credits();
    for (int i = 0; i < 16; i++)
      schedule_request(cycle + 2 + i, 8 + i, i, row_of(5'(i), 0), i >= 8);
    for (int i = 0; i < 16; i++)
      wait_accepted(tag, at, 100);
    ctrl_cycles(8);
    issue_log.delete();
    issue_log_on = 1'b1;
    release_for(1, 100);
    ctrl_cycles(6);
    release_for(16, 400);
    issue_log_on = 1'b0;
    directed(!issue_log[0].request.write && issue_log[0].request.partid == 6'd8,
             $sformatf("vt_order: with nothing behind, the oldest read of eight reads and eight writes at one finish time issues first (partition %0d)",
                       issue_log[0].request.partid));
    ok = 1'b1;
    for (int i = 1; i < 15; i++)
      ok &= issue_log[i].request.write == (i % 2 == 0);
    ok &= issue_log[15].request.write;
    directed(ok, $sformatf("vt_order: behind reads and writes take turns, the read first after a reset (order %s, expected RRWRWRWRWRWRWRWW)",
                           direction_pattern()));
    quiesce(400);

    // DR-12. Partitions 2 (stride 200) and 3 (stride 201) queue ten reads each, at vnow + 200k and
    // vnow + 201k, and then partition 1 queues one write. All sit at level 2 on closed banks.
    write_stride(2, 32'd199);
    write_stride(3, 32'd200);
    for (int round = 0; round < 2; round++) begin
      write_ft = (round == 0) ? 100 : 450;
      write_stride(1, 32'(write_ft - 1));
      spend_credits();
      for (int i = 0; i < 10; i++) begin
        schedule_request(cycle + 2 + 2 * i, 2, i, row_of(5'(i), 0), 1'b0);
        schedule_request(cycle + 3 + 2 * i, 3, 10 + i, row_of(5'(10 + i), 0), 1'b0);
      end
      schedule_request(cycle + 22, 1, 31, row_of(31, 0), 1'b1);
      expected_early = 0;
      for (int i = 0; i < 20; i++) begin
        wait_accepted(tag, at, 100);
        read_ft[tag] = (i % 2 == 0) ? 200 * (i / 2 + 1) : 201 * (i / 2 + 1);
        expected_early += read_ft[tag] < write_ft;
      end
      wait_accepted(write_tag, at, 100);
      ctrl_cycles(8);
      issue_log.delete();
      issue_log_on = 1'b1;
      release_for(21, 400);
      issue_log_on = 1'b0;

      early_reads = 0;
      passing_reads = 0;
      write_seen = 1'b0;
      in_order = 1'b1;
      last_read_ft = 0;
      foreach (issue_log[i]) begin
        tag = int'(issue_log[i].request.tag);
        if (tag == write_tag) begin
          write_seen = 1'b1;
        end else begin
          in_order &= read_ft[tag] > last_read_ft;
          last_read_ft = read_ft[tag];
          if (!write_seen && read_ft[tag] < write_ft)
            early_reads++;
          if (!write_seen && read_ft[tag] >= write_ft)
            passing_reads++;
        end
      end
      directed(in_order, $sformatf("vt_order: DR-12 reads issue in finish-time order around the write (order %s)", direction_pattern()));
      directed(early_reads == expected_early,
               $sformatf("vt_order: DR-12 write at vnow + %0d follows the %0d reads with earlier finish times (%0d did)",
                         write_ft, expected_early, early_reads));
      directed(passing_reads <= PASSED_WRITE_BOUND,
               $sformatf("vt_order: DR-12 write at vnow + %0d issues after %0d reads from the one that moved vnow past it, at most %0d",
                         write_ft, passing_reads, PASSED_WRITE_BOUND));
      quiesce(400);
    end

    // read first at equal rank: an older read at vnow + 1000 and a younger write at vnow + 1, neither behind
    write_stride(1, 32'h0);
    write_stride(5, 32'd999);
    rank_pair(5, 1'b0, 1, 1'b1, first_tag, second_tag, winner_tag, status);
    directed(!status[16] && status[14:8] == 1 && status[6:0] == 1,
             $sformatf("vt_order: one read and one write queued outside drain mode (STATUS %h)", status));
    directed(winner_tag == first_tag,
             "vt_order: with neither behind, a read issues before a write of its level with an earlier finish time");

    // an older write at vnow + 1000 and a younger read at vnow + 1
    rank_pair(5, 1'b1, 1, 1'b0, first_tag, second_tag, winner_tag, status);
    directed(winner_tag == second_tag,
             "vt_order: with neither behind, a read issues before an older write of its level with a later finish time");

    // A behind write against a read that is not. Read B (partition 5, vnow + 300) is the oldest, read A
    // (partition 4, vnow + 100) precedes it, and the write (partition 1, vnow + 50) waits for A. After A
    // the write is behind and B is not.
    write_stride(1, 32'd49);
    write_stride(4, 32'd99);
    write_stride(5, 32'd299);
    for (int variant = 0; variant < 2; variant++) begin
      spend_credits();
      schedule_request(cycle + 2, 5, 1, row_of(1, 0), 1'b0);
      schedule_request(cycle + 3, 4, 0, row_of(0, 0), 1'b0);
      schedule_request(cycle + 4, 1, 31, row_of(31, 0), 1'b1);
      wait_accepted(second_tag, at, 100);
      wait_accepted(first_tag, at, 100);
      wait_accepted(write_tag, at, 100);
      ctrl_cycles(8);
      issue_log.delete();
      issue_log_on = 1'b1;
      release_for(1, 100);
      // In the second variant B turns into a row hit, so it sits a level above the behind write.
      if (variant == 1)
        schedule_broadcast(cycle + 1, OP_ACTIVATE, 1, row_of(1, 0));
      ctrl_cycles(12);
      release_for(2, 100);
      issue_log_on = 1'b0;
      if (variant == 0) begin
        directed(int'(issue_log[0].request.tag) == first_tag,
                 "vt_order: with neither behind, a read at vnow + 100 issues before a write at vnow + 50");
        directed(int'(issue_log[1].request.tag) == write_tag,
                 "vt_order: a behind write issues before an older read of its level that is not behind");
      end else begin
        directed(int'(issue_log[1].request.tag) == second_tag,
                 "vt_order: a row-hit read issues before a behind write one level below");
      end
      quiesce(400);
      if (variant == 1) begin
        schedule_broadcast(cycle + 1, OP_PRECHARGE, 1, '0);
        ctrl_cycles(8);
      end
    end

    // drain mode from one write (DRAIN_HIGH 1, DRAIN_LOW 0): the write wins against the order
    write_drain(32'h0000_0001);
    write_stride(1, 32'h0);
    write_stride(5, 32'd999);
    rank_pair(1, 1'b0, 5, 1'b1, first_tag, second_tag, winner_tag, status);
    directed(status[16] && status[14:8] == 1,
             $sformatf("vt_order: one write queued sets drain mode with DRAIN_HIGH 1 (STATUS %h)", status));
    directed(winner_tag == second_tag,
             "vt_order: in drain mode a write issues before an older read of its level with an earlier finish time");

    // Drain mode against a behind read. Reads of partitions 4 and 5 at vnow + 100 wait, the first issues,
    // and then a write of partition 1 is stamped 300 past the new vnow.
    write_stride(1, 32'd299);
    write_stride(4, 32'd99);
    write_stride(5, 32'd99);
    spend_credits();
    schedule_request(cycle + 2, 4, 0, row_of(0, 0), 1'b0);
    schedule_request(cycle + 3, 5, 1, row_of(1, 0), 1'b0);
    wait_accepted(first_tag, at, 100);
    wait_accepted(second_tag, at, 100);
    ctrl_cycles(8);
    issue_log.delete();
    issue_log_on = 1'b1;
    release_for(1, 100);
    schedule_request(cycle + 1, 1, 31, row_of(31, 0), 1'b1);
    wait_accepted(write_tag, at, 100);
    ctrl_cycles(8);
    reg_read(STATUS, status);
    release_for(2, 100);
    issue_log_on = 1'b0;
    directed(status[16] && int'(issue_log[0].request.tag) == first_tag,
             $sformatf("vt_order: the first read issues alone and the write sets drain mode (STATUS %h)", status));
    directed(int'(issue_log[1].request.tag) == second_tag,
             "vt_order: in drain mode a behind read issues before a write of its level that is not behind");
    quiesce(400);

    // drain mode against a row-hit read a level above the write
    spend_credits();
    schedule_broadcast(cycle + 1, OP_ACTIVATE, 2, row_of(2, 0));
    schedule_request(cycle + 2, 1, 31, row_of(31, 0), 1'b1);
    schedule_request(cycle + 3, 4, 2, row_of(2, 0), 1'b0);
    wait_accepted(write_tag, at, 100);
    wait_accepted(first_tag, at, 100);
    ctrl_cycles(8);
    issue_log.delete();
    issue_log_on = 1'b1;
    release_for(1, 100);
    issue_log_on = 1'b0;
    directed(int'(issue_log[0].request.tag) == first_tag,
             "vt_order: in drain mode a row-hit read issues before an older write one level below");
    quiesce(400);
    schedule_broadcast(cycle + 1, OP_PRECHARGE, 2, '0);
    ctrl_cycles(8);
    write_drain(32'h0000_0818);

    end_directed("vt_order");
    finish_run(4000);
  endtask

  task automatic run_gated_fill();
    int   tag;
    int   first_tag;
    int   second_tag;
    int   first_at;
    int   second_at;
    int   index;
    int   taken;
    int   issued;
    bit   ok;
    bit   in_time;
    bit   over_taken;
    bit   over_issued;
    bit   short_issued;
    bit   left;
    int   burst_end;
    int   burst_tags [32];
    bit   throttle_seen [int];
    string counts;

    start_up();
    reg_expect(ACCT_CTL, 32'd16);
    index = period_index;

    // throttle at a budget of 2
    write_max(30, 32'h8000_0002);
    ctrl_cycles(4);
    directed(!dut_mesh_req_throttle[30], "gated_fill: partition 30 (budget 2, nothing queued) is not throttled");
    schedule_request(cycle + 2, 30, 6, row_of(6, 0), 1'b0);
    schedule_request(cycle + 2, 30, 7, row_of(7, 0), 1'b0);
    for (int i = 0; i < 200; i++) begin
      @(negedge ctrl_clk);
      throttle_seen[cycle] = dut_mesh_req_throttle[30];
    end
    await_accept(first_tag, first_at, 1, in_time);
    if (!in_time)
      fail("gated_fill: the first request of partition 30 was not accepted");
    await_accept(second_tag, second_at, 1, in_time);
    if (!in_time)
      fail("gated_fill: the second request of partition 30 was not accepted");
    $display("partition 30 requests accepted in cycles %0d and %0d", first_at, second_at);
    ok = 1'b1;
    for (int c = first_at + 1; c <= second_at; c++)
      ok &= !throttle_seen[c];
    directed(ok, "gated_fill: throttle of partition 30 low after its first accept");
    directed(throttle_seen[second_at + 1],
             $sformatf("gated_fill: throttle of partition 30 high in cycle %0d, the first after its second accept",
                       second_at + 1));
    ok = 1'b1;
    foreach (throttle_seen[c])
      if (c > second_at + 1)
        ok &= throttle_seen[c];
    directed(ok, "gated_fill: throttle of partition 30 stays high with its budget spent");
    directed(tag_issue_cycle[first_tag] >= 0 && tag_issue_cycle[second_tag] >= 0,
             "gated_fill: both requests of partition 30 issued");

    // Eight partitions, budget 8 with HARDLIM and a cap of 8, send reads whenever they are not throttled.
    // Credits come back 16 to 32 cycles late, so every queue sits at its cap while its budget runs out.
    for (int p = 0; p < 8; p++) begin
      write_max(p, 32'h8000_0008);
      write_cap(p, 32'd8);
    end
    write_min(20, 32'h0000_0100);
    write_min(21, 32'h0000_0100);
    credit_delay_min = 16;
    credit_delay_max = 32;
    traffic(64'hFF, 100, 0);
    ctrl_cycles(2000);

    over_taken = 1'b0;
    over_issued = 1'b0;
    short_issued = 1'b0;
    left = 1'b0;
    counts = "";
    for (int p = 0; p < 8; p++) begin
      issued = issued_count[0][p] + issued_count[1][p];
      taken = issued + outstanding_part[p];
      over_taken |= taken > 8;
      over_issued |= issued > 8;
      short_issued |= issued < 8;
      left |= outstanding_part[p] != 0;
      counts = {counts, $sformatf(" %0d/%0d", taken, issued)};
    end
    $display("partitions 0 to 7, accepted/issued:%s", counts);
    directed(!over_taken, "gated_fill: no partition had more requests accepted than its budget of 8");
    directed(!over_issued, "gated_fill: no partition issued more than its budget of 8 in the period");
    directed(!short_issued, "gated_fill: every partition issued its whole budget of 8");
    directed(!left, $sformatf("gated_fill: no request of a spent partition waits in the window (%0d read entries held)",
                              outstanding));

    // partition 20, below its minimum, sends one read
    schedule_request(cycle + 1, 20, 9, row_of(9, 0), 1'b0);
    await_accept(tag, first_at, 201, in_time);
    directed(in_time,
             $sformatf("gated_fill: read of partition 20 accepted within 200 cycles (mesh_req_ready %0d, %0d requests held)",
                       dut_mesh_req_ready, outstanding));
    if (!in_time) begin
      end_directed("gated_fill");
      return;
    end
    await_issue(tag, 64, in_time);
    directed(in_time, "gated_fill: read of partition 20 issued within 64 cycles of its accept");

    // Entries held by spent partitions would leave the port one slot at a time, so a burst of 32 reads of
    // partitions 20 and 21 (both below their minimum) must pass at about one per cycle.
    credit_delay_min = 0;
    credit_delay_max = 2;
    ctrl_cycles(40);
    first_at = cycle + 1;
    for (int i = 0; i < 32; i++)
      schedule_request(first_at, 20 + i % 2, i % 16, row_of(5'(i % 16), 0), 1'b0);
    burst_end = -1;
    for (int i = 0; i < 32; i++) begin
      await_accept(tag, second_at, 400, in_time);
      if (!in_time) begin
        directed(1'b0, $sformatf("gated_fill: read %0d of the burst not accepted within 400 cycles", i));
        end_directed("gated_fill");
        return;
      end
      burst_tags[i] = tag;
    end
    for (int i = 0; i < 32; i++) begin
      await_issue(burst_tags[i], 400, in_time);
      if (in_time && tag_issue_cycle[burst_tags[i]] > burst_end)
        burst_end = tag_issue_cycle[burst_tags[i]];
    end
    directed(burst_end >= 0 && burst_end - first_at <= 100,
             $sformatf("gated_fill: 32 reads of partitions 20 and 21 accepted and issued within 100 cycles (last accept after %0d, last issue after %0d)",
                       second_at - first_at, burst_end - first_at));
    if (period_index != index)
      fail("gated_fill: bench error, the checks ran into a period boundary");

    end_directed("gated_fill");
    finish_run(4000);
  endtask

  task automatic run_period_change();
    int          tag;
    int          at;
    int          taken;
    int          count;
    bit          high;
    bit          ok;
    bit          in_time;
    bit          error;
    bit          aborted;
    logic [31:0] status;
    logic [31:0] rdata;
    string       counts;

    start_up();
    write_k(32'd10, 1'b0);

    // (a) MAX 0x0020 with HARDLIM: budget 0 at k = 10, 32 at k = 16
    write_max(8, 32'h8000_0020);
    traffic(64'h300, 100, 30);
    high = 1'b1;
    for (int i = 0; i < 2100; i++) begin
      @(negedge ctrl_clk);
      high &= dut_mesh_req_throttle[8];
    end
    taken = issued_count[0][8] + issued_count[1][8] + outstanding_part[8];
    directed(high && taken == 0,
             $sformatf("period_change: partition 8 throttled for two periods at k = 10 with budget 0, %0d requests taken", taken));
    mesh_random = 1'b0;
    quiesce(4000);
    reg_read(STATUS, status);
    directed(status[17:0] == 0, $sformatf("period_change: nothing queued before k goes to 16 (STATUS %h)", status));
    write_k(32'd16, 1'b0);
    reg_expect(ACCT_CTL, 32'd16);
    ctrl_cycles(4);
    directed(!dut_mesh_req_throttle[8], "period_change: partition 8 not throttled after k went from 10 to 16");
    for (int i = 0; i < 4; i++)
      schedule_request(cycle + 2 + i, 8, 10 + i, row_of(5'(10 + i), 0), 1'(i & 1));
    ok = 1'b1;
    for (int i = 0; i < 4; i++) begin
      await_accept(tag, at, 200, in_time);
      if (!in_time) begin
        directed(1'b0, "period_change: partition 8 request not accepted within 200 cycles after k went to 16");
        end_directed("period_change");
        return;
      end
      await_issue(tag, 200, in_time);
      ok &= in_time;
    end
    directed(ok, "period_change: partition 8 issues again after k went from 10 to 16 (4 requests, each within 200 cycles)");
    quiesce(4000);

    // (b) MAX 0x0040 with HARDLIM: budget 64 at k = 16, 1 at k = 10
    write_max(12, 32'h8000_0040);
    reg_read(STATUS, status);
    directed(status[17:0] == 0, $sformatf("period_change: nothing queued before k goes to 10 (STATUS %h)", status));
    write_k(32'd10, 1'b0);
    reg_expect(ACCT_CTL, 32'd10);
    traffic(64'h3000, 100, 30);
    ctrl_cycles(5 * 1024 + 200);
    mesh_random = 1'b0;
    ok = 1'b1;
    counts = "";
    for (int i = 0; i < period_history[12].size(); i++) begin
      count = history_count(12, i);
      counts = {counts, $sformatf(" %0d", count)};
      ok &= count <= 1 && (i == 0 || count == 1);
    end
    $display("partition 12 issues per period after k went to 10:%s", counts);
    directed(ok && period_history[12].size() >= 4,
             "period_change: partition 12 issued exactly once in every full period after k went from 16 to 10");
    write_max(12, 32'h0000_FFFF);
    quiesce(4000);

    // a k write with a request queued
    spend_credits();
    schedule_request(cycle + 2, 14, 9, row_of(9, 0), 1'b0);
    wait_accepted(tag, at, 100);
    ctrl_cycles(8);
    reg_read(STATUS, status);
    directed(status[6:0] == 1, $sformatf("period_change: one read queued (STATUS %h)", status));
    ahb_transfer(1'b1, ACCT_CTL, 3'b010, 32'd12, rdata, error, aborted);
    directed(error && !aborted, "period_change: k write with a request queued refused with ERROR");
    if (!error) begin
      end_directed("period_change");
      return;
    end
    reg_expect(ACCT_CTL, 32'd10);
    credit_hold = 1'b0;
    release_credits(credits_held);
    quiesce(400);
    write_k(32'd12, 1'b0);
    reg_expect(ACCT_CTL, 32'd12);

    end_directed("period_change");
    finish_run(4000);
  endtask

  task automatic run_waw();
    int tag;
    int at;
    int p_tag;
    int q_tag;
    int p_at;
    int q_at;
    int p_count;
    int q_count;
    int p_index;
    int q_index;
    bit ok;

    start_up();
    write_stride(10, 32'd999);
    write_stride(11, 32'd999);
    write_stride(12, 32'd9);
    for (int i = 0; i < ISSUE_CREDITS; i++)
      write_stride(40 + i, 32'h0);

    // one read of the idle partition 10 takes vnow from 0 to 1000
    schedule_request(cycle + 2, 10, 1, row_of(1, 0), 1'b0);
    wait_accepted(tag, at, 100);
    wait_issued(tag, 100);
    quiesce(400);
    ctrl_cycles(16);

    // Fills at stride 1 leave vnow near 1008. P (partition 11, stride 1000) and then Q (partition 12,
    // stride 10) write one address and wait together.
    spend_credits();
    schedule_request(cycle + 2, 11, 5, row_of(5, 2), 1'b1, 7'h21);
    schedule_request(cycle + 3, 12, 5, row_of(5, 2), 1'b1, 7'h21);
    wait_accepted(p_tag, p_at, 100);
    wait_accepted(q_tag, q_at, 100);
    ctrl_cycles(8);
    issue_log.delete();
    issue_log_on = 1'b1;
    credit_hold = 1'b0;
    release_credits(credits_held);
    ctrl_cycles(40);
    issue_log_on = 1'b0;

    p_count = 0;
    q_count = 0;
    p_index = -1;
    q_index = -1;
    ok = 1'b1;
    foreach (issue_log[i]) begin
      if (int'(issue_log[i].request.tag) == p_tag) begin
        p_count++;
        p_index = i;
        ok &= issue_log[i].request.partid == 6'd11;
      end
      if (int'(issue_log[i].request.tag) == q_tag) begin
        q_count++;
        q_index = i;
        ok &= issue_log[i].request.partid == 6'd12;
      end
    end
    $display("P (tag %0d) accepted in cycle %0d, Q (tag %0d) in cycle %0d; issue order positions %0d and %0d",
             p_tag, p_at, q_tag, q_at, p_index, q_index);
    directed(p_at < q_at, "waw: P's write accepted before Q's");
    directed(p_count == 1 && q_count == 1 && ok, "waw: each write issued exactly once with its own tag and partition");
    directed(q_index >= 0 && q_index < p_index, "waw: Q's write (finish vnow + 10) issued before P's (finish vnow + 1000)");

    end_directed("waw");
    finish_run(4000);
  endtask

  // Full-window order
  // Partition p runs at stride p + 1, so one request from each of n idle partitions ranks by partition
  // number, and we set the rank of every slot by the partition that we send into it. A round fills n slots
  // with the credits held and then drains them. In a round of one direction consecutive ranks sit on
  // different banks, so no mask falls between them and each pick has the next rank as its runner-up. Over
  // the rounds of a slot set the ranks follow paths that hold every ordered pair of the set as neighbours,
  // so each pair meets as first and second of one pick. The n zigzag paths of n points do this once per pair.
  function automatic int zigzag(input int n, input int path, input int position);
    int start;
    int step;
    int vertex;
    start = path % (n / 2);
    step = (path < n / 2) ? position : n - 1 - position;
    if (step == 0)
      vertex = start;
    else if (step % 2 == 1)
      vertex = start + (step + 1) / 2;
    else
      vertex = start - step / 2;
    return (vertex + n) % n;
  endfunction

  // Slot sets: every read; every write; reads 0 to 31 with every write, whose rounds are followed pick by
  // pick against the rank rule. Window slots are numbered with the writes from 64.
  localparam int READ_SET = 0;
  localparam int WRITE_SET = 1;
  localparam int MIXED_SET = 2;

  function automatic int order_slot(input int set, input int vertex);
    case (set)
      READ_SET:  return vertex;
      WRITE_SET: return 64 + vertex;
      default:   return (vertex < 32) ? vertex : 32 + vertex;
    endcase
  endfunction

  // Rounds hit every open row, miss them all, or mix the two levels.
  localparam int HIT_NONE = 0;
  localparam int HIT_ALL = 1;
  localparam int HIT_MIXED = 2;

  // one round's entries, in the order they were accepted
  int round_size;
  int round_tag [96];
  bit round_write [96];
  int round_bank [96];
  int round_partid [96];
  int round_ft [96];
  int round_level [96];

  // what the rank checks met, per slot set
  int rank_picks;
  int rank_ties;
  int rank_behind_writes;
  int rank_drain_writes;

  // Follows a drained round pick by pick with the rank rule and reports each pick that differs. Pick
  // cycles are issue cycles less three. An entry is behind from the third cycle after the pick of an equal
  // or later finish time (vnow one edge after P1, the flag one edge after vnow). Drain mode is the register
  // over the count of valid writes, and the turn flips at every tie that the rule decides.
  function automatic int check_rank_order(input int drain_high, input int drain_low, output string report);
    int picked [96];
    int pick_cycle [$];
    int pick_entry [$];
    int errors;
    int t;
    int k;
    int writes_valid;
    int write_drop;
    int now;
    int vnow_seen;
    int best [2];
    int best_level [2];
    bit side_behind [2];
    bit eligible [96];
    bit behind [96];
    bit drain;
    bit tie;
    bit take_write;
    int expected;
    int side;

    report = "";
    errors = 0;
    writes_valid = 0;
    for (int e = 0; e < round_size; e++) begin
      picked[e] = 0;
      writes_valid += round_write[e];
    end
    drain = writes_valid >= drain_high;
    write_drop = 0;
    now = issue_log[0].at - 3;

    foreach (issue_log[j]) begin
      t = issue_log[j].at - 3;
      k = -1;
      for (int e = 0; e < round_size; e++)
        if (round_tag[e] == int'(issue_log[j].request.tag))
          k = e;
      if (k < 0 || picked[k]) begin
        errors++;
        report = $sformatf("pick %0d is tag %0d, not a waiting entry of the round", j, issue_log[j].request.tag);
        return errors;
      end

      // drain register up to this cycle
      while (now < t) begin
        if (writes_valid >= drain_high)
          drain = 1'b1;
        else if (writes_valid <= drain_low)
          drain = 1'b0;
        writes_valid -= write_drop;
        write_drop = 0;
        now++;
      end

      // vnow as the behind flags see it in cycle t
      vnow_seen = 0;
      foreach (pick_cycle[i])
        if (pick_cycle[i] <= t - 3 && round_ft[pick_entry[i]] > vnow_seen)
          vnow_seen = round_ft[pick_entry[i]];

      // winners of both directions
      for (side = 0; side < 2; side++) begin
        best[side] = -1;
        best_level[side] = -1;
        side_behind[side] = 1'b0;
      end
      for (int e = 0; e < round_size; e++) begin
        eligible[e] = !picked[e];
        if (pick_cycle.size() > 0 && pick_cycle[pick_cycle.size() - 1] == t - 1)
          eligible[e] &= round_bank[e] != round_bank[pick_entry[pick_entry.size() - 1]]
                      && round_partid[e] != round_partid[pick_entry[pick_entry.size() - 1]];
        behind[e] = round_ft[e] <= vnow_seen;
        side = round_write[e];
        if (eligible[e] && (best[side] < 0 || round_level[e] > best_level[side]
                            || (round_level[e] == best_level[side] && round_ft[e] < round_ft[best[side]]))) begin
          best[side] = e;
          best_level[side] = round_level[e];
        end
      end
      for (int e = 0; e < round_size; e++)
        if (eligible[e] && behind[e] && round_level[e] == best_level[round_write[e]])
          side_behind[round_write[e]] = 1'b1;

      // rank compare
      // Drain mode decides only equal levels with neither side behind; both behind take turns in it too.
      tie = best[0] >= 0 && best[1] >= 0 && best_level[0] == best_level[1]
         && side_behind[0] && side_behind[1];
      if (best[1] < 0)
        take_write = 1'b0;
      else if (best[0] < 0)
        take_write = 1'b1;
      else if (best_level[1] != best_level[0])
        take_write = best_level[1] > best_level[0];
      else if (tie)
        take_write = behind_turn;
      else if (side_behind[1] != side_behind[0])
        take_write = side_behind[1];
      else
        take_write = drain;
      expected = best[take_write];

      rank_picks++;
      rank_ties += tie;
      rank_behind_writes += take_write && best[0] >= 0 && best_level[1] == best_level[0] && side_behind[1] && !side_behind[0];
      rank_drain_writes += take_write && best[0] >= 0 && best_level[1] == best_level[0] && !side_behind[1] && !side_behind[0];
      if (tie)
        behind_turn = !behind_turn;
      if (expected != k && report == "") begin
        report = $sformatf("pick %0d in cycle %0d is the %s of partition %0d, expected the %s of partition %0d (read level %0d behind %0d, write level %0d behind %0d, drain %0d, turn %0d)",
                           j, t, direction_name(round_write[k]), round_partid[k],
                           direction_name(expected >= 0 && round_write[expected]), (expected < 0) ? -1 : round_partid[expected],
                           best_level[0], side_behind[0], best_level[1], side_behind[1], drain, tie ? !behind_turn : behind_turn);
      end
      errors += expected != k;

      picked[k] = 1;
      pick_cycle.push_back(t);
      pick_entry.push_back(k);
      write_drop = round_write[k];
    end
    return errors;
  endfunction

  task automatic order_round(input int set, input int n, input int path, input int hits, output bit in_order,
                             input logic [63:0] below_min = '0);
    int rank_of [96];
    int ranks [$];
    int tags [64];
    int tag;
    int at;
    int bank;
    int released;
    int waited;
    bit write;
    bit hit;

    for (int s = 0; s < 96; s++)
      rank_of[s] = -1;
    for (int r = 0; r < n; r++)
      rank_of[order_slot(set, (path < 0) ? r : zigzag(n, path, r))] = r;

    // Slots are taken lowest first in each direction, and the reads go in first.
    at = cycle + 1;
    round_size = 0;
    for (int s = 0; s < 96; s++) begin
      write = s >= 64;
      if (rank_of[s] >= 0) begin
        bank = rank_of[s] % 32;
        hit = hits == HIT_ALL || (hits == HIT_MIXED && (7 * rank_of[s] + path) % 3 == 0);
        schedule_request(at, rank_of[s], bank, row_of(5'(bank), hit ? 0 : 1), write);
        ranks.push_back(rank_of[s]);
        round_write[round_size] = write;
        round_bank[round_size] = bank;
        round_partid[round_size] = rank_of[s];
        round_ft[round_size] = rank_of[s] + 1;
        round_level[round_size] = (below_min[rank_of[s]] ? 4 : 2) + int'(hit);
        round_size++;
      end
    end
    foreach (ranks[i]) begin
      wait_accepted(tag, at, 100);
      tags[ranks[i]] = tag;
      round_tag[i] = tag;
    end
    ctrl_cycles(4);

    issue_log.delete();
    issue_log_on = 1'b1;
    released = 0;
    while (released < n) begin
      if (credits_held > 0) begin
        release_credits(1);
        released++;
      end
      @(posedge ctrl_clk);
    end
    waited = 0;
    while (issue_log.size() < n) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("pair_order: %0d of %0d requests issued in set %0d, path %0d", issue_log.size(), n, set, path));
    end
    issue_log_on = 1'b0;
    in_order = 1'b1;
    for (int r = 0; r < n; r++)
      in_order &= int'(issue_log[r].request.tag) == tags[r];
  endtask

  // Strides by partition number, drain mode off, every bank open, and the credits spent.
  task automatic order_setup(input string name);
    int waited;
    for (int p = 0; p < 64; p++)
      write_stride(p, 32'(p));

    // DRAIN_HIGH of 127 keeps write-drain mode off.
    write_drain(32'h0000_007F);

    // every bank open, rows 0 hit and rows 1 miss
    for (int b = 0; b < 32; b++)
      schedule_broadcast(cycle + 2 + b, OP_ACTIVATE, b, row_of(5'(b), 0));
    spend_credits();
    waited = 0;
    while (outstanding != 0 || bcast_queue.size() != 0) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("%s: the requests that spend the credits did not issue", name));
    end
    ctrl_cycles(4);
  endtask

  task automatic run_pair_order();
    int    tag;
    int    at;
    int    n;
    int    late;
    int    wrong;
    int    rounds;
    int    drain_value;
    bit    in_order;
    bit    ok;
    string report;
    string first_report;
    string name;

    start_up();
    order_setup("pair_order");

    // each direction alone, in finish-time order over every ordered pair of its slots
    for (int set = READ_SET; set <= WRITE_SET; set++) begin
      n = (set == READ_SET) ? 64 : 32;
      late = 0;
      for (int path = 0; path < n; path++) begin
        order_round(set, n, path, (path % 2 == 0) ? HIT_ALL : HIT_NONE, in_order);
        late += !in_order;
      end
      name = (set == READ_SET) ? "read" : "write";
      directed(late == 0, $sformatf("pair_order: %s slots issued in finish-time order in every one of %0d rounds (%0d did not)",
                                    name, n, late));
    end

    // Both directions at once, outside drain mode and then in it with two pairs of marks. No tie has been
    // decided since the reset, so the bench's turn starts at the read.
    for (int phase = 0; phase < 3; phase++) begin
      drain_value = (phase == 0) ? 32'h0000_007F : (phase == 1) ? 32'h0000_0818 : 32'h0000_0C10;
      rounds = (phase == 0) ? 24 : 6;
      write_drain(drain_value);
      rank_picks = 0;
      rank_ties = 0;
      rank_behind_writes = 0;
      rank_drain_writes = 0;
      wrong = 0;
      first_report = "";
      for (int path = 0; path < rounds; path++) begin
        order_round(MIXED_SET, 64, path, (path % 4 == 0) ? HIT_NONE : HIT_MIXED, in_order);
        if (check_rank_order(int'(drain_value[6:0]), int'(drain_value[14:8]), report) != 0) begin
          wrong++;
          if (first_report == "")
            first_report = $sformatf(", first in path %0d: %s", path, report);
        end
      end
      directed(wrong == 0,
               $sformatf("pair_order: reads 0 to 31 with every write, DRAIN_CTL %h, follow the rank rule in every one of %0d rounds (%0d did not%s)",
                         drain_value, rounds, wrong, first_report));
      $display("pair_order: DRAIN_CTL %h, %0d picks, %0d behind ties, %0d behind writes over reads, %0d drain writes over reads",
               drain_value, rank_picks, rank_ties, rank_behind_writes, rank_drain_writes);
    end

    // Drain mode from 24 writes of one level. The first write passes the 32 reads, which are ahead of
    // it in finish time but not behind; once vnow has passed them, the reads go first.
    write_drain(32'h0000_0818);
    order_round(MIXED_SET, 64, -1, HIT_ALL, in_order);
    ok = issue_log[0].request.write && int'(issue_log[0].request.partid) == 32;
    begin
      int reads_early;
      reads_early = 0;
      for (int r = 0; r < 40; r++)
        reads_early += !issue_log[r].request.write;
      ok &= reads_early == 32;
    end
    directed(ok, $sformatf("pair_order: in drain mode the first write passes reads that are not behind, and the 32 reads, once behind, leave within the first 40 issues (order %s)",
                           direction_pattern()));
    wrong = check_rank_order(24, 8, report);
    directed(wrong == 0, $sformatf("pair_order: the drain round follows the rank rule (%0d picks differ) %s", wrong, report));
    write_drain(32'h0000_0818);

    end_directed("pair_order");
    finish_run(4000);
  endtask

  // The pair_order rounds of each direction alone, first with every partition below its minimum, where
  // each ordered pair of slots meets as winner and runner-up at level 4 or 5, and then with only the odd
  // partitions below it, so that the two kinds of level meet within one round. Every pick is held to the
  // rank rule.
  task automatic run_below_min_order();
    int          n;
    int          late;
    int          wrong;
    int          hits;
    bit          in_order;
    string       report;
    string       first_report;
    string       name;
    logic [63:0] below_min;

    start_up();
    order_setup("below_min_order");
    for (int p = 0; p < 64; p++)
      write_min(p, 32'h0000_8000);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        for (int p = 0; p < 64; p += 2)
          write_min(p, 32'h0);
      below_min = (phase == 0) ? '1 : {32{2'b10}};
      for (int set = READ_SET; set <= WRITE_SET; set++) begin
        n = (set == READ_SET) ? 64 : 32;
        late = 0;
        wrong = 0;
        first_report = "";
        for (int path = 0; path < n; path++) begin
          if (phase == 0)
            hits = (path % 2 == 0) ? HIT_ALL : HIT_NONE;
          else
            hits = path % 3;
          order_round(set, n, path, hits, in_order, below_min);
          late += !in_order;
          if (check_rank_order(127, 0, report) != 0) begin
            wrong++;
            if (first_report == "")
              first_report = $sformatf(", first in path %0d: %s", path, report);
          end
        end
        name = (set == READ_SET) ? "read" : "write";
        if (phase == 0)
          directed(late == 0 && wrong == 0,
                   $sformatf("below_min_order: %s slots with every partition below its minimum issued in finish-time order in every one of %0d rounds (%0d did not, %0d broke the rank rule%s)",
                             name, n, late, wrong, first_report));
        else
          directed(wrong == 0,
                   $sformatf("below_min_order: %s slots with the odd partitions below their minimum issued by level and finish time in every one of %0d rounds (%0d did not%s)",
                             name, n, wrong, first_report));
      end
    end

    end_directed("below_min_order");
    finish_run(4000);
  endtask

  // Register access against a controller reset. The decode cycle a of an access started on a given
  // fabric edge is taken from a read of MBW_PROP, which holds mesh_req_ready low in cycles a + 1 and
  // a + 2. Both clocks' edges repeat every 20 ns at the nominal periods, so every later access started
  // at the same point of that beat is decoded at the same offset.
  localparam real CLOCK_BEAT_NS = 20.0;

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic beat_edge(input real offset);
    real phase;
    forever begin
      @(posedge fab_clk);
      phase = $realtime - CLOCK_BEAT_NS * $floor($realtime / CLOCK_BEAT_NS);
      if (phase > offset - 0.01 && phase < offset + 0.01)
        break;
    end
  endtask

  task automatic watch_ready_low(input int timeout, output int low_cycle);
    low_cycle = -1;
    for (int i = 0; i < timeout && low_cycle < 0; i++) begin
      @(negedge ctrl_clk);
      if (!dut_mesh_req_ready)
        low_cycle = cycle;
    end
  endtask

  // Sets the reset input falling in cycle at, so that the reset acts at edge at + 2, and holds it for
  // length edges.
  task automatic ctrl_reset_at(input int at, input int length);
    while (cycle < at) begin
      @(posedge ctrl_clk);
      #0.1;
    end
    ctrl_reset_hold = 1'b1;
    repeat (length) @(posedge ctrl_clk);
    ctrl_reset_hold = 1'b0;
  endtask

  task automatic ctrl_back_up();
    ctrl_cycles(4);
    wait_ctrl_up();
    credit_hold = 1'b0;
    repeat (6) @(posedge fab_clk);
  endtask

  task automatic run_reg_reset_ack();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    real         offset;
    int          start;
    int          decode;
    int          low_cycle;
    int          tag;
    int          at;
    int          length;
    int          good_okay;
    int          errors;
    int          bad_okay;

    start_up();

    // decode offset
    @(posedge fab_clk);
    offset = $realtime - CLOCK_BEAT_NS * $floor($realtime / CLOCK_BEAT_NS);
    beat_edge(offset);
    start = cycle;
    fork
      reg_expect(MBW_PROP + 12'h10, 32'h0000_00FF);
      watch_ready_low(200, low_cycle);
    join
    decode = low_cycle - 1 - start;
    $display("reg_reset_ack: an access started on the reference fabric edge is decoded %0d cycles later", decode);

    // MBW_IDR reads, reset acting at edge a + 2 to a + 15
    good_okay = 0;
    errors = 0;
    bad_okay = 0;
    for (int edge_offset = 2; edge_offset <= 15; edge_offset++) begin
      length = 3 + edge_offset % 8;
      beat_edge(offset);
      start = cycle;
      fork
        ahb_transfer(1'b0, MBW_IDR, 3'b010, '0, rdata, error, aborted);
        ctrl_reset_at(start + decode + edge_offset - 2, length);
      join
      good_okay += int'(!error && rdata == MBW_IDR_VALUE);
      errors += int'(error);
      bad_okay += int'(!error && rdata != MBW_IDR_VALUE);
      directed(!aborted && ctrl_assert_cycle == start + decode + edge_offset - 2
               && (error || rdata == MBW_IDR_VALUE),
               $sformatf("reg_reset_ack: controller reset acting at edge a + %0d for %0d edges, the MBW_IDR read ends %s",
                         edge_offset, length, error ? "ERROR" : $sformatf("OKAY with %h", rdata)));
      ctrl_back_up();
    end
    $display("reg_reset_ack: %0d reads OKAY with %h, %0d ERROR, %0d OKAY with other data", good_okay, MBW_IDR_VALUE,
             errors, bad_okay);
    directed(good_okay > 0 && errors > 0,
             $sformatf("reg_reset_ack: the sweep sees both outcomes (%0d OKAY, %0d ERROR)", good_okay, errors));

    // ACCT_CTL write refused at a + 2 because requests are queued
    for (int edge_offset = 4; edge_offset <= 8; edge_offset++) begin
      spend_credits();
      schedule_request(cycle + 2, 9, 2, row_of(2, 0), 1'b0);
      schedule_request(cycle + 3, 10, 3, row_of(3, 0), 1'b1);
      wait_accepted(tag, at, 100);
      wait_accepted(tag, at, 100);
      ctrl_cycles(4);
      fork
        ahb_transfer(1'b1, ACCT_CTL, 3'b010, 32'd12, rdata, error, aborted);
        begin
          watch_ready_low(400, low_cycle);
          ctrl_reset_at(low_cycle - 1 + edge_offset - 2, 4);
        end
      join
      directed(!aborted && low_cycle >= 0 && error,
               $sformatf("reg_reset_ack: controller reset acting at edge a + %0d of a refused ACCT_CTL write, which ends %s",
                         edge_offset, response_name(error)));
      ctrl_back_up();
    end

    // first access once the controller is back
    reg_expect(MBW_IDR, MBW_IDR_VALUE);
    reg_expect(ACCT_CTL, 32'd16);
    end_directed("reg_reset_ack");
    finish_run(4000);
  endtask

  // One partition paused with its writes queued must leave the mesh port open to the others.
  localparam int PAUSE_BOUND = 100;

  task automatic run_mesh_block_pause();
    int tag;
    int at;
    int present_at;
    int held;
    int accepted;
    int issues_before;
    int accepts_before;
    bit taken;
    bit issued;

    start_up();
    cap_watch[5] = 1'b1;
    credit_hold = 1'b1;
    mesh_banks = 32'h0000_FF00;
    traffic(64'h1 << 5, 100, 100);
    wait_accepts_stop();
    held = outstanding_part[5];
    accepted = issued_count[1][5] + held;
    directed(held <= CAP_LIMIT + 3,
             $sformatf("mesh_block_pause: partition 5 holds %0d writes with the credits held, at most ENTRY_CAP %0d + 3 (%0d accepted, %0d issued)",
                       held, CAP_LIMIT, accepted, issued_count[1][5]));

    // pause partition 5 and return the credits
    write_max(5, 32'h8000_0000);
    credit_hold = 1'b0;
    release_credits(credits_held);
    ctrl_cycles(20);

    // one read of partition 6
    present_at = cycle + 1;
    schedule_request(present_at, 6, 20, row_of(20, 0), 1'b0);
    await_accept(tag, at, 5000, taken);
    issued = 1'b0;
    if (taken)
      await_issue(tag, 1000, issued);
    directed(issued && tag_issue_cycle[tag] - present_at <= PAUSE_BOUND,
             $sformatf("mesh_block_pause: with partition 5 paused, a read of partition 6 is accepted and issues within %0d cycles (%s)",
                       PAUSE_BOUND, !taken ? "not accepted in 5,000 cycles" : !issued ? "accepted, not issued in 1,000 cycles" :
                       $sformatf("accepted after %0d, issued after %0d", at - present_at, tag_issue_cycle[tag] - present_at)));

    // writes of partition 7
    mesh_have = 1'b0;
    issues_before = issued_count[1][7];
    accepts_before = accepts_total;
    traffic(64'h1 << 7, 100, 100);
    ctrl_cycles(400);
    mesh_random = 1'b0;
    directed(issued_count[1][7] - issues_before >= 150,
             $sformatf("mesh_block_pause: writes of partition 7 go on beside the paused partition, %0d accepted and %0d issued in 400 cycles, at least 150",
                       accepts_total - accepts_before, issued_count[1][7] - issues_before));
    end_directed("mesh_block_pause");

    write_max(5, 32'h0000_FFFF);
    finish_run(4000);
  endtask

  // Issues of partition 3 in the periods that end while its sources run, and the share of cycles with
  // mesh_req_ready high.
  task automatic soft_round(input bit slow_write, input int periods, output int worst, output int total,
                            output int ready_cycles, output int longest_low, output int write_entries);
    int          first;
    int          index;
    int          run;
    int          cycles;
    logic [31:0] status;

    mesh_sources.delete();
    for (int i = 0; i < 9; i++)
      mesh_sources.push_back('{6'(i % 2), 1'b0, 5'd0, 6'd8});
    mesh_sources.push_back('{6'd3, slow_write, 5'd8, 6'd8});

    // one period to settle
    index = period_index;
    while (period_index == index)
      @(posedge ctrl_clk);
    index = period_index;
    while (period_index == index)
      @(posedge ctrl_clk);
    first = period_history[3].size();

    worst = 0;
    total = 0;
    ready_cycles = 0;
    longest_low = 0;
    write_entries = 0;
    run = 0;
    cycles = 0;
    fork
      begin
        while (period_history[3].size() < first + periods)
          @(posedge ctrl_clk);
      end
      begin
        while (period_history[3].size() < first + periods) begin
          @(negedge ctrl_clk);
          cycles++;
          ready_cycles += int'(dut_mesh_req_ready);
          run = dut_mesh_req_ready ? 0 : run + 1;
          longest_low = max_of(longest_low, run);
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          ctrl_cycles(600);
          reg_read(STATUS, status);
          write_entries = max_of(write_entries, int'(status[14:8]));
        end
      end
    join
    for (int i = first; i < first + periods; i++) begin
      worst = max_of(worst, period_history[3][i]);
      total += period_history[3][i];
    end
    ready_cycles = ready_cycles * 1000 / cycles;
    mesh_sources.delete();
    mesh_have = 1'b0;
  endtask

  // Partition 3 with a soft maximum of 8 issues a period offers one request in ten cycles beside reads of
  // partitions 0 and 1 in the other nine, and the sequencer takes 0.8 issues a cycle. Demoted, it may
  // only have what the reads leave, which is about the same whether it writes or reads.
  localparam int SOFT_BUDGET = 8;
  localparam int SOFT_PERIODS = 4;
  localparam int SOFT_BOUND = 2 * SOFT_BUDGET;

  task automatic run_mesh_block_soft();
    int worst_write;
    int total_write;
    int ready_write;
    int low_write;
    int entries_write;
    int worst_read;
    int total_read;
    int ready_read;
    int low_read;
    int entries_read;

    start_up();
    write_k(32'd10, 1'b0);
    write_max(3, 32'(SOFT_BUDGET << 6));
    cap_watch = 64'h0B;
    credit_delay_min = 5;
    credit_delay_max = 5;

    soft_round(1'b1, SOFT_PERIODS, worst_write, total_write, ready_write, low_write, entries_write);
    $display("mesh_block_soft: partition 3 writing, %0d issues in %0d periods (at most %0d), ready high %0d/1000, longest low %0d, up to %0d write entries",
             total_write, SOFT_PERIODS, worst_write, ready_write, low_write, entries_write);
    quiesce(4000);
    soft_round(1'b0, SOFT_PERIODS, worst_read, total_read, ready_read, low_read, entries_read);
    $display("mesh_block_soft: partition 3 reading, %0d issues in %0d periods (at most %0d), ready high %0d/1000, longest low %0d",
             total_read, SOFT_PERIODS, worst_read, ready_read, low_read);

    directed(worst_write <= SOFT_BOUND,
             $sformatf("mesh_block_soft: writing over its soft maximum of %0d, partition 3 gets at most %0d issues in each of %0d periods against about %0d offered (%0d in all, worst %0d)",
                       SOFT_BUDGET, SOFT_BOUND, SOFT_PERIODS, 1024 / 10, total_write, worst_write));
    directed(worst_read <= SOFT_BOUND,
             $sformatf("mesh_block_soft: reading over its soft maximum of %0d, partition 3 gets at most %0d issues in each of %0d periods (%0d in all, worst %0d)",
                       SOFT_BUDGET, SOFT_BOUND, SOFT_PERIODS, total_read, worst_read));
    directed(total_write <= total_read + SOFT_PERIODS,
             $sformatf("mesh_block_soft: partition 3 gets no more issues writing than reading, within one a period (%0d and %0d in %0d periods)",
                       total_write, total_read, SOFT_PERIODS));
    directed(cap_peak[0] <= CAP_LIMIT + 5 && cap_peak[1] <= CAP_LIMIT + 5 && cap_peak[3] <= CAP_LIMIT + 5,
             $sformatf("mesh_block_soft: partitions 0, 1 and 3 each hold at most ENTRY_CAP %0d + 5 requests (%0d, %0d, %0d)",
                       CAP_LIMIT, cap_peak[0], cap_peak[1], cap_peak[3]));
    directed(ready_write >= 950 && low_write <= 20,
             $sformatf("mesh_block_soft: mesh_req_ready is high in at least 950/1000 cycles with partition 3 writing (%0d/1000, longest low run %0d cycles, at most 20, up to %0d write entries)",
                       ready_write, low_write, entries_write));

    end_directed("mesh_block_soft");
    quiesce(4000);
    write_max(3, 32'h0000_FFFF);
    finish_run(4000);
  endtask

  // Fabric reset with the bus idle, input low for eight fab_clk edges. The block's fabric logic is in
  // reset in the cycles that end with edges 3 to 10 after the input fell, and the master, reset the same
  // way, drives its first address phase in the cycle that ends with edge 11.
  localparam int FAB_RESET_EDGES = 8;

  task automatic run_fab_reset_ready();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          take_edge;
    bit          high;
    bit          okay;
    string       state;

    start_up();
    ctrl_cycles(20);
    fab_reset_watch = 1'b1;
    take_edge = -1;
    @(posedge fab_clk);
    #0.1;
    fab_reset_hold = 1'b1;
    fork
      begin
        // sampled mid-cycle, so the check of edge k judges the cycle that ends with it
        for (int k = 1; k <= FAB_RESET_EDGES + 6; k++) begin
          @(negedge fab_clk);
          #0.1;
          high = dut_ahb_hreadyout;
          okay = !dut_ahb_hresp;
          if (take_edge < 0 && ahb_hsel && ahb_htrans[1] && ahb_hready)
            take_edge = k;
          if (k > FAB_RESET_EDGES + 3)
            continue;
          if (k < 3)
            state = "reset not yet acting";
          else if (k <= FAB_RESET_EDGES + 2)
            state = "fabric logic in reset";
          else
            state = "first cycle out of reset";
          directed(high && okay,
                   $sformatf("fab_reset_ready: cycle ending with edge %0d after fab_rst_n fell (%s), ahb_hreadyout %0d ahb_hresp %0d",
                             k, state, high, !okay));
          if (k == FAB_RESET_EDGES)
            fab_reset_hold = 1'b0;
        end
      end
      begin
        wait (!fab_reset_hold);
        @(negedge fab_clk);
        #0.1;
        ahb_transfer(1'b0, MBW_IDR, 3'b010, '0, rdata, error, aborted);
      end
    join
    fab_reset_watch = 1'b0;
    directed(take_edge == FAB_RESET_EDGES + 3,
             $sformatf("fab_reset_ready: the master's first address phase is taken at the first edge out of reset, edge %0d (edge %0d)",
                       FAB_RESET_EDGES + 3, take_edge));
    directed(!error && !aborted && rdata == MBW_IDR_VALUE,
             $sformatf("fab_reset_ready: the first read after the reset ends %s with %h", response_name(error), rdata));
    end_directed("fab_reset_ready");
    finish_run(4000);
  endtask

  // Drain mode must not hold off reads that vnow has passed. Three reads of partition 3 wait behind 30
  // writes, and then a write of partition 1 or 2 is presented in every cycle.
  localparam int DRAIN_READ_BOUND = 100;

  task automatic run_drain_read_bound();
    int          tag;
    int          at;
    int          read_tag [3];
    int          start;
    int          waited;
    bit          issued;
    logic [31:0] value;
    logic [31:0] status;

    start_up();
    write_cap(1, 32'd255);
    write_cap(2, 32'd255);
    reg_read(ENTRY_CAP + 12'h4, value);
    directed(value == 32'(CAP_LIMIT), $sformatf("drain_read_bound: ENTRY_CAP[1] written as 255 reads %0d", value));
    cap_watch = 64'h6;

    spend_credits();
    for (int i = 0; i < 3; i++)
      schedule_request(cycle + 2 + i, 3, 20 + i, row_of(5'(20 + i), 0), 1'b0);
    for (int i = 0; i < 3; i++)
      wait_accepted(read_tag[i], at, 100);
    for (int i = 0; i < 30; i++)
      schedule_request(cycle + 2 + i, 1 + i % 2, i % 8, row_of(5'(i % 8), 0), 1'b1);
    for (int i = 0; i < 30; i++)
      wait_accepted(tag, at, 200);
    ctrl_cycles(8);
    reg_read(STATUS, status);
    directed(status[16] && status[14:8] == 30 && status[6:0] == 3,
             $sformatf("drain_read_bound: 30 writes queued set drain mode, with the three reads waiting (STATUS %h)", status));

    // a write of partition 1 or 2 every cycle, credits back one to three cycles after each issue
    credit_delay_min = 1;
    credit_delay_max = 3;
    mesh_sources.push_back('{6'd1, 1'b1, 5'd0, 6'd8});
    mesh_sources.push_back('{6'd2, 1'b1, 5'd0, 6'd8});
    credit_hold = 1'b0;
    release_credits(credits_held);
    start = cycle;
    for (int i = 0; i < 3; i++) begin
      await_issue(read_tag[i], max_of(start + 2000 - cycle, 0), issued);
      waited = issued ? tag_issue_cycle[read_tag[i]] - start : cycle - start;
      directed(issued && waited <= DRAIN_READ_BOUND,
               $sformatf("drain_read_bound: read %0d of partition 3 issues within %0d cycles of the credits' return in drain mode (%s %0d cycles, %0d writes issued)",
                         i, DRAIN_READ_BOUND, issued ? "issued after" : "waiting after", waited,
                         issued_count[1][1] + issued_count[1][2]));
    end
    reg_read(STATUS, status);
    $display("drain_read_bound: STATUS %h with the write stream running", status);
    directed(cap_peak[1] <= CAP_LIMIT + 5 && cap_peak[2] <= CAP_LIMIT + 5,
             $sformatf("drain_read_bound: partitions 1 and 2 each hold at most ENTRY_CAP %0d + 5 requests (%0d, %0d)",
                       CAP_LIMIT, cap_peak[1], cap_peak[2]));
    mesh_sources.delete();
    mesh_have = 1'b0;
    end_directed("drain_read_bound");
    finish_run(4000);
  endtask

  // Partition 3 spends a soft maximum of two issues early in a period and then holds three reads, far below
  // its cap. With the credits held, writes of partitions 4 to 6 and then reads of partitions 8 to 11 take
  // the free slots of one direction down to the pressure mark and past it, and only partition 3's throttle
  // bit may follow. A request accepted in cycle x takes its slot at edge x + 1, so the bit loaded at edge
  // x + 2 is the first to see it. The checks allow a few cycles more.
  localparam int DEMOTED_PARTITION = 3;
  localparam int DEMOTED_BUDGET = 2;
  localparam int LATE_PARTITION = 12;
  localparam int PRESSURE_SETTLE = 6;

  function automatic int queued(input bit write);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      if (tag_pending[t] && tag_request[t].write == write)
        count++;
    return count;
  endfunction

  function automatic string cycle_after(input int at, input int base, input string name);
    return (at < 0) ? "never" : $sformatf("%s + %0d", name, at - base);
  endfunction

  // Watches mesh_req_throttle in mid-cycle for count cycles: the first and last cycles in which the bit
  // of partition is high and low (-1 for none), and every other bit seen high.
  task automatic watch_throttle(input int partition, input int count, output int first_high, output int last_high,
                                output int first_low, output int last_low, output logic [63:0] others_high);
    first_high = -1;
    last_high = -1;
    first_low = -1;
    last_low = -1;
    others_high = '0;
    repeat (count) begin
      @(negedge ctrl_clk);
      #0.1;
      if (dut_mesh_req_throttle[partition]) begin
        if (first_high < 0)
          first_high = cycle;
        last_high = cycle;
      end else begin
        if (first_low < 0)
          first_low = cycle;
        last_low = cycle;
      end
      others_high |= dut_mesh_req_throttle & ~(64'h1 << partition);
    end
  endtask

  // Each credit goes back only after the previous one's issue, so no pick follows another and the bank
  // and partition masks never leave a demoted entry as the only one eligible.
  task automatic release_singly(input int count);
    int issues_before;
    int waited;
    for (int i = 0; i < count; i++) begin
      issues_before = issues_total;
      release_credits(1);
      waited = 0;
      while (issues_total == issues_before) begin
        @(posedge ctrl_clk);
        waited++;
        if (waited > 100)
          fail("no issue within 100 cycles of a returned credit");
      end
    end
  endtask

  task automatic run_mesh_pressure_throttle();
    int          tag;
    int          at;
    int          index;
    int          mark;
    int          demoted_tag;
    int          late_tag;
    int          writes_before;
    int          pick;
    int          release_at;
    int          fall_reads;
    int          fall_writes;
    int          first_high;
    int          last_high;
    int          first_low;
    int          last_low;
    logic [63:0] others_high;
    logic [31:0] value;
    logic [31:0] status;

    start_up();
    write_k(32'd10, 1'b0);
    write_stride(LATE_PARTITION, 32'h0000_FFFF);
    write_max(DEMOTED_PARTITION, 32'(DEMOTED_BUDGET << 6));
    credit_hold = 1'b1;

    // a fresh period
    index = period_index;
    while (period_index == index)
      @(posedge ctrl_clk);
    index = period_index;

    // two reads spend the soft budget, six more the credits
    for (int i = 0; i < DEMOTED_BUDGET; i++)
      schedule_request(cycle + 1, DEMOTED_PARTITION, i, row_of(5'(i), 0), 1'b0);
    for (int i = 0; i < ISSUE_CREDITS - DEMOTED_BUDGET; i++)
      schedule_request(cycle + 1, 40 + i, 16 + i, row_of(5'(16 + i), 0), 1'b0);
    for (int i = 0; i < ISSUE_CREDITS; i++)
      wait_accepted(tag, at, 100);
    while (credits_held < ISSUE_CREDITS)
      @(posedge ctrl_clk);
    reg_read(MBWU_RD + 12'(4 * DEMOTED_PARTITION), value);
    directed(value == DEMOTED_BUDGET && period_count[DEMOTED_PARTITION] == DEMOTED_BUDGET,
             $sformatf("mesh_pressure_throttle: partition 3 issued its soft maximum of %0d reads in this period (MBWU_RD reads %0d, %0d seen)",
                       DEMOTED_BUDGET, value, period_count[DEMOTED_PARTITION]));

    // demoted: an older read loses to one stamped about 65,536 later
    schedule_request(cycle + 1, DEMOTED_PARTITION, 2, row_of(2, 0), 1'b0);
    schedule_request(cycle + 1, LATE_PARTITION, 5, row_of(5, 0), 1'b0);
    wait_accepted(demoted_tag, at, 100);
    wait_accepted(late_tag, at, 100);
    ctrl_cycles(8);
    release_singly(1);
    directed(!tag_pending[late_tag] && tag_pending[demoted_tag],
             $sformatf("mesh_pressure_throttle: with one credit, the read of partition %0d at stride 65,536 issues ahead of partition 3's older read, which is demoted (issued partition %0d)",
                       LATE_PARTITION, last_issue.partid));

    // three reads of partition 3, room in both directions
    schedule_request(cycle + 1, DEMOTED_PARTITION, 3, row_of(3, 0), 1'b0);
    schedule_request(cycle + 1, DEMOTED_PARTITION, 4, row_of(4, 0), 1'b0);
    wait_accepted(tag, at, 100);
    wait_accepted(tag, at, 100);
    ctrl_cycles(PRESSURE_SETTLE);
    watch_throttle(DEMOTED_PARTITION, 12, first_high, last_high, first_low, last_low, others_high);
    reg_read(STATUS, status);
    directed(first_high < 0 && others_high == 0 && status[6:0] == 3 && status[14:8] == 0,
             $sformatf("mesh_pressure_throttle: demoted partition 3 holding %0d reads against its cap of %0d is not throttled with %0d read and %0d write slots free (STATUS %h, others %h)",
                       outstanding_part[DEMOTED_PARTITION], CAP_LIMIT, 64 - queued(1'b0), 32 - queued(1'b1), status, others_high));

    // writes of partitions 4 to 6 up to the mark, 8 write slots free
    for (int i = 0; i < 24; i++)
      schedule_request(cycle + 1, 4 + i % 3, i % 16, row_of(5'(i % 16), 0), 1'b1);
    for (int i = 0; i < 24; i++)
      wait_accepted(tag, at, 100);
    ctrl_cycles(PRESSURE_SETTLE);
    watch_throttle(DEMOTED_PARTITION, 12, first_high, last_high, first_low, last_low, others_high);
    reg_read(STATUS, status);
    directed(first_high < 0 && others_high == 0 && status[14:8] == 24,
             $sformatf("mesh_pressure_throttle: with 24 writes queued (%0d write slots free, 8 is not fewer than 8) partition 3 is not throttled (STATUS %h, others %h)",
                       32 - queued(1'b1), status, others_high));

    // three more writes, 5 write slots free
    fork
      watch_throttle(DEMOTED_PARTITION, 30, first_high, last_high, first_low, last_low, others_high);
      begin
        for (int i = 0; i < 3; i++)
          schedule_request(cycle + 1, 4 + i, 16 + i, row_of(5'(16 + i), 0), 1'b1);
        wait_accepted(tag, mark, 100);
        wait_accepted(tag, at, 100);
        wait_accepted(tag, at, 100);
      end
    join
    reg_read(STATUS, status);
    $display("mesh_pressure_throttle: 25th write accepted in cycle %0d, partition 3's bit first high in cycle %0d (%s), live counts 3: %0d, 4: %0d, 5: %0d, 6: %0d",
             mark, first_high, cycle_after(first_high, mark, "x"), outstanding_part[3], outstanding_part[4], outstanding_part[5], outstanding_part[6]);
    directed(first_high >= 0 && first_high <= mark + PRESSURE_SETTLE && last_high > last_low && last_low < mark + PRESSURE_SETTLE,
             $sformatf("mesh_pressure_throttle: once a 25th write is accepted in cycle x (%0d write slots free), partition 3 is throttled from cycle %s on, holding %0d reads against its cap of %0d, with a soft maximum that never gates it (STATUS %h)",
                       32 - queued(1'b1), cycle_after(first_high, mark, "x"), outstanding_part[DEMOTED_PARTITION], CAP_LIMIT, status));
    directed(others_high == 0 && status[14:8] == 27,
             $sformatf("mesh_pressure_throttle: partitions 4 to 6, holding %0d, %0d and %0d writes below their caps, are not throttled under write pressure (others %h)",
                       outstanding_part[4], outstanding_part[5], outstanding_part[6], others_high));

    // three writes leave one at a time
    writes_before = issued_count[1][4] + issued_count[1][5] + issued_count[1][6];
    fork
      watch_throttle(DEMOTED_PARTITION, 40, first_high, last_high, first_low, last_low, others_high);
      release_singly(3);
    join
    pick = last_issue_cycle - 3;
    directed(issued_count[1][4] + issued_count[1][5] + issued_count[1][6] == writes_before + 3 && last_issue.write
             && last_high >= 0 && first_low > pick && first_low <= pick + PRESSURE_SETTLE && last_high < first_low,
             $sformatf("mesh_pressure_throttle: three writes picked one at a time, the last in cycle t = %0d, leave 8 write slots free, and partition 3's bit falls in cycle %s and stays low",
                       pick, cycle_after(last_high >= 0 ? first_low : -1, pick, "t")));

    // reads of partitions 8 to 11 up to the mark, 16 read slots free
    for (int i = 0; i < 45; i++)
      schedule_request(cycle + 1, 8 + i % 4, i % 16, row_of(5'(i % 16), 1), 1'b0);
    for (int i = 0; i < 45; i++)
      wait_accepted(tag, at, 100);
    ctrl_cycles(PRESSURE_SETTLE);
    watch_throttle(DEMOTED_PARTITION, 12, first_high, last_high, first_low, last_low, others_high);
    reg_read(STATUS, status);
    directed(first_high < 0 && others_high == 0 && status[6:0] == 48 && status[14:8] == 24,
             $sformatf("mesh_pressure_throttle: with 48 reads queued (%0d read slots free, %0d write slots free) partition 3 is not throttled (STATUS %h, others %h)",
                       64 - queued(1'b0), 32 - queued(1'b1), status, others_high));

    // three more reads, 13 read slots free
    fork
      watch_throttle(DEMOTED_PARTITION, 30, first_high, last_high, first_low, last_low, others_high);
      begin
        for (int i = 0; i < 3; i++)
          schedule_request(cycle + 1, 9 + i, 16 + i, row_of(5'(16 + i), 1), 1'b0);
        wait_accepted(tag, mark, 100);
        wait_accepted(tag, at, 100);
        wait_accepted(tag, at, 100);
      end
    join
    reg_read(STATUS, status);
    $display("mesh_pressure_throttle: 49th read accepted in cycle %0d, partition 3's bit first high in cycle %0d (%s), live counts 3: %0d, 8: %0d, 9: %0d, 10: %0d, 11: %0d",
             mark, first_high, cycle_after(first_high, mark, "x"), outstanding_part[3], outstanding_part[8], outstanding_part[9],
             outstanding_part[10], outstanding_part[11]);
    directed(first_high >= 0 && first_high <= mark + PRESSURE_SETTLE && last_high > last_low && last_low < mark + PRESSURE_SETTLE,
             $sformatf("mesh_pressure_throttle: once a 49th read is accepted in cycle x (%0d read slots free, %0d write slots free), partition 3 is throttled from cycle %s on, holding %0d reads against its cap of %0d (STATUS %h)",
                       64 - queued(1'b0), 32 - queued(1'b1), cycle_after(first_high, mark, "x"), outstanding_part[DEMOTED_PARTITION], CAP_LIMIT, status));
    directed(others_high == 0 && status[6:0] == 51,
             $sformatf("mesh_pressure_throttle: partitions 8 to 11, holding %0d, %0d, %0d and %0d reads below their caps, and partitions 4 to 6 with their writes, are not throttled under read pressure (others %h)",
                       outstanding_part[8], outstanding_part[9], outstanding_part[10], outstanding_part[11], others_high));

    // credits back, queues drain
    credit_hold = 1'b0;
    release_at = cycle;
    release_credits(credits_held);
    first_low = -1;
    last_high = -1;
    fall_reads = -1;
    fall_writes = -1;
    at = -1;
    while (at < 0 || cycle < at + 10) begin
      @(negedge ctrl_clk);
      #0.1;
      if (dut_mesh_req_throttle[DEMOTED_PARTITION]) begin
        last_high = cycle;
      end else if (first_low < 0) begin
        first_low = cycle;
        fall_reads = queued(1'b0);
        fall_writes = queued(1'b1);
      end
      if (at < 0 && outstanding == 0)
        at = cycle;
      if (cycle - release_at > 1000)
        fail("mesh_pressure_throttle: the queues did not drain within 1,000 cycles");
    end
    directed(last_high >= release_at && first_low > last_high && period_count[DEMOTED_PARTITION] >= DEMOTED_BUDGET,
             $sformatf("mesh_pressure_throttle: with the credits returned from cycle r, partition 3's bit, high at first, falls in cycle %s with %0d reads and %0d writes not yet issued, and stays low as the queues drain, though it is still over its soft maximum (%0d issues this period)",
                       cycle_after(last_high >= 0 ? first_low : -1, release_at, "r"), fall_reads, fall_writes, period_count[DEMOTED_PARTITION]));
    if (period_index != index)
      fail("mesh_pressure_throttle: bench error, the checks ran into a period boundary");
    $display("mesh_pressure_throttle: the checks took %0d cycles of the %0d-cycle period", cycle - 3 - period_base - (index << period_log2), 1 << period_log2);

    end_directed("mesh_pressure_throttle");
    write_max(DEMOTED_PARTITION, 32'h0000_FFFF);
    finish_run(4000);
  endtask

  // A mesh that ignores mesh_req_throttle fills the window from one partition at a time with the credits
  // held, so the partition's live count passes 64. No partition is gated, demoted or near its issues left,
  // and the bit of every partition in cycle c + 1 must be set exactly when its live count in cycle c is
  // at least its ENTRY_CAP. A request accepted in cycle x is live in cycles x + 3 to t + 1 for its pick in
  // cycle t, and that pick issues in cycle t + 3.
  localparam int OVERRUN_REQUESTS = 96;

  function automatic int cap_rule_misses(input int from, input int to, input int partition, output int peak,
                                         output string report);
    int          first [$];
    int          last [$];
    int          owner [$];
    int          live [64];
    int          misses;
    logic [63:0] expected;
    logic [63:0] seen;

    for (int t = 0; t < TAGS; t++)
      if (tag_accept_cycle[t] >= from && tag_accept_cycle[t] <= to) begin
        first.push_back(tag_accept_cycle[t] + 3);
        last.push_back(tag_pending[t] ? to : tag_issue_cycle[t] - 2);
        owner.push_back(int'(tag_request[t].partid));
      end

    misses = 0;
    peak = 0;
    report = "";
    for (int c = from; c < to; c++) begin
      for (int p = 0; p < 64; p++)
        live[p] = 0;
      foreach (first[i])
        if (c >= first[i] && c <= last[i])
          live[owner[i]]++;
      peak = max_of(peak, live[partition]);
      for (int p = 0; p < 64; p++)
        expected[p] = live[p] >= int'(cap_shadow[p]);
      seen = throttle_trace.exists(c + 1) ? throttle_trace[c + 1] : ~expected;
      if (seen != expected) begin
        misses++;
        for (int p = 0; p < 64; p++)
          if (seen[p] != expected[p] && report == "")
            report = $sformatf("bit %0d is %0d in cycle %0d, live count %0d in cycle %0d against ENTRY_CAP %0d",
                                 p, seen[p], c + 1, live[p], c, cap_shadow[p]);
      end
    end
    return misses;
  endfunction

  task automatic overrun_round(input int partition, output int peak, output int misses, output string report);
    int from;
    int waited;

    throttle_trace.delete();
    from = cycle;
    spend_credits();
    for (int i = 0; i < OVERRUN_REQUESTS; i++)
      schedule_request(cycle + 1, partition, i % 32, row_of(5'(i % 32), 0), i % 3 == 0);
    wait_accepts_stop();

    // the requests that found the window full go back upstream
    script_queue.delete();
    script_at.delete();
    script_accepted_tag.delete();
    script_accepted_cycle.delete();
    mesh_have = 1'b0;

    credit_hold = 1'b0;
    release_credits(credits_held);
    waited = 0;
    while (outstanding != 0) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > 1000)
        fail($sformatf("ignored_throttle: %0d requests of partition %0d still queued 1000 cycles after the credits came back",
                       outstanding, partition));
    end
    ctrl_cycles(8);
    misses = cap_rule_misses(from, cycle, partition, peak, report);
  endtask

  task automatic run_ignored_throttle();
    int    peak [64];
    int    misses;
    int    total;
    int    lowest;
    string report;
    string first_report;

    start_up();
    for (int p = 0; p < 64; p++)
      write_cap(p, 32'(p % 17));
    cap_watch = '1;
    mesh_ignore_throttle = 1'b1;
    throttle_trace_on = 1'b1;

    total = 0;
    first_report = "";
    lowest = NO_BOUND;
    for (int p = 0; p < 64; p++) begin
      overrun_round(p, peak[p], misses, report);
      total += misses;
      lowest = (peak[p] < lowest) ? peak[p] : lowest;
      if (misses != 0 && first_report == "")
        first_report = $sformatf(", first in the round of partition %0d: %s", p, report);
    end
    mesh_ignore_throttle = 1'b0;
    throttle_trace_on = 1'b0;

    directed(lowest >= 64,
             $sformatf("ignored_throttle: every partition reached a live count of at least 64 with the throttle ignored (lowest %0d, partition 47 %0d against ENTRY_CAP %0d)",
                       lowest, peak[47], cap_shadow[47]));
    directed(total == 0,
             $sformatf("ignored_throttle: every throttle bit followed its partition's live count against ENTRY_CAP one cycle later in all 64 rounds (%0d cycles differ%s)",
                       total, first_report));
    end_directed("ignored_throttle");
    finish_run(4000);
  endtask

  // Partitions paused together with their requests queued fill one direction, which then holds only gated
  // requests, and the port must open again for the others. With the credits back from cycle r the first
  // release is picked in r + 2 or r + 3, since the flag is set in every other cycle, and a second one two
  // cycles later if the fill left no slot free. The port opens two cycles after the last release, so the
  // read of partition 6 presented in r + 1 is accepted by r + 7 and issues by r + 15.
  localparam int RELEASE_BOUND = 14;
  localparam int RELEASE_SETTLE = 500;
  localparam int RESTORE_BOUND = 400;

  function automatic int paused_issues(input logic [63:0] paused, input bit write);
    int count;
    count = 0;
    for (int p = 0; p < 64; p++)
      if (paused[p])
        count += issued_count[write][p];
    return count;
  endfunction

  function automatic string partition_list(input logic [63:0] partitions);
    string list;
    list = "";
    for (int p = 0; p < 64; p++)
      if (partitions[p])
        list = (list == "") ? $sformatf("%0d", p) : $sformatf("%s, %0d", list, p);
    return list;
  endfunction

  task automatic run_paused_fill(input string name, input bit write, input logic [63:0] paused);
    int    tag;
    int    at;
    int    present_at;
    int    entries;
    int    held;
    int    free_left;
    int    expected;
    int    released;
    int    issues_before;
    int    waited;
    bit    taken;
    bit    issued;
    string kind;

    start_up();
    kind = direction_name(write);
    entries = write ? WRITE_ENTRIES : READ_ENTRIES;
    spend_credits();

    // fill while the bits are low
    mesh_banks = 32'h0000_FF00;
    traffic(paused, 100, write ? 100 : 0);
    wait_accepts_stop();
    mesh_random = 1'b0;
    mesh_have = 1'b0;
    held = queued(write);
    free_left = entries - held;
    directed(free_left < 2,
             $sformatf("%s: partitions %s fill the %s queue with %0d requests while their bits are low, %0d of %0d slots left free",
                       name, partition_list(paused), kind, held, free_left, entries));

    // pause them all, then credits back and one read of partition 6
    for (int p = 0; p < 64; p++)
      if (paused[p])
        write_max(p, 32'h8000_0000);
    issues_before = paused_issues(paused, write);
    credit_hold = 1'b0;
    release_credits(credits_held);
    present_at = cycle + 1;
    schedule_request(present_at, 6, 20, row_of(20, 0), 1'b0);
    await_accept(tag, at, 5000, taken);
    issued = 1'b0;
    if (taken)
      await_issue(tag, 1000, issued);
    directed(issued && tag_issue_cycle[tag] - present_at <= RELEASE_BOUND,
             $sformatf("%s: with the %s queue full of paused requests, a read of partition 6 is accepted and issues within %0d cycles (%s)",
                       name, kind, RELEASE_BOUND, !taken ? "not accepted in 5,000 cycles" : !issued ? "accepted, not issued in 1,000 cycles" :
                       $sformatf("accepted after %0d, issued after %0d", at - present_at, tag_issue_cycle[tag] - present_at)));

    // Each release frees one slot, and releases go on while fewer than two are free, so a fill that
    // left one slot free releases one request and a fill that left none releases two.
    ctrl_cycles(RELEASE_SETTLE);
    released = paused_issues(paused, write) - issues_before;
    expected = 2 - free_left;
    directed(released == expected,
             $sformatf("%s: %0d paused %ss issue before the restore, expected %0d for a fill that left %0d slots free",
                       name, released, kind, expected, free_left));
    directed(queued(write) == held - released && dut_mesh_req_ready,
             $sformatf("%s: the other %0d paused %ss stay queued %0d cycles later (%0d queued) and mesh_req_ready is %0d",
                       name, held - released, kind, RELEASE_SETTLE, queued(write), dut_mesh_req_ready));

    // restore
    for (int p = 0; p < 64; p++)
      if (paused[p])
        write_max(p, 32'h0000_FFFF);
    waited = 0;
    while (queued(write) != 0 && waited < RESTORE_BOUND) begin
      @(posedge ctrl_clk);
      waited++;
    end
    directed(queued(write) == 0,
             $sformatf("%s: once MBW_MAX is restored, every queued %s issues within %0d cycles (%0d left after %0d)",
                       name, kind, RESTORE_BOUND, queued(write), waited));
    end_directed(name);
    finish_run(4000);
  endtask

  // A mesh that ignores the throttle bits refills a direction full of paused requests as soon as the
  // releases open the port, so each release is followed by a refill and the next release. Requests of one
  // partition and level issue in acceptance order, so every release takes the oldest paused entry. The
  // first fill leaves no slot free and so puts one entry in every slot, and once all of its entries have
  // been released, every slot of the direction has been released once. Every third refill puts a request
  // of partition 6 in the other direction ahead of a single paused request, which leaves one slot free.
  // Partition 6 uses a bank that no paused request uses, because a pick masks its bank for the next pick
  // and could otherwise move a release off the oldest entry.
  // With the last accept of a refill of two in cycle x, that refill reaches the window in x + 4, the
  // releases are picked in x + 5 and x + 7, and ready is high from x + 9. Partition 6's request, presented
  // from x + 3, is accepted in x + 9 and issues in x + 16.
  localparam int UNPAUSED_PARTITION = 6;
  localparam int UNPAUSED_BANK = 20;
  localparam int REFILL_OTHER_EVERY = 3;
  localparam int REFILL_ACCEPT_BOUND = 9;
  localparam int REFILL_ISSUE_BOUND = 16;
  localparam int REFILL_WAIT = 100;
  localparam int REFILL_SETTLE = 40;

  function automatic bit all_issued(input int tags [$]);
    foreach (tags[i])
      if (tag_issue_cycle[tags[i]] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic refill_walk(input string name, input bit write, input int partition);
    string kind;
    string other_kind;
    string report;
    int    entries;
    int    tag;
    int    at;
    int    start;
    int    bank;
    int    round;
    int    end_cycle;
    int    first_tags [$];
    int    paused_tags [$];
    int    fill_last [$];
    int    other_tags [$];
    int    other_after [$];
    int    released;
    int    kept;
    int    free_left;
    int    expected;
    int    count;
    int    misses;
    int    full_fills;
    int    single_fills;
    int    late_accept;
    int    late_issue;
    int    out_of_order;
    int    waited;
    bit    other;
    bit    taken;

    kind = direction_name(write);
    other_kind = direction_name(!write);
    entries = write ? WRITE_ENTRIES : READ_ENTRIES;
    write_max(partition, 32'h8000_0000);
    ctrl_cycles(10);

    // first fill
    bank = 0;
    for (int i = 0; i < entries; i++) begin
      schedule_request(cycle + 1, partition, bank, row_of(5'(bank), 0), write);
      bank = (bank + 1) % 16;
    end
    for (int i = 0; i < entries; i++) begin
      wait_accepted(tag, at, 200);
      first_tags.push_back(tag);
      paused_tags.push_back(tag);
    end
    fill_last.push_back(at);
    directed(queued(write) == entries,
             $sformatf("%s: %0d paused %ss of partition %0d are accepted with the bit high and leave no %s slot free (%0d queued)",
                       name, entries, kind, partition, kind, queued(write)));

    // refills
    round = 0;
    taken = 1'b1;
    while (!all_issued(first_tags) && round < 2 * entries) begin
      other = round % REFILL_OTHER_EVERY == REFILL_OTHER_EVERY - 1;
      start = cycle + 3;
      if (other)
        schedule_request(start, UNPAUSED_PARTITION, UNPAUSED_BANK, row_of(UNPAUSED_BANK, 0), !write);
      for (int i = 0; i < (other ? 1 : 2); i++) begin
        schedule_request(start, partition, bank, row_of(5'(bank), 0), write);
        bank = (bank + 1) % 16;
      end
      for (int i = 0; i < 2 && taken; i++) begin
        await_accept(tag, at, REFILL_WAIT, taken);
        if (!taken)
          break;
        if (int'(tag_request[tag].partid) == UNPAUSED_PARTITION) begin
          other_tags.push_back(tag);
          other_after.push_back(fill_last[$]);
        end else begin
          paused_tags.push_back(tag);
        end
      end
      if (!taken) begin
        // the requests not taken go back upstream
        script_queue.delete();
        script_at.delete();
        mesh_have = 1'b0;
        break;
      end
      fill_last.push_back(at);
      round++;
    end
    directed(taken && all_issued(first_tags),
             $sformatf("%s: refills go on until all %0d %ss of the first fill are released (%0d refills%s)", name, entries, kind,
                       round, taken ? "" : $sformatf(", the last not accepted in %0d cycles", REFILL_WAIT)));
    ctrl_cycles(REFILL_SETTLE);
    end_cycle = cycle - 3;

    // Releases that follow a fill are picked after its last accept and by the last accept of the next
    // one, which cannot reach the window before that.
    misses = 0;
    full_fills = 0;
    single_fills = 0;
    report = "";
    foreach (fill_last[n]) begin
      kept = 0;
      count = 0;
      foreach (paused_tags[i]) begin
        tag = paused_tags[i];
        if (tag_accept_cycle[tag] <= fill_last[n] && (tag_issue_cycle[tag] < 0 || tag_issue_cycle[tag] - 3 > fill_last[n]))
          kept++;
        if (tag_issue_cycle[tag] >= 0 && tag_issue_cycle[tag] - 3 > fill_last[n]
            && tag_issue_cycle[tag] - 3 <= ((n + 1 < fill_last.size()) ? fill_last[n + 1] : end_cycle))
          count++;
      end
      free_left = entries - kept;
      expected = max_of(0, 2 - free_left);
      if (count != expected) begin
        misses++;
        if (report == "")
          report = $sformatf(", first after the fill ending in cycle %0d, which left %0d free and released %0d",
                             fill_last[n], free_left, count);
      end else if (free_left == 0) begin
        full_fills++;
      end else if (free_left == 1) begin
        single_fills++;
      end
    end
    directed(misses == 0 && full_fills > 0 && single_fills > 0,
             $sformatf("%s: after each of %0d %s fills the releases match the slots left free, two after %0d fills that left none and one after %0d that left one (%0d differ%s)",
                       name, fill_last.size(), kind, full_fills, single_fills, misses, report));

    // release order
    // A release counts as out of order when an older paused request had not been released before it.
    released = 0;
    out_of_order = 0;
    foreach (paused_tags[i]) begin
      tag = paused_tags[i];
      if (tag_issue_cycle[tag] < 0)
        continue;
      released++;
      foreach (paused_tags[j])
        if (tag_accept_cycle[paused_tags[j]] < tag_accept_cycle[tag]
            && (tag_issue_cycle[paused_tags[j]] < 0 || tag_issue_cycle[paused_tags[j]] > tag_issue_cycle[tag])) begin
          out_of_order++;
          break;
        end
    end
    directed(out_of_order == 0 && all_issued(first_tags),
             $sformatf("%s: %0d releases take the paused %ss oldest first and include all %0d of the first fill, so each of %s slots 0 to %0d is released at least once (%0d out of order)",
                       name, released, kind, entries, kind, entries - 1, out_of_order));

    // partition 6 between refills
    late_accept = 0;
    late_issue = 0;
    count = 0;
    foreach (other_tags[i]) begin
      tag = other_tags[i];
      if (tag_accept_cycle[tag] - other_after[i] > REFILL_ACCEPT_BOUND
          || tag_issue_cycle[tag] < 0 || tag_issue_cycle[tag] - other_after[i] > REFILL_ISSUE_BOUND)
        count++;
      late_accept = max_of(late_accept, tag_accept_cycle[tag] - other_after[i]);
      late_issue = max_of(late_issue, (tag_issue_cycle[tag] < 0) ? NO_BOUND : tag_issue_cycle[tag] - other_after[i]);
    end
    directed(count == 0 && other_tags.size() > 0,
             $sformatf("%s: %0d %ss of partition %0d, presented after a refill that ends in cycle x, are accepted by x + %0d and issue by x + %0d (latest x + %0d and x + %0d, %0d late)",
                       name, other_tags.size(), other_kind, UNPAUSED_PARTITION, REFILL_ACCEPT_BOUND, REFILL_ISSUE_BOUND,
                       late_accept, late_issue, count));

    // restore
    write_max(partition, 32'h0000_FFFF);
    waited = 0;
    while (queued(write) != 0 && waited < RESTORE_BOUND) begin
      @(posedge ctrl_clk);
      waited++;
    end
    directed(queued(write) == 0,
             $sformatf("%s: once MBW_MAX[%0d] is restored, its queued %ss issue within %0d cycles (%0d left after %0d)",
                       name, partition, kind, RESTORE_BOUND, queued(write), waited));
  endtask

  task automatic run_paused_refill();
    start_up();

    // entry caps overrun on purpose
    cap_watch = (64'h1 << 5) | (64'h1 << 7);
    mesh_ignore_throttle = 1'b1;
    refill_walk("paused_refill", 1'b1, 5);
    refill_walk("paused_refill", 1'b0, 7);
    mesh_ignore_throttle = 1'b0;
    end_directed("paused_refill");
    finish_run(4000);
  endtask

  // watchdog, restarted by every case
  initial begin
    int  watchdog_us;
    real deadline;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 200;
    forever begin
      deadline = case_start_ns + watchdog_us * 1000.0;
      if ($realtime >= deadline - 0.001) begin
        fail($sformatf("watchdog: the case is still going after %0d us", watchdog_us));
        break;
      end
      #(deadline - $realtime);
    end
  end

  function automatic bit known_case(input string name);
    case (name)
      "workload", "limits", "rowhit", "regs", "credits", "idle_vnow", "throttle", "ctrl_reset", "fab_reset",
      "random", "vt_order", "gated_fill", "period_change", "waw", "pair_order", "stale_last_finish",
      "fab_reset_write", "monitor_high", "reg_reset_ack", "mesh_block_pause", "mesh_block_soft", "fab_reset_ready",
      "drain_read_bound", "mesh_pressure_throttle", "ignored_throttle", "below_min_order", "paused_writes",
      "paused_reads", "paused_refill":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic run_case(input string name);
    case (name)
      "workload":   run_workload();
      "limits":     run_limits();
      "rowhit":     run_rowhit();
      "regs":       run_regs();
      "credits":    run_credits();
      "idle_vnow":  run_idle_vnow();
      "throttle":   run_throttle();
      "ctrl_reset": run_ctrl_reset();
      "fab_reset":  run_fab_reset();
      "random":     run_random();
      "vt_order":   run_vt_order();
      "gated_fill": run_gated_fill();
      "period_change": run_period_change();
      "waw":        run_waw();
      "pair_order": run_pair_order();
      "stale_last_finish": run_stale_last_finish();
      "fab_reset_write": run_fab_reset_write();
      "monitor_high": run_monitor_high();
      "reg_reset_ack": run_reg_reset_ack();
      "mesh_block_pause": run_mesh_block_pause();
      "mesh_block_soft": run_mesh_block_soft();
      "fab_reset_ready": run_fab_reset_ready();
      "drain_read_bound": run_drain_read_bound();
      "mesh_pressure_throttle": run_mesh_pressure_throttle();
      "ignored_throttle": run_ignored_throttle();
      "below_min_order": run_below_min_order();
      "paused_writes": run_paused_fill("paused_writes", 1'b1, (64'h1 << 5) | (64'h1 << 7));
      "paused_reads": run_paused_fill("paused_reads", 1'b0, (64'h1 << 5) | (64'h1 << 7) | (64'h1 << 9) | (64'h1 << 11));
      "paused_refill": run_paused_refill();
    endcase
  endtask

  // Both resets are asserted between cases. The next case starts on a ctrl_clk fall at a whole number of
  // fabric periods, where both clocks rise at the same offsets as from time 0, so it runs cycle for cycle
  // as it does alone. A ctrl_clk period that never meets that phase starts it after 1000 tries.
  task automatic reset_between_cases();
    real phase;
    ctrl_reset_hold = 1'b1;
    fab_reset_hold = 1'b1;
    repeat (6) @(posedge fab_clk);
    for (int i = 0; i < 1000; i++) begin
      @(negedge ctrl_clk);
      phase = $realtime - fab_period * $floor($realtime / fab_period);
      if (phase < 0.001 || phase > fab_period - 0.001)
        break;
    end
    #0.1;
  endtask

  // run selection: +test=NAME, or +test=NAME,NAME,... for several cases in one run
  task automatic run_cases();
    string list;
    string names [$];
    int    seed;
    int    start;

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $value$plusargs("trace=%d", trace_from);
    if (!$value$plusargs("mismatch_limit=%d", mismatch_limit))
      mismatch_limit = 1;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    clear_bench(seed);
    foreach (names[i])
      if (!known_case(names[i])) begin
        fail($sformatf("no run named %s", names[i]));
        return;
      end
    if ($test$plusargs("macro_load=") && names[0] != "monitor_high") begin
      fail("+macro_load changes a monitor, so monitor_high must be the first case of the run");
      return;
    end

    foreach (names[i]) begin
      if (i > 0) begin
        reset_between_cases();
        clear_bench(seed);
      end
      case_start_ns = $realtime;
      if (names.size() > 1)
        $display("case %s", names[i]);
      run_case(names[i]);
      if (failed)
        return;
      if (!case_finished) begin
        fail($sformatf("%s ended without its final checks", names[i]));
        return;
      end
      run_cycles += cycle;
    end

    // A raised +mismatch_limit lets the run go on, but any mismatch still fails it.
    if (port_faults != 0) begin
      fail($sformatf("%0d cycles broke a register port rule", port_faults));
      return;
    end
    if (mismatch_cycles != 0) begin
      fail($sformatf("design and model disagreed in %0d cycles", mismatch_cycles));
      return;
    end
    $display("FIGURE cycles %0d", run_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  initial run_cases();

endmodule
