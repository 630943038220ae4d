// Exclusive prefix sum of sixteen bucket counts
module chan_prefix16 #(
    parameter WIDTH = 5
) (
    input  wire [WIDTH-1:0]    base,
    input  wire [16*WIDTH-1:0] counts,
    output wire [16*WIDTH-1:0] starts,
    output wire [WIDTH-1:0]    total
);

    wire [WIDTH-1:0]   low_total;
    wire [8*WIDTH-1:0] high_local;
    wire [WIDTH-1:0]   high_total;

    // run both halves at once, then offset the upper half
    chan_prefix8 #(
        .WIDTH (WIDTH)
    ) u_low (
        .base   (base),
        .counts (counts[8*WIDTH-1:0]),
        .starts (starts[8*WIDTH-1:0]),
        .total  (low_total)
    );

    chan_prefix8 #(
        .WIDTH (WIDTH)
    ) u_high (
        .base   ({WIDTH{1'b0}}),
        .counts (counts[16*WIDTH-1:8*WIDTH]),
        .starts (high_local),
        .total  (high_total)
    );

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_offset
            assign starts[8*WIDTH + WIDTH*i +: WIDTH] = low_total + high_local[WIDTH*i +: WIDTH];
        end
    endgenerate

    assign total = low_total + high_total;

endmodule
