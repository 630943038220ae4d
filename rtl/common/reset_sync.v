// Reset synchronizer, asynchronous assertion
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire stage1_qn;
    wire stage2_qn;

    // stage 1 clears on reset and loads 1 after it
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_in_n),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    // stage 2 sets on reset, so its QN is the active-low output
    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_in_n),
        .QN     (stage2_qn)
    );

    // hold the domain out of reset while shifting
    OR2x2_ASAP7_75t_R u_test_or (
        .A (stage2_qn),
        .B (test_mode),
        .Y (rst_out_n)
    );

endmodule
