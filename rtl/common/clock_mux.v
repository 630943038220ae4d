// Clock root mux: functional clock or scan clock
module clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire test_mode_n;

    // select scan_clk in test mode; test_mode is static in both modes
    INVx2_ASAP7_75t_R u_sel_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func_clk),
        .A2 (test_mode_n),
        .B1 (scan_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
