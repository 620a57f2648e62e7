// Single-port macro with falling-edge input registers and rising-edge read registers.
module arx_sram_sp64x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [5:0]  a_addr,
    input  wire [63:0] a_din,
    output reg  [63:0] a_dout,
    input  wire        bist_en_a,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire [5:0]  bist_a_addr,
    input  wire [63:0] bist_a_din
);

    // falling-edge control registers
    reg a_men_q;
    reg a_wen_q;
    reg a_ren_q;
    reg bist_en_a_q;
    reg bist_a_men_q;
    reg bist_a_wen_q;
    reg bist_a_ren_q;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_q      <= 1'b0;
            a_wen_q      <= 1'b0;
            a_ren_q      <= 1'b0;
            bist_en_a_q  <= 1'b0;
            bist_a_men_q <= 1'b0;
            bist_a_wen_q <= 1'b0;
            bist_a_ren_q <= 1'b0;
        end else begin
            a_men_q      <= a_men;
            a_wen_q      <= a_wen;
            a_ren_q      <= a_ren;
            bist_en_a_q  <= bist_en_a;
            bist_a_men_q <= bist_a_men;
            bist_a_wen_q <= bist_a_wen;
            bist_a_ren_q <= bist_a_ren;
        end
    end

    // falling-edge address and data registers
    reg [5:0]  a_addr_q;
    reg [63:0] a_din_q;
    reg [5:0]  bist_a_addr_q;
    reg [63:0] bist_a_din_q;

    always @(negedge clk) begin
        a_addr_q      <= a_addr;
        a_din_q       <= a_din;
        bist_a_addr_q <= bist_a_addr;
        bist_a_din_q  <= bist_a_din;
    end

    // macro
    wire [63:0] a_dout_raw;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_q),
        .A_WEN       (a_wen_q),
        .A_REN       (a_ren_q),
        .A_ADDR      (a_addr_q),
        .A_DIN       (a_din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_raw),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_a_q),
        .A_BIST_MEN  (bist_a_men_q),
        .A_BIST_WEN  (bist_a_wen_q),
        .A_BIST_REN  (bist_a_ren_q),
        .A_BIST_ADDR (bist_a_addr_q),
        .A_BIST_DIN  (bist_a_din_q),
        .A_BIST_BM   ({64{1'b1}})
    );

    // read register at the pins
    always @(posedge clk) begin
        a_dout <= a_dout_raw;
    end

endmodule
