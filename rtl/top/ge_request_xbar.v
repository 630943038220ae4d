// Request crossbar: lane queues and one arbiter per partition
module ge_request_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         lane_valid,
    input  wire [5:0]   lane_row,
    input  wire [23:0]  lane_channel,
    input  wire [271:0] lane_request,

    input  wire [7:0]   station_ready,
    input  wire [7:0]   aborted_next,

    output reg  [7:0]   lane_refused,
    output reg  [47:0]  refused_row,
    output wire [7:0]   grant_issued,
    output wire [7:0]   grant_valid,
    output wire [343:0] grant_request,
    output wire [31:0]  lane_count
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    wire [63:0]  has_channel;
    wire [63:0]  channel_grant;
    wire [63:0]  accept_first;
    wire [63:0]  accept_second;
    wire [319:0] pop_first;
    wire [319:0] pop_second;

    genvar lane;
    genvar port;
    genvar bit_index;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire routed_aborted;
            wire [7:0] granted;
            wire [7:0] aborted;

            // requests for an aborted partition complete as errors in the reorder buffer
            // Hold each refused request's row beside the lanes, so that the mark crosses to the banks from a flop.
            assign routed_aborted = aborted[lane_channel[3*lane +: 3]];

            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    lane_refused[lane] <= 1'b0;
                end else begin
                    lane_refused[lane] <= lane_valid && routed_aborted;
                end
            end

            always @(posedge clk) begin
                if (lane_valid && routed_aborted) begin
                    refused_row[6*lane +: 6] <= lane_row;
                end
            end

            for (port = 0; port < 8; port = port + 1) begin : g_granted
                assign granted[port] = channel_grant[8*port + lane];
            end

            ge_lane_queue u_queue (
                .clk            (clk),
                .rst_n          (rst_n),
                .test_mode      (test_mode),
                .push           (lane_valid && !routed_aborted),
                .push_channel   (lane_channel[3*lane +: 3]),
                .push_request   ({lane_row, lane_request[34*lane +: 34]}),
                .aborted_next   (aborted_next),
                .aborted        (aborted),
                .has_channel    (has_channel[8*lane +: 8]),
                .channel_grant  (granted),
                .accept_first   (accept_first[8*lane +: 8]),
                .accept_second  (accept_second[8*lane +: 8]),
                .pop_first      (pop_first[40*lane +: 40]),
                .pop_second     (pop_second[40*lane +: 40]),
                .count          (lane_count[4*lane +: 4])
            );
        end

        // each partition grants one of the asking lanes a cycle, and the request arrives two cycles later
        for (port = 0; port < 8; port = port + 1) begin : g_port
            wire [7:0] lane_asks;
            reg  [7:0] asked;
            wire [7:0] asking;
            wire [7:0] taken;
            wire [7:0] taken_first;
            wire [7:0] taken_second;

            // Ask for every arriving request beside the arbiter, also one that an abort drops, so that the
            // lane's channel reaches the request register in one hop. The aborted partition's station
            // offers no grants, and a grant without a slot is dropped.
            for (lane = 0; lane < 8; lane = lane + 1) begin : g_asking
                assign lane_asks[lane] = has_channel[8*lane + port] || (lane_valid && (lane_channel[3*lane +: 3] == port));
                assign asking[lane] = asked[lane] && station_ready[port];
                assign taken_first[lane] = accept_first[8*lane + port];
                assign taken_second[lane] = accept_second[8*lane + port];
                assign taken[lane] = taken_first[lane] | taken_second[lane];
            end

            // register the lanes' requests beside the arbiter
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    asked <= 8'd0;
                end else begin
                    asked <= lane_asks;
                end
            end

            ge_rr_arbiter u_arbiter (
                .clk     (clk),
                .rst_n   (unit_rst_n),
                .request (asking),
                .advance (1'b1),
                .grant   (channel_grant[8*port +: 8])
            );

            assign grant_issued[port] = |asking;
            assign grant_valid[port] = |taken;

            // sequence number is {row, lane}
            for (bit_index = 0; bit_index < 43; bit_index = bit_index + 1) begin : g_bit
                wire [7:0] column;
                wire [7:0] column_second;
                for (lane = 0; lane < 8; lane = lane + 1) begin : g_source
                    if (bit_index >= 37) begin : g_row
                        assign column[lane] = pop_first[40*lane + bit_index - 3];
                        assign column_second[lane] = pop_second[40*lane + bit_index - 3];
                    end else if (bit_index >= 34) begin : g_lane_index
                        assign column[lane] = ((lane >> (bit_index - 34)) & 1) != 0;
                        assign column_second[lane] = column[lane];
                    end else begin : g_word
                        assign column[lane] = pop_first[40*lane + bit_index];
                        assign column_second[lane] = pop_second[40*lane + bit_index];
                    end
                end
                assign grant_request[43*port + bit_index] = |(taken_first & column) | |(taken_second & column_second);
            end
        end
    endgenerate

endmodule
