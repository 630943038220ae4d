// Return crossbar: queues per partition, one arbiter per reorder bank
module ge_return_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire [7:0]   elem_valid,
    input  wire [7:0]   elem_abort,
    input  wire [583:0] elem_data,
    input  wire [63:0]  elem_bank,

    output wire [7:0]   queue_credit,
    output wire [7:0]   abort_event,
    output wire [7:0]   abort_event_next,

    output reg  [7:0]   write_enable,
    output reg  [47:0]  write_row,
    output reg  [511:0] write_data
);

    reg          unit_rst_n;

    // Retime the core reset once in every unit, so that the reset net of the domain loads one register
    // per unit across the die. All units leave reset on the same edge, a cycle after the synchronizer.
    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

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
                .clk           (clk),
                .rst_n         (rst_n),
                .test_mode     (test_mode),
                .elem_valid    (elem_valid[q]),
                .elem_abort    (elem_abort[q]),
                .elem_data     (elem_data[73*q +: 73]),
                .elem_bank     (elem_bank[8*q +: 8]),
                .has_bank      (has_bank[8*q +: 8]),
                .bank_grant    (granted),
                .accept_first  (accept_first[8*q +: 8]),
                .accept_second (accept_second[8*q +: 8]),
                .pop_first     (pop_first[70*q +: 70]),
                .pop_second    (pop_second[70*q +: 70]),
                .credit        (queue_credit[q]),
                .abort_event   (abort_event[q]),
                .abort_event_next (abort_event_next[q])
            );
        end

        // each bank grants one of the asking queues every cycle, from a register beside the bank
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [7:0]  asking;
            wire [7:0]  taken_first;
            wire [7:0]  taken_second;
            wire        bank_write;
            wire [69:0] bank_word;
            wire        bank_clock;

            for (q = 0; q < 8; q = q + 1) begin : g_asking
                assign asking[q] = has_bank[8*q + b];
                assign taken_first[q] = accept_first[8*q + b];
                assign taken_second[q] = accept_second[8*q + b];
            end

            ge_bank_arbiter u_arbiter (
                .clk     (clk),
                .rst_n   (unit_rst_n),
                .request (asking),
                .grant   (bank_grant[8*b +: 8])
            );

            assign bank_write = (|taken_first) || (|taken_second);

            for (bit_index = 0; bit_index < 70; bit_index = bit_index + 1) begin : g_bit
                wire [7:0] column;
                wire [7:0] column_second;
                for (q = 0; q < 8; q = q + 1) begin : g_column
                    assign column[q] = pop_first[70*q + bit_index];
                    assign column_second[q] = pop_second[70*q + bit_index];
                end
                assign bank_word[bit_index] = |(taken_first & column) | |(taken_second & column_second);
            end

            // register the bank's write beside the reorder buffer
            clock_gate u_write_gate (
                .clk         (clk),
                .enable      (bank_write),
                .test_enable (test_mode),
                .gated_clk   (bank_clock)
            );

            always @(posedge bank_clock) begin
                write_row[6*b +: 6] <= bank_word[69:64];
                write_data[64*b +: 64] <= bank_word[63:0];
            end

            always @(posedge clk) begin
                if (!unit_rst_n) begin
                    write_enable[b] <= 1'b0;
                end else begin
                    write_enable[b] <= bank_write;
                end
            end
        end
    endgenerate

endmodule
