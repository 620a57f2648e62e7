// Kit cells that the Liberty-derived models leave out
// verilator lint_off LATCH
// verilator lint_off UNUSEDSIGNAL

// The enable latch is open while CLK is low, so GCLK only follows CLK after a whole
// low phase with the enable (or SCE) high.
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// Bond pads of the pad ring, no function
module bondpad_70x70 (
    inout wire pad
);

endmodule
