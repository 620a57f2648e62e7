// Matched filter, 16 real taps on I and Q of every channel. Each input is written into
// its channel's 16-word history ring through port A and queued as a job. A job reads
// the ring through port B, newest first, into one complex MAC, and the sum is rounded,
// shifted by 8 + mf_shift and saturated to 8 bits. Up to 16 unfinished jobs are
// accepted, so a burst of decimated samples never waits on the MAC.
module arx_mfilter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sys_rst_n,
    input  wire [159:0] taps,
    input  wire [3:0]   mf_shift,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [3:0]   in_channel,
    input  wire [15:0]  in_i,
    input  wire [15:0]  in_q,
    output reg          out_valid,
    output reg  [3:0]   out_channel,
    output reg  [7:0]   out_i,
    output reg  [7:0]   out_q,
    input  wire         bist_active,
    input  wire         bist_port,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_clear_status,
    output wire [0:0]   bist_fail,
    output wire [0:0]   bist_fail_port,
    output wire [8:0]   bist_fail_addr
);

    // input handshake
    // backlog counts inputs whose job has not yet issued its last read. A new sample of
    // channel c overwrites the oldest word of c, so at most 16 may be outstanding.
    reg       running;
    reg [4:0] backlog;

    assign in_ready = running && !backlog[4];

    wire accept_input = in_valid && in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // history write
    reg        write_valid;
    reg [3:0]  write_slot;
    reg [7:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_slot  <= 4'd0;
        end else begin
            write_valid <= accept_input;
            if (accept_input && in_channel == 4'd15) begin
                write_slot <= write_slot + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_input) begin
            write_addr <= {in_channel, write_slot};
            write_data <= {in_q, in_i};
        end
    end

    // job issue
    reg       read_valid;
    reg       read_first;
    reg       read_last;
    reg [3:0] read_tap;
    reg [7:0] read_addr;
    reg [4:0] queued;
    reg [3:0] job_channel;
    reg [3:0] job_slot;

    wire continue_job = read_valid && !read_last;
    wire start_job = !continue_job && queued != 5'd0;
    wire job_done = read_valid && read_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 5'd0;
        end else if (write_valid && !start_job) begin
            queued <= queued + 5'd1;
        end else if (start_job && !write_valid) begin
            queued <= queued - 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= 5'd0;
        end else if (accept_input && !job_done) begin
            backlog <= backlog + 5'd1;
        end else if (job_done && !accept_input) begin
            backlog <= backlog - 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            read_first  <= 1'b0;
            read_last   <= 1'b0;
            read_tap    <= 4'd0;
            read_addr   <= 8'd0;
            job_channel <= 4'd0;
            job_slot    <= 4'd0;
        end else if (continue_job) begin
            read_first     <= 1'b0;
            read_last      <= (read_tap == 4'd14);
            read_tap       <= read_tap + 4'd1;
            read_addr[3:0] <= read_addr[3:0] - 4'd1;
        end else if (start_job) begin
            read_valid  <= 1'b1;
            read_first  <= 1'b1;
            read_last   <= 1'b0;
            read_tap    <= 4'd0;
            read_addr   <= {job_channel, job_slot};
            job_channel <= job_channel + 4'd1;
            if (job_channel == 4'd15) begin
                job_slot <= job_slot + 4'd1;
            end
        end else begin
            read_valid <= 1'b0;
        end
    end

    // tap select
    reg       select_valid;
    reg       select_first;
    reg       select_last;
    reg [3:0] select_tap;
    reg [3:0] select_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        select_first   <= read_first;
        select_last    <= read_last;
        select_tap     <= read_tap;
        select_channel <= read_addr[7:4];
    end

    reg       data_valid;
    reg       data_first;
    reg       data_last;
    reg [3:0] data_channel;
    reg [9:0] tap_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= select_valid;
        end
    end

    always @(posedge clk) begin
        data_first   <= select_first;
        data_last    <= select_last;
        data_channel <= select_channel;
        tap_value    <= taps[10 * select_tap +: 10];
    end

    // partial products
    // The tap is split into a signed upper half and an unsigned lower half to keep each
    // product to a 16x6 array in this stage.
    wire [31:0] history_word;

    wire signed [15:0] history_i = history_word[15:0];
    wire signed [15:0] history_q = history_word[31:16];
    wire signed [4:0]  tap_high = tap_value[9:5];
    wire signed [5:0]  tap_low = {1'b0, tap_value[4:0]};

    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg        [3:0]  product_channel;
    reg signed [20:0] i_high;
    reg signed [21:0] i_low;
    reg signed [20:0] q_high;
    reg signed [21:0] q_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        product_first   <= data_first;
        product_last    <= data_last;
        product_channel <= data_channel;
        i_high          <= history_i * tap_high;
        i_low           <= history_i * tap_low;
        q_high          <= history_q * tap_high;
        q_low           <= history_q * tap_low;
    end

    // accumulate
    reg               sum_valid;
    reg        [3:0]  sum_channel;
    reg signed [29:0] sum_i;
    reg signed [29:0] sum_q;

    wire signed [29:0] term_i = ({{9{i_high[20]}}, i_high} <<< 5) + {{8{i_low[21]}}, i_low};
    wire signed [29:0] term_q = ({{9{q_high[20]}}, q_high} <<< 5) + {{8{q_low[21]}}, q_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid && product_last;
        end
    end

    always @(posedge clk) begin
        if (product_valid) begin
            if (product_first) begin
                sum_i <= term_i;
                sum_q <= term_q;
            end else begin
                sum_i <= sum_i + term_i;
                sum_q <= sum_q + term_q;
            end
        end

        if (product_valid && product_last) begin
            sum_channel <= product_channel;
        end
    end

    // round
    reg               round_valid;
    reg        [3:0]  round_channel;
    reg signed [29:0] round_i;
    reg signed [29:0] round_q;

    wire [29:0] half_step = 30'd128 << mf_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            round_channel <= sum_channel;
            round_i       <= sum_i + half_step;
            round_q       <= sum_q + half_step;
        end
    end

    // shift and saturate
    wire [4:0] shift = 5'd8 + {1'b0, mf_shift};

    wire signed [29:0] scaled_i = round_i >>> shift;
    wire signed [29:0] scaled_q = round_q >>> shift;

    wire high_i = (scaled_i[29:7] != {23{scaled_i[29]}});
    wire high_q = (scaled_q[29:7] != {23{scaled_q[29]}});

    wire [7:0] limit_i = scaled_i[29] ? 8'h80 : 8'h7f;
    wire [7:0] limit_q = scaled_q[29] ? 8'h80 : 8'h7f;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        if (round_valid) begin
            out_channel <= round_channel;
            out_i       <= high_i ? limit_i : scaled_i[7:0];
            out_q       <= high_q ? limit_q : scaled_q[7:0];
        end
    end

    // history macro and its BIST collar
    wire        collar_en_a;
    wire        collar_a_men;
    wire        collar_a_wen;
    wire        collar_a_ren;
    wire [7:0]  collar_a_addr;
    wire        collar_a_data;
    wire        collar_en_b;
    wire        collar_b_men;
    wire        collar_b_wen;
    wire        collar_b_ren;
    wire [7:0]  collar_b_addr;
    wire        collar_b_data;
    wire [31:0] port_a_dout;

    arx_sram_tp256x32 u_ram (
        .clk         (clk),
        .rst_n       (sys_rst_n),
        .a_men       (write_valid),
        .a_wen       (write_valid),
        .a_ren       (1'b0),
        .a_addr      (write_addr),
        .a_din       (write_data),
        .a_dout      (port_a_dout),
        .b_men       (read_valid),
        .b_wen       (1'b0),
        .b_ren       (read_valid),
        .b_addr      (read_addr),
        .b_din       (32'd0),
        .b_dout      (history_word),
        .bist_en_a   (collar_en_a),
        .bist_a_men  (collar_a_men),
        .bist_a_wen  (collar_a_wen),
        .bist_a_ren  (collar_a_ren),
        .bist_a_addr (collar_a_addr),
        .bist_a_data (collar_a_data),
        .bist_en_b   (collar_en_b),
        .bist_b_men  (collar_b_men),
        .bist_b_wen  (collar_b_wen),
        .bist_b_ren  (collar_b_ren),
        .bist_b_addr (collar_b_addr),
        .bist_b_data (collar_b_data)
    );

    arx_mbist_collar #(
        .WIDTH     (32),
        .ADDR_BITS (8),
        .DEPTH     (256),
        .TWO_PORT  (1)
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
        .bist_en_b         (collar_en_b),
        .bist_b_men        (collar_b_men),
        .bist_b_wen        (collar_b_wen),
        .bist_b_ren        (collar_b_ren),
        .bist_b_addr       (collar_b_addr),
        .bist_b_data       (collar_b_data),
        .a_dout            (port_a_dout),
        .b_dout            (history_word),
        .fail              (bist_fail[0]),
        .fail_port         (bist_fail_port[0]),
        .fail_addr         (bist_fail_addr)
    );

endmodule
