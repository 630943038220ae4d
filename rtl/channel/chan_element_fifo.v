// Asynchronous element FIFO, channel clock to core clock
module chan_element_fifo (
    input  wire        write_clk,
    input  wire        write_clear,
    input  wire        write,
    input  wire [72:0] write_element,
    output wire        full,
    output wire        read_pointer_zero,
    input  wire        read_clk,
    input  wire        read_clear,
    input  wire        read,
    output wire [72:0] read_element,
    output wire        empty,
    output wire        write_pointer_zero
);

    reg  [72:0] slots [0:7];
    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    reg  [3:0]  read_binary;
    reg  [3:0]  read_gray;
    wire [3:0]  write_binary_next;
    wire [3:0]  read_binary_next;
    wire [3:0]  read_gray_seen;
    wire [3:0]  write_gray_seen;

    // pass each Gray pointer through its own synchronizers
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_sync
            sync_cell u_read_pointer (
                .clk (write_clk),
                .d   (read_gray[i]),
                .q   (read_gray_seen[i])
            );

            sync_cell u_write_pointer (
                .clk (read_clk),
                .d   (write_gray[i]),
                .q   (write_gray_seen[i])
            );
        end
    endgenerate

    // write side
    // Only the crossing clear resets the pointers, so a reset of one side never moves them.
    assign write_binary_next = write_binary + 4'd1;
    assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
    assign read_pointer_zero = (read_gray_seen == 4'd0);

    always @(posedge write_clk) begin
        if (write) begin
            slots[write_binary[2:0]] <= write_element;
        end
    end

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // read side
    assign read_binary_next = read_binary + 4'd1;
    assign empty = (read_gray == write_gray_seen);
    assign write_pointer_zero = (write_gray_seen == 4'd0);
    assign read_element = slots[read_binary[2:0]];

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (read) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

endmodule
