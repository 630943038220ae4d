// Whether at least one and at least two bits stand below each bit
module chan_count_below (
    input  wire [31:0] in,
    output wire [31:0] below_one,
    output wire [31:0] below_two
);

    wire [32*6-1:0] one;
    wire [32*6-1:0] two;

    assign one[31:0] = in;
    assign two[31:0] = 32'd0;

    // combine spans of doubling width
    genvar level;
    genvar i;
    generate
        for (level = 0; level < 5; level = level + 1) begin : g_level
            for (i = 0; i < 32; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_pair
                    assign one[32*(level + 1) + i] = one[32*level + i] | one[32*level + i - (1 << level)];
                    assign two[32*(level + 1) + i] = two[32*level + i] | two[32*level + i - (1 << level)]
                                                   | (one[32*level + i] & one[32*level + i - (1 << level)]);
                end else begin : g_pass
                    assign one[32*(level + 1) + i] = one[32*level + i];
                    assign two[32*(level + 1) + i] = two[32*level + i];
                end
            end
        end
    endgenerate

    // shift by one so that a bit counts only those below it
    assign below_one = {one[32*5 +: 31], 1'b0};
    assign below_two = {two[32*5 +: 31], 1'b0};

endmodule
