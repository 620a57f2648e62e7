// DQPSK detector and combiner. At each processed strobe we read the on-time and
// mid-symbol samples of all 16 channels at their aligned offsets, one group of four
// channels per cycle, and push each group through a four-channel pipeline: products
// with the held previous sample, SNR weighting, a four-way sum and a group
// accumulator. The summed timing error is ready in cycle 13 after the strobe, the
// soft symbol goes out in cycle 16, and the raw products are then passed to the SNR
// estimator one channel every four cycles.
module arx_detector (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [4:0]         out_shift,
    input  wire               strobe,
    input  wire [15:0]        strobe_index,
    input  wire               apply_ready,
    input  wire [95:0]        next_delays,
    output wire               apply_taken,
    output reg  [7:0]         det_a_en,
    output reg  [71:0]        det_a_addr,
    output reg  [7:0]         det_b_en,
    output reg  [71:0]        det_b_addr,
    input  wire [255:0]       buf_a_dout,
    input  wire [255:0]       buf_b_dout,
    output wire               snr_rd,
    output wire [1:0]         snr_group,
    input  wire [31:0]        snr_weights,
    output reg                prod_valid,
    output reg  [3:0]         prod_channel,
    output reg  signed [16:0] prod_re,
    output reg  signed [16:0] prod_im,
    output reg                prod_skip,
    output reg                err_valid,
    output wire signed [29:0] err_sum,
    output reg                sym_valid,
    output reg  [7:0]         sym_i,
    output reg  [7:0]         sym_q,
    output reg                sym_applied,
    output wire [95:0]        delays
);


    // schedule counter
    // count is the cycle number after the strobe, 0 when idle.
    localparam LAST_CYCLE = 7'd72;

    reg [6:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 7'd0;
        else if (strobe)
            count <= 7'd1;
        else if (count == LAST_CYCLE)
            count <= 7'd0;
        else if (count != 7'd0)
            count <= count + 7'd1;
    end

    wire [6:0] spine_cycle = count - 7'd2;
    wire [6:0] align_cycle = count - 7'd3;
    wire [6:0] entry_cycle = count - 7'd4;

    wire       spine_load = (count >= 7'd2) && (count <= 7'd5);
    wire       align_load = (count >= 7'd3) && (count <= 7'd6);
    wire       entry_load = (count >= 7'd4) && (count <= 7'd7);
    wire       sum_load = (count >= 7'd5) && (count <= 7'd8);
    wire [1:0] spine_group = spine_cycle[1:0];
    wire [1:0] align_group = align_cycle[1:0];

    // delay hand-over
    reg [95:0] delays_q;
    reg [15:0] changed;
    reg [8:0]  ontime_base;
    reg [8:0]  mid_base;

    wire        apply = strobe & apply_ready;
    wire [95:0] delays_now = apply ? next_delays : delays_q;

    assign apply_taken = apply;
    assign delays = delays_q;

    always @(posedge clk or negedge rst_n) begin : delay_update
        integer c;
        if (!rst_n) begin
            delays_q <= 96'd0;
            changed <= 16'd0;
            sym_applied <= 1'b0;
            ontime_base <= 9'd0;
            mid_base <= 9'd0;
        end else if (strobe) begin
            delays_q <= delays_now;
            sym_applied <= apply;
            ontime_base <= strobe_index[8:0] - 9'd40;
            mid_base <= strobe_index[8:0] - 9'd42;
            for (c = 0; c < 16; c = c + 1)
                changed[c] <= apply && (next_delays[6 * c +: 6] != delays_q[6 * c +: 6]);
        end
    end

    // buffer read requests
    // Group 0 reads in the strobe cycle itself, so its on-time address is formed
    // from strobe_index and the delay mux without a register in between.
    reg [8:0] offset;
    reg       ontime_issue;
    reg       mid_issue;

    always @(*) begin : read_requests
        integer m;
        integer group;
        det_a_en = 8'd0;
        det_b_en = 8'd0;
        det_a_addr = 72'd0;
        det_b_addr = 72'd0;
        for (m = 0; m < 8; m = m + 1) begin
            group = m / 2;
            ontime_issue = (group == 0) ? strobe : (count == group[6:0]);
            mid_issue = (count == group[6:0] + 7'd1);
            det_a_en[m] = ontime_issue | mid_issue;
            det_b_en[m] = ontime_issue | mid_issue;

            offset = {{3{delays_now[12 * m + 5]}}, delays_now[12 * m +: 6]};
            if (strobe)
                det_a_addr[9 * m +: 9] = strobe_index[8:0] - 9'd40 + offset;
            else if (mid_issue)
                det_a_addr[9 * m +: 9] = mid_base + offset;
            else
                det_a_addr[9 * m +: 9] = ontime_base + offset;

            offset = {{3{delays_now[12 * m + 11]}}, delays_now[12 * m + 6 +: 6]};
            if (strobe)
                det_b_addr[9 * m +: 9] = strobe_index[8:0] - 9'd40 + offset;
            else if (mid_issue)
                det_b_addr[9 * m +: 9] = mid_base + offset;
            else
                det_b_addr[9 * m +: 9] = ontime_base + offset;
        end
    end

    // spine register
    // Channel 4g+j sits on port A (j even) or B (j odd) of macro 2g + j/2, in the
    // low half of the word for an even channel and the high half for an odd one.
    reg [63:0] ontime_words;
    reg [63:0] mid_words;

    always @(*) begin : spine_select
        integer j;
        for (j = 0; j < 4; j = j + 1) begin
            if (j[0] == 1'b0) begin
                ontime_words[16 * j +: 16] = buf_a_dout[32 * (2 * spine_group + j / 2) +: 16];
                mid_words[16 * j +: 16] = buf_a_dout[32 * (2 * align_group + j / 2) +: 16];
            end else begin
                ontime_words[16 * j +: 16] = buf_b_dout[32 * (2 * spine_group + j / 2) + 16 +: 16];
                mid_words[16 * j +: 16] = buf_b_dout[32 * (2 * align_group + j / 2) + 16 +: 16];
            end
        end
    end

    reg [63:0] spine_ontime;

    always @(posedge clk) begin
        if (spine_load)
            spine_ontime <= ontime_words;
    end

    // align with the mid samples and the held samples
    reg [255:0] previous;
    reg [63:0]  align_current;
    reg [63:0]  align_previous;
    reg [63:0]  align_mid;
    reg [71:0]  align_diff;

    wire [63:0] group_previous = previous[64 * align_group +: 64];

    always @(posedge clk) begin : align_stage
        integer j;
        if (align_load) begin
            align_mid <= mid_words;
            align_current <= spine_ontime;
            align_previous <= group_previous;
            for (j = 0; j < 4; j = j + 1) begin
                align_diff[18 * j +: 9] <= {group_previous[16 * j + 7], group_previous[16 * j +: 8]}
                                         - {spine_ontime[16 * j + 7], spine_ontime[16 * j +: 8]};
                align_diff[18 * j + 9 +: 9] <= {group_previous[16 * j + 15], group_previous[16 * j + 8 +: 8]}
                                             - {spine_ontime[16 * j + 15], spine_ontime[16 * j + 8 +: 8]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            previous <= 256'd0;
        else if (align_load) begin
            case (align_group)
                2'd0: previous[63:0] <= spine_ontime;
                2'd1: previous[127:64] <= spine_ontime;
                2'd2: previous[191:128] <= spine_ontime;
                default: previous[255:192] <= spine_ontime;
            endcase
        end
    end

    // weights from the SNR estimator
    assign snr_rd = spine_load;
    assign snr_group = spine_group;

    wire [3:0] entry_changed = changed[4 * entry_cycle[1:0] +: 4];

    reg [31:0] entry_weights;

    always @(posedge clk) begin : entry_weights_stage
        integer j;
        if (entry_load) begin
            for (j = 0; j < 4; j = j + 1)
                entry_weights[8 * j +: 8] <= entry_changed[j] ? 8'd0 : snr_weights[8 * j +: 8];
        end
    end

    // DQPSK products, first stage
    reg signed [15:0] product_ii [0:3];
    reg signed [15:0] product_qq [0:3];
    reg signed [15:0] product_qi [0:3];
    reg signed [15:0] product_iq [0:3];
    reg signed [16:0] product_ei [0:3];
    reg signed [16:0] product_eq [0:3];

    always @(posedge clk) begin : product_stage
        integer j;
        if (entry_load) begin
            for (j = 0; j < 4; j = j + 1) begin
                product_ii[j] <= $signed(align_current[16 * j +: 8]) * $signed(align_previous[16 * j +: 8]);
                product_qq[j] <= $signed(align_current[16 * j + 8 +: 8]) * $signed(align_previous[16 * j + 8 +: 8]);
                product_qi[j] <= $signed(align_current[16 * j + 8 +: 8]) * $signed(align_previous[16 * j +: 8]);
                product_iq[j] <= $signed(align_current[16 * j +: 8]) * $signed(align_previous[16 * j + 8 +: 8]);
                product_ei[j] <= $signed(align_diff[18 * j +: 9]) * $signed(align_mid[16 * j +: 8]);
                product_eq[j] <= $signed(align_diff[18 * j + 9 +: 9]) * $signed(align_mid[16 * j + 8 +: 8]);
            end
        end
    end

    // DQPSK products, second stage
    reg signed [16:0] channel_re [0:3];
    reg signed [16:0] channel_im [0:3];
    reg signed [17:0] channel_err [0:3];
    reg [31:0]        sum_weights;
    reg               weight_low_load;

    always @(posedge clk) begin : sum_stage
        integer j;
        if (sum_load) begin
            sum_weights <= entry_weights;
            for (j = 0; j < 4; j = j + 1) begin
                channel_re[j] <= product_ii[j] + product_qq[j];
                channel_im[j] <= product_qi[j] - product_iq[j];
                channel_err[j] <= product_ei[j] + product_eq[j];
            end
        end
    end

    // weighting, partial products
    // The weight multiplies are split at bit 9 of the product so that each stage is
    // one 8x9 multiply.
    reg        weight_high_load;
    reg        group_sum_load;
    reg        accumulate_load;
    reg        accumulate_first;

    reg        [16:0] weighted_re_low [0:3];
    reg signed [16:0] weighted_re_high [0:3];
    reg        [16:0] weighted_im_low [0:3];
    reg signed [16:0] weighted_im_high [0:3];
    reg        [16:0] weighted_err_low [0:3];
    reg signed [17:0] weighted_err_high [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_low_load <= 1'b0;
            weight_high_load <= 1'b0;
            group_sum_load <= 1'b0;
            accumulate_load <= 1'b0;
            accumulate_first <= 1'b0;
        end else begin
            weight_low_load <= sum_load;
            weight_high_load <= weight_low_load;
            group_sum_load <= weight_high_load;
            accumulate_load <= group_sum_load;
            accumulate_first <= group_sum_load && (count == 7'd8);
        end
    end

    always @(posedge clk) begin : weight_partial
        integer j;
        if (weight_low_load) begin
            for (j = 0; j < 4; j = j + 1) begin
                weighted_re_low[j] <= sum_weights[8 * j +: 8] * channel_re[j][8:0];
                weighted_re_high[j] <= $signed({1'b0, sum_weights[8 * j +: 8]}) * $signed(channel_re[j][16:9]);
                weighted_im_low[j] <= sum_weights[8 * j +: 8] * channel_im[j][8:0];
                weighted_im_high[j] <= $signed({1'b0, sum_weights[8 * j +: 8]}) * $signed(channel_im[j][16:9]);
                weighted_err_low[j] <= sum_weights[8 * j +: 8] * channel_err[j][8:0];
                weighted_err_high[j] <= $signed({1'b0, sum_weights[8 * j +: 8]}) * $signed(channel_err[j][17:9]);
            end
        end
    end

    // weighting, recombined
    reg signed [24:0] weighted_re [0:3];
    reg signed [24:0] weighted_im [0:3];
    reg signed [25:0] weighted_err [0:3];

    always @(posedge clk) begin : weight_combine
        integer j;
        if (weight_high_load) begin
            for (j = 0; j < 4; j = j + 1) begin
                weighted_re[j] <= {weighted_re_high[j][15:0], 9'd0} + {8'd0, weighted_re_low[j]};
                weighted_im[j] <= {weighted_im_high[j][15:0], 9'd0} + {8'd0, weighted_im_low[j]};
                weighted_err[j] <= {weighted_err_high[j][16:0], 9'd0} + {9'd0, weighted_err_low[j]};
            end
        end
    end

    // four-way sum
    reg signed [26:0] group_re;
    reg signed [26:0] group_im;
    reg signed [27:0] group_err;

    always @(posedge clk) begin
        if (group_sum_load) begin
            group_re <= (weighted_re[0] + weighted_re[1]) + (weighted_re[2] + weighted_re[3]);
            group_im <= (weighted_im[0] + weighted_im[1]) + (weighted_im[2] + weighted_im[3]);
            group_err <= (weighted_err[0] + weighted_err[1]) + (weighted_err[2] + weighted_err[3]);
        end
    end

    // group accumulator
    reg signed [27:0] total_re;
    reg signed [27:0] total_im;
    reg signed [29:0] total_err;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_re <= 28'sd0;
            total_im <= 28'sd0;
            total_err <= 30'sd0;
        end else if (accumulate_load) begin
            if (accumulate_first) begin
                total_re <= group_re;
                total_im <= group_im;
                total_err <= group_err;
            end else begin
                total_re <= total_re + group_re;
                total_im <= total_im + group_im;
                total_err <= total_err + group_err;
            end
        end
    end

    assign err_sum = total_err;

    // soft symbol
    wire signed [27:0] shifted_re = total_re >>> out_shift;
    wire signed [27:0] shifted_im = total_im >>> out_shift;

    function [7:0] saturate_8;
        input [27:0] value;
        begin
            if (value[27] && (value[26:7] != 20'hfffff))
                saturate_8 = 8'h80;
            else if (!value[27] && (value[26:7] != 20'h00000))
                saturate_8 = 8'h7f;
            else
                saturate_8 = value[7:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_valid <= 1'b0;
            sym_valid <= 1'b0;
            sym_i <= 8'd0;
            sym_q <= 8'd0;
        end else begin
            err_valid <= (count == 7'd12);
            sym_valid <= (count == 7'd15);
            if (count == 7'd13) begin
                sym_i <= saturate_8(shifted_re);
                sym_q <= saturate_8(shifted_im);
            end
        end
    end

    // products to the SNR estimator
    // Channel k goes out in cycle 12 + 4k, which gives the estimator time for its
    // read, update and write of one state word between two products.
    wire [6:0] emit_cycle = count - 7'd11;
    wire       emit_load = (count >= 7'd11) && (count <= 7'd71) && (emit_cycle[1:0] == 2'b00);
    wire [3:0] emit_channel = emit_cycle[5:2];

    // products kept for the SNR estimator
    // Stored in channel order and shifted out one channel per product.
    reg [543:0] product_store;

    always @(posedge clk) begin
        if (weight_low_load)
            product_store <= {channel_im[3], channel_re[3], channel_im[2], channel_re[2],
                              channel_im[1], channel_re[1], channel_im[0], channel_re[0],
                              product_store[543:136]};
        else if (emit_load)
            product_store <= {34'd0, product_store[543:34]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
            prod_channel <= 4'd0;
            prod_re <= 17'sd0;
            prod_im <= 17'sd0;
            prod_skip <= 1'b0;
        end else begin
            prod_valid <= emit_load;
            if (emit_load) begin
                prod_channel <= emit_channel;
                prod_re <= product_store[16:0];
                prod_im <= product_store[33:17];
                prod_skip <= changed[emit_channel];
            end
        end
    end

endmodule
