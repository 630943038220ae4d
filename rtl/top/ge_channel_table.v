// Channel of every sequence number
module ge_channel_table (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        write,
    input  wire [5:0]  write_row,
    input  wire [23:0] write_channel,
    input  wire [5:0]  read_row,
    output wire [23:0] read_channel
);

    // row r holds the channels of sequence numbers 8r to 8r+7
    wire [1535:0] table_bits;

    genvar r;
    genvar b;
    generate
        for (r = 0; r < 64; r = r + 1) begin : g_row
            wire        row_clock;
            reg  [23:0] row_channel;

            clock_gate u_row_gate (
                .clk         (clk),
                .enable      (write && (write_row == r)),
                .test_enable (test_mode),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                row_channel <= write_channel;
            end

            assign table_bits[24*r +: 24] = row_channel;
        end

        for (b = 0; b < 24; b = b + 1) begin : g_read_bit
            wire [63:0] column;
            for (r = 0; r < 64; r = r + 1) begin : g_column
                assign column[r] = table_bits[24*r + b];
            end
            assign read_channel[b] = column[read_row];
        end
    endgenerate

endmodule
