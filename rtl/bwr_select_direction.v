// Eligibility, priority and matrix pick for the entries of one direction.
// Each pair of entries is settled by one term, built from the registered levels and the
// order bit, which says whether i beats j: a higher level, or the same level and earlier
// in the order matrix. The winner is the eligible entry that no eligible entry beats, so
// the previous pick only has to pass the bank and partition masks before the matrix.
// While gated_release is high, entries of gated partitions are eligible too.
module bwr_select_direction #(
    parameter ENTRIES = 64
) (
    input                              issue_ok,
    input                              gated_release,
    input                              pick_valid,
    input  [4:0]                       pick_bank,
    input  [5:0]                       pick_partid,

    input  [ENTRIES-1:0]               valid,
    input  [5*ENTRIES-1:0]             bank,
    input  [6*ENTRIES-1:0]             partid,
    input  [26*ENTRIES-1:0]            ft,
    input  [ENTRIES-1:0]               behind,
    input  [ENTRIES-1:0]               hit,
    input  [4*ENTRIES-1:0]             cur,
    input  [ENTRIES-1:0]               match_prev,
    input  [ENTRIES*(ENTRIES-1)/2-1:0] order,

    output [ENTRIES-1:0]               part_match,
    output [ENTRIES-1:0]               winner,
    output                             found,
    output [5:0]                       level_seen,
    output [5:0]                       behind_seen,
    output [5:0]                       win_slot,
    output [4:0]                       win_bank,
    output [5:0]                       win_partid,
    output [25:0]                      win_ft,
    output                             win_behind
);

    function majority;
        input a;
        input b;
        input c;
        begin
            majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    wire [ENTRIES-1:0] eligible;
    wire [ENTRIES-1:0] key_normal;
    wire [ENTRIES-1:0] key_below_min;
    wire [ENTRIES-1:0] key_hit;

    genvar i;
    genvar j;
    genvar b;

    // Eligibility and level
    // The level is the three-bit key {not demoted, below minimum, hit},
    // which sorts the six levels as a binary number (level 5 is 111, level 0
    // is 000).
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : entry
            wire [3:0] status = cur[4*j +: 4];
            wire       gated = (status[2] & ~gated_release) | (status[3] & match_prev[j]);
            wire       ready = valid[j] & ~gated & issue_ok;
            wire       bank_match = pick_valid & (bank[5*j +: 5] == pick_bank);

            assign part_match[j] = pick_valid & (partid[6*j +: 6] == pick_partid);
            assign eligible[j] = ready & ~bank_match & ~part_match[j];

            assign key_normal[j] = ~status[1];
            assign key_below_min[j] = status[0] & ~status[1];
            assign key_hit[j] = hit[j];
        end
    endgenerate

    // Pairwise terms
    // beats is a compare of {key_i, order_ij} against {key_j, 0}, done as a
    // majority chain like the carry of a subtractor. Entry j reads it as is,
    // entry i reads its complement.
    wire [ENTRIES*ENTRIES-1:0] defeat;

    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : diagonal
            assign defeat[j*ENTRIES + j] = 1'b0;
        end

        for (j = 1; j < ENTRIES; j = j + 1) begin : column
            for (i = 0; i < j; i = i + 1) begin : pair
                wire first = order[j*(j-1)/2 + i];
                wire by_hit = majority(key_hit[i], ~key_hit[j], first);
                wire by_min = majority(key_below_min[i], ~key_below_min[j], by_hit);
                wire beats = majority(key_normal[i], ~key_normal[j], by_min);

                assign defeat[j*ENTRIES + i] = eligible[i] & beats;
                assign defeat[i*ENTRIES + j] = eligible[j] & ~beats;
            end
        end
    endgenerate

    // Winner
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : pick
            assign winner[j] = eligible[j] & ~(|defeat[j*ENTRIES +: ENTRIES]);
        end
    endgenerate

    assign found = |winner;

    // Best level present
    assign level_seen[0] = |eligible;
    assign level_seen[1] = |(eligible & (key_normal | key_hit));
    assign level_seen[2] = |(eligible & key_normal);
    assign level_seen[3] = |(eligible & key_normal & (key_below_min | key_hit));
    assign level_seen[4] = |(eligible & key_below_min);
    assign level_seen[5] = |(eligible & key_below_min & key_hit);

    // Behind entries at each level
    wire [ENTRIES-1:0] eligible_behind = eligible & behind;

    assign behind_seen[0] = |(eligible_behind & ~key_normal & ~key_hit);
    assign behind_seen[1] = |(eligible_behind & ~key_normal & key_hit);
    assign behind_seen[2] = |(eligible_behind & key_normal & ~key_below_min & ~key_hit);
    assign behind_seen[3] = |(eligible_behind & key_normal & ~key_below_min & key_hit);
    assign behind_seen[4] = |(eligible_behind & key_below_min & ~key_hit);
    assign behind_seen[5] = |(eligible_behind & key_below_min & key_hit);

    // Winner fields, one-hot AND-OR
    // Each record is {slot, behind, ft, partid, bank}, 44 bits.
    wire [44*ENTRIES-1:0] record;
    wire [43:0]           win_record;

    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : fields
            localparam [5:0] SLOT = j;

            assign record[44*j +: 44] = {SLOT, behind[j], ft[26*j +: 26], partid[6*j +: 6], bank[5*j +: 5]};
        end

        for (b = 0; b < 44; b = b + 1) begin : gather
            wire [ENTRIES-1:0] slice;

            for (j = 0; j < ENTRIES; j = j + 1) begin : bit_of
                assign slice[j] = record[44*j + b];
            end

            assign win_record[b] = |(winner & slice);
        end
    endgenerate

    assign win_bank = win_record[4:0];
    assign win_partid = win_record[10:5];
    assign win_ft = win_record[36:11];
    assign win_behind = win_record[37];
    assign win_slot = win_record[43:38];

endmodule
