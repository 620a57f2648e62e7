// Bench model of the kit's RM_IHPSG13_1P_64x64_c2_bm_bist: the BIST pins select as in the macro.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN,
    input  wire [5:0] A_ADDR, input wire [63:0] A_DIN, input wire A_DLY,
    output wire [63:0] A_DOUT, input wire [63:0] A_BM,
    input  wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN,
    input  wire A_BIST_REN, input wire [5:0] A_BIST_ADDR, input wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    wire [63:0] unused_b_dout;

    arx_sram_model_core #(.WIDTH(64), .ADDR_BITS(6), .TWO_PORT(0), .KIND("sp64x64")) u_core (
        .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
        .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
        .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
        .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
        .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
        .a_dout (A_DOUT),
        .b_clk  (1'b0),
        .b_men  (1'b0),
        .b_wen  (1'b0),
        .b_ren  (1'b0),
        .b_addr (6'd0),
        .b_din  (64'd0),
        .b_bm   (64'd0),
        .b_dout (unused_b_dout)
    );

endmodule
