// Lane queue of the request crossbar
module ge_lane_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        push,
    input  wire [2:0]  push_channel,
    input  wire [39:0] push_request,

    input  wire [7:0]  aborted_next,
    output reg  [7:0]  aborted,

    output wire [7:0]  has_channel,
    input  wire [7:0]  channel_grant,
    output wire [7:0]  accept_first,
    output wire [7:0]  accept_second,
    output wire [39:0] pop_first,
    output wire [39:0] pop_second,

    output wire [3:0]  count
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg  [7:0]   valid;
    wire [63:0]  slot_onehot;
    wire [319:0] request;
    reg  [7:0]   granted;
    reg  [7:0]   popped_first_channel;
    reg  [7:0]   popped_second_channel;
    reg  [39:0]  popped_first;
    reg  [39:0]  popped_second;

    wire [7:0]   write;
    wire [7:0]   kept;
    wire [7:0]   present;
    wire [63:0]  channel_onehot;
    wire [7:0]   eligible;
    wire [7:0]   oldest;
    wire [7:0]   second;
    wire [7:0]   drop;
    wire [7:0]   asking_next;
    wire [7:0]   first_channel;
    wire [7:0]   second_channel;
    wire [39:0]  first_word;
    wire [39:0]  second_word;
    wire         first_clock;
    wire         second_clock;

    // fill the lowest free slot
    assign write = push ? (~valid & (valid + 8'd1)) : 8'd0;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign channel_onehot[8*s +: 8] = valid[s] ? slot_onehot[8*s +: 8] : 8'd0;
            assign eligible[s] = |(channel_onehot[8*s +: 8] & granted);
            assign drop[s] = |(slot_onehot[8*s +: 8] & aborted);

            // Gate the slot's clock on its write. The partition is kept one-hot, because it selects the
            // slot for a grant in the loop that pops it.
            wire       slot_clock;
            reg  [7:0]  slot_channel;
            reg  [39:0] slot_request;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write[s]),
                .test_enable (test_mode),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_channel <= 8'd1 << push_channel;
                slot_request <= push_request;
            end

            assign slot_onehot[8*s +: 8] = slot_channel;
            assign request[40*s +: 40] = slot_request;
        end

        // partitions asked for after this cycle, and the partitions of the two slots that leave
        for (b = 0; b < 8; b = b + 1) begin : g_channel
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                assign column[s] = channel_onehot[8*s + b];
            end
            assign asking_next[b] = |(column & present);
            assign first_channel[b] = |(column & oldest);
            assign second_channel[b] = |(column & second);
        end

        for (b = 0; b < 40; b = b + 1) begin : g_pop_bit
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                assign column[s] = request[40*s + b];
            end
            assign first_word[b] = |(column & oldest);
            assign second_word[b] = |(column & second);
        end
    endgenerate

    // oldest slot among those whose partition granted this lane, then the oldest for another partition
    // Two slots leave in one cycle, so two partitions that grant the same lane are both served.
    ge_age_order u_age (
        .clk           (clk),
        .valid         (valid),
        .write         (write),
        .eligible      (eligible),
        .slot_channel  (slot_onehot),
        .oldest        (oldest),
        .oldest_second (second)
    );

    // copy the aborted flags beside the lane
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            aborted <= 8'd0;
        end else begin
            aborted <= aborted_next;
        end
    end

    // update the slots and drop requests for an aborted partition
    assign kept = valid & ~oldest & ~second & ~drop;
    assign present = valid & ~drop;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            valid <= 8'd0;
        end else begin
            valid <= kept | write;
        end
    end

    // Register the grants here and the request beside the partition arbiters, so that each crosses the
    // die in a cycle of its own. The request still counts the slots that leave in this cycle, which
    // keeps the age order out of its path. A grant can then find its slot gone, and is dropped.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            granted <= 8'd0;
        end else begin
            granted <= channel_grant;
        end
    end

    assign has_channel = asking_next;

    // hold the two leaving requests for the stations
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (|oldest),
        .test_enable (test_mode),
        .gated_clk   (first_clock)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (|second),
        .test_enable (test_mode),
        .gated_clk   (second_clock)
    );

    always @(posedge first_clock) begin
        popped_first <= first_word;
    end

    always @(posedge second_clock) begin
        popped_second <= second_word;
    end

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            popped_first_channel <= 8'd0;
            popped_second_channel <= 8'd0;
        end else begin
            popped_first_channel <= first_channel;
            popped_second_channel <= second_channel;
        end
    end

    assign accept_first = popped_first_channel;
    assign accept_second = popped_second_channel;
    assign pop_first = popped_first;
    assign pop_second = popped_second;

    assign count = {3'd0, valid[0]} + {3'd0, valid[1]} + {3'd0, valid[2]} + {3'd0, valid[3]} + {3'd0, valid[4]} + {3'd0, valid[5]} + {3'd0, valid[6]} + {3'd0, valid[7]};

endmodule
