// Ingress of the regulator: the mesh port, slot allocation and the finish-time stamp.
// A request moves through S1, S2 and S3 in three cycles without stalls. S1 takes the lowest free slot of
// its direction, its initial row hit and its partition's status, and reads the partition's stride and last
// finish. S2 stamps the finish time and writes it back, and S3 presents the entry to the window and the
// descriptor to its macro.
module bwr_ingress #(
    parameter READ_ENTRIES  = 64,
    parameter WRITE_ENTRIES = 64,
    parameter SLOT_WIDTH    = 6,
    parameter VT_WIDTH      = 26
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,

    // mesh port
    input                      mesh_req_valid,
    output                     mesh_req_ready,
    input      [4:0]           mesh_req_bank,
    input      [16:0]          mesh_req_row,
    input      [6:0]           mesh_req_col,
    input                      mesh_req_write,
    input      [9:0]           mesh_req_tag,
    input      [5:0]           mesh_req_partid,
    output reg [63:0]          mesh_req_throttle,

    // open-row broadcasts
    input                      seq_bcast_valid,
    input      [1:0]           seq_bcast_op,
    input      [4:0]           seq_bcast_bank,
    input      [16:0]          seq_bcast_row,
    output reg                 b1_valid,
    output reg [1:0]           b1_op,
    output reg [4:0]           b1_bank,
    output reg [16:0]          b1_row,

    // window insert
    output                     ins_valid,
    output                     ins_write,
    output     [SLOT_WIDTH-1:0] ins_slot,
    output     [4:0]           ins_bank,
    output     [5:0]           ins_partid,
    output     [16:0]          ins_row,
    output     [VT_WIDTH-1:0]  ins_ft,
    output                     ins_hit,
    output     [3:0]           ins_cur,
    output     [3:0]           ins_start,

    // pick register and virtual time
    input                      pick_valid,
    input                      pick_write,
    input      [SLOT_WIDTH-1:0] pick_slot,
    input      [5:0]           pick_partid,
    input      [VT_WIDTH-1:0]  vnow,

    // partition status from accounting
    input                      acct_bcast_valid,
    input      [5:0]           acct_bcast_partid,
    input                      acct_bcast_counted,
    input      [3:0]           acct_bcast_cur,
    input                      acct_bcast_start_valid,
    input      [3:0]           acct_bcast_start,
    input                      acct_boundary,
    input      [255:0]         acct_cur_flat,
    input      [255:0]         acct_start_flat,
    input      [447:0]         acct_left_flat,
    input                      acct_init_active,
    input      [5:0]           acct_init_addr,
    input                      ctrl_ready,

    // register side
    input                      sw_block,
    input      [511:0]         entry_cap_flat,
    input                      ps_sw_read_en,
    input      [5:0]           ps_sw_read_addr,
    input                      ps_sw_write_en,
    input      [5:0]           ps_sw_write_addr,
    input      [15:0]          ps_sw_write_stride,
    input                      window_busy,
    input                      rd_open,
    input                      wr_open,
    output reg                 rd_release,
    output reg                 wr_release,
    output     [5:0]           query_partid,
    input                      query_ahead,
    output                     core_busy,
    output                     ingress_busy,

    // u_part_state ports
    output                     state_read_en,
    output     [5:0]           state_read_addr,
    input      [VT_WIDTH+15:0] state_read_data,
    output                     state_write_en,
    output     [5:0]           state_write_addr,
    output     [63:0]          state_write_data,
    output     [63:0]          state_write_mask,

    // descriptor macros, index {write, slot[5]}
    output     [3:0]           desc_write_en,
    output     [4:0]           desc_write_addr,
    output     [45:0]          desc_write_data
);

    localparam PARTITIONS  = 64;
    localparam COUNT_WIDTH = SLOT_WIDTH + 1;

    integer index;
    genvar  partition;
    genvar  table_bank;

    // stage registers
    reg                  s1_valid;
    reg [4:0]            s1_bank;
    reg [16:0]           s1_row;
    reg [6:0]            s1_col;
    reg                  s1_write;
    reg [9:0]            s1_tag;
    reg [5:0]            s1_partid;

    reg                  s2_valid;
    reg [4:0]            s2_bank;
    reg [16:0]           s2_row;
    reg [6:0]            s2_col;
    reg                  s2_write;
    reg [9:0]            s2_tag;
    reg [5:0]            s2_partid;
    reg [SLOT_WIDTH-1:0] s2_slot;
    reg                  s2_hit;
    reg [3:0]            s2_cur;
    reg [3:0]            s2_start;
    reg                  s2_ahead;

    reg                  s3_valid;
    reg [4:0]            s3_bank;
    reg [16:0]           s3_row;
    reg [6:0]            s3_col;
    reg                  s3_write;
    reg [9:0]            s3_tag;
    reg [5:0]            s3_partid;
    reg [SLOT_WIDTH-1:0] s3_slot;
    reg                  s3_hit;
    reg [3:0]            s3_cur;
    reg [3:0]            s3_start;
    reg [VT_WIDTH-1:0]   s3_ft;

    // broadcast rules shared by S1, S2 and S3
    function hit_after_broadcast;
        input        hit;
        input [4:0]  bank;
        input [16:0] row;
        input        bcast_valid;
        input [1:0]  bcast_op;
        input [4:0]  bcast_bank;
        input [16:0] bcast_row;
        begin
            hit_after_broadcast = hit;
            if (bcast_valid) begin
                if (bcast_op == 2'b11) begin
                    hit_after_broadcast = 1'b0;
                end else if (bcast_op == 2'b10 && bcast_bank == bank) begin
                    hit_after_broadcast = 1'b0;
                end else if (bcast_op == 2'b01 && bcast_bank == bank) begin
                    hit_after_broadcast = (bcast_row == row);
                end
            end
        end
    endfunction

    // A limit write at a boundary edge sets the start status first, and cur then reloads the new start.
    // A pick broadcast at a boundary edge is dropped because that pick counted in the old period.
    function [7:0] status_after_broadcast;
        input [3:0] cur;
        input [3:0] start;
        input [5:0] partid;
        input       bcast_valid;
        input [5:0] bcast_partid;
        input [3:0] bcast_cur;
        input       bcast_start_valid;
        input [3:0] bcast_start;
        input       boundary;
        reg         match;
        reg   [3:0] next_cur;
        reg   [3:0] next_start;
        begin
            match      = bcast_valid && (bcast_partid == partid);
            next_start = (match && bcast_start_valid) ? bcast_start : start;
            if (boundary) begin
                next_cur = next_start;
            end else if (match) begin
                next_cur = bcast_cur;
            end else begin
                next_cur = cur;
            end
            status_after_broadcast = {next_cur, next_start};
        end
    endfunction

    // broadcast port register
    always @(posedge clk) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
            b1_op    <= 2'b00;
            b1_bank  <= 5'd0;
            b1_row   <= 17'd0;
        end else begin
            b1_valid <= seq_bcast_valid;
            b1_op    <= seq_bcast_op;
            b1_bank  <= seq_bcast_bank;
            b1_row   <= seq_bcast_row;
        end
    end

    // open-row table
    // Each bank's row register sits behind its own clock gate, because it loads only on an activate.
    wire        activate = b1_valid && (b1_op == 2'b01);
    reg  [31:0] bank_open;
    wire [16:0] open_row [0:31];

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_open <= 32'd0;
        end else if (b1_valid) begin
            if (b1_op == 2'b11) begin
                bank_open <= 32'd0;
            end else if (b1_op == 2'b10) begin
                bank_open[b1_bank] <= 1'b0;
            end else if (b1_op == 2'b01) begin
                bank_open[b1_bank] <= 1'b1;
            end
        end
    end

    generate
        for (table_bank = 0; table_bank < 32; table_bank = table_bank + 1) begin : g_open_row
            wire       row_clk;
            reg [16:0] row;

            bwr_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (activate && (b1_bank == table_bank)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                row <= b1_row;
            end

            assign open_row[table_bank] = row;
        end
    endgenerate

    // S1 initial hit
    wire s1_table_hit = bank_open[s1_bank] && (open_row[s1_bank] == s1_row);
    wire s1_hit = hit_after_broadcast(s1_table_hit, s1_bank, s1_row, b1_valid, b1_op, b1_bank, b1_row);

    // S1 status, as accounting will hold it after this edge
    wire [7:0] s1_status = status_after_broadcast(acct_cur_flat[4 * s1_partid +: 4],
                                                  acct_start_flat[4 * s1_partid +: 4],
                                                  s1_partid,
                                                  acct_bcast_valid, acct_bcast_partid, acct_bcast_cur,
                                                  acct_bcast_start_valid, acct_bcast_start,
                                                  acct_boundary);

    // S2 and S3 status
    wire [7:0] s2_status = status_after_broadcast(s2_cur, s2_start, s2_partid,
                                                  acct_bcast_valid, acct_bcast_partid, acct_bcast_cur,
                                                  acct_bcast_start_valid, acct_bcast_start,
                                                  acct_boundary);

    wire s2_hit_next = hit_after_broadcast(s2_hit, s2_bank, s2_row, b1_valid, b1_op, b1_bank, b1_row);

    // free lists
    reg  [READ_ENTRIES-1:0]  free_rd;
    reg  [WRITE_ENTRIES-1:0] free_wr;
    reg  [COUNT_WIDTH-1:0]   free_rd_count;
    reg  [COUNT_WIDTH-1:0]   free_wr_count;
    reg  [SLOT_WIDTH-1:0]    lowest_free_rd;
    reg  [SLOT_WIDTH-1:0]    lowest_free_wr;

    always @(*) begin
        lowest_free_rd = {SLOT_WIDTH{1'b0}};
        for (index = READ_ENTRIES - 1; index >= 0; index = index - 1) begin
            if (free_rd[index]) begin
                lowest_free_rd = index[SLOT_WIDTH-1:0];
            end
        end
    end

    always @(*) begin
        lowest_free_wr = {SLOT_WIDTH{1'b0}};
        for (index = WRITE_ENTRIES - 1; index >= 0; index = index - 1) begin
            if (free_wr[index]) begin
                lowest_free_wr = index[SLOT_WIDTH-1:0];
            end
        end
    end

    wire                  alloc_rd   = s1_valid && !s1_write;
    wire                  alloc_wr   = s1_valid && s1_write;
    wire                  release_rd = pick_valid && !pick_write;
    wire                  release_wr = pick_valid && pick_write;
    wire [SLOT_WIDTH-1:0] s1_slot    = s1_write ? lowest_free_wr : lowest_free_rd;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_rd <= {READ_ENTRIES{1'b1}};
            free_wr <= {WRITE_ENTRIES{1'b1}};
        end else begin
            if (alloc_rd) begin
                free_rd[lowest_free_rd] <= 1'b0;
            end
            if (release_rd) begin
                free_rd[pick_slot] <= 1'b1;
            end
            if (alloc_wr) begin
                free_wr[lowest_free_wr] <= 1'b0;
            end
            if (release_wr) begin
                free_wr[pick_slot] <= 1'b1;
            end
        end
    end

    wire [COUNT_WIDTH-1:0] free_rd_next = free_rd_count - {{(COUNT_WIDTH-1){1'b0}}, alloc_rd}
                                                         + {{(COUNT_WIDTH-1){1'b0}}, release_rd};
    wire [COUNT_WIDTH-1:0] free_wr_next = free_wr_count - {{(COUNT_WIDTH-1){1'b0}}, alloc_wr}
                                                         + {{(COUNT_WIDTH-1){1'b0}}, release_wr};

    always @(posedge clk) begin
        if (!rst_n) begin
            free_rd_count <= READ_ENTRIES[COUNT_WIDTH-1:0];
            free_wr_count <= WRITE_ENTRIES[COUNT_WIDTH-1:0];
        end else begin
            free_rd_count <= free_rd_next;
            free_wr_count <= free_wr_next;
        end
    end

    // Ready needs two free slots per direction, one for the request in S1 and one for a request
    // accepted in the cycle that this ready value covers.
    reg ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ctrl_ready && !sw_block
                     && (free_rd_next >= 2) && (free_wr_next >= 2);
        end
    end

    // Gated by the synchronized reset so that nothing is accepted in the first
    // cycle of a reset, before the register itself has cleared.
    assign mesh_req_ready = ready & rst_n;

    // S1
    wire accept = mesh_req_valid && mesh_req_ready;

    // Release of gated requests
    // Any request in the block can be gated by a later limit write, so gated requests alone can hold
    // all but one slot of a direction and keep ready low. When a direction has fewer than two free
    // slots after this edge, no entry of it whose partition is not gated, and no request of it in S1,
    // S2, S3 or being accepted, its gated entries are eligible in the next cycle. The flag is never
    // high in two cycles in a row, so the pick that it allows reaches the free count before it is set
    // again, and gated requests issue one at a time until two slots are free.
    wire rd_coming = (accept && !mesh_req_write)
                     || (s1_valid && !s1_write)
                     || (s2_valid && !s2_write)
                     || (s3_valid && !s3_write);
    wire wr_coming = (accept && mesh_req_write)
                     || (s1_valid && s1_write)
                     || (s2_valid && s2_write)
                     || (s3_valid && s3_write);

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_release <= 1'b0;
            wr_release <= 1'b0;
        end else begin
            rd_release <= (free_rd_next < 2) && !rd_open && !rd_coming && !rd_release;
            wr_release <= (free_wr_next < 2) && !wr_open && !wr_coming && !wr_release;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            s1_bank   <= mesh_req_bank;
            s1_row    <= mesh_req_row;
            s1_col    <= mesh_req_col;
            s1_write  <= mesh_req_write;
            s1_tag    <= mesh_req_tag;
            s1_partid <= mesh_req_partid;
        end
    end

    // S1 lookup of a live request that vnow has not passed
    // The window answers for its unflagged entries, and S2 and S3 hold requests stamped too
    // recently to be behind.
    assign query_partid = s1_partid;

    wire s1_ahead = query_ahead
                    || (s2_valid && (s2_partid == s1_partid))
                    || (s3_valid && (s3_partid == s1_partid));

    // S2
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (s1_valid) begin
            s2_bank   <= s1_bank;
            s2_row    <= s1_row;
            s2_col    <= s1_col;
            s2_write  <= s1_write;
            s2_tag    <= s1_tag;
            s2_partid <= s1_partid;
            s2_slot   <= s1_slot;
            s2_hit    <= s1_hit;
            s2_cur    <= s1_status[7:4];
            s2_start  <= s1_status[3:0];
            s2_ahead  <= s1_ahead;
        end
    end

    // live request counts and throttle
    // Under pressure, with fewer than a quarter of either direction's slots free, demoted partitions
    // are throttled too: their requests issue only when nothing else is eligible, so without this
    // several of them could fill a direction and hold ready low for every partition.
    wire [PARTITIONS-1:0] throttle_next;
    wire                  pressure = (free_rd_count < READ_ENTRIES / 4) || (free_wr_count < WRITE_ENTRIES / 4);

    generate
        for (partition = 0; partition < PARTITIONS; partition = partition + 1) begin : g_live
            reg  [7:0] count;
            wire       in_s1 = s1_valid && (s1_partid == partition);
            wire       increment = s2_valid && (s2_partid == partition);
            wire       decrement = pick_valid && (pick_partid == partition);
            wire       accepted = accept && (mesh_req_partid == partition);
            wire       counted = acct_bcast_counted && (acct_bcast_partid == partition);

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 8'd0;
                end else if (increment && !decrement) begin
                    count <= count + 8'd1;
                end else if (decrement && !increment) begin
                    count <= count - 8'd1;
                end
            end

            // Pending requests against issues left, compared through room = left - live. This edge's
            // accept only selects between two compares formed from flops, so the mesh inputs see just a
            // partition decode and one gate.
            wire [6:0] left = acct_left_flat[7 * partition +: 7];
            wire [1:0] staged = {1'b0, in_s1} + {1'b0, increment} + {1'b0, counted};
            wire [2:0] staged_one_more = {1'b0, staged} + 3'd1;
            wire [8:0] room = {2'b00, left} - {1'b0, count};
            wire       pending_full = room[8] || (room[7:0] <= {6'd0, staged});
            wire       full_with_accept = room[8] || (room[7:0] <= {5'd0, staged_one_more});

            assign throttle_next[partition] = acct_cur_flat[4 * partition + 2]
                                              || (pressure && acct_cur_flat[4 * partition + 1])
                                              || (count >= entry_cap_flat[8 * partition +: 8])
                                              || pending_full
                                              || (accepted && full_with_accept);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            mesh_req_throttle <= {PARTITIONS{1'b0}};
        end else begin
            mesh_req_throttle <= throttle_next;
        end
    end

    // finish-time stamp
    // The last finish written by S3 at the edge that sampled our read is not in the macro word yet,
    // so S3 forwards it. The stored last finish is used only while s2_ahead is set. Otherwise vnow has
    // passed it, possibly by more than half the range, where the modular compare would read it as ahead.
    wire [15:0]         stride_m1     = state_read_data[15:0];
    wire [VT_WIDTH-1:0] stored_last   = state_read_data[16 +: VT_WIDTH];
    wire                forward       = s3_valid && (s3_partid == s2_partid);
    wire [VT_WIDTH-1:0] last_finish   = forward ? s3_ft : stored_last;
    wire [VT_WIDTH-1:0] stride        = {{(VT_WIDTH-16){1'b0}}, stride_m1} + 1'b1;
    wire [VT_WIDTH-1:0] ahead         = last_finish - vnow;
    wire                last_is_later = (ahead != {VT_WIDTH{1'b0}}) && !ahead[VT_WIDTH-1];
    wire [VT_WIDTH-1:0] stamp_from_last = last_finish + stride;
    wire [VT_WIDTH-1:0] stamp_from_vnow = vnow + stride;
    wire [VT_WIDTH-1:0] s2_ft = (s2_ahead && last_is_later) ? stamp_from_last : stamp_from_vnow;

    // S3
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            s3_bank   <= s2_bank;
            s3_row    <= s2_row;
            s3_col    <= s2_col;
            s3_write  <= s2_write;
            s3_tag    <= s2_tag;
            s3_partid <= s2_partid;
            s3_slot   <= s2_slot;
            s3_hit    <= s2_hit_next;
            s3_cur    <= s2_status[7:4];
            s3_start  <= s2_status[3:0];
            s3_ft     <= s2_ft;
        end
    end

    assign ins_valid  = s3_valid;
    assign ins_write  = s3_write;
    assign ins_slot   = s3_slot;
    assign ins_bank   = s3_bank;
    assign ins_partid = s3_partid;
    assign ins_row    = s3_row;
    assign ins_ft     = s3_ft;
    assign ins_hit    = s3_hit;
    assign ins_cur    = s3_cur;
    assign ins_start  = s3_start;

    // descriptor write
    assign desc_write_en[0] = s3_valid && !s3_write && !s3_slot[5];
    assign desc_write_en[1] = s3_valid && !s3_write && s3_slot[5];
    assign desc_write_en[2] = s3_valid && s3_write && !s3_slot[5];
    assign desc_write_en[3] = s3_valid && s3_write && s3_slot[5];
    assign desc_write_addr  = s3_slot[4:0];
    assign desc_write_data  = {s3_partid, s3_tag, s3_write, s3_bank, s3_row, s3_col};

    // u_part_state read port
    // S1 and software never meet here because the register side holds ready low around its access.
    assign state_read_en   = s1_valid || ps_sw_read_en;
    assign state_read_addr = ps_sw_read_en ? ps_sw_read_addr : s1_partid;

    // u_part_state write port
    // Defaults go in only before ctrl_ready rises, so that a k walk can never reset the strides.
    wire init_write = acct_init_active && !ctrl_ready;

    assign state_write_en   = init_write || s2_valid || ps_sw_write_en;
    assign state_write_addr = init_write ? acct_init_addr
                            : s2_valid   ? s2_partid
                            : ps_sw_write_addr;
    assign state_write_data = init_write ? 64'h0000_0000_0000_00FF
                            : s2_valid   ? {{(48-VT_WIDTH){1'b0}}, s2_ft, 16'd0}
                            : {48'd0, ps_sw_write_stride};
    assign state_write_mask = init_write ? {64{1'b1}}
                            : s2_valid   ? {{(48-VT_WIDTH){1'b0}}, {VT_WIDTH{1'b1}}, 16'd0}
                            : {48'd0, 16'hFFFF};

    // busy flags
    assign ingress_busy = s1_valid || s2_valid || s3_valid;
    assign core_busy    = window_busy || ingress_busy;

endmodule
