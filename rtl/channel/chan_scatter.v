// Scatter from staging into the bucket store
module chan_scatter #(
    parameter ROW_SLOTS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      flush,
    input  wire                      accept,
    input  wire                      accept_half,
    input  wire [6:0]                accept_size,
    input  wire [7*32*ROW_SLOTS-1:0] accept_counts,
    input  wire [1:0]                half_free,
    output wire                      idle,
    output wire                      can_start,
    output wire                      staging_read,
    output wire [6:0]                staging_address,
    input  wire [63:0]               staging_data,
    output reg                       store_write,
    output reg  [6:0]                store_address,
    output reg  [63:0]               store_data,
    output wire                      descriptor_write,
    output wire                      descriptor_half,
    output wire [6*32*ROW_SLOTS-1:0] descriptor_start,
    output wire [7*32*ROW_SLOTS-1:0] descriptor_count,
    output wire                      handoff,
    output reg                       handoff_half
);

    localparam BUCKETS = 32 * ROW_SLOTS;
    localparam [31:0] LAST_STEP = BUCKETS / 16 - 1;

    reg                  prefix_busy;
    reg                  prefix_done;
    reg  [2:0]           step;
    reg  [6:0]           total;
    reg  [6:0]           size;
    reg                  source_half;
    reg  [7*BUCKETS-1:0] counts;
    reg  [7*BUCKETS-1:0] starts;
    wire [111:0]         step_starts;
    wire [6:0]           step_total;

    reg                  reading;
    reg                  finishing;
    reg  [6:0]           read_index;
    reg  [6:0]           read_size;
    reg                  read_half;
    reg  [7*BUCKETS-1:0] pointers;
    reg                  entry_valid;
    reg                  last_valid;
    reg  [BUCKETS-1:0]   last_bucket;
    reg  [6:0]           last_pointer;
    wire [4:0]           entry_bank;
    wire [1:0]           entry_slot;
    wire [BUCKETS-1:0]   entry_select;
    wire [7*BUCKETS-1:0] pointer_terms;
    wire [6:0]           pointer_read;
    wire [6:0]           pointer;
    wire                 write_start;
    wire                 read_last;

    // a new batch may close once the previous one has left staging
    assign idle = ~prefix_busy & ~prefix_done & ~reading;
    assign can_start = idle & (|half_free);

    // sum sixteen buckets a cycle
    chan_prefix16 u_prefix (
        .base   (total),
        .counts (counts[111:0]),
        .starts (step_starts),
        .total  (step_total)
    );

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            prefix_busy <= 1'b0;
            prefix_done <= 1'b0;
        end else if (idle && accept) begin
            prefix_busy <= 1'b1;
        end else if (prefix_busy && ({29'd0, step} == LAST_STEP)) begin
            prefix_busy <= 1'b0;
            prefix_done <= 1'b1;
        end else if (write_start) begin
            prefix_done <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (idle && accept) begin
            step <= 3'd0;
            total <= 7'd0;
            size <= accept_size;
            source_half <= accept_half;
            counts <= accept_counts;
        end else if (prefix_busy) begin
            step <= step + 3'd1;
            total <= step_total;
            counts <= {counts[111:0], counts[7*BUCKETS-1:112]};
            starts <= {step_starts, starts[7*BUCKETS-1:112]};
        end
    end

    // start writing when the write side is free and a bucket-store half is free
    assign write_start = prefix_done & ~reading & ~finishing & (|half_free);
    assign descriptor_write = write_start;
    assign descriptor_half = ~half_free[0];
    assign descriptor_count = counts;

    genvar b;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            localparam [31:0] SLOT = b % ROW_SLOTS;
            localparam [31:0] BANK = b / ROW_SLOTS;

            assign descriptor_start[6*b +: 6] = starts[7*b +: 6];
            assign entry_select[b] = ({27'd0, entry_bank} == BANK) & ({30'd0, entry_slot} == SLOT);
            assign pointer_terms[7*b +: 7] = {7{entry_select[b]}} & pointers[7*b +: 7];

            always @(posedge clk) begin
                if (write_start) begin
                    pointers[7*b +: 7] <= starts[7*b +: 7];
                end else if (last_valid && last_bucket[b]) begin
                    pointers[7*b +: 7] <= last_pointer + 7'd1;
                end
            end
        end
    endgenerate

    chan_or_reduce #(
        .WIDTH (7),
        .COUNT (BUCKETS)
    ) u_pointer (
        .in  (pointer_terms),
        .out (pointer_read)
    );

    // read the closed staging half one entry a cycle
    assign staging_read = reading;
    assign staging_address = {read_half, read_index[5:0]};
    assign read_last = (read_index == read_size - 7'd1);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            reading <= 1'b0;
            finishing <= 1'b0;
        end else if (write_start) begin
            reading <= 1'b1;
        end else if (reading && read_last) begin
            reading <= 1'b0;
            finishing <= 1'b1;
        end else if (handoff) begin
            finishing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_start) begin
            read_index <= 7'd0;
            read_size <= size;
            read_half <= source_half;
            handoff_half <= ~half_free[0];
        end else if (reading) begin
            read_index <= read_index + 7'd1;
        end
    end

    // hand off with the last bucket-store write
    // The toggle may flip on the edge of the last write, because the channel side sees it two edges later.
    assign handoff = finishing & ~entry_valid;

    // place each entry at its bucket's fill pointer
    // The pointer of the previous entry is written one cycle late, so an equal bucket takes the bypass.
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            entry_valid <= 1'b0;
            last_valid <= 1'b0;
            store_write <= 1'b0;
        end else begin
            entry_valid <= staging_read;
            last_valid <= entry_valid;
            store_write <= entry_valid;
        end
    end

    assign entry_bank = staging_data[9:5];
    assign entry_slot = staging_data[44:43];
    assign pointer = (last_valid && (last_bucket == entry_select)) ? (last_pointer + 7'd1) : pointer_read;

    always @(posedge clk) begin
        if (entry_valid) begin
            last_bucket <= entry_select;
            last_pointer <= pointer;
            store_address <= {handoff_half, pointer[5:0]};
            store_data <= staging_data;
        end
    end

endmodule
