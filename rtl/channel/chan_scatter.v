// Scatter from the staging ring into the bucket-store parts
module chan_scatter #(
    parameter ROW_SLOTS = 2,
    parameter LEADS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      flush,
    input  wire                      accept,
    input  wire [6:0]                accept_start,
    input  wire [4:0]                accept_size,
    input  wire [5*32*ROW_SLOTS-1:0] accept_counts,
    input  wire [15*LEADS-1:0]       accept_leads,
    input  wire [7:0]                part_free,
    output wire                      free,
    output wire                      can_start,
    output wire                      staging_read,
    output wire [6:0]                staging_address,
    input  wire [63:0]               staging_data,
    output reg                       store_write,
    output reg  [6:0]                store_address,
    output reg  [63:0]               store_data,
    output wire                      descriptor_write,
    output wire [2:0]                descriptor_part,
    output wire [32*ROW_SLOTS-1:0]   descriptor_waiting,
    output wire [4*32*ROW_SLOTS-1:0] descriptor_start,
    output wire                      handoff,
    output wire [2:0]                handoff_part
);

    localparam BUCKETS = 32 * ROW_SLOTS;
    localparam STEPS = ROW_SLOTS;
    localparam [31:0] LAST_STEP = STEPS - 1;
    localparam [31:0] LEAD = STEPS + 1;
    localparam [6:0] SLOTS = ROW_SLOTS;

    reg                  prefix_busy;
    reg                  prefix_done;
    reg  [1:0]           step;
    reg  [4:0]           total;
    reg  [6:0]           batch_start;
    reg  [4:0]           batch_size;
    reg  [5*BUCKETS-1:0] counts;
    reg  [15*LEADS-1:0]  leads;
    reg  [5*BUCKETS-1:0] starts;
    wire [4:0]           step_base;
    wire [79:0]          low_starts;
    wire [79:0]          high_starts;
    wire [4:0]           low_total;
    wire [4:0]           high_total;
    wire [159:0]         step_starts;
    wire [4:0]           step_total;
    wire                 last_step;
    wire                 prefix_ready;
    wire                 begin_batch;
    wire [7:0]           part_open;
    reg  [7:0]           part_claimed;
    reg  [2:0]           open_part;
    reg                  open_any;
    integer              p;

    reg                  reading;
    reg                  read_first;
    reg  [6:0]           read_address;
    reg  [4:0]           read_left;
    reg  [2:0]           read_part;
    wire                 read_last;
    wire                 load;

    reg  [5*BUCKETS-1:0] pointers;
    reg  [5*BUCKETS-1:0] ends;
    reg  [15*LEADS-1:0]  lead_info;
    reg                  entry_valid;
    reg                  entry_new;
    reg                  entry_batch_last;
    reg  [2:0]           entry_part;
    reg                  last_valid;
    reg  [BUCKETS-1:0]   last_bucket;
    reg  [4:0]           last_pointer;
    reg                  store_batch_last;
    reg  [2:0]           store_part;
    wire [4:0]           entry_bank;
    wire [1:0]           entry_slot;
    wire [BUCKETS-1:0]   entry_select;
    wire [5*BUCKETS-1:0] pointer_terms;
    wire [5*BUCKETS-1:0] end_terms;
    wire [6:0]           entry_bucket;
    wire                 entry_first;
    reg                  info_found;
    reg  [2:0]           info_count;
    reg  [3:0]           info_mask;
    wire [2:0]           lead_count;
    wire [3:0]           lead_mask;
    wire                 lead_whole;
    integer              n;
    wire [4:0]           pointer_read;
    wire [4:0]           end_read;
    wire [4:0]           pointer;
    wire [4:0]           pointer_next;
    wire                 bucket_last;

    // hold one closed batch in the prefix stage
    assign free = ~prefix_busy & ~prefix_done;

    // allow the idle close once the batch can follow the current one without a gap
    assign can_start = free & open_any & (~reading | ({27'd0, read_left} <= LEAD));

    // sum 32 buckets a cycle
    // A single step always starts from zero, so the running total stays off its path.
    assign step_base = (STEPS == 1) ? 5'd0 : total;

    chan_prefix16 #(
        .WIDTH (5)
    ) u_prefix_low (
        .base   (step_base),
        .counts (counts[79:0]),
        .starts (low_starts),
        .total  (low_total)
    );

    chan_prefix16 #(
        .WIDTH (5)
    ) u_prefix_high (
        .base   (5'd0),
        .counts (counts[159:80]),
        .starts (high_starts),
        .total  (high_total)
    );

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_step
            assign step_starts[80 + 5*i +: 5] = low_total + high_starts[5*i +: 5];
        end
    endgenerate

    assign step_starts[79:0] = low_starts;
    assign step_total = low_total + high_total;
    assign last_step = ({30'd0, step} == LAST_STEP);
    assign prefix_ready = prefix_done | (prefix_busy & last_step);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            prefix_busy <= 1'b0;
            prefix_done <= 1'b0;
        end else if (free && accept) begin
            prefix_busy <= 1'b1;
        end else if (prefix_busy && last_step) begin
            prefix_busy <= 1'b0;
            prefix_done <= ~begin_batch;
        end else if (begin_batch) begin
            prefix_done <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (free && accept) begin
            step <= 2'd0;
            total <= 5'd0;
            batch_start <= accept_start;
            batch_size <= accept_size;
            leads <= accept_leads;
        end else if (prefix_busy) begin
            step <= step + 2'd1;
            total <= step_total;
        end
    end

    generate
        if (STEPS == 1) begin : g_one_step
            always @(posedge clk) begin
                if (free && accept) begin
                    counts <= accept_counts;
                end
                if (prefix_busy) begin
                    starts <= step_starts;
                end
            end
        end else begin : g_steps
            always @(posedge clk) begin
                if (free && accept) begin
                    counts <= accept_counts;
                end else if (prefix_busy) begin
                    counts <= {counts[159:0], counts[5*BUCKETS-1:160]};
                end
                if (prefix_busy) begin
                    starts <= {step_starts, starts[5*BUCKETS-1:160]};
                end
            end
        end
    endgenerate

    // take the lowest part that is neither handed off nor being written
    assign part_open = part_free & ~part_claimed;

    always @(*) begin
        open_any = 1'b0;
        open_part = 3'd0;
        for (p = 7; p >= 0; p = p - 1) begin
            if (part_open[p]) begin
                open_any = 1'b1;
                open_part = p[2:0];
            end
        end
    end

    // start reading right behind the last read of the previous batch
    assign read_last = (read_left == 5'd1);
    assign begin_batch = prefix_ready & open_any & (~reading | read_last);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            reading <= 1'b0;
        end else if (begin_batch) begin
            reading <= 1'b1;
        end else if (read_last) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (begin_batch) begin
            read_first <= 1'b1;
            read_address <= batch_start;
            read_left <= batch_size;
            read_part <= open_part;
        end else if (reading) begin
            read_first <= 1'b0;
            read_address <= read_address + 7'd1;
            read_left <= read_left - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            part_claimed <= 8'd0;
        end else begin
            part_claimed <= (part_claimed | ({7'd0, begin_batch} << open_part)) & ~({7'd0, handoff} << handoff_part);
        end
    end

    assign staging_read = reading;
    assign staging_address = read_address;

    // load the new fill pointers and descriptor with the batch's first read
    assign load = reading & read_first;
    assign descriptor_write = load;
    assign descriptor_part = read_part;

    // place each entry at its bucket's fill pointer
    // The pointer of the previous entry is written one cycle late, so an equal bucket takes the bypass.
    // The first entry of a batch takes neither the bypass nor the late write of the batch before.
    assign entry_bank = staging_data[9:5];
    assign entry_slot = staging_data[44:43];

    genvar b;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            localparam [31:0] SLOT = b % ROW_SLOTS;
            localparam [31:0] BANK = b / ROW_SLOTS;

            assign descriptor_waiting[b] = |counts[5*b +: 5];
            assign descriptor_start[4*b +: 4] = starts[5*b +: 4];
            assign entry_select[b] = ({27'd0, entry_bank} == BANK) & ({30'd0, entry_slot} == SLOT);
            assign pointer_terms[5*b +: 5] = {5{entry_select[b]}} & pointers[5*b +: 5];
            assign end_terms[5*b +: 5] = {5{entry_select[b]}} & ends[5*b +: 5];

            always @(posedge clk) begin
                if (load) begin
                    pointers[5*b +: 5] <= starts[5*b +: 5];
                end else if (last_valid && !entry_new && last_bucket[b]) begin
                    pointers[5*b +: 5] <= last_pointer + 5'd1;
                end
            end

            // a bucket ends where the next one starts
            if (b == BUCKETS - 1) begin : g_top
                always @(posedge clk) begin
                    if (load) begin
                        ends[5*b +: 5] <= total;
                    end
                end
            end else begin : g_below
                always @(posedge clk) begin
                    if (load) begin
                        ends[5*b +: 5] <= starts[5*(b + 1) +: 5];
                    end
                end
            end
        end
    endgenerate

    chan_or_reduce #(
        .WIDTH (5),
        .COUNT (BUCKETS)
    ) u_pointer (
        .in  (pointer_terms),
        .out (pointer_read)
    );

    chan_or_reduce #(
        .WIDTH (5),
        .COUNT (BUCKETS)
    ) u_end (
        .in  (end_terms),
        .out (end_read)
    );

    // load the batch's records of first reads with its first staging read
    always @(posedge clk) begin
        if (load) begin
            lead_info <= leads;
        end
    end

    // look up the first read of a bucket's first entry in the batch's records
    // A bucket without a record has a first read of its first entry alone.
    assign entry_first = staging_data[45];
    assign entry_bucket = {2'd0, entry_bank} * SLOTS + {5'd0, entry_slot};

    always @(*) begin
        info_found = 1'b0;
        info_count = 3'd0;
        info_mask = 4'd0;
        for (n = 0; n < LEADS; n = n + 1) begin
            if (lead_info[14*LEADS + n] && lead_info[7*LEADS + 7*n +: 7] == entry_bucket) begin
                info_found = 1'b1;
                info_count = info_count | lead_info[4*LEADS + 3*n +: 3];
                info_mask = info_mask | lead_info[4*n +: 4];
            end
        end
    end

    assign lead_count = entry_first ? (info_found ? info_count : 3'd1) : 3'd0;
    assign lead_mask = entry_first ? (info_mask | (4'b0001 << staging_data[33:32])) : 4'd0;

    // close the row with a first read that reaches the bucket's end
    assign lead_whole = entry_first & (pointer + {2'd0, lead_count} == end_read);

    assign pointer = (last_valid && !entry_new && (last_bucket == entry_select)) ? (last_pointer + 5'd1) : pointer_read;
    assign pointer_next = pointer + 5'd1;
    assign bucket_last = (pointer_next == end_read);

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

    always @(posedge clk) begin
        if (staging_read) begin
            entry_new <= read_first;
            entry_batch_last <= read_last;
            entry_part <= read_part;
        end
    end

    // mark the last entry of each bucket in bit 45, and the first read on the first entry in bits 53:46
    always @(posedge clk) begin
        if (entry_valid) begin
            last_bucket <= entry_select;
            last_pointer <= pointer;
            store_address <= {entry_part, pointer[3:0]};
            store_data <= {10'd0, lead_whole, lead_mask, lead_count, bucket_last, staging_data[44:0]};
            store_batch_last <= entry_batch_last;
            store_part <= entry_part;
        end
    end

    // hand off with the last bucket-store write
    // The toggle may flip on the edge of the last write, because the channel side sees it two edges later.
    assign handoff = store_write & store_batch_last;
    assign handoff_part = store_part;

endmodule
