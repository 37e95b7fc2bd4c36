// Age and finish-time order of one direction, one bit per pair of entries
module bwr_order_matrix #(
    parameter ENTRIES = 64
) (
    input                                clk,
    input      [ENTRIES-1:0]             insert,
    input      [ENTRIES-1:0]             precedes_new,
    output     [ENTRIES*(ENTRIES-1)/2-1:0] order
);

    // Bit j*(j-1)/2 + i, for i < j, is set when entry i precedes entry j.
    // Entry n owns column n (against lower slots) and row n (against higher
    // slots), and its insert rewrites both.
    genvar i;
    genvar j;
    generate
        for (j = 1; j < ENTRIES; j = j + 1) begin : column
            for (i = 0; i < j; i = i + 1) begin : pair
                reg  first;
                wire keep = ~(insert[i] | insert[j]);

                // Written as one AND-OR so that it maps to about two gates a bit.
                always @(posedge clk) begin
                    first <= (insert[j] & precedes_new[i]) | (insert[i] & ~precedes_new[j]) | (keep & first);
                end

                assign order[j*(j-1)/2 + i] = first;
            end
        end
    endgenerate

endmodule
