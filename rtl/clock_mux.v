// Static clock select: clk1 when select is 1, else clk0
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // The select is test_mode, which never changes while either clock runs,
    // so a plain AND-OR cell serves and no glitch-free switch is needed.
    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
