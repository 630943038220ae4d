// Round-robin arbiter, eight requesters
module ge_rr_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    input  wire       advance,
    output wire [7:0] grant
);

    reg  [7:0] mask;
    wire [7:0] masked_request;
    wire [7:0] masked_grant;
    wire [7:0] plain_grant;

    // first requester at or above the pointer, else the first overall
    assign masked_request = request & mask;
    assign masked_grant = masked_request & (~masked_request + 8'd1);
    assign plain_grant = request & (~request + 8'd1);
    assign grant = (|masked_request) ? masked_grant : plain_grant;

    // move the pointer past the winner
    always @(posedge clk) begin
        if (!rst_n) begin
            mask <= 8'hff;
        end else if (advance && (|request)) begin
            mask <= ~(grant | (grant - 8'd1));
        end
    end

endmodule
