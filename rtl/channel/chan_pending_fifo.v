// Pending-read FIFO
module chan_pending_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [57:0] push_entry,
    input  wire        pop,
    output wire        full,
    output wire        empty,
    output reg         head_valid,
    output wire [57:0] head_entry
);

    reg         write_pending;
    reg  [57:0] write_entry;
    reg  [6:0]  write_pointer;
    reg  [6:0]  read_pointer;
    reg  [6:0]  count;
    wire        fetch;
    wire [63:0] read_word;

    // write one cycle after the push
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= push;
        end
    end

    always @(posedge clk) begin
        write_entry <= push_entry;
    end

    // prefetch the head
    // The macro output holds the head entry until the next read.
    assign fetch = (write_pointer != read_pointer) & (~head_valid | pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            count <= 7'd0;
            head_valid <= 1'b0;
        end else begin
            if (write_pending) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (fetch) begin
                read_pointer <= read_pointer + 7'd1;
            end
            count <= count + {6'd0, push} - {6'd0, pop};
            head_valid <= fetch | (head_valid & ~pop);
        end
    end

    assign full = (count == 7'd64);
    assign empty = (count == 7'd0);
    assign head_entry = read_word[57:0];

    sram_64x64 u_memory (
        .wr_clk  (clk),
        .wr_en   (write_pending),
        .wr_addr (write_pointer[5:0]),
        .wr_data ({6'd0, write_entry}),
        .rd_clk  (clk),
        .rd_en   (fetch),
        .rd_addr (read_pointer[5:0]),
        .rd_data (read_word)
    );

endmodule
