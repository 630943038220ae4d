// Batch fill with row slots and bucket counts
module chan_fill #(
    parameter ROW_SLOTS = 2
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
    output wire [7*32*ROW_SLOTS-1:0] close_leads
);

    localparam BUCKETS = 32 * ROW_SLOTS;

    reg  [4:0]            age_limit;
    reg  [6:0]            write_pointer;
    reg  [7:0]            used;
    reg  [6:0]            batch_start;
    reg  [4:0]            size;
    reg  [4:0]            age;
    reg  [BUCKETS-1:0]    row_valid;
    reg  [22*BUCKETS-1:0] rows;
    reg  [5*BUCKETS-1:0]  counts;
    reg  [5*BUCKETS-1:0]  lead_column;
    reg  [3*BUCKETS-1:0]  lead_count;
    reg  [4*BUCKETS-1:0]  lead_mask;
    reg  [BUCKETS-1:0]    lead_open;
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
    wire [BUCKETS-1:0]    lead_first;
    wire [BUCKETS-1:0]    lead_join;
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
    assign conflict = request_ok & ~hit & ~has_free;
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
    assign close_leads = {lead_mask, lead_count};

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

            // record the bucket's first read, its leading entries of one granule up to five
            // The drain issues that read from the first entry alone.
            assign lead_first[b] = write & bucket_select[b] & (close | ~row_valid[b]);
            assign lead_join[b] = lead_open[b] & (lead_column[5*b +: 5] == column) & (lead_count[3*b +: 3] != 3'd5);

            always @(posedge clk) begin
                if (!rst_n || flush) begin
                    lead_open[b] <= 1'b0;
                end else if (lead_first[b]) begin
                    lead_open[b] <= 1'b1;
                end else if (close || (write && bucket_select[b] && !lead_join[b])) begin
                    lead_open[b] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (lead_first[b]) begin
                    lead_column[5*b +: 5] <= column;
                    lead_count[3*b +: 3] <= 3'd1;
                    lead_mask[4*b +: 4] <= element_mask;
                end else if (write && bucket_select[b] && lead_join[b]) begin
                    lead_count[3*b +: 3] <= lead_count[3*b +: 3] + 3'd1;
                    lead_mask[4*b +: 4] <= lead_mask[4*b +: 4] | element_mask;
                end
            end
        end
    endgenerate

    // write the staging entry with its slot
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            staging_write <= 1'b0;
        end else begin
            staging_write <= write;
        end
    end

    always @(posedge clk) begin
        staging_address <= write_pointer;
        staging_data <= {19'd0, slot, held_data};
    end

endmodule
