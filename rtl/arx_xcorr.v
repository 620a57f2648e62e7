// Each pass streams reference and test pairs through LANES lanes, and lane j sums the
// products for lag xc_lag_base + j while the reference shifts one lane per pair. After the
// last pair we read the lanes' sums one by one in lag order and keep the channel's best
// metric over its passes, and the pass that reaches lag +31 sends it. The lanes run on a
// gated clock that is on only while a pass is streaming.
module arx_xcorr #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out,
    input  wire        xc_valid,
    input  wire        xc_first,
    input  wire        xc_last,
    input  wire [15:0] xc_ref,
    input  wire [15:0] xc_test,
    input  wire [5:0]  xc_lag_base,
    input  wire [3:0]  xc_channel,
    output reg         xc_delay_valid,
    output reg  [3:0]  xc_delay_channel,
    output reg  [5:0]  xc_delay_lag,
    output reg  [15:0] xc_delay_peak,
    output reg         xc_busy
);

    localparam [5:0] RESTART_BASE = 6'b100000;
    localparam integer FINAL_LAG = 32 - LANES;
    localparam [5:0] FINAL_BASE = FINAL_LAG[5:0];

    // Chains are stitched in by the flow.
    assign scan_out = 4'b0000;

    // pin registers
    reg        in_valid;
    reg        in_first;
    reg        in_last;
    reg [15:0] in_ref;
    reg [15:0] in_test;
    reg [5:0]  in_lag_base;
    reg [3:0]  in_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_last <= 1'b0;
        end else begin
            in_valid <= xc_valid;
            in_first <= xc_first;
            in_last <= xc_last;
        end
    end

    always @(posedge clk) begin
        in_ref <= xc_ref;
        in_test <= xc_test;
        in_lag_base <= xc_lag_base;
        in_channel <= xc_channel;
    end

    // A first pair always starts a new pass and cancels any search still running, because
    // a sweep aborted at its apply point never sends the last pair of its pass.
    wire pass_start = in_valid & in_first;

    // pass parameters
    reg [5:0] pass_lag_base;
    reg [3:0] pass_channel;
    reg       pass_final;

    always @(posedge clk) begin
        if (pass_start) begin
            pass_lag_base <= in_lag_base;
            pass_channel <= in_channel;
            pass_final <= in_lag_base == FINAL_BASE;
        end
    end

    // pair stage
    // The pin registers are retimed once more before the lanes, so that the lane clock
    // enable can be a register that is already on when the first pair reaches them.
    reg        pair_valid;
    reg        pair_first;
    reg        pair_last;
    reg [15:0] pair_ref;
    reg [15:0] pair_test;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
        end else begin
            pair_valid <= in_valid;
            pair_first <= in_valid & in_first;
            pair_last <= in_valid & in_last;
        end
    end

    always @(posedge clk) begin
        pair_ref <= in_ref;
        pair_test <= in_test;
    end

    // lane pipeline flags
    // A first pair also drops the last-pair flags still in flight, so that a pass that
    // starts within three cycles of the previous pass's last pair cancels its search.
    reg operand_valid;
    reg operand_first;
    reg operand_last;
    reg product_valid;
    reg product_first;
    reg product_last;
    reg addend_valid;
    reg addend_first;
    reg addend_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            addend_valid <= 1'b0;
            addend_first <= 1'b0;
            addend_last <= 1'b0;
        end else begin
            operand_valid <= pair_valid;
            operand_first <= pair_first;
            operand_last <= pair_last & ~pass_start;
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last & ~pass_start;
            addend_valid <= product_valid;
            addend_first <= product_first;
            addend_last <= product_last & ~pass_start;
        end
    end

    wire pass_end = addend_valid & addend_last;

    // lane clock
    reg  lanes_on;
    wire lane_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_on <= 1'b0;
        end else if (pass_start) begin
            lanes_on <= 1'b1;
        end else if (pass_end) begin
            lanes_on <= 1'b0;
        end
    end

    arx_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (lanes_on),
        .test_en (scan_en),
        .gclk    (lane_clk)
    );

    // lanes
    // verilator lint_off UNUSEDSIGNAL
    wire [16*LANES-1:0] lane_ref;
    // verilator lint_on UNUSEDSIGNAL
    wire [25*LANES-1:0] lane_sum_re;
    wire [25*LANES-1:0] lane_sum_im;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [15:0] ref_in;
            wire        clear;

            if (lane == 0) begin : g_head
                assign ref_in = pair_ref;
                assign clear = 1'b0;
            end else begin : g_tail
                assign ref_in = lane_ref[16*lane-1 -: 16];
                assign clear = pair_first;
            end

            arx_xcorr_lane u_lane (
                .clk           (lane_clk),
                .pair_valid    (pair_valid),
                .pair_clear    (clear),
                .ref_in        (ref_in),
                .test_in       (pair_test),
                .addend_valid  (addend_valid),
                .addend_first  (addend_first),
                .ref_sample    (lane_ref[16*lane +: 16]),
                .sum_re        (lane_sum_re[25*lane +: 25]),
                .sum_im        (lane_sum_im[25*lane +: 25])
            );
        end
    endgenerate

    // search token
    // A one-hot token walks over the lanes in lag order and selects one lane's sums
    // per cycle, so the lanes can stop their clock as soon as the last pair is summed.
    reg [LANES-1:0] search_token;
    reg [5:0]       search_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_token <= {LANES{1'b0}};
        end else if (pass_start) begin
            search_token <= {LANES{1'b0}};
        end else if (pass_end) begin
            search_token <= {{(LANES-1){1'b0}}, 1'b1};
        end else begin
            search_token <= search_token << 1;
        end
    end

    always @(posedge clk) begin
        if (pass_end) begin
            search_lag <= pass_lag_base;
        end else if (|search_token) begin
            search_lag <= search_lag + 6'd1;
        end
    end

    // lane select
    reg [24:0] select_re;
    reg [24:0] select_im;
    integer    j;

    always @* begin
        select_re = 25'd0;
        select_im = 25'd0;
        for (j = 0; j < LANES; j = j + 1) begin
            select_re = select_re | (lane_sum_re[25*j +: 25] & {25{search_token[j]}});
            select_im = select_im | (lane_sum_im[25*j +: 25] & {25{search_token[j]}});
        end
    end

    reg        candidate_valid;
    reg        candidate_last;
    reg [5:0]  candidate_lag;
    reg [24:0] candidate_re;
    reg [24:0] candidate_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
        end else if (pass_start) begin
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
        end else begin
            candidate_valid <= |search_token;
            candidate_last <= search_token[LANES-1];
        end
    end

    always @(posedge clk) begin
        candidate_lag <= search_lag;
        candidate_re <= select_re;
        candidate_im <= select_im;
    end

    // metric
    // Every sum lies within +-2^23, so the metric fits 25 bits and the peak's clamp at
    // 65535 can never act. The magnitudes are taken as ones' complements with the sign
    // bits added back as carries, which keeps the whole metric to one adder.
    wire        re_negative = candidate_re[24];
    wire        im_negative = candidate_im[24];
    wire [23:0] re_flipped = candidate_re[23:0] ^ {24{re_negative}};
    wire [23:0] im_flipped = candidate_im[23:0] ^ {24{im_negative}};
    wire [24:0] next_metric = re_flipped + im_flipped + re_negative + im_negative;

    reg        metric_valid;
    reg        metric_last;
    reg [5:0]  metric_lag;
    reg [24:0] metric;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_last <= 1'b0;
        end else if (pass_start) begin
            metric_valid <= 1'b0;
            metric_last <= 1'b0;
        end else begin
            metric_valid <= candidate_valid;
            metric_last <= candidate_last;
        end
    end

    always @(posedge clk) begin
        metric_lag <= candidate_lag;
        metric <= next_metric;
    end

    // channel best
    // The first pair of a pass with lag base -32 starts the best afresh: the next metric
    // compared replaces it whatever its value, even if that pass's search is cancelled
    // before it compares a lag. A reset does the same. Otherwise only a strictly greater
    // metric replaces the best, so a tie keeps the lower lag.
    reg        best_fresh;
    reg [24:0] best_metric;
    reg [5:0]  best_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_fresh <= 1'b1;
        end else if (pass_start && in_lag_base == RESTART_BASE) begin
            best_fresh <= 1'b1;
        end else if (metric_valid) begin
            best_fresh <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (metric_valid) begin
            if (best_fresh || metric > best_metric) begin
                best_metric <= metric;
                best_lag <= metric_lag;
            end
        end
    end

    reg search_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done <= 1'b0;
        end else if (pass_start) begin
            search_done <= 1'b0;
        end else begin
            search_done <= metric_valid & metric_last;
        end
    end

    // result and busy
    // A first pair taken at any edge before the one at which the result would rise cancels
    // it, the last of those edges included; one taken at that edge leaves the result.
    wire result_due = search_done & pass_final & ~pass_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xc_delay_valid <= 1'b0;
            xc_delay_channel <= 4'd0;
            xc_delay_lag <= 6'd0;
            xc_delay_peak <= 16'd0;
        end else begin
            xc_delay_valid <= result_due;
            if (result_due) begin
                xc_delay_channel <= pass_channel;
                xc_delay_lag <= best_lag;
                xc_delay_peak <= best_metric[24:9];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xc_busy <= 1'b0;
        end else if (pass_start) begin
            xc_busy <= 1'b1;
        end else if (search_done) begin
            xc_busy <= 1'b0;
        end
    end

endmodule
