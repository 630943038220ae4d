// Bitwise OR of equal-width words
module chan_or_reduce #(
    parameter WIDTH = 7,
    parameter COUNT = 2
) (
    input  wire [WIDTH*COUNT-1:0] in,
    output reg  [WIDTH-1:0]       out
);

    integer i;

    always @(*) begin
        out = {WIDTH{1'b0}};
        for (i = 0; i < COUNT; i = i + 1) begin
            out = out | in[WIDTH*i +: WIDTH];
        end
    end

endmodule
