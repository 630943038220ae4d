// Bucket choice over both bucket-store halves
module chan_bucket_choice #(
    parameter ROW_SLOTS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      run,
    input  wire                      clear,
    input  wire [1:0]                handoff_toggle,
    input  wire [6*32*ROW_SLOTS-1:0] start0,
    input  wire [7*32*ROW_SLOTS-1:0] count0,
    input  wire [6*32*ROW_SLOTS-1:0] start1,
    input  wire [7*32*ROW_SLOTS-1:0] count1,
    output reg  [1:0]                release_toggle,
    output wire                      handoff_zero,
    input  wire [31:0]               bank_ready,
    input  wire                      close_accept,
    input  wire [4:0]                close_bank,
    input  wire [1:0]                reading_half,
    input  wire                      next_taken,
    output reg                       next_valid,
    output reg                       next_half,
    output reg  [5:0]                next_start,
    output reg  [6:0]                next_count
);

    localparam BUCKETS = 32 * ROW_SLOTS;

    wire [1:0]         handoff_seen;
    reg  [1:0]         taken_toggle;
    reg  [1:0]         half_valid;
    reg                older_half;
    reg  [BUCKETS-1:0] pending0;
    reg  [BUCKETS-1:0] pending1;
    reg  [31:0]        busy;
    reg  [31:0]        closing;
    reg  [31:0]        armed;
    wire [BUCKETS-1:0] nonempty0;
    wire [BUCKETS-1:0] nonempty1;
    wire [BUCKETS-1:0] bank_open;
    wire [BUCKETS-1:0] eligible0;
    wire [BUCKETS-1:0] eligible1;
    wire [BUCKETS-1:0] eligible_older;
    wire [BUCKETS-1:0] eligible_younger;
    wire [BUCKETS-1:0] candidates;
    wire [BUCKETS-1:0] pick;
    wire               pick_half;
    wire               pick_any;
    wire [1:0]         take;
    wire [1:0]         done;
    wire [1:0]         half_busy;
    wire               load;
    wire [31:0]        pick_bank;
    wire [6*BUCKETS-1:0] start_terms;
    wire [7*BUCKETS-1:0] count_terms;
    wire [5:0]         pick_start;
    wire [6:0]         pick_count;

    // synchronize the hand-off toggles
    sync_cell u_handoff0 (
        .clk (clk),
        .d   (handoff_toggle[0]),
        .q   (handoff_seen[0])
    );

    sync_cell u_handoff1 (
        .clk (clk),
        .d   (handoff_toggle[1]),
        .q   (handoff_seen[1])
    );

    genvar b;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            assign nonempty0[b] = |count0[7*b +: 7];
            assign nonempty1[b] = |count1[7*b +: 7];
            assign bank_open[b] = bank_ready[b / ROW_SLOTS] & ~busy[b / ROW_SLOTS];
            assign start_terms[6*b +: 6] = {6{pick[b]}} & (pick_half ? start1[6*b +: 6] : start0[6*b +: 6]);
            assign count_terms[7*b +: 7] = {7{pick[b]}} & (pick_half ? count1[7*b +: 7] : count0[7*b +: 7]);
        end
    endgenerate

    assign handoff_zero = ~(|handoff_seen);

    // take a new half only while both sides run
    assign take = {2{run}} & (handoff_seen ^ taken_toggle) & ~half_valid;

    // release a half after its last bucket-store read has been issued
    assign half_busy[0] = reading_half[0] | (next_valid & ~next_half);
    assign half_busy[1] = reading_half[1] | (next_valid & next_half);
    assign done[0] = half_valid[0] & ~(|pending0) & ~half_busy[0];
    assign done[1] = half_valid[1] & ~(|pending1) & ~half_busy[1];

    always @(posedge clk) begin
        if (clear) begin
            taken_toggle <= 2'b00;
            release_toggle <= 2'b00;
        end else begin
            taken_toggle <= taken_toggle ^ take;
            release_toggle <= release_toggle ^ done;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            half_valid <= 2'b00;
            older_half <= 1'b0;
        end else begin
            half_valid <= (half_valid | take) & ~done;
            if (take[0] && !half_valid[1]) begin
                older_half <= 1'b0;
            end else if (take[1] && !half_valid[0]) begin
                older_half <= 1'b1;
            end
        end
    end

    // choose in the older half first, lowest bucket first
    assign eligible0 = pending0 & bank_open;
    assign eligible1 = pending1 & bank_open;
    assign eligible_older = older_half ? eligible1 : eligible0;
    assign eligible_younger = older_half ? eligible0 : eligible1;
    assign pick_half = (|eligible_older) ? older_half : ~older_half;
    assign candidates = (|eligible_older) ? eligible_older : eligible_younger;
    assign pick = candidates & (~candidates + {{(BUCKETS-1){1'b0}}, 1'b1});
    assign pick_any = |candidates;
    assign load = run & pick_any & (~next_valid | next_taken);

    chan_or_reduce #(
        .WIDTH (6),
        .COUNT (BUCKETS)
    ) u_start (
        .in  (start_terms),
        .out (pick_start)
    );

    chan_or_reduce #(
        .WIDTH (7),
        .COUNT (BUCKETS)
    ) u_count (
        .in  (count_terms),
        .out (pick_count)
    );

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            pending0 <= {BUCKETS{1'b0}};
            pending1 <= {BUCKETS{1'b0}};
        end else begin
            if (take[0]) begin
                pending0 <= nonempty0;
            end else if (load && !pick_half) begin
                pending0 <= pending0 & ~pick;
            end
            if (take[1]) begin
                pending1 <= nonempty1;
            end else if (load && pick_half) begin
                pending1 <= pending1 & ~pick;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (load) begin
            next_valid <= 1'b1;
        end else if (next_taken) begin
            next_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            next_half <= pick_half;
            next_start <= pick_start;
            next_count <= pick_count;
        end
    end

    // busy from choice until the close_row request is accepted and the flag is then seen low
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bank
            assign pick_bank[b] = load & (|pick[b * ROW_SLOTS +: ROW_SLOTS]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    busy[b] <= 1'b0;
                    closing[b] <= 1'b0;
                    armed[b] <= 1'b0;
                end else if (armed[b] && !bank_ready[b]) begin
                    busy[b] <= 1'b0;
                    closing[b] <= 1'b0;
                    armed[b] <= 1'b0;
                end else begin
                    if (pick_bank[b]) begin
                        busy[b] <= 1'b1;
                    end
                    if (close_accept && (close_bank == b)) begin
                        closing[b] <= 1'b1;
                    end
                    armed[b] <= closing[b];
                end
            end
        end
    endgenerate

endmodule
