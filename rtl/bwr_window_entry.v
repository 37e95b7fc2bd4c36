// Scheduling window entry
module bwr_window_entry (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             insert,
    input      [4:0]  ins_bank,
    input      [5:0]  ins_partid,
    input      [16:0] ins_row,
    input      [25:0] ins_ft,
    input             ins_hit_next,
    input      [3:0]  ins_cur_next,
    input      [3:0]  ins_start_next,
    input             ins_match_prev_next,

    input             taken,
    input             part_match,
    input      [25:0] vnow,
    input      [5:0]  query_partid,

    input             hit_clear_all,
    input             hit_bank_op,
    input             hit_activate,
    input      [4:0]  b1_bank,
    input      [16:0] b1_row,

    input             acct_bcast_valid,
    input      [5:0]  acct_bcast_partid,
    input      [3:0]  acct_bcast_cur,
    input             start_update,
    input      [3:0]  acct_bcast_start,
    input             acct_boundary,

    output reg        valid,
    output reg [4:0]  bank,
    output reg [5:0]  partid,
    output reg [25:0] ft,
    output reg        behind,
    output reg        hit,
    output reg [3:0]  cur,
    output reg        match_prev,
    output            precedes_new,
    output            query_ahead
);

    reg  [16:0] row;
    reg  [3:0]  start;
    wire        payload_clk;

    // Payload
    bwr_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (insert),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always @(posedge payload_clk) begin
        bank <= ins_bank;
        partid <= ins_partid;
        row <= ins_row;
        ft <= ins_ft;
    end

    // Finish-time compares
    // Each sign is bit 25 of a modular difference, formed from the borrow out
    // of bits 24:0. A zero difference has a clear sign, so at equal finish
    // times the older entry keeps precedence.
    wire vnow_lead_sign = vnow[25] ^ ft[25] ^ (vnow[24:0] < ft[24:0]);
    wire new_lead_sign = ins_ft[25] ^ ft[25] ^ (ins_ft[24:0] < ft[24:0]);
    wire reached = ~vnow_lead_sign;

    assign precedes_new = behind | ~new_lead_sign;

    // Ingress lookup
    assign query_ahead = valid & ~behind & (partid == query_partid);

    // Row hit
    wire bank_is_b1 = (bank == b1_bank);
    wire row_is_b1 = (row == b1_row);
    wire hit_next = ~hit_clear_all & ((hit_bank_op & bank_is_b1) ? (hit_activate & row_is_b1) : hit);

    // Status copies
    wire       bcast_here = (partid == acct_bcast_partid);
    wire [3:0] start_next = (start_update & bcast_here) ? acct_bcast_start : start;
    wire [3:0] cur_bcast = (acct_bcast_valid & bcast_here) ? acct_bcast_cur : cur;
    wire [3:0] cur_next = acct_boundary ? start_next : cur_bcast;

    always @(posedge clk) begin
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= insert | (valid & ~taken);
    end

    // Everything below is qualified by valid, so it needs no reset.
    always @(posedge clk) begin
        if (insert) begin
            behind <= 1'b0;
            hit <= ins_hit_next;
            cur <= ins_cur_next;
            start <= ins_start_next;
            match_prev <= ins_match_prev_next;
        end else begin
            behind <= valid & (behind | reached);
            hit <= hit_next;
            cur <= cur_next;
            start <= start_next;
            match_prev <= ~acct_boundary & part_match;
        end
    end

endmodule
