// Bucket drain and request issue
module chan_drain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        clear,
    input  wire        next_valid,
    input  wire [6:0]  next_address,
    output wire        next_taken,
    output wire        reading,
    output wire [2:0]  reading_part,
    output wire        store_read,
    output wire [6:0]  store_address,
    input  wire [63:0] store_data,
    input  wire        slot_free,
    input  wire        pending_full,
    input  wire        credit_return,
    input  wire        hold,
    input  wire        abandon,
    output wire        issue,
    output wire [47:0] request,
    output wire [57:0] pending_entry,
    output wire        idle
);

    reg  [6:0]  read_address;
    reg         data_valid;
    reg         entry_first;
    wire        entry_last;
    reg         run_valid;
    reg         run_first;
    reg         run_closing;
    reg  [31:0] run_granule;
    reg  [3:0]  run_mask;
    reg  [8:0]  run_tag;
    reg  [2:0]  run_count;
    reg  [54:0] run_pairs;
    reg  [5:0]  credits;
    wire [31:0] entry_granule;
    wire [1:0]  entry_element;
    wire [8:0]  entry_seq;
    wire [3:0]  entry_mask;
    wire        run_open;
    wire        credit_ok;
    wire        issue_ok;
    wire        merge_ok;
    wire        granule_same;
    wire        merge;
    wire        start_run;
    wire        fast;
    wire        fast_issue;
    wire        fast_credit_ok;
    wire [2:0]  fast_count;
    wire [2:0]  fast_position;
    wire [54:0] fast_pairs;
    wire [2:0]  issue_count;
    wire        consume;
    wire        output_free;
    wire        continuing;
    wire [46:0] request_body;
    wire [46:0] run_body;
    wire [46:0] fast_body;

    assign entry_granule = store_data[31:0];
    assign entry_element = store_data[33:32];
    assign entry_seq = store_data[42:34];
    assign entry_mask = 4'b0001 << entry_element;
    assign entry_last = store_data[45];

    // precompute everything that does not depend on the read data
    assign run_open = run_valid & ~run_closing;
    assign credit_ok = ~run | (credits >= {3'd0, run_count});
    assign issue_ok = run_valid & slot_free & credit_ok & ~pending_full & ~hold;
    assign merge_ok = run_open & (run_count != 3'd5);

    // close the loop from the read data to the next read enable
    assign granule_same = (entry_granule == run_granule);
    assign merge = data_valid & merge_ok & granule_same;
    assign consume = data_valid & (~run_valid | issue_ok | (merge_ok & granule_same));

    // issue a run that ends with this entry straight from the read data
    // This saves the run register on the bank turn-around, and most buckets are a single read.
    assign fast = data_valid & entry_last & (~run_valid | (merge_ok & granule_same));
    assign fast_position = run_valid ? run_count : 3'd0;
    assign fast_count = fast_position + 3'd1;
    assign fast_credit_ok = ~run | (credits >= {3'd0, fast_count});
    assign fast_issue = fast & slot_free & fast_credit_ok & ~pending_full & ~hold;

    assign issue = (issue_ok & (run_closing | (data_valid & ~merge))) | fast_issue;
    assign start_run = consume & ~merge & ~fast_issue;
    assign output_free = ~data_valid | consume | abandon;

    // the bucket goes on until the entry marked last in bit 45
    // A dropped armed bucket reads no further, and the next bucket is read in the same cycle.
    assign reading = data_valid & ~entry_last;
    assign reading_part = read_address[6:4];
    assign continuing = reading & ~abandon;
    assign store_read = output_free & (continuing | next_valid);
    assign store_address = continuing ? {read_address[6:4], read_address[3:0] + 4'd1} : next_address;
    assign next_taken = output_free & ~continuing & next_valid;

    // step through the bucket, then start the next one without a gap
    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= store_read | (data_valid & ~consume & ~abandon);
        end
    end

    // The next address stays in the part, because an entry in a part's top slot is always a bucket's last.
    // The register keeps the address just read, so the increment stays off the path from the choice.
    always @(posedge clk) begin
        if (store_read) begin
            read_address <= store_address;
            entry_first <= ~continuing;
        end
    end

    // gather the run of entries in one granule
    always @(posedge clk) begin
        if (!rst_n || abandon || fast_issue) begin
            run_valid <= 1'b0;
        end else if (start_run) begin
            run_valid <= 1'b1;
        end else if (issue) begin
            run_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_run) begin
            run_first <= entry_first;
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
                    run_pairs[11*slot +: 11] <= (slot == 0) ? {entry_seq, entry_element} : 11'd0;
                end else if (merge && !fast_issue && run_count == slot) begin
                    run_pairs[11*slot +: 11] <= {entry_seq, entry_element};
                end
            end

            assign fast_pairs[11*slot +: 11] = (fast_position == slot) ? {entry_seq, entry_element} :
                                               run_valid ? run_pairs[11*slot +: 11] : 11'd0;
        end
    endgenerate

    // form the request with even parity

    assign run_body = {run_closing, run_first, run_mask, run_tag, run_granule};
    assign fast_body = {1'b1, run_valid ? run_first : entry_first, (run_valid ? run_mask : 4'd0) | entry_mask, run_valid ? run_tag : entry_seq, entry_granule};
    assign request_body = fast ? fast_body : run_body;
    assign request = {^request_body, request_body};
    assign issue_count = fast ? fast_count : run_count;
    assign pending_entry = fast ? {fast_count, fast_pairs} : {run_count, run_pairs};

    // count element-buffer credits
    // Reads issued while the core side is stopped are discarded, so they take no credit.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            credits <= 6'd32;
        end else begin
            credits <= credits - ((issue && run) ? {3'd0, issue_count} : 6'd0) + {5'd0, credit_return};
        end
    end

    assign idle = ~data_valid & ~run_valid;

endmodule
