// Crossing handshake, core side
module chan_crossing_core (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] channel_state,
    input  wire       crossing_zero,
    output reg  [1:0] core_state,
    output wire       run,
    output wire       stopping,
    output wire       clear,
    output wire       abort_start
);

    localparam RUN     = 2'b00;
    localparam STOPPED = 2'b01;
    localparam CLEARED = 2'b11;
    localparam READY   = 2'b10;

    wire [1:0] other;
    wire       other_stopped;
    wire       other_halted;
    wire       other_clear;
    reg        other_was_stopped;

    // synchronize the channel side's state
    sync_cell u_other0 (
        .clk (clk),
        .d   (channel_state[0]),
        .q   (other[0])
    );

    sync_cell u_other1 (
        .clk (clk),
        .d   (channel_state[1]),
        .q   (other[1])
    );

    assign other_stopped = (other == STOPPED);
    assign other_halted = (other == STOPPED) | (other == CLEARED);
    assign other_clear = (other == CLEARED) | (other == READY);

    assign run = (core_state == RUN);
    assign stopping = other_stopped;

    // clear after the far side has stopped, and during a reset of a state that is already clear
    // The second term only matters at power-up, when the crossing registers hold any value.
    assign clear = (rst_n & (core_state == STOPPED) & other_halted) | (~rst_n & core_state[1]);

    // abort when the channel side stops while this side is not stopping on its own reset
    // The channel side steps to STOPPED on every reset of its own, so each channel reset shows here as
    // one arrival at STOPPED. An arrival while this side is STOPPED answers a core reset, or joins an
    // abort that is already under way.
    always @(posedge clk) begin
        other_was_stopped <= other_stopped;
    end

    assign abort_start = rst_n & other_stopped & ~other_was_stopped & (core_state != STOPPED);

    // step the state
    // A reset moves RUN to STOPPED and holds every later state, so each step changes one bit.
    always @(posedge clk) begin
        if (!rst_n) begin
            if ((core_state == CLEARED) || (core_state == READY)) begin
                core_state <= core_state;
            end else begin
                core_state <= STOPPED;
            end
        end else begin
            case (core_state)
                RUN: begin
                    if (other_stopped) begin
                        core_state <= STOPPED;
                    end
                end
                STOPPED: begin
                    if (other_halted) begin
                        core_state <= CLEARED;
                    end
                end
                CLEARED: begin
                    // wait until the cleared channel-side registers are seen here
                    if (other_clear && crossing_zero) begin
                        core_state <= READY;
                    end
                end
                default: begin
                    // a channel side that ran and stopped again lets this side run, and it stops at once
                    if ((other == READY) || (other == RUN) || other_stopped) begin
                        core_state <= RUN;
                    end
                end
            endcase
        end
    end

endmodule
