// Staging buffer, one ring of 128 entries
module chan_staging (
    input  wire        clk,
    input  wire        write,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    sram_128x64 u_memory (
        .wr_clk  (clk),
        .wr_en   (write),
        .wr_addr (write_address),
        .wr_data (write_data),
        .rd_clk  (clk),
        .rd_en   (read),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

endmodule
