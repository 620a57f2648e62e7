// Per-channel SNR estimator and combining weights. The detector reads the weights of
// one group per cycle straight from the macro, two cycles after snr_rd. After the
// strobe each product arrives on its own, and we read the channel's Sg and Nz, update
// them, write them back and derive the new weight; every fourth channel the packed
// weight word of its group is written. The detector's reads always take the port.
module arx_snr (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               sys_rst_n,
    input  wire               snr_rd,
    input  wire [1:0]         snr_group,
    output wire [31:0]        snr_weights,
    input  wire               prod_valid,
    input  wire [3:0]         prod_channel,
    input  wire signed [16:0] prod_re,
    input  wire signed [16:0] prod_im,
    input  wire               prod_skip,
    input  wire               bist_active,
    input  wire               bist_port,
    input  wire               bist_write,
    input  wire               bist_read,
    input  wire [8:0]         bist_addr,
    input  wire               bist_data,
    input  wire               bist_clear_status,
    output wire [0:0]         bist_fail,
    output wire [0:0]         bist_fail_port,
    output wire [8:0]         bist_fail_addr
);

    // product magnitudes
    reg        read_pending;
    reg [3:0]  read_channel;
    reg        read_skip;
    reg [16:0] magnitude_re;
    reg [16:0] magnitude_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_channel <= 4'd0;
            read_skip <= 1'b0;
        end else if (prod_valid) begin
            read_channel <= prod_channel;
            read_skip <= prod_skip;
        end
    end

    always @(posedge clk) begin
        if (prod_valid) begin
            magnitude_re <= prod_re[16] ? -prod_re : prod_re;
            magnitude_im <= prod_im[16] ? -prod_im : prod_im;
        end
    end

    // m and q
    reg [16:0] signal_sample;
    reg [16:0] noise_sample;

    always @(posedge clk) begin
        signal_sample <= magnitude_re + magnitude_im;
        noise_sample <= (magnitude_re < magnitude_im) ? magnitude_re : magnitude_im;
    end

    // port arbitration
    // The detector first, then the state write, the state read and the weight word.
    // Products come four cycles apart, which leaves room for all three of ours.
    reg        write_pending;
    reg [3:0]  write_channel;
    reg [16:0] state_signal;
    reg [16:0] state_noise;
    reg        weight_pending;
    reg [1:0]  weight_group;
    reg [31:0] weight_word;

    wire grant_write = !snr_rd && write_pending;
    wire grant_read = !snr_rd && !write_pending && read_pending;
    wire grant_weight = !snr_rd && !write_pending && !read_pending && weight_pending;

    reg        ram_men;
    reg        ram_wen;
    reg        ram_ren;
    reg [5:0]  ram_addr;
    reg [63:0] ram_din;

    always @(*) begin
        ram_men = snr_rd | grant_write | grant_read | grant_weight;
        ram_wen = grant_write | grant_weight;
        ram_ren = snr_rd | grant_read;
        ram_din = 64'd0;
        if (snr_rd)
            ram_addr = {4'd0, snr_group};
        else if (grant_write)
            ram_addr = {2'b01, write_channel};
        else if (grant_read)
            ram_addr = {2'b01, read_channel};
        else
            ram_addr = {4'd0, weight_group};
        if (grant_write)
            ram_din = {15'd0, state_noise, 15'd0, state_signal};
        else if (grant_weight)
            ram_din = {32'd0, weight_word};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else if (prod_valid)
            read_pending <= 1'b1;
        else if (grant_read)
            read_pending <= 1'b0;
    end

    // state read returns two cycles after its grant
    reg [1:0] read_return;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_return <= 2'b00;
        else
            read_return <= {read_return[0], grant_read};
    end

    // recursive update
    wire [63:0]        ram_dout;
    wire [16:0]        old_signal = ram_dout[16:0];
    wire [16:0]        old_noise = ram_dout[48:32];
    wire signed [17:0] signal_step = $signed({1'b0, signal_sample}) - $signed({1'b0, old_signal});
    wire signed [17:0] noise_step = $signed({1'b0, noise_sample}) - $signed({1'b0, old_noise});
    wire [16:0]        signal_shifted = {{4{signal_step[17]}}, signal_step[16:4]};
    wire [16:0]        noise_shifted = {{4{noise_step[17]}}, noise_step[16:4]};
    wire [16:0]        new_signal = old_signal + signal_shifted;
    wire [16:0]        new_noise = old_noise + noise_shifted;

    reg state_loaded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_channel <= 4'd0;
            state_signal <= 17'd0;
            state_noise <= 17'd0;
            state_loaded <= 1'b0;
        end else begin
            state_loaded <= read_return[1];
            if (read_return[1]) begin
                write_channel <= read_channel;
                write_pending <= !read_skip;
                state_signal <= read_skip ? old_signal : new_signal;
                state_noise <= read_skip ? old_noise : new_noise;
            end else if (grant_write) begin
                write_pending <= 1'b0;
            end
        end
    end

    // weights
    // A skipped channel keeps its Sg and Nz, so recomputing its weight gives back
    // the stored value.
    wire signed [18:0] margin = $signed({2'b00, state_signal}) - $signed({1'b0, state_noise, 1'b0});
    wire [7:0]         new_weight = margin[18] ? 8'd0 :
                                    (margin[17:16] != 2'b00) ? 8'd255 :
                                                               margin[15:8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_word <= 32'd0;
            weight_group <= 2'd0;
            weight_pending <= 1'b0;
        end else begin
            if (state_loaded) begin
                case (write_channel[1:0])
                    2'd0: weight_word[7:0] <= new_weight;
                    2'd1: weight_word[15:8] <= new_weight;
                    2'd2: weight_word[23:16] <= new_weight;
                    default: weight_word[31:24] <= new_weight;
                endcase
                weight_group <= write_channel[3:2];
            end
            if (state_loaded && (write_channel[1:0] == 2'b11))
                weight_pending <= 1'b1;
            else if (grant_weight)
                weight_pending <= 1'b0;
        end
    end

    // macro and collar
    wire        bist_en_a;
    wire        bist_a_men;
    wire        bist_a_wen;
    wire        bist_a_ren;
    wire [5:0]  bist_a_addr;
    wire        bist_a_data;

    arx_sram_sp64x64 u_ram (
        .clk         (clk),
        .rst_n       (sys_rst_n),
        .a_men       (ram_men),
        .a_wen       (ram_wen),
        .a_ren       (ram_ren),
        .a_addr      (ram_addr),
        .a_din       (ram_din),
        .a_dout      (ram_dout),
        .bist_en_a   (bist_en_a),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_a_addr),
        .bist_a_data (bist_a_data)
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
        .bist_en_a         (bist_en_a),
        .bist_a_men        (bist_a_men),
        .bist_a_wen        (bist_a_wen),
        .bist_a_ren        (bist_a_ren),
        .bist_a_addr       (bist_a_addr),
        .bist_a_data       (bist_a_data),
        .bist_en_b         (),
        .bist_b_men        (),
        .bist_b_wen        (),
        .bist_b_ren        (),
        .bist_b_addr       (),
        .bist_b_data       (),
        .a_dout            (ram_dout),
        .b_dout            (64'd0),
        .fail              (bist_fail[0]),
        .fail_port         (bist_fail_port[0]),
        .fail_addr         (bist_fail_addr)
    );

    assign snr_weights = ram_dout[31:0];

endmodule
