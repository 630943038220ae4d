// Channel-side element buffer, 32 elements
module chan_element_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         test_mode,
    input  wire         run,
    input  wire [2:0]   write_count,
    input  wire [364:0] write_elements,
    input  wire         fifo_full,
    output wire         move,
    output wire [72:0]  move_element
);

    reg  [5:0]   write_pointer;
    reg  [5:0]   read_pointer;
    wire [583:0] lane_elements;
    wire [31:0]  slot_write;
    wire [2335:0] slot_flat;
    wire         buffer_empty;
    wire [72:0]  buffer_element;

    // route element i to lane (write_pointer + i) mod 8
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [2:0]  index;
            wire [72:0] low;

            // offsets 5 to 7 are never written, so they may share element 4
            assign index = lane[2:0] - write_pointer[2:0];
            assign low = index[1] ? (index[0] ? write_elements[219 +: 73] : write_elements[146 +: 73]) : (index[0] ? write_elements[73 +: 73] : write_elements[0 +: 73]);
            assign lane_elements[73*lane +: 73] = index[2] ? write_elements[292 +: 73] : low;
        end
    endgenerate

    // write the slots that the read's elements land in, each behind its own clock gate
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
            wire [4:0]  offset;
            wire        slot_clk;
            reg  [72:0] element;

            assign offset = slot[4:0] - write_pointer[4:0];
            assign slot_write[slot] = ({2'd0, offset} < {4'd0, write_count});

            clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_write[slot]),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                element <= lane_elements[73*(slot % 8) +: 73];
            end

            assign slot_flat[73*slot +: 73] = element;
        end
    endgenerate

    // move one element a cycle into the element FIFO
    // An empty buffer passes the read's first element straight on, to save a cycle of return latency.
    assign buffer_empty = (write_pointer == read_pointer);
    assign move = run & ~fifo_full & (~buffer_empty | (write_count != 3'd0));
    assign move_element = buffer_empty ? write_elements[72:0] : buffer_element;

    chan_select32 #(
        .WIDTH (73)
    ) u_read (
        .in    (slot_flat),
        .index (read_pointer[4:0]),
        .out   (buffer_element)
    );

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, write_count};
            if (move) begin
                read_pointer <= read_pointer + 6'd1;
            end
        end
    end

endmodule
