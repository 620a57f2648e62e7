// Memory BIST collar that drives one macro's BIST pins and checks its read data.
module arx_mbist_collar #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 9,
    parameter DEPTH = 512,
    parameter TWO_PORT = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 bist_active,
    input  wire                 bist_port,
    input  wire                 bist_write,
    input  wire                 bist_read,
    input  wire [8:0]           bist_addr,
    input  wire                 bist_data,
    input  wire                 bist_clear_status,
    output wire                 bist_en_a,
    output wire                 bist_a_men,
    output wire                 bist_a_wen,
    output wire                 bist_a_ren,
    output wire [ADDR_BITS-1:0] bist_a_addr,
    output wire                 bist_a_data,
    output wire                 bist_en_b,
    output wire                 bist_b_men,
    output wire                 bist_b_wen,
    output wire                 bist_b_ren,
    output wire [ADDR_BITS-1:0] bist_b_addr,
    output wire                 bist_b_data,
    input  wire [WIDTH-1:0]     a_dout,
    input  wire [WIDTH-1:0]     b_dout,
    output reg                  fail,
    output reg                  fail_port,
    output reg  [8:0]           fail_addr
);

    // command decode
    wire in_range = ({23'd0, bist_addr} < DEPTH);
    wire port_b = (TWO_PORT != 0) && bist_port;
    wire select_a = bist_active && in_range && !bist_port;
    wire select_b = bist_active && in_range && port_b;

    assign bist_en_a = bist_active;
    assign bist_a_men = select_a && (bist_write || bist_read);
    assign bist_a_wen = select_a && bist_write;
    assign bist_a_ren = select_a && bist_read;
    assign bist_a_addr = bist_addr[ADDR_BITS-1:0];
    assign bist_a_data = bist_data;

    assign bist_en_b = bist_active && (TWO_PORT != 0);
    assign bist_b_men = select_b && (bist_write || bist_read);
    assign bist_b_wen = select_b && bist_write;
    assign bist_b_ren = select_b && bist_read;
    assign bist_b_addr = bist_addr[ADDR_BITS-1:0];
    assign bist_b_data = bist_data;

    // read pipeline, two cycles to the read registers
    reg       check_1;
    reg       check_2;
    reg       port_1;
    reg       port_2;
    reg       expect_1;
    reg       expect_2;
    reg [8:0] addr_1;
    reg [8:0] addr_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1 <= 1'b0;
            check_2 <= 1'b0;
        end else begin
            check_1 <= (select_a || select_b) && bist_read;
            check_2 <= check_1;
        end
    end

    always @(posedge clk) begin
        port_1 <= port_b;
        port_2 <= port_1;
        expect_1 <= bist_data;
        expect_2 <= expect_1;
        addr_1 <= bist_addr;
        addr_2 <= addr_1;
    end

    // compare and first failure
    wire [WIDTH-1:0] read_word = port_2 ? b_dout : a_dout;
    wire mismatch = check_2 && (read_word != {WIDTH{expect_2}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
            fail_port <= 1'b0;
            fail_addr <= 9'd0;
        end else if (bist_clear_status) begin
            fail <= 1'b0;
            fail_port <= 1'b0;
            fail_addr <= 9'd0;
        end else if (mismatch && !fail) begin
            fail <= 1'b1;
            fail_port <= port_2;
            fail_addr <= addr_2;
        end
    end

endmodule
