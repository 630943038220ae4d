// Channel port registers
module chan_channel_ports (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_async_n,
    output wire         ch_req_valid,
    input  wire         ch_req_ready,
    output wire [47:0]  ch_req_data,
    input  wire [31:0]  ch_bank_ready,
    input  wire         ch_rd_valid,
    input  wire [255:0] ch_rd_data,
    input  wire         issue,
    input  wire [47:0]  request,
    output wire         slot_free,
    output reg          close_accept,
    output reg  [4:0]   close_bank,
    output reg  [31:0]  bank_ready,
    output reg          read_valid,
    output reg  [255:0] read_data,
    output wire         idle
);

    reg         port_valid;
    reg  [47:0] port_data;
    reg         spare_valid;
    reg  [47:0] spare_data;
    wire        port_free;

    // capture the inputs
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ready <= 32'd0;
            read_valid <= 1'b0;
        end else begin
            bank_ready <= ch_bank_ready;
            read_valid <= ch_rd_valid;
        end
    end

    always @(posedge clk) begin
        read_data <= ch_rd_data;
    end

    // request register with one spare entry
    // The spare keeps ch_req_ready out of the drain loop, at the cost of one more register.
    assign port_free = ~port_valid | ch_req_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= spare_valid | issue;
            spare_valid <= spare_valid & issue;
        end else begin
            spare_valid <= spare_valid | issue;
        end
    end

    always @(posedge clk) begin
        if (port_free) begin
            if (spare_valid) begin
                port_data <= spare_data;
            end else if (issue) begin
                port_data <= request;
            end
        end
        if (issue && (spare_valid || !port_free)) begin
            spare_data <= request;
        end
    end

    assign slot_free = ~spare_valid;
    // report an accepted close_row a cycle late
    // ch_req_ready arrives late in the cycle, and the busy bit waits for the flag to fall anyway.
    always @(posedge clk) begin
        if (!rst_n) begin
            close_accept <= 1'b0;
        end else begin
            close_accept <= port_valid & ch_req_ready & port_data[46];
        end
    end

    always @(posedge clk) begin
        close_bank <= port_data[9:5];
    end

    assign idle = ~port_valid & ~spare_valid;

    assign ch_req_valid = port_valid & rst_async_n;
    assign ch_req_data = port_data;

endmodule
