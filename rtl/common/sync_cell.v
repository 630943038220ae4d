// Two-flop synchronizer
module sync_cell (
    input  wire clk,
    input  wire d,
    output wire q
);

    wire stage1_qn;

    // two inverting stages give the input's polarity
    DFFHQNx1_ASAP7_75t_R u_stage1 (
        .CLK (clk),
        .D   (d),
        .QN  (stage1_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
        .CLK (clk),
        .D   (stage1_qn),
        .QN  (q)
    );

endmodule
