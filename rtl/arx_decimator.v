// CIC decimator, order 3, decimation 4, for I and Q of all 16 channels. The state of
// channel c sits in four words of the 64x64 single-port macro (integrators of I and Q,
// then comb delays of I and Q), and every input reads its words, updates them and writes
// them back. We overlap inputs on the port: an ordinary input reads its two integrator
// words while the previous input's words are written, 4 cycles in all, and an input of a
// decimating instant also reads its comb words and writes all four of its own, 8 cycles.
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

    // frame sequencer
    reg        running;
    reg        busy;
    reg [3:0]  phase;
    reg        has_input;
    reg        write_back;
    reg        decimating;
    reg [1:0]  instant_phase;
    reg [3:0]  channel;
    reg [3:0]  previous_channel;
    reg [14:0] value_i;
    reg [14:0] value_q;
    reg [14:0] sample_i;
    reg [14:0] sample_q;

    wire last_phase = decimating ? (phase == 4'd9) : (write_back ? (phase == 4'd3) : (phase == 4'd1));
    wire frame_done = busy && last_phase;
    wire leaves_writes = has_input && !decimating;
    wire next_decimating = (instant_phase == 2'd3);
    wire output_free = !out_valid || out_ready;

    // A decimating input loads the output register two cycles before its frame ends, so
    // it starts only when that register is empty from the next cycle on. No stall can
    // then fall inside the port sequence.
    assign in_ready = running && (!busy || last_phase) && (!next_decimating || output_free);

    wire accept_input = in_valid && in_ready;
    wire start_write_only = frame_done && leaves_writes && !accept_input;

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
            phase         <= 4'd0;
            has_input     <= 1'b0;
            write_back    <= 1'b0;
            decimating    <= 1'b0;
            instant_phase <= 2'd0;
        end else begin
            if (accept_input) begin
                busy       <= 1'b1;
                phase      <= 4'd0;
                has_input  <= 1'b1;
                write_back <= busy && leaves_writes;
                decimating <= next_decimating;
            end else if (start_write_only) begin
                phase      <= 4'd0;
                has_input  <= 1'b0;
                write_back <= 1'b1;
                decimating <= 1'b0;
            end else if (frame_done) begin
                busy <= 1'b0;
            end else if (busy && phase == 4'd1 && !write_back) begin
                phase <= 4'd4;
            end else if (busy) begin
                phase <= phase + 4'd1;
            end

            if (accept_input && in_channel == 4'd15) begin
                instant_phase <= instant_phase + 2'd1;
            end
        end
    end

    // The next input can be taken in this frame's second cycle, so the samples are
    // copied before their integrator words arrive.
    always @(posedge clk) begin
        if (accept_input) begin
            channel <= in_channel;
            value_i <= in_i;
            value_q <= in_q;
        end

        if (accept_input || start_write_only) begin
            previous_channel <= channel;
        end

        if (busy && has_input && phase == 4'd1) begin
            sample_i <= value_i;
            sample_q <= value_q;
        end
    end

    // port schedule
    // Phases 0 and 1 read this input's integrator words, 2 and 3 write the previous
    // input's, 4 and 5 read the comb words and 6 to 9 write all four words back. Phases
    // 2 and 3 are skipped when nothing is left to write, and a frame without an input
    // only writes.
    wire       read_now = busy && ((has_input && phase <= 4'd1) || phase == 4'd4 || phase == 4'd5);
    wire       write_now = busy && (phase == 4'd2 || phase == 4'd3 || phase >= 4'd6);
    wire [1:0] port_word = {(phase[3:1] == 3'b010) || (phase[3:1] == 3'b100), phase[0]};
    wire [3:0] port_channel = (phase[3:1] == 3'b001) ? previous_channel : channel;

    // read tags
    reg       request_valid;
    reg       arrive_valid;
    reg       finish_valid;
    reg [1:0] request_word;
    reg [1:0] arrive_word;
    reg [1:0] finish_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            arrive_valid  <= 1'b0;
            finish_valid  <= 1'b0;
        end else begin
            request_valid <= read_now;
            arrive_valid  <= request_valid;
            finish_valid  <= arrive_valid;
        end
    end

    always @(posedge clk) begin
        request_word <= port_word;
        arrive_word  <= request_word;
        finish_word  <= arrive_word;
    end

    // word registers
    // Even words (I) pass through word_a and odd words (Q) through word_b. A register
    // may be reloaded in the cycle it is written to the macro, because the wrapper takes
    // the write data on the falling edge before.
    reg  [62:0] word_a;
    reg  [62:0] word_b;
    reg  [20:0] delay_sum;
    reg  [15:0] held_out_i;
    wire [63:0] ram_dout;

    wire        ram_men = read_now || write_now;
    wire        ram_wen = write_now;
    wire        ram_ren = read_now;
    wire [5:0]  ram_addr = {port_channel, port_word};
    wire [63:0] ram_din = {1'b0, phase[0] ? word_b : word_a};

    // arrival stage
    // Integrators are held as {i3 + i2, i2, i1 + v} and comb delays as {d2, y - d1, y},
    // with d2 + d3 aside, so each stage has one add per field.
    wire [20:0] old_1 = ram_dout[20:0];
    wire [20:0] old_2 = ram_dout[41:21];
    wire [20:0] old_3 = ram_dout[62:42];
    wire [14:0] sample = arrive_word[0] ? sample_q : sample_i;
    wire [20:0] sample_wide = {{6{sample[14]}}, sample};
    wire [20:0] comb_in = arrive_word[0] ? word_b[62:42] : word_a[62:42];
    wire [20:0] upper_sum = old_3 + old_2;

    wire [62:0] arrive_integrator = {upper_sum, old_2, old_1 + sample_wide};
    wire [62:0] arrive_comb = {old_2, comb_in - old_1, comb_in};
    wire [62:0] arrive_result = arrive_word[1] ? arrive_comb : arrive_integrator;

    // finish stage
    wire [62:0] partial = finish_word[0] ? word_b : word_a;
    wire [20:0] partial_1 = partial[20:0];
    wire [20:0] partial_2 = partial[41:21];
    wire [20:0] partial_3 = partial[62:42];

    wire [62:0] finish_integrator = {partial_3 + partial_1, partial_2 + partial_1, partial_1};
    wire [62:0] finish_comb = {partial_2 - partial_3, partial_2, partial_1};
    wire [62:0] finish_result = finish_word[1] ? finish_comb : finish_integrator;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] comb_3 = partial_2 - delay_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (arrive_valid && !arrive_word[0]) begin
            word_a <= arrive_result;
        end else if (finish_valid && !finish_word[0]) begin
            word_a <= finish_result;
        end

        if (arrive_valid && arrive_word[0]) begin
            word_b <= arrive_result;
        end else if (finish_valid && finish_word[0]) begin
            word_b <= finish_result;
        end

        if (arrive_valid && arrive_word[1]) begin
            delay_sum <= upper_sum;
        end

        if (finish_valid && finish_word == 2'd2) begin
            held_out_i <= comb_3[20:5];
        end
    end

    // output register
    wire output_load = finish_valid && finish_word == 2'd3;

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
    wire        collar_a_data;
    wire        unused_collar_en_b;
    wire        unused_collar_b_men;
    wire        unused_collar_b_wen;
    wire        unused_collar_b_ren;
    wire [5:0]  unused_collar_b_addr;
    wire        unused_collar_b_data;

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
        .bist_a_data (collar_a_data)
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
        .bist_a_data       (collar_a_data),
        .bist_en_b         (unused_collar_en_b),
        .bist_b_men        (unused_collar_b_men),
        .bist_b_wen        (unused_collar_b_wen),
        .bist_b_ren        (unused_collar_b_ren),
        .bist_b_addr       (unused_collar_b_addr),
        .bist_b_data       (unused_collar_b_data),
        .a_dout            (ram_dout),
        .b_dout            (64'd0),
        .fail              (bist_fail[0]),
        .fail_port         (bist_fail_port[0]),
        .fail_addr         (bist_fail_addr)
    );

endmodule
