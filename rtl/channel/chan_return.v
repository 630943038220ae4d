// Return split of a granule into elements
module chan_return (
    input  wire         read_valid,
    input  wire [255:0] read_data,
    input  wire         discard,
    input  wire         head_valid,
    input  wire [57:0]  head_entry,
    output wire         pop,
    output wire [2:0]   write_count,
    output wire [364:0] write_elements
);

    // pair each returned read with the head pending entry
    assign pop = read_valid & head_valid;
    assign write_count = (pop && !discard) ? head_entry[57:55] : 3'd0;

    // select each element's word by its element index
    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_element
            wire [1:0]  element;
            wire [8:0]  seq;
            wire [63:0] word;

            assign element = head_entry[11*i +: 2];
            assign seq = head_entry[11*i + 2 +: 9];
            assign word = read_data[64*element +: 64];
            assign write_elements[73*i +: 73] = {seq, word};
        end
    endgenerate

endmodule
