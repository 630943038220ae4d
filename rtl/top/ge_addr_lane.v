// Address generation lane
module ge_addr_lane (
    input  wire         clk,
    input  wire         test_mode,
    input  wire [31:0]  index,
    input  wire         base_load,
    input  wire [39:3]  base_value,
    input  wire [175:0] hash,
    output reg  [2:0]   channel,
    output wire [33:0]  request
);

    reg  [39:3] base;
    reg  [39:3] address;
    wire [39:3] address_next;
    wire [21:0] row_next;
    wire [2:0]  raw_channel_next;
    wire [2:0]  channel_next;
    wire [21:0] row;
    wire [4:0]  bank;
    wire [4:0]  hashed_bank;
    wire        base_clock;

    // load the base with the active settings
    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_load),
        .test_enable (test_mode),
        .gated_clk   (base_clock)
    );

    always @(posedge base_clock) begin
        base <= base_value;
    end

    // add the scaled index to the base, modulo 2^40
    assign address_next = base + {5'd0, index};

    // Fold the row into the channel in the same cycle as the add, so that the channel leaves a register
    // toward the abort check, the lane queues and the reorder buffer.
    assign row_next = address_next[39:18];
    assign raw_channel_next = address_next[17:15];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_channel
            assign channel_next[bit_index] = raw_channel_next[bit_index] ^ (^(row_next & hash[22*(bit_index+5) +: 22]));
        end
    endgenerate

    always @(posedge clk) begin
        address <= address_next;
        channel <= channel_next;
    end

    // split the granule and fold the row into the bank
    assign row = address[39:18];
    assign bank = address[14:10];

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_bank
            assign hashed_bank[bit_index] = bank[bit_index] ^ (^(row & hash[22*bit_index +: 22]));
        end
    endgenerate

    // element, row, bank and column
    assign request = {address[4:3], row, hashed_bank, address[9:5]};

endmodule
