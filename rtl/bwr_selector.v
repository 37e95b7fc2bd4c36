// Selector: one pick per cycle from the window, registered as the pick register.
// Each direction finds its own winner through its order matrix, and the read/write choice
// compares the best level present on each side and whether that level holds an entry that
// vnow has passed, which is known as soon as the masks are. The choice then only steers the
// final mux into the pick register, and the taken entry and the credit are released at the
// same edge.
module bwr_selector #(
    parameter READ_ENTRIES  = 64,
    parameter WRITE_ENTRIES = 32,
    parameter ISSUE_CREDITS = 8
) (
    input                                        clk,
    input                                        rst_n,

    input                                        seq_issue_credit,
    input                                        sw_suppress,
    input                                        rd_release,
    input                                        wr_release,
    input  [6:0]                                 drain_high,
    input  [6:0]                                 drain_low,
    input  [6:0]                                 write_entries,

    input  [READ_ENTRIES-1:0]                    rd_valid,
    input  [5*READ_ENTRIES-1:0]                  rd_bank,
    input  [6*READ_ENTRIES-1:0]                  rd_partid,
    input  [26*READ_ENTRIES-1:0]                 rd_ft,
    input  [READ_ENTRIES-1:0]                    rd_behind,
    input  [READ_ENTRIES-1:0]                    rd_hit,
    input  [4*READ_ENTRIES-1:0]                  rd_cur,
    input  [READ_ENTRIES-1:0]                    rd_match_prev,
    input  [READ_ENTRIES*(READ_ENTRIES-1)/2-1:0] rd_order,

    input  [WRITE_ENTRIES-1:0]                     wr_valid,
    input  [5*WRITE_ENTRIES-1:0]                   wr_bank,
    input  [6*WRITE_ENTRIES-1:0]                   wr_partid,
    input  [26*WRITE_ENTRIES-1:0]                  wr_ft,
    input  [WRITE_ENTRIES-1:0]                     wr_behind,
    input  [WRITE_ENTRIES-1:0]                     wr_hit,
    input  [4*WRITE_ENTRIES-1:0]                   wr_cur,
    input  [WRITE_ENTRIES-1:0]                     wr_match_prev,
    input  [WRITE_ENTRIES*(WRITE_ENTRIES-1)/2-1:0] wr_order,

    output reg                                   pick_valid,
    output reg                                   pick_write,
    output reg [5:0]                             pick_slot,
    output reg [4:0]                             pick_bank,
    output reg [5:0]                             pick_partid,
    output reg [25:0]                            pick_ft,
    output reg                                   pick_behind,
    output reg                                   drain_mode,

    output                                       take_read,
    output                                       take_write,
    output [READ_ENTRIES-1:0]                    rd_taken,
    output [WRITE_ENTRIES-1:0]                   wr_taken,
    output [READ_ENTRIES-1:0]                    rd_part_match,
    output [WRITE_ENTRIES-1:0]                   wr_part_match
);

    localparam [3:0] CREDITS_AT_RESET = ISSUE_CREDITS;

    reg        credit_return;
    reg  [3:0] credits;
    wire       issue_ok = (credits != 4'd0) & ~sw_suppress;

    wire [READ_ENTRIES-1:0]  rd_winner;
    wire                     rd_found;
    wire [5:0]               rd_level_seen;
    wire [5:0]               rd_behind_seen;
    wire [5:0]               rd_slot;
    wire [4:0]               rd_pick_bank;
    wire [5:0]               rd_pick_partid;
    wire [25:0]              rd_pick_ft;
    wire                     rd_pick_behind;

    wire [WRITE_ENTRIES-1:0] wr_winner;
    wire                     wr_found;
    wire [5:0]               wr_level_seen;
    wire [5:0]               wr_behind_seen;
    wire [5:0]               wr_slot;
    wire [4:0]               wr_pick_bank;
    wire [5:0]               wr_pick_partid;
    wire [25:0]              wr_pick_ft;
    wire                     wr_pick_behind;

    // Per-direction picks
    bwr_select_direction #(
        .ENTRIES (READ_ENTRIES)
    ) u_rd_select (
        .issue_ok    (issue_ok),
        .gated_release (rd_release),
        .pick_valid  (pick_valid),
        .pick_bank   (pick_bank),
        .pick_partid (pick_partid),
        .valid       (rd_valid),
        .bank        (rd_bank),
        .partid      (rd_partid),
        .ft          (rd_ft),
        .behind      (rd_behind),
        .hit         (rd_hit),
        .cur         (rd_cur),
        .match_prev  (rd_match_prev),
        .order       (rd_order),
        .part_match  (rd_part_match),
        .winner      (rd_winner),
        .found       (rd_found),
        .level_seen  (rd_level_seen),
        .behind_seen (rd_behind_seen),
        .win_slot    (rd_slot),
        .win_bank    (rd_pick_bank),
        .win_partid  (rd_pick_partid),
        .win_ft      (rd_pick_ft),
        .win_behind  (rd_pick_behind)
    );

    bwr_select_direction #(
        .ENTRIES (WRITE_ENTRIES)
    ) u_wr_select (
        .issue_ok    (issue_ok),
        .gated_release (wr_release),
        .pick_valid  (pick_valid),
        .pick_bank   (pick_bank),
        .pick_partid (pick_partid),
        .valid       (wr_valid),
        .bank        (wr_bank),
        .partid      (wr_partid),
        .ft          (wr_ft),
        .behind      (wr_behind),
        .hit         (wr_hit),
        .cur         (wr_cur),
        .match_prev  (wr_match_prev),
        .order       (wr_order),
        .part_match  (wr_part_match),
        .winner      (wr_winner),
        .found       (wr_found),
        .level_seen  (wr_level_seen),
        .behind_seen (wr_behind_seen),
        .win_slot    (wr_slot),
        .win_bank    (wr_pick_bank),
        .win_partid  (wr_pick_partid),
        .win_ft      (wr_pick_ft),
        .win_behind  (wr_pick_behind)
    );

    // Read/write choice
    // Each side's rank is a thermometer over twelve steps, two for each level:
    // the level itself, and above it the same level holding an eligible entry
    // that vnow has passed. The higher rank wins in drain mode too.
    reg         tie_to_write;
    wire [6:0]  rd_seen_above = {1'b0, rd_level_seen};
    wire [6:0]  wr_seen_above = {1'b0, wr_level_seen};
    wire [11:0] rd_rank;
    wire [11:0] wr_rank;

    genvar level;
    generate
        for (level = 0; level < 6; level = level + 1) begin : rank
            assign rd_rank[2*level] = rd_level_seen[level];
            assign rd_rank[2*level + 1] = rd_seen_above[level + 1] | rd_behind_seen[level];
            assign wr_rank[2*level] = wr_level_seen[level];
            assign wr_rank[2*level + 1] = wr_seen_above[level + 1] | wr_behind_seen[level];
        end
    endgenerate

    wire read_rank_above = |(rd_rank & ~wr_rank);
    wire write_rank_above = |(wr_rank & ~rd_rank);
    wire read_top_behind = |(rd_rank[11:1] & ~{1'b0, rd_rank[11:2]} & 11'b101_0101_0101);
    wire rank_tie = ~read_rank_above & ~write_rank_above;

    // Equal ranks on a behind step alternate between the directions, in drain
    // mode too, so that partitions stamped at vnow on one side cannot hold off
    // the other side. Drain mode gives the write only the ties where neither
    // side is behind, so a read that vnow has passed is never held off by it.
    wire behind_tie = rank_tie & read_top_behind;
    wire drain_tie = drain_mode & rank_tie & ~read_top_behind;
    wire read_yields = write_rank_above | (behind_tie & tie_to_write) | drain_tie;
    wire choose_read = rd_level_seen[0] & ~(wr_level_seen[0] & read_yields);

    always @(posedge clk) begin
        if (!rst_n)
            tie_to_write <= 1'b0;
        else if (behind_tie & rd_level_seen[0] & wr_level_seen[0])
            tie_to_write <= ~tie_to_write;
    end

    assign take_read = choose_read & rd_found;
    assign take_write = ~choose_read & wr_found;
    assign rd_taken = rd_winner & {READ_ENTRIES{choose_read}};
    assign wr_taken = wr_winner & {WRITE_ENTRIES{~choose_read}};

    wire take = take_read | take_write;

    // Pick register
    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_write <= 1'b0;
            pick_slot <= 6'd0;
            pick_bank <= 5'd0;
            pick_partid <= 6'd0;
            pick_ft <= 26'd0;
            pick_behind <= 1'b0;
        end else begin
            pick_valid <= take;
            pick_write <= take_write;
            pick_slot <= choose_read ? rd_slot : wr_slot;
            pick_bank <= choose_read ? rd_pick_bank : wr_pick_bank;
            pick_partid <= choose_read ? rd_pick_partid : wr_pick_partid;
            pick_ft <= choose_read ? rd_pick_ft : wr_pick_ft;
            pick_behind <= choose_read ? rd_pick_behind : wr_pick_behind;
        end
    end

    // Issue credits
    // As with the entry counts, the take steers a mux between two sums
    // formed from registers.
    wire [3:0] credits_kept = credits + {3'd0, credit_return};
    wire [3:0] credits_less = credits_kept - 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            credits <= CREDITS_AT_RESET;
        end else begin
            credit_return <= seq_issue_credit;
            credits <= take ? credits_less : credits_kept;
        end
    end

    // Write-drain mode
    always @(posedge clk) begin
        if (!rst_n)
            drain_mode <= 1'b0;
        else
            drain_mode <= (write_entries >= drain_high) | (drain_mode & (write_entries > drain_low));
    end

endmodule
