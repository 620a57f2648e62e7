// Integrated clock gate; test_en forces the clock on during scan.
module arx_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_en),
        .GCLK (gclk)
    );

endmodule
