// Two-port macro with falling-edge input registers and rising-edge read registers.
// Every macro input is launched from a falling-edge register beside the pin edge, which
// gives the macro half a period of hold margin without hold buffers in the pin channel.
module arx_sram_tp256x32 (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             a_men,
    input  wire             a_wen,
    input  wire             a_ren,
    input  wire [7:0]      a_addr,
    input  wire [31:0]     a_din,
    output reg  [31:0]     a_dout,
    input  wire             b_men,
    input  wire             b_wen,
    input  wire             b_ren,
    input  wire [7:0]      b_addr,
    input  wire [31:0]     b_din,
    output reg  [31:0]     b_dout,
    input  wire             bist_en_a,
    input  wire             bist_a_men,
    input  wire             bist_a_wen,
    input  wire             bist_a_ren,
    input  wire [7:0]      bist_a_addr,
    input  wire            bist_a_data,
    input  wire             bist_en_b,
    input  wire             bist_b_men,
    input  wire             bist_b_wen,
    input  wire             bist_b_ren,
    input  wire [7:0]      bist_b_addr,
    input  wire            bist_b_data
);

    // falling-edge control registers
    reg          a_men_q;
    reg          a_wen_q;
    reg          a_ren_q;
    reg          b_men_q;
    reg          b_wen_q;
    reg          b_ren_q;
    reg          bist_en_a_q;
    reg          bist_a_men_q;
    reg          bist_a_wen_q;
    reg          bist_a_ren_q;
    reg          bist_en_b_q;
    reg          bist_b_men_q;
    reg          bist_b_wen_q;
    reg          bist_b_ren_q;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_q      <= 1'b0;
            a_wen_q      <= 1'b0;
            a_ren_q      <= 1'b0;
            b_men_q      <= 1'b0;
            b_wen_q      <= 1'b0;
            b_ren_q      <= 1'b0;
            bist_en_a_q  <= 1'b0;
            bist_a_men_q <= 1'b0;
            bist_a_wen_q <= 1'b0;
            bist_a_ren_q <= 1'b0;
            bist_en_b_q  <= 1'b0;
            bist_b_men_q <= 1'b0;
            bist_b_wen_q <= 1'b0;
            bist_b_ren_q <= 1'b0;
        end else begin
            a_men_q      <= a_men;
            a_wen_q      <= a_wen;
            a_ren_q      <= a_ren;
            b_men_q      <= b_men;
            b_wen_q      <= b_wen;
            b_ren_q      <= b_ren;
            bist_en_a_q  <= bist_en_a;
            bist_a_men_q <= bist_a_men;
            bist_a_wen_q <= bist_a_wen;
            bist_a_ren_q <= bist_a_ren;
            bist_en_b_q  <= bist_en_b;
            bist_b_men_q <= bist_b_men;
            bist_b_wen_q <= bist_b_wen;
            bist_b_ren_q <= bist_b_ren;
        end
    end

    // falling-edge address and data registers
    // The BIST address and data registers are kept (* keep *) in every wrapper: the
    // broadcast from the controller is equal in all of them, and synthesis would
    // otherwise merge them into one set that drives every macro across the die.
    // The BIST data is one background bit a port, spread over the word here.
    reg [7:0]  a_addr_q;
    reg [31:0] a_din_q;
    reg [7:0]  b_addr_q;
    reg [31:0] b_din_q;
    (* keep *) reg [7:0]  bist_a_addr_q;
    (* keep *) reg        bist_a_data_q;
    (* keep *) reg [7:0]  bist_b_addr_q;
    (* keep *) reg        bist_b_data_q;

    always @(negedge clk) begin
        a_addr_q      <= a_addr;
        a_din_q       <= a_din;
        b_addr_q      <= b_addr;
        b_din_q       <= b_din;
        bist_a_addr_q <= bist_a_addr;
        bist_a_data_q <= bist_a_data;
        bist_b_addr_q <= bist_b_addr;
        bist_b_data_q <= bist_b_data;
    end

    // macro
    wire [31:0] a_dout_raw;
    wire [31:0] b_dout_raw;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_q),
        .A_WEN       (a_wen_q),
        .A_REN       (a_ren_q),
        .A_ADDR      (a_addr_q),
        .A_DIN       (a_din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_raw),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_a_q),
        .A_BIST_MEN  (bist_a_men_q),
        .A_BIST_WEN  (bist_a_wen_q),
        .A_BIST_REN  (bist_a_ren_q),
        .A_BIST_ADDR (bist_a_addr_q),
        .A_BIST_DIN  ({32{bist_a_data_q}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men_q),
        .B_WEN       (b_wen_q),
        .B_REN       (b_ren_q),
        .B_ADDR      (b_addr_q),
        .B_DIN       (b_din_q),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_raw),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_b_q),
        .B_BIST_MEN  (bist_b_men_q),
        .B_BIST_WEN  (bist_b_wen_q),
        .B_BIST_REN  (bist_b_ren_q),
        .B_BIST_ADDR (bist_b_addr_q),
        .B_BIST_DIN  ({32{bist_b_data_q}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // read registers at the pins
    // DOUT goes straight into these registers with no logic between: at the slow corner
    // clock-to-DOUT leaves under 1 ns of the period for the wire. DOUT holds the last
    // read word, so the registers load every cycle.
    always @(posedge clk) begin
        a_dout <= a_dout_raw;
        b_dout <= b_dout_raw;
    end

endmodule
