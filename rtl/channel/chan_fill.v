// Batch fill with row slots and bucket counts
module chan_fill #(
    parameter ROW_SLOTS = 2,
    parameter LEADS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      enable,
    input  wire                      flush,
    input  wire                      sink,
    input  wire [4:0]                ctrl_age_limit,
    input  wire                      head_valid,
    input  wire                      head_end,
    input  wire [42:0]               head_data,
    output wire                      pop,
    output wire                      taken,
    output wire                      sink_end,
    output reg                       staging_write,
    output reg  [6:0]                staging_address,
    output reg  [63:0]               staging_data,
    input  wire                      staging_read,
    input  wire                      scatter_free,
    input  wire                      scatter_can_start,
    output wire                      close,
    output wire [6:0]                close_start,
    output wire [4:0]                close_size,
    output wire [5*32*ROW_SLOTS-1:0] close_counts,
    output wire [15*LEADS-1:0]       close_leads
);

    localparam BUCKETS = 32 * ROW_SLOTS;
    localparam [6:0] SLOTS = ROW_SLOTS;

    reg  [4:0]            age_limit;
    reg  [6:0]            write_pointer;
    reg  [7:0]            used;
    reg  [6:0]            batch_start;
    reg  [4:0]            size;
    reg  [4:0]            age;
    reg  [BUCKETS-1:0]    row_valid;
    reg  [22*BUCKETS-1:0] rows;
    reg  [5*BUCKETS-1:0]  counts;
    reg  [5*BUCKETS-1:0]  first_column;
    reg  [BUCKETS-1:0]    first_open;
    reg  [LEADS-1:0]      lead_valid;
    reg  [7*LEADS-1:0]    lead_bucket;
    reg  [3*LEADS-1:0]    lead_count;
    reg  [4*LEADS-1:0]    lead_mask;
    reg                   held_valid;
    reg                   held_end;
    reg  [42:0]           held_data;
    reg  [ROW_SLOTS-1:0]  slot_valid;
    reg  [ROW_SLOTS-1:0]  slot_match;
    wire                  held_pop;
    wire [4:0]            bank;
    wire [21:0]           row;
    wire [4:0]            column;
    wire [3:0]            element_mask;
    wire [31:0]           bank_select;
    wire [BUCKETS-1:0]    bucket_select;
    wire [BUCKETS-1:0]    first_new;
    wire [BUCKETS-1:0]    join_terms;
    wire [6:0]            hit_bucket;
    wire                  joining;
    wire [LEADS-1:0]      lead_hit;
    wire [LEADS-1:0]      lead_free;
    wire                  lead_found;
    wire                  lead_limit;
    wire                  lead_grow;
    wire                  lead_start;
    wire                  lead_conflict;
    reg  [2:0]            found_count;
    integer               r;
    wire [4:0]            next_bank;
    wire [21:0]           next_row;
    wire [31:0]           next_select;
    wire [ROW_SLOTS-1:0]  next_valid;
    wire [ROW_SLOTS-1:0]  next_match;
    wire                  same_bank;
    wire                  same_row;
    wire [ROW_SLOTS-1:0]  written;
    wire [ROW_SLOTS-1:0]  load_valid;
    wire [ROW_SLOTS-1:0]  load_match;
    wire [ROW_SLOTS-1:0]  keep_valid;
    wire [ROW_SLOTS-1:0]  keep_match;
    reg                   hit;
    reg  [1:0]            hit_slot;
    reg                   has_free;
    reg  [1:0]            free_slot;
    wire [1:0]            slot;
    wire                  request_ok;
    wire                  conflict;
    wire                  full;
    wire                  ring_full;
    wire                  age_reached;
    wire                  close_wanted;
    wire                  write;
    integer               s;

    // register the age limit
    always @(posedge clk) begin
        if (!rst_n) begin
            age_limit <= 5'd14;
        end else begin
            age_limit <= ctrl_age_limit;
        end
    end

    // look up the queue head's row in its bank's slots, one cycle ahead of its turn
    assign next_bank = head_data[9:5];
    assign next_row = head_data[31:10];
    assign next_select = 32'd1 << next_bank;

    genvar k;
    genvar j;
    generate
        for (j = 0; j < ROW_SLOTS; j = j + 1) begin : g_slot
            wire [31:0]     valid_terms;
            wire [22*32-1:0] row_terms;
            wire [21:0]     slot_row;

            for (k = 0; k < 32; k = k + 1) begin : g_bank
                assign valid_terms[k] = next_select[k] & row_valid[k * ROW_SLOTS + j];
                assign row_terms[22*k +: 22] = {22{next_select[k]}} & rows[22 * (k * ROW_SLOTS + j) +: 22];
            end

            chan_or_reduce #(
                .WIDTH (22),
                .COUNT (32)
            ) u_row (
                .in  (row_terms),
                .out (slot_row)
            );

            assign next_valid[j] = |valid_terms;
            assign next_match[j] = next_valid[j] & (slot_row == next_row);

            // correct the lookup for this cycle's write and close
            assign written[j] = write & same_bank & (slot == j);
            assign load_valid[j] = ~flush & (close ? written[j] : (next_valid[j] | written[j]));
            assign load_match[j] = ~flush & (written[j] ? same_row : (~close & next_match[j]));
            assign keep_valid[j] = ~flush & ~close & slot_valid[j];
            assign keep_match[j] = ~flush & ~close & slot_match[j];
        end
    endgenerate

    assign same_bank = (next_bank == bank);
    assign same_row = (next_row == row);

    // hold the request being filed, with its lookup
    // End markers that arrive outside an abort are dropped here.
    assign held_pop = write | (enable & held_valid & held_end) | (sink & held_valid);
    assign pop = head_valid & (~held_valid | held_pop);
    assign taken = write;
    assign sink_end = sink & held_valid & held_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (pop) begin
            held_valid <= 1'b1;
        end else if (held_pop) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            held_end <= head_end;
            held_data <= head_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= {ROW_SLOTS{1'b0}};
            slot_match <= {ROW_SLOTS{1'b0}};
        end else if (pop) begin
            slot_valid <= load_valid;
            slot_match <= load_match;
        end else begin
            slot_valid <= keep_valid;
            slot_match <= keep_match;
        end
    end

    assign bank = held_data[9:5];
    assign row = held_data[31:10];
    assign column = held_data[4:0];
    assign element_mask = 4'b0001 << held_data[33:32];
    assign bank_select = 32'd1 << bank;

    always @(*) begin
        hit = 1'b0;
        hit_slot = 2'd0;
        has_free = 1'b0;
        free_slot = 2'd0;
        for (s = ROW_SLOTS - 1; s >= 0; s = s - 1) begin
            if (slot_match[s]) begin
                hit = 1'b1;
                hit_slot = s[1:0];
            end
            if (!slot_valid[s]) begin
                has_free = 1'b1;
                free_slot = s[1:0];
            end
        end
    end

    // apply the close rules
    // A closed batch waits in the scatter's prefix stage until its staging reads can start. The open
    // batch is not closed meanwhile, so a request that finds its bank's slots full waits too.
    assign request_ok = enable & held_valid & ~held_end;
    assign conflict = request_ok & ((~hit & ~has_free) | lead_conflict);
    assign full = (size == 5'd16);
    assign ring_full = used[7];
    assign age_reached = (age >= age_limit);
    assign close_wanted = full | conflict | age_reached | scatter_can_start;
    assign close = enable & scatter_free & (size != 5'd0) & close_wanted;

    // a request that closes the batch opens the next one in the same cycle
    assign write = request_ok & ~ring_full & (close | (~conflict & ~full));
    assign slot = close ? 2'd0 : (hit ? hit_slot : free_slot);

    assign close_start = batch_start;
    assign close_size = size;
    assign close_counts = counts;
    assign close_leads = {lead_valid, lead_bucket, lead_count, lead_mask};

    // track the ring and the open batch
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= 7'd0;
            used <= 8'd0;
            batch_start <= 7'd0;
            size <= 5'd0;
            age <= 5'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            used <= used + {7'd0, write} - {7'd0, staging_read};
            if (close) begin
                batch_start <= write_pointer;
                size <= {4'd0, write};
                age <= 5'd0;
            end else begin
                if (size == 5'd0) begin
                    batch_start <= write_pointer;
                end
                if (write) begin
                    size <= size + 5'd1;
                end
                if (size == 5'd0) begin
                    age <= 5'd0;
                end else if (age != 5'd31) begin
                    age <= age + 5'd1;
                end
            end
        end
    end

    // claim a row slot and count the bucket
    genvar b;
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : g_bucket
            localparam [31:0] SLOT = b % ROW_SLOTS;

            assign bucket_select[b] = bank_select[b / ROW_SLOTS] & ({30'd0, slot} == SLOT);

            always @(posedge clk) begin
                if (!rst_n || flush) begin
                    row_valid[b] <= 1'b0;
                    counts[5*b +: 5] <= 5'd0;
                end else if (close) begin
                    row_valid[b] <= write & bucket_select[b];
                    counts[5*b +: 5] <= {4'd0, write & bucket_select[b]};
                end else if (write && bucket_select[b]) begin
                    row_valid[b] <= 1'b1;
                    counts[5*b +: 5] <= counts[5*b +: 5] + 5'd1;
                end
            end

            always @(posedge clk) begin
                if (write && (close || !hit) && bucket_select[b]) begin
                    rows[22*b +: 22] <= row;
                end
            end

            // keep each bucket's first column while its first read can still grow
            assign first_new[b] = write & bucket_select[b] & (close | ~row_valid[b]);
            assign join_terms[b] = bank_select[b / ROW_SLOTS] & ({30'd0, hit_slot} == SLOT) & first_open[b]
                                 & (first_column[5*b +: 5] == column);

            always @(posedge clk) begin
                if (!rst_n || flush) begin
                    first_open[b] <= 1'b0;
                end else if (first_new[b]) begin
                    first_open[b] <= 1'b1;
                end else if (close || (write && bucket_select[b] && !(joining && !lead_limit))) begin
                    first_open[b] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (first_new[b]) begin
                    first_column[5*b +: 5] <= column;
                end
            end
        end
    endgenerate

    // record the first reads of more than one entry, their leading entries of one granule up to five
    // The drain issues a bucket's first read from its first entry alone, so the scatter writes the
    // record there. A bucket without a record has a first read of one entry. A request that needs a
    // record while the table is full closes the batch and opens the next, like a request whose row
    // finds no slot.
    assign joining = hit & (|join_terms);
    assign hit_bucket = {2'd0, bank} * SLOTS + {5'd0, hit_slot};

    genvar i;
    generate
        for (i = 0; i < LEADS; i = i + 1) begin : g_lead
            assign lead_hit[i] = lead_valid[i] & (lead_bucket[7*i +: 7] == hit_bucket);
            if (i == 0) begin : g_lowest
                assign lead_free[i] = ~lead_valid[i];
            end else begin : g_above
                assign lead_free[i] = ~lead_valid[i] & (&lead_valid[i-1:0]);
            end

            always @(posedge clk) begin
                if (!rst_n || flush || close) begin
                    lead_valid[i] <= 1'b0;
                end else if (write && lead_start && lead_free[i]) begin
                    lead_valid[i] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (write && !close && lead_start && lead_free[i]) begin
                    lead_bucket[7*i +: 7] <= hit_bucket;
                    lead_count[3*i +: 3] <= 3'd2;
                    lead_mask[4*i +: 4] <= element_mask;
                end else if (write && !close && lead_grow && lead_hit[i]) begin
                    lead_count[3*i +: 3] <= lead_count[3*i +: 3] + 3'd1;
                    lead_mask[4*i +: 4] <= lead_mask[4*i +: 4] | element_mask;
                end
            end
        end
    endgenerate

    always @(*) begin
        found_count = 3'd0;
        for (r = 0; r < LEADS; r = r + 1) begin
            found_count = found_count | ({3{lead_hit[r]}} & lead_count[3*r +: 3]);
        end
    end

    assign lead_found = |lead_hit;
    assign lead_limit = lead_found & (found_count == 3'd5);
    assign lead_grow = joining & lead_found & ~lead_limit;
    assign lead_start = joining & ~lead_found;
    assign lead_conflict = lead_start & (&lead_valid);

    // write the staging entry with its slot
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            staging_write <= 1'b0;
        end else begin
            staging_write <= write;
        end
    end

    // mark a bucket's first entry in bit 45, for the scatter to find its record
    always @(posedge clk) begin
        staging_address <= write_pointer;
        staging_data <= {18'd0, close | ~hit, slot, held_data};
    end

endmodule
