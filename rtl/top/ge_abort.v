// Abort handling per partition
module ge_abort (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  abort_event,
    input  wire [7:0]  end_done,
    input  wire [7:0]  status_seen,

    output reg  [7:0]  aborted,
    output wire [7:0]  aborted_next,

    output reg  [5:0]  scan_row,
    output wire [5:0]  scan_row_next,
    input  wire [23:0] scan_channel,
    input  wire        scan_live,
    output reg  [7:0]  scan_set,
    output reg  [5:0]  scan_set_row
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg  [55:0]  scan_left;
    reg  [23:0]  read_channel;
    reg  [7:0]   read_scanning;
    reg  [5:0]   read_row;
    wire [7:0]   scanning;

    genvar n;
    genvar b;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_channel
            assign scanning[n] = (scan_left[7*n +: 7] != 7'd0);

            // one pass over all 64 rows after the marker
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    scan_left[7*n +: 7] <= 7'd0;
                end else if (abort_event[n]) begin
                    scan_left[7*n +: 7] <= 7'd64;
                end else if (scanning[n]) begin
                    scan_left[7*n +: 7] <= scan_left[7*n +: 7] - 7'd1;
                end
            end

            // leave once the end marker is out, the scan is over and the partition is ready
            // The lane queues keep copies of this register, loaded from the same next state.
            assign aborted_next[n] = abort_event[n] || (aborted[n] && !(end_done[n] && !scanning[n] && status_seen[n]));

            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    aborted[n] <= 1'b0;
                end else begin
                    aborted[n] <= aborted_next[n];
                end
            end
        end

        // mark the entries of the row that belong to a scanned partition
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    scan_set[b] <= 1'b0;
                end else begin
                    scan_set[b] <= scan_live && read_scanning[read_channel[3*b +: 3]];
                end
            end
        end
    endgenerate

    // Register the table read before the match, as the reorder buffer registers scan_live. It checks
    // again that the row is still held when the mark arrives, two cycles after the read.
    always @(posedge clk) begin
        read_channel <= scan_channel;
        read_scanning <= scanning;
        read_row <= scan_row;
        scan_set_row <= read_row;
    end

    // step the scan row; the reorder buffer keeps a copy loaded from the same next state
    assign scan_row_next = (|scanning) ? (scan_row + 6'd1) : scan_row;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            scan_row <= 6'd0;
        end else begin
            scan_row <= scan_row_next;
        end
    end

endmodule
