// Whether at least one and at least two bits stand below each bit
module chan_count_below (
    input  wire [31:0] in,
    output wire [31:0] below_one,
    output wire [31:0] below_two
);

    // span sums {at least two, at least one} as a Brent-Kung tree
    wire [31:0] up_one [0:5];
    wire [31:0] up_two [0:5];
    wire [31:0] one;
    wire [31:0] two;

    assign up_one[0] = in;
    assign up_two[0] = 32'd0;

    // combine aligned spans upwards
    genvar level;
    genvar i;
    generate
        for (level = 0; level < 5; level = level + 1) begin : g_up
            for (i = 0; i < 32; i = i + 1) begin : g_bit
                if ((i % (2 << level)) == (2 << level) - 1) begin : g_join
                    assign up_one[level + 1][i] = up_one[level][i] | up_one[level][i - (1 << level)];
                    assign up_two[level + 1][i] = up_two[level][i] | up_two[level][i - (1 << level)]
                                                | (up_one[level][i] & up_one[level][i - (1 << level)]);
                end else begin : g_keep
                    assign up_one[level + 1][i] = up_one[level][i];
                    assign up_two[level + 1][i] = up_two[level][i];
                end
            end
        end
    endgenerate

    // fill in the remaining prefixes downwards
    wire [31:0] down_one [0:4];
    wire [31:0] down_two [0:4];

    assign down_one[4] = up_one[5];
    assign down_two[4] = up_two[5];

    generate
        for (level = 0; level < 4; level = level + 1) begin : g_down
            for (i = 0; i < 32; i = i + 1) begin : g_bit
                if ((i >= (2 << level)) && ((i % (2 << level)) == (1 << level) - 1)) begin : g_join
                    assign down_one[level][i] = down_one[level + 1][i] | down_one[level + 1][i - (1 << level)];
                    assign down_two[level][i] = down_two[level + 1][i] | down_two[level + 1][i - (1 << level)]
                                              | (down_one[level + 1][i] & down_one[level + 1][i - (1 << level)]);
                end else begin : g_keep
                    assign down_one[level][i] = down_one[level + 1][i];
                    assign down_two[level][i] = down_two[level + 1][i];
                end
            end
        end
    endgenerate

    assign one = down_one[0];
    assign two = down_two[0];

    // shift by one so that a bit counts only those below it
    assign below_one = {one[30:0], 1'b0};
    assign below_two = {two[30:0], 1'b0};

endmodule
