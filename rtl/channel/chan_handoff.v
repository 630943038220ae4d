// Bucket-store hand-off, core side
module chan_handoff #(
    parameter ROW_SLOTS = 2
) (
    input  wire                        clk,
    input  wire                        test_mode,
    input  wire                        run,
    input  wire                        clear,
    input  wire                        descriptor_write,
    input  wire [2:0]                  descriptor_part,
    input  wire [32*ROW_SLOTS-1:0]     descriptor_waiting,
    input  wire [4*32*ROW_SLOTS-1:0]   descriptor_start,
    input  wire                        handoff,
    input  wire [2:0]                  handoff_part,
    input  wire [7:0]                  release_toggle,
    output reg  [7:0]                  handoff_toggle,
    output wire [7:0]                  part_free,
    output wire                        release_zero,
    output wire [8*32*ROW_SLOTS-1:0]   waiting,
    output wire [8*4*32*ROW_SLOTS-1:0] start
);

    localparam BUCKETS = 32 * ROW_SLOTS;

    wire [7:0] release_seen;

    assign part_free = {8{run}} & ~(handoff_toggle ^ release_seen);
    assign release_zero = ~(|release_seen);

    // flip a part's toggle once its entries are written
    // Only the crossing clear resets the toggles, because a core reset alone must not look like a hand-off.
    always @(posedge clk) begin
        if (clear) begin
            handoff_toggle <= 8'd0;
        end else if (handoff) begin
            handoff_toggle[handoff_part] <= ~handoff_toggle[handoff_part];
        end
    end

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_part
            wire                 gated_clk;
            reg  [BUCKETS-1:0]   part_waiting;
            reg  [4*BUCKETS-1:0] part_start;

            // synchronize the release toggle
            sync_cell u_release (
                .clk (clk),
                .d   (release_toggle[p]),
                .q   (release_seen[p])
            );

            // hold the descriptor stable while the channel side owns the part
            clock_gate u_gate (
                .clk         (clk),
                .enable      (descriptor_write & (descriptor_part == p)),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                part_waiting <= descriptor_waiting;
                part_start <= descriptor_start;
            end

            assign waiting[BUCKETS*p +: BUCKETS] = part_waiting;
            assign start[4*BUCKETS*p +: 4*BUCKETS] = part_start;
        end
    endgenerate

endmodule
