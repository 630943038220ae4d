// Reorder bank arbiter over the return queues
module ge_bank_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    output reg  [7:0] grant
);

    reg  [7:0] mask;
    reg  [7:0] grant_before;
    wire [7:0] fresh;
    wire [7:0] fresh_masked;
    wire [7:0] request_masked;
    wire [7:0] fresh_pick;
    wire [7:0] request_pick;
    wire [7:0] winner;

    // A queue granted in the last two cycles still asks until its pop reaches its request register, so
    // it wins only when no other queue asks. This keeps a stale request from taking the bank.
    assign fresh = request & ~(grant | grant_before);

    // first requester at or above the pointer, else the first overall
    assign fresh_masked = fresh & mask;
    assign request_masked = request & mask;
    assign fresh_pick = (|fresh_masked) ? (fresh_masked & (~fresh_masked + 8'd1)) : (fresh & (~fresh + 8'd1));
    assign request_pick = (|request_masked) ? (request_masked & (~request_masked + 8'd1)) : (request & (~request + 8'd1));
    assign winner = (|fresh) ? fresh_pick : request_pick;

    // register the grant beside the bank, then move the pointer past the winner
    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 8'd0;
            grant_before <= 8'd0;
            mask <= 8'hff;
        end else begin
            grant <= winner;
            grant_before <= grant;
            if (|request) begin
                mask <= ~(winner | (winner - 8'd1));
            end
        end
    end

endmodule
