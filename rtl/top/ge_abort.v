// Abort handling per partition
module ge_abort (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  abort_event,
    input  wire [7:0]  end_done,
    input  wire [7:0]  status_seen,

    output reg  [7:0]  aborted,

    output reg  [5:0]  scan_row,
    input  wire [23:0] scan_channel,
    input  wire        scan_live,
    output reg  [7:0]  scan_set,
    output reg  [5:0]  scan_set_row
);

    reg  [55:0]  scan_left;
    wire [7:0]   scanning;

    genvar n;
    genvar b;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_channel
            assign scanning[n] = (scan_left[7*n +: 7] != 7'd0);

            // one pass over all 64 rows after the marker
            always @(posedge clk) begin
                if (!rst_n) begin
                    scan_left[7*n +: 7] <= 7'd0;
                end else if (abort_event[n]) begin
                    scan_left[7*n +: 7] <= 7'd64;
                end else if (scanning[n]) begin
                    scan_left[7*n +: 7] <= scan_left[7*n +: 7] - 7'd1;
                end
            end

            // leave once the end marker is out, the scan is over and the partition is ready
            always @(posedge clk) begin
                if (!rst_n) begin
                    aborted[n] <= 1'b0;
                end else if (abort_event[n]) begin
                    aborted[n] <= 1'b1;
                end else if (end_done[n] && !scanning[n] && status_seen[n]) begin
                    aborted[n] <= 1'b0;
                end
            end
        end

        // mark the entries of the row that belong to a scanned partition
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            always @(posedge clk) begin
                if (!rst_n) begin
                    scan_set[b] <= 1'b0;
                end else begin
                    scan_set[b] <= scan_live && scanning[scan_channel[3*b +: 3]];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        scan_set_row <= scan_row;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_row <= 6'd0;
        end else if (|scanning) begin
            scan_row <= scan_row + 6'd1;
        end
    end

endmodule
