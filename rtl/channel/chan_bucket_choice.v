// Bucket choice over the eight bucket-store parts
module chan_bucket_choice #(
    parameter ROW_SLOTS = 2
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        run,
    input  wire                        clear,
    input  wire [7:0]                  handoff_toggle,
    input  wire [8*32*ROW_SLOTS-1:0]   waiting,
    input  wire [8*4*32*ROW_SLOTS-1:0] start,
    output reg  [7:0]                  release_toggle,
    output wire                        handoff_zero,
    input  wire [31:0]                 bank_ready,
    input  wire                        close_accept,
    input  wire [4:0]                  close_bank,
    input  wire [7:0]                  parts_held,
    input  wire                        next_taken,
    output wire                        next_valid,
    output wire                        next_fresh,
    output wire [6:0]                  next_address,
    output wire                        fresh_waiting
);

    localparam BUCKETS = 32 * ROW_SLOTS;

    wire [7:0]           handoff_seen;
    reg  [7:0]           taken_toggle;
    reg  [7:0]           part_valid;
    reg  [63:0]          older;
    reg  [8*BUCKETS-1:0] pending;
    reg  [31:0]          busy;
    reg  [31:0]          closing;
    reg  [31:0]          closed;
    reg  [31:0]          ready_last;
    reg  [31:0]          fresh;
    wire [31:0]          fresh_now;
    wire [31:0]          bank_pending;
    wire [BUCKETS-1:0]   bank_open;
    wire [BUCKETS-1:0]   bank_fresh;
    wire [2*BUCKETS-1:0] slot_code;
    wire [7:0]           take;
    wire [7:0]           done;
    wire [7:0]           part_busy;

    reg  [7:0]           first_valid;
    reg  [8*5-1:0]       first_bank;
    reg  [8*2-1:0]       first_slot;
    reg  [8*4-1:0]       first_start;
    reg  [7:0]           second_valid;
    reg  [8*5-1:0]       second_bank;
    reg  [8*2-1:0]       second_slot;
    reg  [8*4-1:0]       second_start;
    reg  [7:0]           pair_fresh;
    wire                 any_choice;
    wire                 any_fresh;
    wire [7:0]           fresh_choice;
    wire [7:0]           pickable;
    reg                  last_valid;
    reg  [4:0]           last_bank;
    wire [7:0]           use_second;
    wire [7:0]           spent;
    wire [7:0]           has_choice;
    wire [7:0]           part_pick;
    wire [8*5-1:0]       choice_bank;
    wire [8*4-1:0]       choice_start;
    wire [8*5-1:0]       bank_terms;
    wire [8*4-1:0]       start_terms;
    wire [4:0]           pick_bank;
    wire [8*2-1:0]       slot_terms;
    wire [1:0]           pick_slot;
    reg  [2:0]           last_part;
    reg  [1:0]           last_slot;
    reg  [31:0]          recent;
    wire [BUCKETS-1:0]   last_open;
    wire [3:0]           pick_start;
    reg  [2:0]           pick_part;
    wire                 load;
    integer              q;

    assign handoff_zero = ~(|handoff_seen);

    // take a new part only while both sides run
    assign take = {8{run}} & (handoff_seen ^ taken_toggle) & ~part_valid;

    genvar b;
    genvar p;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            assign bank_open[b] = bank_ready[b / ROW_SLOTS] & ~busy[b / ROW_SLOTS];
            assign bank_fresh[b] = fresh_now[b / ROW_SLOTS];
            assign last_open[b] = ~recent[b / ROW_SLOTS];
            assign slot_code[2*b +: 2] = b % ROW_SLOTS;
        end

        for (p = 0; p < 8; p = p + 1) begin : g_part
            wire [BUCKETS-1:0] eligible;
            wire [BUCKETS-1:0] eligible_fresh;
            wire               part_fresh;
            wire [BUCKETS-1:0] search;
            wire [31:0]        bank_has;
            wire [31:0]        below_one;
            wire [31:0]        below_two;
            wire [31:0]        first_bank_hot;
            wire [31:0]        second_bank_hot;
            wire [BUCKETS-1:0] slot_first;
            wire [BUCKETS-1:0] first_hot;
            wire [BUCKETS-1:0] second_hot;
            reg  [4:0]         first_bank_code;
            reg  [4:0]         second_bank_code;
            reg  [1:0]         first_slot_code;
            reg  [1:0]         second_slot_code;
            reg  [3:0]         first_start_code;
            reg  [3:0]         second_start_code;
            integer            n;

            // synchronize the hand-off toggle
            sync_cell u_handoff (
                .clk (clk),
                .d   (handoff_toggle[p]),
                .q   (handoff_seen[p])
            );

            // release a part once the drain holds none of its entries
            assign part_busy[p] = (next_valid & part_pick[p]) | parts_held[p];
            assign done[p] = part_valid[p] & ~(|pending[BUCKETS*p +: BUCKETS]) & ~part_busy[p];

            // find the part's two lowest eligible banks, fresh banks alone if it has any
            // The second one stands in when the first bank was taken in the cycle the pair was found.
            assign eligible = pending[BUCKETS*p +: BUCKETS] & bank_open & last_open;
            assign eligible_fresh = eligible & bank_fresh;
            assign part_fresh = |eligible_fresh;
            assign search = part_fresh ? eligible_fresh : eligible;

            for (b = 0; b < 32; b = b + 1) begin : g_bank_has
                assign bank_has[b] = |search[b * ROW_SLOTS +: ROW_SLOTS];
            end

            chan_count_below u_below (
                .in        (bank_has),
                .below_one (below_one),
                .below_two (below_two)
            );

            assign first_bank_hot = bank_has & ~below_one;
            assign second_bank_hot = bank_has & below_one & ~below_two;

            for (b = 0; b < BUCKETS; b = b + 1) begin : g_slot_first
                if (b % ROW_SLOTS == 0) begin : g_low
                    assign slot_first[b] = search[b];
                end else begin : g_high
                    assign slot_first[b] = search[b] & ~(|search[b - (b % ROW_SLOTS) +: (b % ROW_SLOTS)]);
                end
                assign first_hot[b] = first_bank_hot[b / ROW_SLOTS] & slot_first[b];
                assign second_hot[b] = second_bank_hot[b / ROW_SLOTS] & slot_first[b];
            end

            // encode both as bank, row slot and start
            always @(*) begin
                first_bank_code = 5'd0;
                second_bank_code = 5'd0;
                for (n = 0; n < 32; n = n + 1) begin
                    first_bank_code = first_bank_code | ({5{first_bank_hot[n]}} & n[4:0]);
                    second_bank_code = second_bank_code | ({5{second_bank_hot[n]}} & n[4:0]);
                end
                first_slot_code = 2'd0;
                second_slot_code = 2'd0;
                first_start_code = 4'd0;
                second_start_code = 4'd0;
                for (n = 0; n < BUCKETS; n = n + 1) begin
                    first_slot_code = first_slot_code | ({2{first_hot[n]}} & slot_code[2*n +: 2]);
                    second_slot_code = second_slot_code | ({2{second_hot[n]}} & slot_code[2*n +: 2]);
                    first_start_code = first_start_code | ({4{first_hot[n]}} & start[4*(BUCKETS*p + n) +: 4]);
                    second_start_code = second_start_code | ({4{second_hot[n]}} & start[4*(BUCKETS*p + n) +: 4]);
                end
            end

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    first_valid[p] <= 1'b0;
                    second_valid[p] <= 1'b0;
                end else begin
                    first_valid[p] <= |bank_has;
                    second_valid[p] <= |second_bank_hot;
                end
            end

            always @(posedge clk) begin
                pair_fresh[p] <= part_fresh;
            end

            always @(posedge clk) begin
                first_bank[5*p +: 5] <= first_bank_code;
                first_slot[2*p +: 2] <= first_slot_code;
                first_start[4*p +: 4] <= first_start_code;
                second_bank[5*p +: 5] <= second_bank_code;
                second_slot[2*p +: 2] <= second_slot_code;
                second_start[4*p +: 4] <= second_start_code;
            end

            // skip a bank taken in the last cycle, which the pair does not know yet
            assign use_second[p] = last_valid & (first_bank[5*p +: 5] == last_bank);
            assign has_choice[p] = use_second[p] ? second_valid[p] : first_valid[p];
            assign choice_bank[5*p +: 5] = use_second[p] ? second_bank[5*p +: 5] : first_bank[5*p +: 5];
            assign choice_start[4*p +: 4] = use_second[p] ? second_start[4*p +: 4] : first_start[4*p +: 4];

            // take the oldest part with a fresh choice, or else the oldest part with a choice
            assign spent[p] = use_second[p] & pair_fresh[p] & ~second_valid[p];
            assign fresh_choice[p] = has_choice[p] & pair_fresh[p];
            assign pickable[p] = any_fresh ? fresh_choice[p] : (has_choice[p] | spent[p]);
            assign part_pick[p] = pickable[p] & ~(|(pickable & older[8*p +: 8]));
            assign bank_terms[5*p +: 5] = {5{part_pick[p]}} & choice_bank[5*p +: 5];
            assign slot_terms[2*p +: 2] = {2{part_pick[p]}} & (use_second[p] ? second_slot[2*p +: 2] : first_slot[2*p +: 2]);
            assign start_terms[4*p +: 4] = {4{part_pick[p]}} & choice_start[4*p +: 4];

            // order the parts by hand-off, lower part first when two arrive together
            for (b = 0; b < 8; b = b + 1) begin : g_older
                always @(posedge clk) begin
                    if (!rst_n || clear) begin
                        older[8*p + b] <= 1'b0;
                    end else if (take[p]) begin
                        older[8*p + b] <= part_valid[b] | (take[b] & (b < p));
                    end else if (take[b]) begin
                        older[8*p + b] <= 1'b0;
                    end
                end
            end

            for (b = 0; b < BUCKETS; b = b + 1) begin : g_pending
                always @(posedge clk) begin
                    if (!rst_n || clear) begin
                        pending[BUCKETS*p + b] <= 1'b0;
                    end else if (take[p]) begin
                        pending[BUCKETS*p + b] <= waiting[BUCKETS*p + b];
                    end else if (recent[b / ROW_SLOTS] && (last_part == p) && (last_slot == b % ROW_SLOTS)) begin
                        pending[BUCKETS*p + b] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (clear) begin
            taken_toggle <= 8'd0;
            release_toggle <= 8'd0;
        end else begin
            taken_toggle <= taken_toggle ^ take;
            release_toggle <= release_toggle ^ done;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            part_valid <= 8'd0;
        end else begin
            part_valid <= (part_valid | take) & ~done;
        end
    end

    // mark a bank fresh when its flag rises while a bucket of it waits, until the bucket is taken
    // The rise counts in the cycle in which the registered flag shows it, so that a fresh bank reaches
    // the pairs without a register of its own.
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_waiting
            wire [8*ROW_SLOTS-1:0] bank_buckets;

            for (p = 0; p < 8; p = p + 1) begin : g_part_bucket
                assign bank_buckets[ROW_SLOTS*p +: ROW_SLOTS] = pending[BUCKETS*p + ROW_SLOTS*b +: ROW_SLOTS];
            end

            assign bank_pending[b] = |bank_buckets;
        end
    endgenerate

    assign fresh_now = fresh | (bank_ready & ~ready_last);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            ready_last <= 32'd0;
            fresh <= 32'd0;
        end else begin
            ready_last <= bank_ready;
            fresh <= (fresh | (bank_ready & ~ready_last & bank_pending)) & ~recent;
        end
    end

    // offer the chosen bucket to the drain straight from the registered pairs
    chan_or_reduce #(
        .WIDTH (5),
        .COUNT (8)
    ) u_pick_bank (
        .in  (bank_terms),
        .out (pick_bank)
    );

    chan_or_reduce #(
        .WIDTH (2),
        .COUNT (8)
    ) u_pick_slot (
        .in  (slot_terms),
        .out (pick_slot)
    );

    chan_or_reduce #(
        .WIDTH (4),
        .COUNT (8)
    ) u_pick_start (
        .in  (start_terms),
        .out (pick_start)
    );

    always @(*) begin
        pick_part = 3'd0;
        for (q = 0; q < 8; q = q + 1) begin
            if (part_pick[q]) begin
                pick_part = q[2:0];
            end
        end
    end

    assign any_choice = |has_choice;
    assign any_fresh = |fresh_choice;
    // A part whose fresh-only pair had one bank, taken in the cycle before, shows no choice for a cycle
    // although it may hold other buckets, so a younger part could go ahead of it with a bucket of the
    // same bank. Such a part keeps its place in the age order, and when it is the oldest the choice
    // takes nothing in that cycle; the next pairs are found over every bank.
    assign next_valid = run & any_choice & ~(|(part_pick & spent));
    assign next_fresh = any_fresh;
    assign fresh_waiting = run & (|(pair_fresh & first_valid));
    assign next_address = {pick_part, pick_start};
    assign load = next_taken;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= load;
        end
    end

    // decode the taken bank into a register, so the late take meets only an AND
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            recent <= 32'd0;
        end else begin
            recent <= {32{load}} & (32'd1 << pick_bank);
        end
    end

    always @(posedge clk) begin
        last_part <= pick_part;
        last_bank <= pick_bank;
        last_slot <= pick_slot;
    end

    // busy from choice until the close_row request is accepted and the flag is then seen low
    // The bucket taken in a cycle is marked busy and cleared from pending one cycle later, from
    // registers, because the take arrives late from the bucket read. Meanwhile the last-taken bank
    // is masked from the pairs and skipped by the part choice.
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bank
            always @(posedge clk) begin
                if (!rst_n) begin
                    busy[b] <= 1'b0;
                    closing[b] <= 1'b0;
                    closed[b] <= 1'b0;
                end else if (closed[b] && !bank_ready[b]) begin
                    busy[b] <= 1'b0;
                    closing[b] <= 1'b0;
                    closed[b] <= 1'b0;
                end else begin
                    if (recent[b]) begin
                        busy[b] <= 1'b1;
                    end
                    if (close_accept && (close_bank == b)) begin
                        closing[b] <= 1'b1;
                    end
                    closed[b] <= closing[b];
                end
            end
        end
    endgenerate

endmodule
