// Test clock mux: core_clk replaces a functional clock in test mode.
module arx_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
