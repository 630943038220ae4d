// Bucket store, written on the core clock and read on the channel clock
module chan_bucket_store (
    input  wire        write_clk,
    input  wire        write,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_clk,
    input  wire        read,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    sram_128x64 u_memory (
        .wr_clk  (write_clk),
        .wr_en   (write),
        .wr_addr (write_address),
        .wr_data (write_data),
        .rd_clk  (read_clk),
        .rd_en   (read),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

endmodule
