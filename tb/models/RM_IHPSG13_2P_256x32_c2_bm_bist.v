// Bench model of the kit's RM_IHPSG13_2P_256x32_c2_bm_bist: the BIST pins select as in the macro.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire A_CLK, input wire A_MEN, input wire A_WEN, input wire A_REN,
    input  wire [7:0] A_ADDR, input wire [31:0] A_DIN, input wire A_DLY,
    output wire [31:0] A_DOUT, input wire [31:0] A_BM,
    input  wire A_BIST_CLK, input wire A_BIST_EN, input wire A_BIST_MEN, input wire A_BIST_WEN,
    input  wire A_BIST_REN, input wire [7:0] A_BIST_ADDR, input wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire B_CLK, input wire B_MEN, input wire B_WEN, input wire B_REN,
    input  wire [7:0] B_ADDR, input wire [31:0] B_DIN, input wire B_DLY,
    output wire [31:0] B_DOUT, input wire [31:0] B_BM,
    input  wire B_BIST_CLK, input wire B_BIST_EN, input wire B_BIST_MEN, input wire B_BIST_WEN,
    input  wire B_BIST_REN, input wire [7:0] B_BIST_ADDR, input wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    arx_sram_model_core #(.WIDTH(32), .ADDR_BITS(8), .TWO_PORT(1), .KIND("tp256x32")) u_core (
        .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
        .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
        .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
        .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
        .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
        .a_dout (A_DOUT),
        .b_clk  (B_BIST_EN ? B_BIST_CLK : B_CLK),
        .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
        .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
        .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
        .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
        .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
        .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
        .b_dout (B_DOUT)
    );

endmodule
