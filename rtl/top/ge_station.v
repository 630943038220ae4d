// Partition station: strip pipeline, request credits and end marker
module ge_station (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        grant_issued,
    input  wire        grant_valid,
    input  wire [42:0] grant_request,
    output reg         ready,

    input  wire [4:0]  age_limit,
    output reg  [4:0]  ctrl_age_limit,

    input  wire        aborted,
    input  wire        abort_event,
    output wire        end_done_next,

    output reg         in_req_valid,
    output reg         in_req_end,
    output reg  [42:0] in_req_data,
    input  wire        in_req_credit,

    input  wire        out_elem_valid,
    input  wire        out_elem_abort,
    input  wire [72:0] out_elem_data,
    input  wire        status_ready,
    output reg         out_elem_credit,
    input  wire        queue_credit,

    output reg         elem_valid,
    output reg         elem_abort,
    output reg  [72:0] elem_data,
    output wire [7:0]  elem_bank,
    output reg         status_seen,
    output wire        status_seen_next
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg        end_done;
    reg        centre_valid;
    reg        centre_end;
    reg [42:0] centre_data;
    reg [4:0]  credits;
    reg        credit_returned;
    reg        status_station;
    reg  [7:0] elem_bank_held;
    reg  [1:0] grant_age;
    reg        grant_lost;

    wire       send_end;
    wire       load_request;
    wire       take_credit;
    wire       lost_grant;
    wire [1:0] refund;
    wire [4:0] credits_next;
    wire       centre_clock;
    wire       station_clock;

    // stop requests while aborted and send the end marker once, behind the last request
    assign send_end = aborted && !end_done && (credits > {4'd0, grant_age[0]}) && !abort_event;
    assign load_request = grant_valid && !aborted && !abort_event;
    assign take_credit = load_request || send_end;

    // Take a request credit for every grant, two cycles ahead of the request, and give it back a cycle
    // after the grant brought no request or the request was dropped by an abort. A grant is counted a
    // cycle after it is made, so that the arbiter's loop ends in a register here.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            grant_age <= 2'd0;
        end else begin
            grant_age <= {grant_age[0], grant_issued};
        end
    end

    assign lost_grant = grant_age[1] && !load_request;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            grant_lost <= 1'b0;
        end else begin
            grant_lost <= lost_grant;
        end
    end

    // refund the credit of a request dropped from the centre register
    // The station register is not refunded, because the partition takes its request at the same edge
    // and sinks it with a credit of its own.
    assign refund = abort_event ? {1'b0, centre_valid} : 2'd0;

    // count request credits from 0
    assign credits_next = credits + {4'd0, credit_returned} + {3'd0, refund} + {4'd0, grant_lost} - {4'd0, grant_age[0]} - {4'd0, send_end};

    // Offer a grant only with a credit left whatever the arbiter does this cycle. With one credit,
    // the offer therefore pauses for a cycle after each cycle in which it stood.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            credits <= 5'd0;
            ready <= 1'b0;
        end else begin
            credits <= credits_next;
            ready <= ((credits_next > 5'd1) || ((credits_next == 5'd1) && !ready)) && !aborted && !abort_event;
        end
    end

    // the abort unit takes the next state of the flag
    assign end_done_next = unit_rst_n && !abort_event && (send_end || end_done);

    always @(posedge clk) begin
        end_done <= end_done_next;
    end

    // centre register, then station register over the partition
    always @(posedge clk) begin
        if (!unit_rst_n || abort_event) begin
            centre_valid <= 1'b0;
            in_req_valid <= 1'b0;
        end else begin
            centre_valid <= take_credit;
            in_req_valid <= centre_valid;
        end
    end

    clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (take_credit),
        .test_enable (test_mode),
        .gated_clk   (centre_clock)
    );

    clock_gate u_station_gate (
        .clk         (clk),
        .enable      (centre_valid),
        .test_enable (test_mode),
        .gated_clk   (station_clock)
    );

    always @(posedge centre_clock) begin
        centre_end <= send_end;
        centre_data <= send_end ? 43'd0 : grant_request;
    end

    always @(posedge station_clock) begin
        in_req_end <= centre_end;
        in_req_data <= centre_data;
    end

    // Copy the age limit beside the partition, because one net to all eight would cross the die.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            ctrl_age_limit <= 5'd14;
        end else begin
            ctrl_age_limit <= age_limit;
        end
    end

    // return side: station registers, status one stage behind as the elements
    assign status_seen_next = unit_rst_n && status_station;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            elem_valid <= 1'b0;
            elem_bank_held <= 8'd0;
            status_station <= 1'b0;
            status_seen <= 1'b0;
            credit_returned <= 1'b0;
            out_elem_credit <= 1'b0;
        end else begin
            elem_valid <= out_elem_valid;
            elem_bank_held <= out_elem_abort ? 8'd0 : (8'd1 << out_elem_data[66:64]);
            status_station <= status_ready;
            status_seen <= status_station;
            credit_returned <= in_req_credit;
            out_elem_credit <= queue_credit;
        end
    end

    // The element's bank, one-hot, for the return crossbar's bank arbiter a cycle ahead of the queue. The
    // partition gates out_elem_valid with the raw core reset, so the bank register loads from the
    // element's bank and abort flag alone, and the registered elem_valid qualifies it after the register.
    // Sign-off run S21 read the raw core reset at the 64 bank registers of the earlier form, which loaded
    // from out_elem_valid and the bank together.
    assign elem_bank = elem_valid ? elem_bank_held : 8'd0;

    // Load the element registers every cycle. The partition gates out_elem_valid with the raw core
    // reset, so a clock gate enabled by it would take an unsynchronized reset into its latch.
    always @(posedge clk) begin
        elem_abort <= out_elem_abort;
        elem_data <= out_elem_data;
    end

endmodule
