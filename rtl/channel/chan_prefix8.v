// Exclusive prefix sum of eight bucket counts
module chan_prefix8 (
    input  wire [6:0]  base,
    input  wire [55:0] counts,
    output wire [55:0] starts,
    output wire [6:0]  total
);

    wire [62:0] sums;

    assign sums[6:0] = base;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_count
            assign starts[7*i +: 7] = sums[7*i +: 7];
            assign sums[7*(i + 1) +: 7] = sums[7*i +: 7] + counts[7*i +: 7];
        end
    endgenerate

    assign total = sums[62:56];

endmodule
