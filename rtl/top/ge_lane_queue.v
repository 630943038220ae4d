// Lane queue of the request crossbar
module ge_lane_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        push,
    input  wire [2:0]  push_channel,
    input  wire [39:0] push_request,

    input  wire [7:0]  aborted,

    output wire [7:0]  has_channel,
    input  wire [7:0]  channel_grant,
    output wire [7:0]  accept_first,
    output wire [7:0]  accept_second,
    output wire [39:0] pop_first,
    output wire [39:0] pop_second,

    output wire [3:0]  count
);

    reg  [7:0]   valid;
    wire [23:0]  channel;
    wire [319:0] request;

    wire [7:0]   write;
    wire [63:0]  channel_onehot;
    wire [7:0]   eligible;
    wire [7:0]   eligible_second;
    wire [7:0]   oldest;
    wire [7:0]   second;
    wire [7:0]   first_channel;
    wire [7:0]   drop;

    // fill the lowest free slot
    assign write = push ? (~valid & (valid + 8'd1)) : 8'd0;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign channel_onehot[8*s +: 8] = valid[s] ? (8'd1 << channel[3*s +: 3]) : 8'd0;
            assign eligible[s] = |(channel_onehot[8*s +: 8] & channel_grant);
            assign eligible_second[s] = eligible[s] & ~(|(channel_onehot[8*s +: 8] & first_channel));
            assign drop[s] = aborted[channel[3*s +: 3]];

            // gate the slot's clock on its write
            wire       slot_clock;
            reg  [2:0]  slot_channel;
            reg  [39:0] slot_request;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write[s]),
                .test_enable (test_mode),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_channel <= push_channel;
                slot_request <= push_request;
            end

            assign channel[3*s +: 3] = slot_channel;
            assign request[40*s +: 40] = slot_request;
        end

        // partitions asked for, and the partitions of the two slots that leave
        for (b = 0; b < 8; b = b + 1) begin : g_channel
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                assign column[s] = channel_onehot[8*s + b];
            end
            assign has_channel[b] = |column;
            assign first_channel[b] = |(column & oldest);
            assign accept_second[b] = |(column & second);
        end

        for (b = 0; b < 40; b = b + 1) begin : g_pop_bit
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                assign column[s] = request[40*s + b];
            end
            assign pop_first[b] = |(column & oldest);
            assign pop_second[b] = |(column & second);
        end
    endgenerate

    assign accept_first = first_channel;

    // oldest slot among those whose partition granted this lane, then the oldest for another partition
    // Two slots leave in one cycle, so two partitions that grant the same lane are both served.
    ge_age_order u_age (
        .clk             (clk),
        .valid           (valid),
        .write           (write),
        .eligible        (eligible),
        .oldest          (oldest),
        .eligible_second (eligible_second),
        .oldest_second   (second)
    );

    // update the slots and drop requests for an aborted partition
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 8'd0;
        end else begin
            valid <= (valid & ~oldest & ~second & ~drop) | write;
        end
    end

    assign count = {3'd0, valid[0]} + {3'd0, valid[1]} + {3'd0, valid[2]} + {3'd0, valid[3]} + {3'd0, valid[4]} + {3'd0, valid[5]} + {3'd0, valid[6]} + {3'd0, valid[7]};

endmodule
