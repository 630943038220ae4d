// Crossing handshake, channel side
module chan_crossing_channel (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] core_state,
    input  wire       crossing_zero,
    input  wire       quiet,
    output reg  [1:0] channel_state,
    output wire       run,
    output wire       live,
    output wire       clear
);

    localparam RUN     = 2'b00;
    localparam STOPPED = 2'b01;
    localparam CLEARED = 2'b11;
    localparam READY   = 2'b10;

    wire [1:0] other;
    wire       other_stopped;
    wire       other_halted;
    wire       other_clear;

    // synchronize the core side's state
    sync_cell u_other0 (
        .clk (clk),
        .d   (core_state[0]),
        .q   (other[0])
    );

    sync_cell u_other1 (
        .clk (clk),
        .d   (core_state[1]),
        .q   (other[1])
    );

    assign other_stopped = (other == STOPPED);
    assign other_halted = (other == STOPPED) | (other == CLEARED);
    assign other_clear = (other == CLEARED) | (other == READY);

    assign run = (channel_state == RUN);

    // keep elements and start buckets only while both sides run
    assign live = run & (other == RUN);

    // clear after the far side has stopped, and during a reset of a state that is already clear
    // The second term only matters at power-up, when the crossing registers hold any value.
    assign clear = (rst_n & (channel_state == STOPPED) & other_halted) | (~rst_n & channel_state[1]);

    // step the state
    // A reset steps READY back through CLEARED to STOPPED and holds STOPPED, one bit a cycle, so that
    // the core side sees every channel reset as a stop, in the restart too.
    always @(posedge clk) begin
        if (!rst_n) begin
            if (channel_state == READY) begin
                channel_state <= CLEARED;
            end else begin
                channel_state <= STOPPED;
            end
        end else begin
            case (channel_state)
                RUN: begin
                    // finish the open bucket and receive every owed read first
                    if (other_stopped && quiet) begin
                        channel_state <= STOPPED;
                    end
                end
                STOPPED: begin
                    if (other_halted) begin
                        channel_state <= CLEARED;
                    end
                end
                CLEARED: begin
                    // wait until the cleared core-side registers are seen here
                    if (other_clear && crossing_zero) begin
                        channel_state <= READY;
                    end
                end
                default: begin
                    // a core side that ran and stopped again lets this side run, and it stops at once
                    if ((other == READY) || (other == RUN) || other_stopped) begin
                        channel_state <= RUN;
                    end
                end
            endcase
        end
    end

endmodule
