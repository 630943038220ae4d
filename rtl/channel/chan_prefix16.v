// Exclusive prefix sum of sixteen bucket counts
module chan_prefix16 (
    input  wire [6:0]   base,
    input  wire [111:0] counts,
    output wire [111:0] starts,
    output wire [6:0]   total
);

    wire [6:0]  low_total;
    wire [55:0] high_local;
    wire [6:0]  high_total;

    // run both halves at once, then offset the upper half
    chan_prefix8 u_low (
        .base   (base),
        .counts (counts[55:0]),
        .starts (starts[55:0]),
        .total  (low_total)
    );

    chan_prefix8 u_high (
        .base   (7'd0),
        .counts (counts[111:56]),
        .starts (high_local),
        .total  (high_total)
    );

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_offset
            assign starts[56 + 7*i +: 7] = low_total + high_local[7*i +: 7];
        end
    endgenerate

    assign total = low_total + high_total;

endmodule
