// Scheduling window: the read and write entries in flops and one order matrix per direction.
// Ingress writes one entry per cycle from S3, and every entry then follows the open-row
// broadcasts (B1), the partition status broadcasts and the period boundary on its own.
// The selector reads the entries as registered, and an entry's valid clears at the edge
// of the cycle in which it is picked.
module bwr_window #(
    parameter READ_ENTRIES  = 64,
    parameter WRITE_ENTRIES = 32
) (
    input                                        clk,
    input                                        rst_n,
    input                                        scan_en,

    input                                        ins_valid,
    input                                        ins_write,
    input  [5:0]                                 ins_slot,
    input  [4:0]                                 ins_bank,
    input  [5:0]                                 ins_partid,
    input  [16:0]                                ins_row,
    input  [25:0]                                ins_ft,
    input                                        ins_hit,
    input  [3:0]                                 ins_cur,
    input  [3:0]                                 ins_start,

    input                                        b1_valid,
    input  [1:0]                                 b1_op,
    input  [4:0]                                 b1_bank,
    input  [16:0]                                b1_row,

    input                                        acct_bcast_valid,
    input  [5:0]                                 acct_bcast_partid,
    input  [3:0]                                 acct_bcast_cur,
    input                                        acct_bcast_start_valid,
    input  [3:0]                                 acct_bcast_start,
    input                                        acct_boundary,

    input  [25:0]                                vnow,
    input  [5:0]                                 query_partid,
    output                                       query_ahead,

    input                                        pick_valid,
    input  [5:0]                                 pick_partid,
    input                                        take_read,
    input                                        take_write,
    input  [READ_ENTRIES-1:0]                    rd_taken,
    input  [WRITE_ENTRIES-1:0]                   wr_taken,
    input  [READ_ENTRIES-1:0]                    rd_part_match,
    input  [WRITE_ENTRIES-1:0]                   wr_part_match,

    output [READ_ENTRIES-1:0]                    rd_valid,
    output [5*READ_ENTRIES-1:0]                  rd_bank,
    output [6*READ_ENTRIES-1:0]                  rd_partid,
    output [26*READ_ENTRIES-1:0]                 rd_ft,
    output [READ_ENTRIES-1:0]                    rd_behind,
    output [READ_ENTRIES-1:0]                    rd_hit,
    output [4*READ_ENTRIES-1:0]                  rd_cur,
    output [READ_ENTRIES-1:0]                    rd_match_prev,
    output [READ_ENTRIES*(READ_ENTRIES-1)/2-1:0] rd_order,

    output [WRITE_ENTRIES-1:0]                     wr_valid,
    output [5*WRITE_ENTRIES-1:0]                   wr_bank,
    output [6*WRITE_ENTRIES-1:0]                   wr_partid,
    output [26*WRITE_ENTRIES-1:0]                  wr_ft,
    output [WRITE_ENTRIES-1:0]                     wr_behind,
    output [WRITE_ENTRIES-1:0]                     wr_hit,
    output [4*WRITE_ENTRIES-1:0]                   wr_cur,
    output [WRITE_ENTRIES-1:0]                     wr_match_prev,
    output [WRITE_ENTRIES*(WRITE_ENTRIES-1)/2-1:0] wr_order,

    output reg [6:0]                             read_entries,
    output reg [6:0]                             write_entries,
    output                                       window_busy,
    output                                       rd_open,
    output                                       wr_open
);

    // Broadcast decode
    wire hit_activate = b1_valid & (b1_op == 2'b01);
    wire hit_precharge = b1_valid & (b1_op == 2'b10);
    wire hit_clear_all = b1_valid & (b1_op == 2'b11);
    wire hit_bank_op = hit_activate | hit_precharge;

    // Status decode
    wire start_update = acct_bcast_valid & acct_bcast_start_valid;

    // Incoming entry
    // The S3 request gets the same broadcasts, boundary and pick match at
    // its insert edge as a resident entry. They are worked out here once
    // rather than in every entry.
    wire       ins_read = ins_valid & ~ins_write;
    wire       ins_wr = ins_valid & ins_write;
    wire       ins_bank_is_b1 = (ins_bank == b1_bank);
    wire       ins_row_is_b1 = (ins_row == b1_row);
    wire       ins_hit_next = ~hit_clear_all & ((hit_bank_op & ins_bank_is_b1) ? (hit_activate & ins_row_is_b1) : ins_hit);
    wire       ins_bcast_here = (ins_partid == acct_bcast_partid);
    wire [3:0] ins_start_next = (start_update & ins_bcast_here) ? acct_bcast_start : ins_start;
    wire [3:0] ins_cur_bcast = (acct_bcast_valid & ins_bcast_here) ? acct_bcast_cur : ins_cur;
    wire [3:0] ins_cur_next = acct_boundary ? ins_start_next : ins_cur_bcast;
    wire       ins_match_prev_next = ~acct_boundary & pick_valid & (ins_partid == pick_partid);

    wire [READ_ENTRIES-1:0]  rd_insert;
    wire [READ_ENTRIES-1:0]  rd_precedes_new;
    wire [WRITE_ENTRIES-1:0] wr_insert;
    wire [WRITE_ENTRIES-1:0] wr_precedes_new;
    wire [READ_ENTRIES-1:0]  rd_query_ahead;
    wire [WRITE_ENTRIES-1:0] wr_query_ahead;

    genvar n;

    // Read entries
    generate
        for (n = 0; n < READ_ENTRIES; n = n + 1) begin : rd_entry
            localparam [5:0] SLOT = n;

            assign rd_insert[n] = ins_read & (ins_slot == SLOT);

            bwr_window_entry u_entry (
                .clk                    (clk),
                .rst_n                  (rst_n),
                .scan_en                (scan_en),
                .insert                 (rd_insert[n]),
                .ins_bank               (ins_bank),
                .ins_partid             (ins_partid),
                .ins_row                (ins_row),
                .ins_ft                 (ins_ft),
                .ins_hit_next           (ins_hit_next),
                .ins_cur_next           (ins_cur_next),
                .ins_start_next         (ins_start_next),
                .ins_match_prev_next    (ins_match_prev_next),
                .taken                  (rd_taken[n]),
                .part_match             (rd_part_match[n]),
                .vnow                   (vnow),
                .query_partid           (query_partid),
                .hit_clear_all          (hit_clear_all),
                .hit_bank_op            (hit_bank_op),
                .hit_activate           (hit_activate),
                .b1_bank                (b1_bank),
                .b1_row                 (b1_row),
                .acct_bcast_valid       (acct_bcast_valid),
                .acct_bcast_partid      (acct_bcast_partid),
                .acct_bcast_cur         (acct_bcast_cur),
                .start_update           (start_update),
                .acct_bcast_start       (acct_bcast_start),
                .acct_boundary          (acct_boundary),
                .valid                  (rd_valid[n]),
                .bank                   (rd_bank[5*n +: 5]),
                .partid                 (rd_partid[6*n +: 6]),
                .ft                     (rd_ft[26*n +: 26]),
                .behind                 (rd_behind[n]),
                .hit                    (rd_hit[n]),
                .cur                    (rd_cur[4*n +: 4]),
                .match_prev             (rd_match_prev[n]),
                .precedes_new           (rd_precedes_new[n]),
                .query_ahead            (rd_query_ahead[n])
            );
        end
    endgenerate

    // Write entries
    generate
        for (n = 0; n < WRITE_ENTRIES; n = n + 1) begin : wr_entry
            localparam [5:0] SLOT = n;

            assign wr_insert[n] = ins_wr & (ins_slot == SLOT);

            bwr_window_entry u_entry (
                .clk                    (clk),
                .rst_n                  (rst_n),
                .scan_en                (scan_en),
                .insert                 (wr_insert[n]),
                .ins_bank               (ins_bank),
                .ins_partid             (ins_partid),
                .ins_row                (ins_row),
                .ins_ft                 (ins_ft),
                .ins_hit_next           (ins_hit_next),
                .ins_cur_next           (ins_cur_next),
                .ins_start_next         (ins_start_next),
                .ins_match_prev_next    (ins_match_prev_next),
                .taken                  (wr_taken[n]),
                .part_match             (wr_part_match[n]),
                .vnow                   (vnow),
                .query_partid           (query_partid),
                .hit_clear_all          (hit_clear_all),
                .hit_bank_op            (hit_bank_op),
                .hit_activate           (hit_activate),
                .b1_bank                (b1_bank),
                .b1_row                 (b1_row),
                .acct_bcast_valid       (acct_bcast_valid),
                .acct_bcast_partid      (acct_bcast_partid),
                .acct_bcast_cur         (acct_bcast_cur),
                .start_update           (start_update),
                .acct_bcast_start       (acct_bcast_start),
                .acct_boundary          (acct_boundary),
                .valid                  (wr_valid[n]),
                .bank                   (wr_bank[5*n +: 5]),
                .partid                 (wr_partid[6*n +: 6]),
                .ft                     (wr_ft[26*n +: 26]),
                .behind                 (wr_behind[n]),
                .hit                    (wr_hit[n]),
                .cur                    (wr_cur[4*n +: 4]),
                .match_prev             (wr_match_prev[n]),
                .precedes_new           (wr_precedes_new[n]),
                .query_ahead            (wr_query_ahead[n])
            );
        end
    endgenerate

    // Order per direction
    bwr_order_matrix #(
        .ENTRIES (READ_ENTRIES)
    ) u_rd_order (
        .clk          (clk),
        .insert       (rd_insert),
        .precedes_new (rd_precedes_new),
        .order        (rd_order)
    );

    bwr_order_matrix #(
        .ENTRIES (WRITE_ENTRIES)
    ) u_wr_order (
        .clk          (clk),
        .insert       (wr_insert),
        .precedes_new (wr_precedes_new),
        .order        (wr_order)
    );

    // Ingress lookup
    assign query_ahead = (|rd_query_ahead) | (|wr_query_ahead);

    // Entry counts
    // The take signals come at the end of the pick loop, so they only steer
    // a final mux between two sums formed early.
    wire [6:0] read_kept = read_entries + {6'd0, ins_read};
    wire [6:0] read_less = read_kept - 7'd1;
    wire [6:0] write_kept = write_entries + {6'd0, ins_wr};
    wire [6:0] write_less = write_kept - 7'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_entries <= 7'd0;
            write_entries <= 7'd0;
        end else begin
            read_entries <= take_read ? read_less : read_kept;
            write_entries <= take_write ? write_less : write_kept;
        end
    end

    assign window_busy = (read_entries != 7'd0) | (write_entries != 7'd0);

    // Open directions
    // A direction is open while it holds an entry whose partition is not gated.
    wire [READ_ENTRIES-1:0]  rd_gated;
    wire [WRITE_ENTRIES-1:0] wr_gated;

    generate
        for (n = 0; n < READ_ENTRIES; n = n + 1) begin : rd_gate_bit
            assign rd_gated[n] = rd_cur[4*n + 2];
        end

        for (n = 0; n < WRITE_ENTRIES; n = n + 1) begin : wr_gate_bit
            assign wr_gated[n] = wr_cur[4*n + 2];
        end
    endgenerate

    assign rd_open = |(rd_valid & ~rd_gated);
    assign wr_open = |(wr_valid & ~wr_gated);

endmodule
