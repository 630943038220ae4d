// Abort handling per partition
module ge_abort (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  abort_event,
    input  wire [7:0]  abort_event_next,
    input  wire [7:0]  end_done_next,
    input  wire [7:0]  status_seen_next,

    output reg  [7:0]  aborted,
    output reg  [7:0]  aborted_next,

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
    reg  [7:0]   scanning;
    reg          any_scanning;
    wire [55:0]  scan_left_next;
    reg  [23:0]  read_channel;
    reg  [7:0]   read_scanning;
    reg  [5:0]   read_row;
    wire [7:0]   scanning_next;

    genvar n;
    genvar b;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_channel
            // one pass over all 64 rows after the marker
            assign scan_left_next[7*n +: 7] = abort_event[n] ? 7'd64 :
                                              scanning[n] ? (scan_left[7*n +: 7] - 7'd1) : scan_left[7*n +: 7];
            // the count is nonzero exactly while the flag is set, so it stays nonzero past a step from two up
            assign scanning_next[n] = abort_event[n] || (scan_left[7*n + 1 +: 6] != 6'd0);

            // keep the scanning flag as a register of its own beside the count
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    scan_left[7*n +: 7] <= 7'd0;
                    scanning[n] <= 1'b0;
                end else begin
                    scan_left[7*n +: 7] <= scan_left_next[7*n +: 7];
                    scanning[n] <= scanning_next[n];
                end
            end

            // leave once the end marker is out, the scan is over and the partition is ready
            // The lane queues and the reorder buffer keep copies of this flag, loaded from its next state.
            // That next state is a register of its own, loaded a cycle ahead from the next states of the
            // terms, so that the copies' nets across the strip start at a flop.
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    aborted_next[n] <= 1'b0;
                    aborted[n] <= 1'b0;
                end else begin
                    aborted_next[n] <= abort_event_next[n] ||
                                       (aborted_next[n] && !(end_done_next[n] && !scanning_next[n] && status_seen_next[n]));
                    aborted[n] <= aborted_next[n];
                end
            end
        end

        // mark the entries of the row that belong to a scanned partition
        // The mark has no reset of its own, because the flags clear in the first reset cycle and the
        // reset lasts far longer than the two stages between them and the mark.
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            always @(posedge clk) begin
                scan_set[b] <= scan_live && read_scanning[read_channel[3*b +: 3]];
            end
        end
    endgenerate

    // Register the table read before the match, as the reorder buffer registers scan_live. It checks
    // again that the row is still held when the mark arrives, three cycles after the read.
    always @(posedge clk) begin
        read_channel <= scan_channel;
        read_scanning <= scanning;
        read_row <= scan_row;
        scan_set_row <= read_row;
    end

    // step the scan row; the reorder buffer keeps a copy loaded from the same next state
    // The step is taken from a register of the flags' next OR, so that the copy's net starts after one mux.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            any_scanning <= 1'b0;
        end else begin
            any_scanning <= |scanning_next;
        end
    end

    assign scan_row_next = any_scanning ? (scan_row + 6'd1) : scan_row;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            scan_row <= 6'd0;
        end else begin
            scan_row <= scan_row_next;
        end
    end

endmodule
