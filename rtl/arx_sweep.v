// Delay sweep control. At each anchor (W a multiple of 128, once 384 samples are written)
// we walk every channel but the reference through its lag passes, streaming sample pairs
// from the buffer to the correlator partition and collecting one delay per channel. The
// finished set is offered to the detector from sample A + 112 on, and a sweep that is
// still running at a processed strobe from that point is aborted and counted.
module arx_sweep #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  ref_channel,
    input  wire [15:0] wr_index,
    input  wire        wr_tick,
    input  wire        strobe,
    input  wire [15:0] strobe_index,

    output reg         xr_req,
    output wire        xr_ref_en,
    output wire [2:0]  xr_ref_macro,
    output reg  [8:0]  xr_ref_addr,
    output wire [2:0]  xr_test_macro,
    output reg  [8:0]  xr_test_addr,
    input  wire        xr_grant,
    input  wire        xr_valid,
    input  wire [31:0] xr_ref_word,
    input  wire [31:0] xr_test_word,

    output reg         xc_valid,
    output reg         xc_first,
    output reg         xc_last,
    output reg  [15:0] xc_ref,
    output reg  [15:0] xc_test,
    output reg  [5:0]  xc_lag_base,
    output reg  [3:0]  xc_channel,
    input  wire        xc_delay_valid,
    input  wire [3:0]  xc_delay_channel,
    input  wire [5:0]  xc_delay_lag,
    // The peak is not used on chip. The port stays so that the partition's result
    // record is complete at its pins.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] xc_delay_peak,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        xc_busy,

    output reg         apply_ready,
    output reg  [95:0] next_delays,
    input  wire        apply_taken,
    output reg         sweep_dropped,
    output reg         sweep_done,
    output reg  [15:0] sweep_cycles,
    output reg  [3:0]  sweeps_dropped
);

    localparam integer LAST_PAIR_COUNT = 254 + LANES;
    localparam integer LAST_BASE_VALUE = 32 - LANES;
    localparam [8:0] LAST_PAIR = LAST_PAIR_COUNT[8:0];
    localparam [7:0] LAST_BASE = LAST_BASE_VALUE[7:0];
    localparam [7:0] LANE_STEP = LANES[7:0];
    // lag -32, and A - 295 taken modulo 512
    localparam [7:0] FIRST_BASE = 8'hE0;
    localparam [8:0] WINDOW_OFFSET = 9'd217;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] STREAM = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    reg  [1:0]  state;
    reg  [3:0]  sweep_ref;
    reg  [15:0] apply_point;
    reg  [8:0]  window_base;
    reg  [3:0]  channel;
    reg  [5:0]  lag_base;
    reg  [8:0]  pair;
    reg  [2:0]  drain_count;
    reg         primed;
    reg         waiting;
    reg  [15:0] cycle_count;

    wire        running = (state != IDLE);

    // partition inputs
    reg         busy_in;
    reg         delay_valid_in;
    reg  [3:0]  delay_channel_in;
    reg  [5:0]  delay_lag_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_in <= 1'b0;
            delay_valid_in <= 1'b0;
            delay_channel_in <= 4'd0;
            delay_lag_in <= 6'd0;
        end else begin
            busy_in <= xc_busy;
            delay_valid_in <= xc_delay_valid;
            delay_channel_in <= xc_delay_channel;
            delay_lag_in <= xc_delay_lag;
        end
    end

    // anchor
    wire        enough_written = primed | (wr_index == 16'd384);
    wire        start = wr_tick & (wr_index[6:0] == 7'd0) & enough_written & ~running;
    wire [3:0]  first_channel = (ref_channel == 4'd0) ? 4'd1 : 4'd0;
    wire [8:0]  start_window = wr_index[8:0] + WINDOW_OFFSET;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 1'b0;
        end else if (wr_tick & enough_written) begin
            primed <= 1'b1;
        end
    end

    // abort at the apply point
    wire        strobe_late = (strobe_index - apply_point) < 16'h8000;
    wire        abort = strobe & running & strobe_late;

    // pass sequencing
    wire        last_grant = xr_grant & (pair == LAST_PAIR);
    wire [7:0]  lag_wide = {{2{lag_base[5]}}, lag_base};
    wire [7:0]  lag_step = lag_wide + LANE_STEP;
    wire        channel_done = (lag_wide == LAST_BASE);
    wire [5:0]  lag_following = ($signed(lag_step) > $signed(LAST_BASE)) ? LAST_BASE[5:0] : lag_step[5:0];
    wire [4:0]  channel_plus_one = {1'b0, channel} + 5'd1;
    wire        skip_reference = (channel_plus_one == {1'b0, sweep_ref});
    wire [4:0]  channel_following = channel_plus_one + {4'd0, skip_reference};
    wire        pass_over = (state == DRAIN) & (drain_count == 3'd0) & ~busy_in;
    wire        sweep_complete = pass_over & channel_done & channel_following[4];
    wire        next_pass = pass_over & ~sweep_complete;
    wire        finish = sweep_complete & ~abort;
    wire [5:0]  pass_lag = channel_done ? FIRST_BASE[5:0] : lag_following;
    wire [3:0]  pass_channel = channel_done ? channel_following[3:0] : channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            xr_req <= 1'b0;
            sweep_ref <= 4'd0;
            apply_point <= 16'd0;
            window_base <= 9'd0;
            channel <= 4'd0;
            lag_base <= 6'd0;
            pair <= 9'd0;
            xr_ref_addr <= 9'd0;
            xr_test_addr <= 9'd0;
            drain_count <= 3'd0;
        end else if (abort) begin
            state <= IDLE;
            xr_req <= 1'b0;
        end else if (start) begin
            // The first pass does not wait for xc_busy, because a pass cut short by an
            // abort can leave it high until the next xc_first.
            state <= STREAM;
            xr_req <= 1'b1;
            sweep_ref <= ref_channel;
            apply_point <= wr_index + 16'd112;
            window_base <= start_window;
            channel <= first_channel;
            lag_base <= FIRST_BASE[5:0];
            pair <= 9'd0;
            xr_ref_addr <= start_window;
            xr_test_addr <= start_window + {{3{FIRST_BASE[5]}}, FIRST_BASE[5:0]};
        end else if (last_grant) begin
            // xc_last reaches the partition three cycles after its grant, and the
            // partition gets four more cycles before we trust a low xc_busy.
            state <= DRAIN;
            xr_req <= 1'b0;
            drain_count <= 3'd6;
        end else if (xr_grant) begin
            pair <= pair + 9'd1;
            xr_ref_addr <= xr_ref_addr + 9'd1;
            xr_test_addr <= xr_test_addr + 9'd1;
        end else if (sweep_complete) begin
            state <= IDLE;
        end else if (next_pass) begin
            state <= STREAM;
            xr_req <= 1'b1;
            channel <= pass_channel;
            lag_base <= pass_lag;
            pair <= 9'd0;
            xr_ref_addr <= window_base;
            xr_test_addr <= window_base + {{3{pass_lag[5]}}, pass_lag};
        end else if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
        end
    end

    assign xr_ref_en = ~pair[8];
    assign xr_ref_macro = sweep_ref[3:1];
    assign xr_test_macro = channel[3:1];

    // pair tags in step with the buffer read
    reg         first_1;
    reg         last_1;
    reg         ref_en_1;
    reg         first_2;
    reg         last_2;
    reg         ref_en_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            ref_en_1 <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            ref_en_2 <= 1'b0;
        end else begin
            first_1 <= xr_grant & (pair == 9'd0);
            last_1 <= last_grant;
            ref_en_1 <= xr_ref_en;
            first_2 <= first_1;
            last_2 <= last_1;
            ref_en_2 <= ref_en_1;
        end
    end

    // partition outputs
    // Pairs still in the buffer pipeline when a sweep is aborted are not passed on.
    wire        pair_valid = xr_valid & running;
    wire [15:0] ref_sample = sweep_ref[0] ? xr_ref_word[31:16] : xr_ref_word[15:0];
    wire [15:0] test_sample = channel[0] ? xr_test_word[31:16] : xr_test_word[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xc_valid <= 1'b0;
            xc_first <= 1'b0;
            xc_last <= 1'b0;
            xc_lag_base <= 6'd0;
            xc_channel <= 4'd0;
        end else begin
            xc_valid <= pair_valid;
            xc_first <= pair_valid & first_2;
            xc_last <= pair_valid & last_2;
            xc_lag_base <= lag_base;
            xc_channel <= channel;
        end
    end

    always @(posedge clk) begin
        xc_ref <= ref_en_2 ? ref_sample : 16'd0;
        xc_test <= test_sample;
    end

    // result table
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_delay
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_delays[6 * c +: 6] <= 6'd0;
                end else if (start & (ref_channel == c)) begin
                    next_delays[6 * c +: 6] <= 6'd0;
                end else if (delay_valid_in & running & (delay_channel_in == c)) begin
                    next_delays[6 * c +: 6] <= delay_lag_in;
                end
            end
        end
    endgenerate

    // hand-over to the detector
    // apply_ready looks at the next value of waiting, so that a set finished one cycle
    // before an eligible strobe is still applied at that strobe.
    wire        waiting_next = (waiting | finish) & ~apply_taken & ~start;
    wire        sample_late = (wr_index - 16'd1 - apply_point) < 16'h8000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            apply_ready <= 1'b0;
        end else begin
            waiting <= waiting_next;
            apply_ready <= waiting_next & sample_late;
        end
    end

    // status
    wire [15:0] cycle_count_next = (&cycle_count) ? cycle_count : cycle_count + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
            sweep_cycles <= 16'd0;
            sweeps_dropped <= 4'd0;
            sweep_dropped <= 1'b0;
            sweep_done <= 1'b0;
        end else begin
            sweep_dropped <= abort;
            sweep_done <= finish;
            if (start) begin
                cycle_count <= 16'd0;
            end else if (running) begin
                cycle_count <= cycle_count_next;
            end
            if (finish) begin
                sweep_cycles <= cycle_count_next;
            end
            if (abort & ~(&sweeps_dropped)) begin
                sweeps_dropped <= sweeps_dropped + 4'd1;
            end
        end
    end

endmodule
