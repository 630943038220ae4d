// Core-side abort after a channel reset
module chan_abort (
    input  wire clk,
    input  wire rst_n,
    input  wire run,
    input  wire stopping,
    input  wire abort_start,
    input  wire end_popped,
    input  wire marker_sent,
    output reg  active,
    output reg  marker_request,
    output wire ready
);

    reg end_seen;

    // abort until the end marker is in and the crossing runs again
    // A channel reset during an abort joins it without a second marker, because the top takes one
    // marker for each abort. The crossing counts as running only once the channel side is not stopping.
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            marker_request <= 1'b0;
            end_seen <= 1'b0;
        end else begin
            if (abort_start && !active) begin
                active <= 1'b1;
                marker_request <= 1'b1;
                end_seen <= 1'b0;
            end else if (active && end_seen && run && !stopping) begin
                active <= 1'b0;
            end
            if (marker_sent) begin
                marker_request <= 1'b0;
            end
            if (active && !marker_request && end_popped) begin
                end_seen <= 1'b1;
            end
        end
    end

    assign ready = run & ~stopping & ~active;

endmodule
