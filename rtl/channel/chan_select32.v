// One of 32 words, binary mux tree
module chan_select32 #(
    parameter WIDTH = 73
) (
    input  wire [32*WIDTH-1:0] in,
    input  wire [4:0]          index,
    output wire [WIDTH-1:0]    out
);

    wire [16*WIDTH-1:0] level1;
    wire [8*WIDTH-1:0]  level2;
    wire [4*WIDTH-1:0]  level3;
    wire [2*WIDTH-1:0]  level4;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_level1
            assign level1[WIDTH*i +: WIDTH] = index[0] ? in[WIDTH*(2*i + 1) +: WIDTH] : in[WIDTH*(2*i) +: WIDTH];
        end
        for (i = 0; i < 8; i = i + 1) begin : g_level2
            assign level2[WIDTH*i +: WIDTH] = index[1] ? level1[WIDTH*(2*i + 1) +: WIDTH] : level1[WIDTH*(2*i) +: WIDTH];
        end
        for (i = 0; i < 4; i = i + 1) begin : g_level3
            assign level3[WIDTH*i +: WIDTH] = index[2] ? level2[WIDTH*(2*i + 1) +: WIDTH] : level2[WIDTH*(2*i) +: WIDTH];
        end
        for (i = 0; i < 2; i = i + 1) begin : g_level4
            assign level4[WIDTH*i +: WIDTH] = index[3] ? level3[WIDTH*(2*i + 1) +: WIDTH] : level3[WIDTH*(2*i) +: WIDTH];
        end
    endgenerate

    assign out = index[4] ? level4[WIDTH +: WIDTH] : level4[0 +: WIDTH];

endmodule
