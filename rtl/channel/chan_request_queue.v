// Request queue with credit return
module chan_request_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_async_n,
    input  wire        in_req_valid,
    input  wire        in_req_end,
    input  wire [42:0] in_req_data,
    output wire        in_req_credit,
    output reg         head_valid,
    output reg         head_end,
    output reg  [42:0] head_data,
    input  wire        pop
);

    reg         entry_valid;
    reg         entry_end;
    reg  [42:0] entry_data;
    reg  [43:0] slots [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    reg  [3:0]  start_delay;
    reg         start_done;
    reg  [4:0]  credits_owed;
    reg         credit;
    wire        slot_used;
    wire        head_load;
    wire        start_load;
    wire        credit_send;

    // register the north inputs
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= in_req_valid;
        end
    end

    always @(posedge clk) begin
        entry_end <= in_req_end;
        entry_data <= in_req_data;
    end

    // store the entry
    // No full check is needed, because the sender holds at most 16 credits.
    always @(posedge clk) begin
        if (entry_valid) begin
            slots[write_pointer] <= {entry_end, entry_data};
        end
    end

    // move the oldest entry into the head register, straight from the input when no slot is used
    // The head is a register, so the fill's pop decision starts from flops.
    assign slot_used = (count != 5'd0);
    assign head_load = (slot_used | entry_valid) & (~head_valid | pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (entry_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (head_load) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + {4'd0, entry_valid} - {4'd0, head_load};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (pop) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            {head_end, head_data} <= slot_used ? slots[read_pointer] : {entry_end, entry_data};
        end
    end

    // wait 8 cycles after reset, then grant one credit a cycle for every freed slot
    assign start_load = ~start_done & (start_delay == 4'd7);
    assign credit_send = (credits_owed != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            start_delay <= 4'd0;
            start_done <= 1'b0;
        end else if (!start_done) begin
            start_delay <= start_delay + 4'd1;
            start_done <= start_load;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 5'd0;
            credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + (start_load ? 5'd16 : 5'd0) + {4'd0, head_load} - {4'd0, credit_send};
            credit <= credit_send;
        end
    end

    assign in_req_credit = credit & rst_async_n;

endmodule
