// Bucket drain and request issue
module chan_drain #(
    parameter HELD_DEPTH = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        clear,
    input  wire        next_valid,
    input  wire        next_fresh,
    input  wire [6:0]  next_address,
    input  wire        fresh_waiting,
    output wire        next_taken,
    output wire [7:0]  parts_held,
    output wire        store_read,
    output wire [6:0]  store_address,
    input  wire [63:0] store_data,
    input  wire        slot_free,
    input  wire        pending_full,
    input  wire        credit_return,
    output wire        issue,
    output wire [47:0] request,
    output wire        push,
    output wire [57:0] pending_entry,
    output wire        idle
);

    reg  [6:0]  read_address;
    reg         data_valid;
    reg         entry_first;
    reg         data_fresh;
    wire        entry_last;
    reg         run_valid;
    reg         run_closing;
    reg  [6:0]  run_address;
    reg  [31:0] run_granule;
    reg  [3:0]  run_mask;
    reg  [8:0]  run_tag;
    reg  [2:0]  run_count;
    reg  [54:0] run_pairs;
    reg         gather_valid;
    reg  [2:0]  gather_length;
    reg  [2:0]  gather_count;
    reg  [54:0] gather_pairs;
    reg  [HELD_DEPTH-1:0] held_valid;
    reg  [7*HELD_DEPTH-1:0] held_address;
    reg  [HELD_DEPTH-1:0] held_first;
    reg  [5:0]  credits;
    wire [31:0] entry_granule;
    wire [1:0]  entry_element;
    wire [8:0]  entry_seq;
    wire [3:0]  entry_mask;
    wire [10:0] entry_pair;
    wire [2:0]  lead_length;
    wire [3:0]  lead_mask;
    wire        lead_whole;
    wire        reading;
    reg         last_wait;
    wire        lead_held;
    wire        opened;
    wire        normal;
    wire        run_open;
    wire        fresh_offer;
    wire        preempt;
    wire        switch;
    wire        suspend;
    wire        start_next;
    wire        pick_held;
    wire        take;
    wire        resume;
    wire        output_free;
    wire        lead_ready;
    wire [7:0]  credits_cover;
    wire        lead_base;
    wire        lead_go;
    wire        lead_alone;
    wire        lead_issue;
    wire        lead_gather;
    wire        short;
    wire        open_only;
    wire        issue_read;
    wire        gather_take;
    wire        gather_done;
    wire [54:0] gather_entry;
    wire        credit_ok;
    wire        issue_ok;
    wire        run_issue;
    wire        merge_ok;
    wire        granule_same;
    wire        mergeable;
    wire        merge;
    wire        start_run;
    wire        consume;
    wire        fast;
    wire        fast_issue;
    wire        fast_credit_ok;
    wire [2:0]  fast_count;
    wire [2:0]  fast_position;
    wire [54:0] fast_pairs;
    wire [2:0]  issue_count;
    wire [46:0] request_body;
    wire [46:0] lead_body;
    wire [46:0] run_body;
    wire [46:0] fast_body;
    wire [46:0] open_body;
    wire [7:0]  data_part;
    reg  [7:0]  held_parts;
    integer     d;

    assign entry_granule = store_data[31:0];
    assign entry_element = store_data[33:32];
    assign entry_seq = store_data[42:34];
    assign entry_mask = 4'b0001 << entry_element;
    assign entry_pair = {entry_seq, entry_element};
    assign entry_last = store_data[45];

    // take the first read as the fill recorded it, on a bucket's first entry only
    assign lead_length = store_data[48:46];
    assign lead_mask = store_data[52:49];
    assign lead_whole = store_data[53];

    // choose the next read
    // A fresh bank's bucket preempts the bucket being read, which is held at its oldest entry not yet
    // issued. The address sees the read data only through the last mark and a first read's length.
    // A first read that is not fresh and cannot leave for credits, a pending entry or the port gives
    // way even when it is the bucket's last entry, and so does a bucket's last entry that has waited a
    // cycle in the read register; registers tell both early, off the path from the read data.
    // An entry whose open-only request leaves in this cycle, or left in the cycle before while the run
    // ahead of it cannot issue, is consumed by nothing then, so it gives way as well, even as the bucket's
    // last entry. Otherwise the next fresh bucket waits a cycle for last_wait.
    assign reading = data_valid & ~entry_last;
    assign lead_held = data_valid & entry_first & ~data_fresh & (short | ~slot_free);
    assign opened = data_valid & data_fresh & (entry_first ? (short & slot_free) : ~issue_ok & run_valid);
    assign fresh_offer = next_valid & next_fresh & (reading | last_wait | lead_held | opened) &
                         ~held_valid[HELD_DEPTH-1];
    // A fresh first read gives way whenever the port has a slot, since it then leaves either whole or as an
    // open-only request; this reads registers alone.
    assign suspend = fresh_offer & (entry_first ? (~data_fresh | slot_free) : (~gather_valid | gather_done));
    assign switch = suspend & ((entry_first & lead_alone & ~lead_held & ~last_wait) | gather_done);
    assign preempt = suspend & ~switch;
    assign output_free = ~data_valid | consume;
    assign start_next = output_free & ~reading;
    assign pick_held = held_valid[0] & ~(next_valid & next_fresh);
    assign take = suspend | (start_next & next_valid & ~pick_held);
    assign resume = start_next & pick_held;
    assign store_read = take | resume | (output_free & reading);
    assign store_address = (reading & ~suspend) ? {read_address[6:4], read_address[3:0] + 4'd1} :
                           pick_held ? held_address[6:0] : next_address;
    assign next_taken = take;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= store_read | (data_valid & ~consume);
        end
    end

    // a bucket's last entry, not a fresh first read, that stays in the read register
    always @(posedge clk) begin
        if (!rst_n) begin
            last_wait <= 1'b0;
        end else begin
            last_wait <= data_valid & entry_last & ~(entry_first & data_fresh) & ~consume & ~store_read;
        end
    end

    // The next address stays in the part, because an entry in a part's top slot is always a bucket's last.
    // A first entry whose open-only request has left is read on as any other entry.
    always @(posedge clk) begin
        if (store_read) begin
            read_address <= store_address;
            entry_first <= take | (resume & held_first[0]);
            data_fresh <= take & next_fresh;
        end else if (open_only) begin
            entry_first <= 1'b0;
        end
    end

    // hold the preempted buckets, newest on top
    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= {HELD_DEPTH{1'b0}};
        end else if (suspend) begin
            held_valid <= {held_valid[HELD_DEPTH-2:0], 1'b1};
        end else if (resume) begin
            held_valid <= {1'b0, held_valid[HELD_DEPTH-1:1]};
        end
    end

    always @(posedge clk) begin
        if (suspend) begin
            held_address <= {held_address[7*HELD_DEPTH-8:0], switch ? {read_address[6:4], read_address[3:0] + 4'd1} :
                                                        run_open ? run_address : read_address};
            held_first <= {held_first[HELD_DEPTH-2:0], preempt & ~run_open & entry_first & ~open_only};
        end else if (resume) begin
            held_address <= {7'd0, held_address[7*HELD_DEPTH-1:7]};
            held_first <= {1'b0, held_first[HELD_DEPTH-1:1]};
        end
    end

    // issue a bucket's first read straight from its first entry
    // A fresh bucket goes ahead of the last run of the bucket before it, and so does any first read
    // while a fresh bucket waits in the pairs, to free the read register for it. The registered pairs
    // tell this early, off the path from the offer.
    assign lead_ready = data_valid & entry_first & (data_fresh | ~run_valid | fresh_waiting);
    assign lead_base = lead_ready & slot_free & ~pending_full;
    assign lead_go = lead_base & credits_cover[lead_length] & ~(data_fresh & (short | (lead_length != 3'd1)));
    assign lead_alone = lead_base & credits_cover[1] & (lead_length == 3'd1) & ~(data_fresh & short);
    assign lead_issue = lead_go & ~preempt;

    // open a fresh bucket's row with a request of no elements while credits or pending entries are short,
    // or when its first read has several entries
    // It needs neither credits nor a pending entry, so the row opens within the flag's bound, and the
    // bucket's reads follow without open_row, as a preempted bucket's do. A fresh first read is then never
    // gathered, which would hold other fresh banks back. The shortage is read from registers alone.
    assign short = pending_full | ~credits_cover[5];
    assign open_only = data_valid & entry_first & data_fresh & (short | (lead_length != 3'd1)) & slot_free;
    assign lead_gather = lead_issue & (lead_length != 3'd1);

    // gather the other entries of a first read for its pending entry
    assign normal = data_valid & ~entry_first;
    assign gather_take = normal & gather_valid;
    assign gather_done = gather_take & (gather_count + 3'd1 == gather_length);

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_valid <= 1'b0;
        end else if (lead_gather) begin
            gather_valid <= 1'b1;
        end else if (gather_done) begin
            gather_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (lead_gather) begin
            gather_length <= lead_length;
            gather_count <= 3'd1;
        end else if (gather_take) begin
            gather_count <= gather_count + 3'd1;
        end
    end

    // precompute everything that does not depend on the read data
    assign credits_cover = {2'b00, {5{~run}} | {credits >= 6'd5, credits >= 6'd4, credits >= 6'd3, credits >= 6'd2,
                                                credits >= 6'd1}, 1'b1};
    assign run_open = run_valid & ~run_closing;
    assign credit_ok = ~run | (credits >= {3'd0, run_count});
    assign issue_ok = run_valid & slot_free & credit_ok & ~pending_full & ~gather_valid & ~lead_ready;
    assign merge_ok = run_open & (run_count != 3'd5);

    // close the loop from the read data to the next read enable
    assign granule_same = (entry_granule == run_granule);
    assign mergeable = merge_ok & granule_same;
    assign merge = normal & ~gather_valid & mergeable;
    assign consume = lead_issue | gather_take | (normal & ~gather_valid & ~preempt & (~run_valid | issue_ok | mergeable));

    // issue a run that ends with this entry straight from the read data
    assign fast = normal & ~gather_valid & entry_last & (~run_valid | mergeable);
    assign fast_position = run_valid ? run_count : 3'd0;
    assign fast_count = fast_position + 3'd1;
    assign fast_credit_ok = ~run | (credits >= {3'd0, fast_count});
    assign fast_issue = fast & slot_free & fast_credit_ok & ~pending_full;

    assign run_issue = issue_ok & (run_closing | (normal & ~merge & ~preempt));
    assign issue_read = lead_issue | run_issue | fast_issue;
    assign issue = issue_read | open_only;
    assign start_run = normal & ~gather_valid & consume & ~merge & ~fast_issue;

    // gather the run of entries in one granule
    // A preempted bucket drops its open run, which it reads again when it resumes.
    always @(posedge clk) begin
        if (!rst_n || fast_issue || (preempt && run_open)) begin
            run_valid <= 1'b0;
        end else if (start_run) begin
            run_valid <= 1'b1;
        end else if (run_issue) begin
            run_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_run) begin
            run_address <= read_address;
            run_closing <= entry_last;
            run_granule <= entry_granule;
            run_mask <= entry_mask;
            run_tag <= entry_seq;
            run_count <= 3'd1;
        end else if (merge && !fast_issue) begin
            run_closing <= entry_last;
            run_mask <= run_mask | entry_mask;
            run_count <= run_count + 3'd1;
        end
    end

    // Write each pair slot by a constant index. Yosys with read_slang drops a part-select write with a variable base.
    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_pair
            always @(posedge clk) begin
                if (start_run) begin
                    run_pairs[11*slot +: 11] <= (slot == 0) ? entry_pair : 11'd0;
                end else if (merge && !fast_issue && run_count == slot) begin
                    run_pairs[11*slot +: 11] <= entry_pair;
                end
            end

            always @(posedge clk) begin
                if (lead_gather) begin
                    gather_pairs[11*slot +: 11] <= (slot == 0) ? entry_pair : 11'd0;
                end else if (gather_take && gather_count == slot) begin
                    gather_pairs[11*slot +: 11] <= entry_pair;
                end
            end

            assign fast_pairs[11*slot +: 11] = (fast_position == slot) ? entry_pair :
                                               run_valid ? run_pairs[11*slot +: 11] : 11'd0;
            assign gather_entry[11*slot +: 11] = (gather_count == slot) ? entry_pair : gather_pairs[11*slot +: 11];
        end
    endgenerate

    // form the request with even parity
    assign lead_body = {lead_whole, 1'b1, lead_mask, entry_seq, entry_granule};
    assign run_body = {run_closing, 1'b0, run_mask, run_tag, run_granule};
    assign fast_body = {2'b10, (run_valid ? run_mask : 4'd0) | entry_mask, run_valid ? run_tag : entry_seq, entry_granule};
    assign open_body = {2'b01, 4'd0, entry_seq, entry_granule};
    assign request_body = open_only ? open_body : lead_ready ? lead_body : fast ? fast_body : run_body;
    assign request = {^request_body, request_body};
    assign issue_count = lead_ready ? lead_length : fast ? fast_count : run_count;

    // push the pending entry with its request, or a first read's once its entries are gathered
    assign push = (issue_read & ~lead_gather) | gather_done;
    assign pending_entry = gather_done ? {gather_length, gather_entry} :
                           lead_ready ? {3'd1, 44'd0, entry_pair} :
                           fast ? {fast_count, fast_pairs} : {run_count, run_pairs};

    // count element-buffer credits
    // Reads issued while the core side is stopped are discarded, so they take no credit.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            credits <= 6'd32;
        end else begin
            credits <= credits - ((issue_read && run) ? {3'd0, issue_count} : 6'd0) + {5'd0, credit_return};
        end
    end

    // keep every part with an entry still to read
    // A bucket's last entry in the read register may still give way to a fresh bucket and be read again,
    // so its part is kept until the entry leaves the register.
    assign data_part = 8'd1 << read_address[6:4];

    always @(*) begin
        held_parts = 8'd0;
        for (d = 0; d < HELD_DEPTH; d = d + 1) begin
            held_parts = held_parts | ({8{held_valid[d]}} & (8'd1 << held_address[7*d + 4 +: 3]));
        end
    end

    assign parts_held = ({8{data_valid}} & data_part) | held_parts;

    assign idle = ~data_valid & ~run_valid & ~gather_valid & ~held_valid[0];

endmodule
