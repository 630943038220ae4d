// Address generation lane
module ge_addr_lane (
    input  wire         clk,
    input  wire [31:0]  index,
    input  wire [39:3]  base,
    input  wire [175:0] hash,
    output wire [2:0]   channel,
    output wire [33:0]  request
);

    reg  [39:3] address;
    wire [21:0] row;
    wire [4:0]  bank;
    wire [2:0]  raw_channel;
    wire [4:0]  hashed_bank;

    // add the scaled index to the base, modulo 2^40
    always @(posedge clk) begin
        address <= base + {5'd0, index};
    end

    // split the granule and fold the row into bank and channel
    assign row = address[39:18];
    assign bank = address[14:10];
    assign raw_channel = address[17:15];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_bank
            assign hashed_bank[bit_index] = bank[bit_index] ^ (^(row & hash[22*bit_index +: 22]));
        end
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_channel
            assign channel[bit_index] = raw_channel[bit_index] ^ (^(row & hash[22*(bit_index+5) +: 22]));
        end
    endgenerate

    // element, row, bank and column
    assign request = {address[4:3], row, hashed_bank, address[9:5]};

endmodule
