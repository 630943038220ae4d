// Bucket-store hand-off, core side
module chan_handoff #(
    parameter ROW_SLOTS = 2
) (
    input  wire                      clk,
    input  wire                      test_mode,
    input  wire                      run,
    input  wire                      clear,
    input  wire                      descriptor_write,
    input  wire                      descriptor_half,
    input  wire [6*32*ROW_SLOTS-1:0] descriptor_start,
    input  wire [7*32*ROW_SLOTS-1:0] descriptor_count,
    input  wire                      handoff,
    input  wire                      handoff_half,
    input  wire [1:0]                release_toggle,
    output reg  [1:0]                handoff_toggle,
    output wire [1:0]                half_free,
    output wire                      release_zero,
    output reg  [6*32*ROW_SLOTS-1:0] start0,
    output reg  [7*32*ROW_SLOTS-1:0] count0,
    output reg  [6*32*ROW_SLOTS-1:0] start1,
    output reg  [7*32*ROW_SLOTS-1:0] count1
);

    wire [1:0] release_seen;
    wire       gated_clk0;
    wire       gated_clk1;

    // synchronize the release toggles
    sync_cell u_release0 (
        .clk (clk),
        .d   (release_toggle[0]),
        .q   (release_seen[0])
    );

    sync_cell u_release1 (
        .clk (clk),
        .d   (release_toggle[1]),
        .q   (release_seen[1])
    );

    assign half_free = {2{run}} & ~(handoff_toggle ^ release_seen);
    assign release_zero = ~(|release_seen);

    // flip a half's toggle once its entries are written
    // Only the crossing clear resets the toggles, because a core reset alone must not look like a hand-off.
    always @(posedge clk) begin
        if (clear) begin
            handoff_toggle <= 2'b00;
        end else if (handoff) begin
            handoff_toggle[handoff_half] <= ~handoff_toggle[handoff_half];
        end
    end

    // hold each half's descriptor stable while the channel side owns it
    clock_gate u_gate0 (
        .clk         (clk),
        .enable      (descriptor_write & ~descriptor_half),
        .test_enable (test_mode),
        .gated_clk   (gated_clk0)
    );

    clock_gate u_gate1 (
        .clk         (clk),
        .enable      (descriptor_write & descriptor_half),
        .test_enable (test_mode),
        .gated_clk   (gated_clk1)
    );

    always @(posedge gated_clk0) begin
        start0 <= descriptor_start;
        count0 <= descriptor_count;
    end

    always @(posedge gated_clk1) begin
        start1 <= descriptor_start;
        count1 <= descriptor_count;
    end

endmodule
