// Exclusive prefix sum of eight bucket counts
module chan_prefix8 #(
    parameter WIDTH = 5
) (
    input  wire [WIDTH-1:0]   base,
    input  wire [8*WIDTH-1:0] counts,
    output wire [8*WIDTH-1:0] starts,
    output wire [WIDTH-1:0]   total
);

    wire [9*WIDTH-1:0] sums;

    assign sums[WIDTH-1:0] = base;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_count
            assign starts[WIDTH*i +: WIDTH] = sums[WIDTH*i +: WIDTH];
            assign sums[WIDTH*(i + 1) +: WIDTH] = sums[WIDTH*i +: WIDTH] + counts[WIDTH*i +: WIDTH];
        end
    endgenerate

    assign total = sums[8*WIDTH +: WIDTH];

endmodule
