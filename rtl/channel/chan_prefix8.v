// Exclusive prefix sum of eight bucket counts
module chan_prefix8 #(
    parameter WIDTH = 5
) (
    input  wire [WIDTH-1:0]   base,
    input  wire [8*WIDTH-1:0] counts,
    output wire [8*WIDTH-1:0] starts,
    output wire [WIDTH-1:0]   total
);

    wire [8*WIDTH-1:0] span2;
    wire [8*WIDTH-1:0] span4;
    wire [8*WIDTH-1:0] span8;

    // add in three levels of doubling spans
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_count
            if (i >= 1) begin : g_two
                assign span2[WIDTH*i +: WIDTH] = counts[WIDTH*i +: WIDTH] + counts[WIDTH*(i - 1) +: WIDTH];
            end else begin : g_one
                assign span2[WIDTH*i +: WIDTH] = counts[WIDTH*i +: WIDTH];
            end

            if (i >= 2) begin : g_four
                assign span4[WIDTH*i +: WIDTH] = span2[WIDTH*i +: WIDTH] + span2[WIDTH*(i - 2) +: WIDTH];
            end else begin : g_two_only
                assign span4[WIDTH*i +: WIDTH] = span2[WIDTH*i +: WIDTH];
            end

            if (i >= 4) begin : g_eight
                assign span8[WIDTH*i +: WIDTH] = span4[WIDTH*i +: WIDTH] + span4[WIDTH*(i - 4) +: WIDTH];
            end else begin : g_four_only
                assign span8[WIDTH*i +: WIDTH] = span4[WIDTH*i +: WIDTH];
            end

            if (i == 0) begin : g_first
                assign starts[WIDTH*i +: WIDTH] = base;
            end else begin : g_rest
                assign starts[WIDTH*i +: WIDTH] = base + span8[WIDTH*(i - 1) +: WIDTH];
            end
        end
    endgenerate

    assign total = base + span8[7*WIDTH +: WIDTH];

endmodule
