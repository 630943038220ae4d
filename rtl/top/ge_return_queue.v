// Return queue of one partition
module ge_return_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        elem_valid,
    input  wire        elem_abort,
    input  wire [72:0] elem_data,
    input  wire [7:0]  elem_bank,

    output wire [7:0]  has_bank,
    input  wire [7:0]  bank_grant,
    output wire [7:0]  accept_first,
    output wire [7:0]  accept_second,
    output wire [69:0] pop_first,
    output wire [69:0] pop_second,

    output wire        credit,
    output reg         abort_event,
    output wire        abort_event_next
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg  [7:0]   valid;
    wire [23:0]  bank;
    wire [47:0]  row;
    wire [511:0] data;
    reg          marker_pending;
    wire         marker_pending_next;
    reg  [3:0]   start_count;
    reg  [3:0]   credits_owed;
    reg  [7:0]   asking;
    reg  [7:0]   granted;
    reg  [7:0]   popped_first_bank;
    reg  [7:0]   popped_second_bank;
    reg  [69:0]  popped_first;
    reg  [69:0]  popped_second;

    wire [7:0]   write;
    wire [7:0]   kept;
    wire [63:0]  bank_onehot;
    wire [7:0]   eligible;
    wire [7:0]   chosen;
    wire [7:0]   second;
    wire [7:0]   first_bank;
    wire [7:0]   second_bank;
    wire [1:0]   popped;
    wire [7:0]   asking_next;
    wire [69:0]  first_word;
    wire [69:0]  second_word;
    wire         first_clock;
    wire         second_clock;

    // store elements in the lowest free slot and keep the marker as a flag
    assign write = (elem_valid && !elem_abort) ? (~valid & (valid + 8'd1)) : 8'd0;

    genvar s;
    genvar b;
    genvar c;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign bank_onehot[8*s +: 8] = valid[s] ? (8'd1 << bank[3*s +: 3]) : 8'd0;
            assign eligible[s] = |(bank_onehot[8*s +: 8] & granted);

            // Pick the second slot beside the first rather than behind it, so that the two picks share
            // one depth. A slot is second when every lower eligible slot is for one other bank.
            wire [7:0] lower_eligible;
            wire [7:0] lower_banks;
            wire       one_bank;

            assign lower_eligible = eligible & ((8'd1 << s) - 8'd1);

            for (b = 0; b < 8; b = b + 1) begin : g_lower
                wire [7:0] column;
                for (c = 0; c < 8; c = c + 1) begin : g_column
                    assign column[c] = bank_onehot[8*c + b];
                end
                assign lower_banks[b] = |(lower_eligible & column);
            end

            assign one_bank = (lower_banks != 8'd0) && ((lower_banks & (lower_banks - 8'd1)) == 8'd0);
            assign second[s] = eligible[s] & one_bank & ~(|(lower_banks & bank_onehot[8*s +: 8]));

            // gate the slot's clock on its write
            wire       slot_clock;
            reg  [2:0]  slot_bank;
            reg  [5:0]  slot_row;
            reg  [63:0] slot_data;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write[s]),
                .test_enable (test_mode),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_bank <= elem_data[66:64];
                slot_row <= elem_data[72:67];
                slot_data <= elem_data[63:0];
            end

            assign bank[3*s +: 3] = slot_bank;
            assign row[6*s +: 6] = slot_row;
            assign data[64*s +: 64] = slot_data;
        end

        // banks asked for after this cycle, and the banks of the two slots that leave
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                assign column[s] = bank_onehot[8*s + b];
            end
            assign asking_next[b] = (|(column & kept)) || elem_bank[b];
            assign first_bank[b] = |(column & chosen);
            assign second_bank[b] = |(column & second);
        end

        for (b = 0; b < 70; b = b + 1) begin : g_pop_bit
            wire [7:0] column;
            for (s = 0; s < 8; s = s + 1) begin : g_column
                if (b < 64) begin : g_data
                    assign column[s] = data[64*s + b];
                end else begin : g_row
                    assign column[s] = row[6*s + b - 64];
                end
            end
            assign first_word[b] = |(column & chosen);
            assign second_word[b] = |(column & second);
        end
    endgenerate

    // any granted slot may leave, since order within the queue does not matter
    // A second slot for another bank leaves in the same cycle, so two banks that grant this queue are both served.
    assign chosen = eligible & (~eligible + 8'd1);
    assign popped = {1'b0, |chosen} + {1'b0, |second};
    assign kept = valid & ~chosen & ~second;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            valid <= 8'd0;
        end else begin
            valid <= kept | write;
        end
    end

    // Register the request toward the bank arbiters and their grants, so that each crosses the die in a
    // cycle of its own. The arbiters register their grants too, so a grant reaches the queue two cycles
    // after the request and can find its slot already gone. It is then dropped. An arriving element
    // asks from the station's bank register, a cycle before its slot and the request register hold it.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            asking <= 8'd0;
            granted <= 8'd0;
        end else begin
            asking <= asking_next;
            granted <= bank_grant;
        end
    end

    assign has_bank = asking | elem_bank;

    // hold the two leaving elements for the crossbar
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (|chosen),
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
            popped_first_bank <= 8'd0;
            popped_second_bank <= 8'd0;
        end else begin
            popped_first_bank <= first_bank;
            popped_second_bank <= second_bank;
        end
    end

    assign accept_first = popped_first_bank;
    assign accept_second = popped_second_bank;
    assign pop_first = popped_first;
    assign pop_second = popped_second;

    // the marker is acted on once the queue is otherwise empty
    // The event is a register loaded from the next marker and slots, so that it equals the plain decode
    // in every cycle and its nets across the strip start at a flop. The abort unit takes the next value.
    assign marker_pending_next = (elem_valid && elem_abort) || (marker_pending && !abort_event);
    assign abort_event_next = unit_rst_n && marker_pending_next && ((kept | write) == 8'd0);

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            marker_pending <= 1'b0;
        end else begin
            marker_pending <= marker_pending_next;
        end
    end

    always @(posedge clk) begin
        abort_event <= abort_event_next;
    end

    // return eight credits from the ninth cycle after reset, then one per freed entry
    assign credit = (credits_owed != 4'd0);

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            start_count <= 4'd0;
        end else if (start_count != 4'd8) begin
            start_count <= start_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            credits_owed <= 4'd0;
        end else begin
            credits_owed <= credits_owed + ((start_count == 4'd7) ? 4'd8 : 4'd0) + {2'd0, popped} + {3'd0, abort_event} - {3'd0, credit};
        end
    end

endmodule
