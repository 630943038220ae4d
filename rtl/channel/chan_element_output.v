// Element output with return credits
module chan_element_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_async_n,
    input  wire        enable,
    input  wire        ready,
    input  wire        fifo_empty,
    input  wire [72:0] fifo_element,
    output wire        fifo_read,
    input  wire        marker_request,
    output wire        marker_sent,
    input  wire        out_elem_credit,
    output wire        out_elem_valid,
    output wire        out_elem_abort,
    output wire [72:0] out_elem_data,
    output wire        status_ready
);

    reg        credit_in;
    reg  [3:0] credits;
    reg        valid;
    reg        abort;
    reg [72:0] data;
    reg        status;
    wire       send;

    // register the credit input
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
        end else begin
            credit_in <= out_elem_credit;
        end
    end

    // send with a credit
    // The abort marker waits for all eight credits, so it never passes an element.
    assign fifo_read = enable & ~fifo_empty & (credits != 4'd0);
    assign marker_sent = marker_request & ~enable & (credits == 4'd8);
    assign send = fifo_read | marker_sent;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd0;
            valid <= 1'b0;
            abort <= 1'b0;
            status <= 1'b0;
        end else begin
            credits <= credits + {3'd0, credit_in} - {3'd0, send};
            valid <= send;
            abort <= marker_sent;
            status <= ready;
        end
    end

    always @(posedge clk) begin
        if (fifo_read) begin
            data <= fifo_element;
        end else if (marker_sent) begin
            data <= 73'd0;
        end
    end

    // status_ready takes the same single register stage as the elements
    assign out_elem_valid = valid & rst_async_n;
    assign out_elem_abort = abort;
    assign out_elem_data = data;
    assign status_ready = status & rst_async_n;

endmodule
