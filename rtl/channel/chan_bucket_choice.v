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
    input  wire                        reading,
    input  wire [2:0]                  reading_part,
    input  wire                        next_taken,
    output reg                         next_valid,
    output reg  [6:0]                  next_address
);

    localparam BUCKETS = 32 * ROW_SLOTS;

    wire [7:0]           handoff_seen;
    reg  [7:0]           taken_toggle;
    reg  [7:0]           part_valid;
    reg  [63:0]          older;
    reg  [8*BUCKETS-1:0] pending;
    reg  [31:0]          busy;
    reg  [31:0]          closing;
    reg  [31:0]          armed;
    wire [BUCKETS-1:0]   bank_open;
    wire [8*BUCKETS-1:0] eligible;
    wire [8*BUCKETS-1:0] candidate_terms;
    wire [7:0]           has_eligible;
    wire [7:0]           part_pick;
    wire [BUCKETS-1:0]   candidates;
    wire [BUCKETS-1:0]   pick;
    wire                 pick_any;
    wire [7:0]           take;
    wire [7:0]           done;
    wire [7:0]           part_busy;
    wire                 load;
    wire [31:0]          pick_bank;
    wire [32*BUCKETS-1:0] start_terms;
    wire [3:0]           pick_start;
    reg  [2:0]           pick_part;
    integer              q;

    assign handoff_zero = ~(|handoff_seen);

    // take a new part only while both sides run
    assign take = {8{run}} & (handoff_seen ^ taken_toggle) & ~part_valid;

    genvar b;
    genvar p;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            assign bank_open[b] = bank_ready[b / ROW_SLOTS] & ~busy[b / ROW_SLOTS];
        end

        for (p = 0; p < 8; p = p + 1) begin : g_part
            // synchronize the hand-off toggle
            sync_cell u_handoff (
                .clk (clk),
                .d   (handoff_toggle[p]),
                .q   (handoff_seen[p])
            );

            // release a part after its last bucket-store read has been issued
            assign part_busy[p] = (next_valid & (next_address[6:4] == p)) | (reading & (reading_part == p));
            assign done[p] = part_valid[p] & ~(|pending[BUCKETS*p +: BUCKETS]) & ~part_busy[p];

            // oldest part with a bucket whose bank is ready and not busy
            assign eligible[BUCKETS*p +: BUCKETS] = pending[BUCKETS*p +: BUCKETS] & bank_open;
            assign has_eligible[p] = |eligible[BUCKETS*p +: BUCKETS];
            assign part_pick[p] = has_eligible[p] & ~(|(has_eligible & older[8*p +: 8]));
            assign candidate_terms[BUCKETS*p +: BUCKETS] = {BUCKETS{part_pick[p]}} & eligible[BUCKETS*p +: BUCKETS];

            for (b = 0; b < BUCKETS; b = b + 1) begin : g_start
                assign start_terms[4*(BUCKETS*p + b) +: 4] = {4{part_pick[p] & pick[b]}} & start[4*(BUCKETS*p + b) +: 4];
            end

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

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    pending[BUCKETS*p +: BUCKETS] <= {BUCKETS{1'b0}};
                end else if (take[p]) begin
                    pending[BUCKETS*p +: BUCKETS] <= waiting[BUCKETS*p +: BUCKETS];
                end else if (load && part_pick[p]) begin
                    pending[BUCKETS*p +: BUCKETS] <= pending[BUCKETS*p +: BUCKETS] & ~pick;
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

    // choose the lowest bucket of the chosen part
    chan_or_reduce #(
        .WIDTH (BUCKETS),
        .COUNT (8)
    ) u_candidates (
        .in  (candidate_terms),
        .out (candidates)
    );

    assign pick = candidates & (~candidates + {{(BUCKETS-1){1'b0}}, 1'b1});
    assign pick_any = |candidates;
    assign load = run & pick_any & (~next_valid | next_taken);

    chan_or_reduce #(
        .WIDTH (4),
        .COUNT (8*BUCKETS)
    ) u_start (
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
            next_address <= {pick_part, pick_start};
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
