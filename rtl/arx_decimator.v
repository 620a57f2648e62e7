// CIC decimator, order 3, decimation 4, for I and Q of all 16 channels. The state of
// channel c sits in four words of the 64x64 single-port macro (integrators of I and Q,
// then comb delays of I and Q), so each input reads its words, updates them and writes
// them back. An ordinary input takes five cycles on the port (two reads, a gap, two
// writes), and an input of a decimating instant takes eight (four reads, four writes).
module arx_decimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sys_rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [3:0]  in_channel,
    input  wire [14:0] in_i,
    input  wire [14:0] in_q,
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [3:0]  out_channel,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    input  wire        bist_active,
    input  wire        bist_port,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear_status,
    output wire [0:0]  bist_fail,
    output wire [0:0]  bist_fail_port,
    output wire [8:0]  bist_fail_addr
);

    // sequencer
    reg        running;
    reg        busy;
    reg [2:0]  step;
    reg        decimating;
    reg [1:0]  instant_phase;
    reg [3:0]  channel;
    reg [14:0] value_i;
    reg [14:0] value_q;

    wire last_step = decimating ? (step == 3'd7) : (step == 3'd4);
    wire next_decimating = (instant_phase == 2'd3);

    // A decimating input loads the output register in its sixth cycle, so it starts only
    // when the register is empty and no stall can fall inside the port sequence.
    assign in_ready = running && (!busy || last_step) && (!next_decimating || !out_valid);

    wire accept_input = in_valid && in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            step          <= 3'd0;
            decimating    <= 1'b0;
            instant_phase <= 2'd0;
        end else begin
            if (accept_input) begin
                busy       <= 1'b1;
                step       <= 3'd0;
                decimating <= next_decimating;
            end else if (busy && last_step) begin
                busy <= 1'b0;
            end else if (busy) begin
                step <= step + 3'd1;
            end

            if (accept_input && in_channel == 4'd15) begin
                instant_phase <= instant_phase + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_input) begin
            channel <= in_channel;
            value_i <= in_i;
            value_q <= in_q;
        end
    end

    // port schedule
    wire       read_now = busy && (decimating ? (step <= 3'd3) : (step <= 3'd1));
    wire       write_now = busy && (decimating ? (step >= 3'd4) : (step >= 3'd3));
    wire       arrive_now = busy && (decimating ? (step >= 3'd2 && step <= 3'd5) : (step == 3'd2 || step == 3'd3));
    wire [1:0] read_word = step[1:0];
    wire [1:0] write_word = decimating ? step[1:0] : (step[1:0] - 2'd3);
    wire [1:0] arrive_word = step[1:0] - 2'd2;

    // word registers
    // Even words (I) pass through word_a and odd words (Q) through word_b. A register
    // may be reloaded in the cycle it is written to the macro, because the wrapper takes
    // the write data on the falling edge before.
    reg  [62:0] word_a;
    reg  [62:0] word_b;
    reg  [15:0] held_out_i;
    wire [63:0] ram_dout;

    wire        ram_men = read_now || write_now;
    wire        ram_wen = write_now;
    wire        ram_ren = read_now;
    wire [5:0]  ram_addr = {channel, write_now ? write_word : read_word};
    wire [63:0] ram_din = {1'b0, write_word[0] ? word_b : word_a};

    // integrator update
    wire [20:0] old_1 = ram_dout[20:0];
    wire [20:0] old_2 = ram_dout[41:21];
    wire [20:0] old_3 = ram_dout[62:42];
    wire [14:0] value = arrive_word[0] ? value_q : value_i;
    wire [20:0] value_wide = {{6{value[14]}}, value};

    wire [20:0] integrator_1 = old_1 + value_wide;
    wire [20:0] integrator_2 = old_2 + old_1 + value_wide;
    wire [20:0] integrator_3 = old_3 + old_2 + old_1 + value_wide;

    // comb update
    wire [20:0] comb_in = arrive_word[0] ? word_b[62:42] : word_a[62:42];
    wire [20:0] comb_1 = comb_in - old_1;
    wire [20:0] comb_2 = comb_in - old_1 - old_2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] comb_3 = comb_in - old_1 - old_2 - old_3;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [62:0] new_word = arrive_word[1] ? {comb_2, comb_1, comb_in} : {integrator_3, integrator_2, integrator_1};

    always @(posedge clk) begin
        if (arrive_now && !arrive_word[0]) begin
            word_a <= new_word;
        end

        if (arrive_now && arrive_word[0]) begin
            word_b <= new_word;
        end

        if (arrive_now && arrive_word == 2'd2) begin
            held_out_i <= comb_3[20:5];
        end
    end

    // output register
    wire output_load = arrive_now && arrive_word == 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (output_load) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (output_load) begin
            out_channel <= channel;
            out_i       <= held_out_i;
            out_q       <= comb_3[20:5];
        end
    end

    // state macro and its BIST collar
    wire        collar_en_a;
    wire        collar_a_men;
    wire        collar_a_wen;
    wire        collar_a_ren;
    wire [5:0]  collar_a_addr;
    wire [63:0] collar_a_din;
    wire        unused_collar_en_b;
    wire        unused_collar_b_men;
    wire        unused_collar_b_wen;
    wire        unused_collar_b_ren;
    wire [5:0]  unused_collar_b_addr;
    wire [63:0] unused_collar_b_din;

    arx_sram_sp64x64 u_ram (
        .clk         (clk),
        .rst_n       (sys_rst_n),
        .a_men       (ram_men),
        .a_wen       (ram_wen),
        .a_ren       (ram_ren),
        .a_addr      (ram_addr),
        .a_din       (ram_din),
        .a_dout      (ram_dout),
        .bist_en_a   (collar_en_a),
        .bist_a_men  (collar_a_men),
        .bist_a_wen  (collar_a_wen),
        .bist_a_ren  (collar_a_ren),
        .bist_a_addr (collar_a_addr),
        .bist_a_din  (collar_a_din)
    );

    arx_mbist_collar #(
        .WIDTH     (64),
        .ADDR_BITS (6),
        .DEPTH     (64),
        .TWO_PORT  (0)
    ) u_collar (
        .clk               (clk),
        .rst_n             (sys_rst_n),
        .bist_active       (bist_active),
        .bist_port         (bist_port),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_clear_status (bist_clear_status),
        .bist_en_a         (collar_en_a),
        .bist_a_men        (collar_a_men),
        .bist_a_wen        (collar_a_wen),
        .bist_a_ren        (collar_a_ren),
        .bist_a_addr       (collar_a_addr),
        .bist_a_din        (collar_a_din),
        .bist_en_b         (unused_collar_en_b),
        .bist_b_men        (unused_collar_b_men),
        .bist_b_wen        (unused_collar_b_wen),
        .bist_b_ren        (unused_collar_b_ren),
        .bist_b_addr       (unused_collar_b_addr),
        .bist_b_din        (unused_collar_b_din),
        .a_dout            (ram_dout),
        .b_dout            (64'd0),
        .fail              (bist_fail[0]),
        .fail_port         (bist_fail_port[0]),
        .fail_addr         (bist_fail_addr)
    );

endmodule
