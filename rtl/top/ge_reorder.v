// Reorder buffer and element stream
module ge_reorder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_port_n,
    input  wire         test_mode,

    input  wire [7:0]   write_enable,
    input  wire [47:0]  write_row,
    input  wire [511:0] write_data,

    input  wire         lane_valid,
    input  wire [7:0]   lane_refused,
    input  wire [47:0]  refused_row,

    input  wire [5:0]   scan_row_next,
    output reg          scan_live,
    input  wire [7:0]   scan_set,
    input  wire [5:0]   scan_set_row,

    output wire         elem_valid,
    input  wire         elem_ready,
    output wire [511:0] elem_data,
    output wire [7:0]   elem_error,
    output wire         row_free,
    output wire         beats_held
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg  [511:0] valid;
    reg  [511:0] error;
    reg  [63:0]  head_onehot;
    reg  [5:0]   scan_row;
    reg  [7:0]   scan_mark;
    reg  [5:0]   scan_mark_row;
    reg  [7:0]   lane_mark;
    reg  [47:0]  lane_mark_row;
    reg          row_release;
    reg  [5:0]   head_row;
    reg  [6:0]   live_count;
    reg  [1:0]   out_count;

    reg          read_valid;
    reg  [7:0]   read_error;
    reg          out_valid;
    reg  [511:0] out_data;
    reg  [7:0]   out_error;
    reg          skid_valid;
    reg  [511:0] skid_data;
    reg  [7:0]   skid_error;

    wire [63:0]  row_full;
    wire [511:0] filled;
    reg          head_full;
    wire [63:0]  head_onehot_next;
    wire         full_at_head;
    wire         full_after_head;
    wire         issue;
    wire [7:0]   head_error;
    wire [511:0] read_data;
    wire [511:0] read_masked;
    wire [5:0]   scan_offset;
    wire [5:0]   scan_set_offset;
    wire         scan_set_live;
    wire         out_free;
    wire         read_move;
    wire [511:0] lane_decode;
    wire [63:0]  scan_decode;
    wire         out_load;
    wire         skid_load;
    wire         out_clock;
    wire         skid_clock;
    wire         beat_leave;
    wire         head_full_next;
    wire         room_kept;

    genvar b;
    genvar r;

    // copy the scan row of the abort unit, so that the scan window is decided from local registers
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            scan_row <= 6'd0;
        end else begin
            scan_row <= scan_row_next;
        end
    end

    // Take the scan marks into a register here, three cycles after the read, so that they cross from
    // the abort unit in a cycle of their own. The row check and the empty-entry check are made on arrival.
    always @(posedge clk) begin
        scan_mark <= scan_set;
        scan_mark_row <= scan_set_row;
    end

    // rows completed as errors by the abort scan
    assign scan_decode = scan_set_live ? (64'd1 << scan_mark_row) : 64'd0;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [63:0] bank_error;

            // A request steered to an aborted partition completes as an error. Its mark arrives two
            // cycles after the lane, from a register beside the lanes and then a row copy of the bank's
            // own. The entry cannot be written or popped meanwhile, because no request was sent for it
            // and its row is not full without it.
            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    lane_mark[b] <= 1'b0;
                end else begin
                    lane_mark[b] <= lane_refused[b];
                end
            end

            always @(posedge clk) begin
                if (lane_refused[b]) begin
                    lane_mark_row[6*b +: 6] <= refused_row[6*b +: 6];
                end
            end

            assign lane_decode[64*b +: 64] = lane_mark[b] ? (64'd1 << lane_mark_row[6*b +: 6]) : 64'd0;

            // bank b holds the sequence numbers with seq[2:0] = b
            sram_64x64 u_sram (
                .wr_clk  (clk),
                .wr_en   (write_enable[b]),
                .wr_addr (write_row[6*b +: 6]),
                .wr_data (write_data[64*b +: 64]),
                .rd_clk  (clk),
                .rd_en   (issue),
                .rd_addr (head_row),
                .rd_data (read_data[64*b +: 64])
            );

            // decode the row written from the return crossbar
            wire [63:0] write_decode;

            assign write_decode = write_enable[b] ? (64'd1 << write_row[6*b +: 6]) : 64'd0;
            assign filled[64*b +: 64] = valid[64*b +: 64] | write_decode;

            for (r = 0; r < 64; r = r + 1) begin : g_entry
                wire set_data;
                wire set_error;

                assign bank_error[r] = error[64*b + r];
                assign set_data = write_decode[r];
                assign set_error = lane_decode[64*b + r] || (scan_mark[b] && scan_decode[r] && !valid[64*b + r]);

                // the error bit is meaningful only while the entry is valid
                always @(posedge clk) begin
                    if (!unit_rst_n || (issue && head_onehot[r])) begin
                        valid[64*b + r] <= 1'b0;
                    end else if (set_data || set_error) begin
                        valid[64*b + r] <= 1'b1;
                    end
                    error[64*b + r] <= !set_data && (set_error || error[64*b + r]);
                end
            end

            assign head_error[b] = |(bank_error & head_onehot);
            assign read_masked[64*b +: 64] = read_data[64*b +: 64] & {64{!read_error[b]}};
        end

        for (r = 0; r < 64; r = r + 1) begin : g_row
            assign row_full[r] = filled[r] && filled[64 + r] && filled[128 + r] && filled[192 + r] && filled[256 + r] && filled[320 + r] && filled[384 + r] && filled[448 + r];
        end
    endgenerate

    // Register whether the head row is full, from the row that will be the head, so that the head
    // check loop runs from one register. The check counts this cycle's writes from the crossbar's
    // registers, so a row completed by a write is read in the next cycle. Error marks are seen a cycle late.
    assign head_onehot_next = {head_onehot[62:0], head_onehot[63]};
    assign full_at_head = |(row_full & head_onehot);
    assign full_after_head = |(row_full & head_onehot_next);
    assign head_full_next = issue ? full_after_head : full_at_head;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            head_full <= 1'b0;
        end else begin
            head_full <= head_full_next;
        end
    end

    // head check: pop the head row once all eight banks hold it and the output has room
    assign issue = head_full && (out_count != 2'd3);

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            head_onehot <= 64'd1;
            head_row <= 6'd0;
        end else if (issue) begin
            head_onehot <= {head_onehot[62:0], head_onehot[63]};
            head_row <= head_row + 6'd1;
        end
    end

    // rows whose channels are in the table and that are not yet popped
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            live_count <= 7'd0;
        end else begin
            live_count <= live_count + {6'd0, lane_valid} - {6'd0, issue};
        end
    end

    assign scan_offset = scan_row - head_row;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            scan_live <= 1'b0;
        end else begin
            scan_live <= ({1'b0, scan_offset} < live_count);
        end
    end

    // a scan mark is applied only to a row still held and an entry still empty
    assign scan_set_offset = scan_mark_row - head_row;
    assign scan_set_live = ({1'b0, scan_set_offset} < live_count);

    // free the window at the head read
    // The row is copied into the read, output and skid registers, so a new beat may reuse it at once.
    // The ingress takes the read from a register that predicts it from the next head and output count,
    // so that it equals issue in every cycle and the long net to the ingress starts at a flop.
    assign room_kept = !((out_count == 2'd3) || ((out_count == 2'd2) && issue));

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            row_release <= 1'b0;
        end else begin
            row_release <= head_full_next && (room_kept || beat_leave);
        end
    end

    assign row_free = row_release;
    assign beats_held = (out_count != 2'd0);

    // count beats read and not yet taken, up to three
    // Count a beat as taken from out_valid, not from elem_valid, which the raw reset gates, so that the
    // raw reset reaches no register. The two differ only between the reset's assertion and the
    // synchronized reset, which clears the output and skid registers' valid bits.
    assign beat_leave = out_valid && elem_ready;
    assign out_free = !out_valid || beat_leave;
    assign read_move = read_valid && (out_free || !skid_valid);

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            out_count <= 2'd0;
            read_valid <= 1'b0;
        end else begin
            out_count <= out_count + {1'b0, issue} - {1'b0, beat_leave};
            read_valid <= issue || (read_valid && !read_move);
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_error <= head_error;
        end
    end

    // output register fed from the skid register first, then from the memory
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid || read_valid;
            skid_valid <= skid_valid && read_valid;
        end else begin
            skid_valid <= skid_valid || read_valid;
        end
    end

    assign out_load = out_free && (skid_valid || read_valid);
    assign skid_load = read_valid && ((out_free && skid_valid) || (!out_free && !skid_valid));

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clock)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clock)
    );

    always @(posedge out_clock) begin
        out_data <= skid_valid ? skid_data : read_masked;
        out_error <= skid_valid ? skid_error : read_error;
    end

    always @(posedge skid_clock) begin
        skid_data <= read_masked;
        skid_error <= read_error;
    end

    assign elem_valid = out_valid && rst_port_n;
    assign elem_data = out_data;
    assign elem_error = out_error;

endmodule
