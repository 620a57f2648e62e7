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
    input  wire        bist_a_data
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
    // The BIST address and data registers are kept (* keep *) in every wrapper: the
    // broadcast from the controller is equal in all of them, and synthesis would
    // otherwise merge them into one set that drives every macro across the die.
    // The BIST data is one background bit a port, spread over the word here.
    reg [5:0]  a_addr_q;
    reg [63:0] a_din_q;
    (* keep *) reg [5:0]  bist_a_addr_q;
    (* keep *) reg        bist_a_data_q;

    always @(negedge clk) begin
        a_addr_q      <= a_addr;
        a_din_q       <= a_din;
        bist_a_addr_q <= bist_a_addr;
        bist_a_data_q <= bist_a_data;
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
        .A_BIST_DIN  ({64{bist_a_data_q}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // read register at the pins
    always @(posedge clk) begin
        a_dout <= a_dout_raw;
    end

endmodule
