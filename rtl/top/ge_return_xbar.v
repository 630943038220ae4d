// Return crossbar: queues per partition, one arbiter per reorder bank
module ge_return_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire [7:0]   elem_valid,
    input  wire [7:0]   elem_abort,
    input  wire [583:0] elem_data,

    output wire [7:0]   queue_credit,
    output wire [7:0]   abort_event,

    output wire [7:0]   write_enable,
    output wire [47:0]  write_row,
    output wire [511:0] write_data
);

    wire [63:0]  has_bank;
    wire [63:0]  bank_grant;
    wire [63:0]  accept_first;
    wire [63:0]  accept_second;
    wire [559:0] pop_first;
    wire [559:0] pop_second;

    genvar q;
    genvar b;
    genvar bit_index;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_queue
            wire [7:0] granted;

            for (b = 0; b < 8; b = b + 1) begin : g_granted
                assign granted[b] = bank_grant[8*b + q];
            end

            ge_return_queue u_queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .elem_valid  (elem_valid[q]),
                .elem_abort  (elem_abort[q]),
                .elem_data   (elem_data[73*q +: 73]),
                .has_bank    (has_bank[8*q +: 8]),
                .bank_grant  (granted),
                .accept_first  (accept_first[8*q +: 8]),
                .accept_second (accept_second[8*q +: 8]),
                .pop_first     (pop_first[70*q +: 70]),
                .pop_second    (pop_second[70*q +: 70]),
                .credit      (queue_credit[q]),
                .abort_event (abort_event[q])
            );
        end

        // each bank grants one queue; the pointer moves only when the queue takes it
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [7:0] asking;
            wire [7:0] taken;
            wire [7:0] taken_first;
            wire [7:0] taken_second;

            for (q = 0; q < 8; q = q + 1) begin : g_asking
                assign asking[q] = has_bank[8*q + b];
                assign taken_first[q] = accept_first[8*q + b];
                assign taken_second[q] = accept_second[8*q + b];
                assign taken[q] = taken_first[q] | taken_second[q];
            end

            ge_rr_arbiter u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (asking),
                .advance (write_enable[b]),
                .grant   (bank_grant[8*b +: 8])
            );

            assign write_enable[b] = |taken;

            for (bit_index = 0; bit_index < 70; bit_index = bit_index + 1) begin : g_bit
                wire [7:0] column;
                wire [7:0] column_second;
                wire       bit_value;
                for (q = 0; q < 8; q = q + 1) begin : g_column
                    assign column[q] = pop_first[70*q + bit_index];
                    assign column_second[q] = pop_second[70*q + bit_index];
                end
                assign bit_value = |(taken_first & column) | |(taken_second & column_second);
                if (bit_index < 64) begin : g_data_out
                    assign write_data[64*b + bit_index] = bit_value;
                end else begin : g_row_out
                    assign write_row[6*b + bit_index - 64] = bit_value;
                end
            end
        end
    endgenerate

endmodule
