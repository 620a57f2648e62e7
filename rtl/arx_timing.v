// Symbol timing loop. A 16-bit accumulator advances by step on every completed
// sample and a carry marks a strobe on that sample. Strobes before sample 74 are
// counted but not passed on, because their detector reads would reach unwritten
// words. The PI filter takes the detector's summed timing error and sets the step
// for the next completed sample, two stages after err_valid.
module arx_timing (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [3:0]         kp_shift,
    input  wire [3:0]         ki_shift,
    input  wire [15:0]        wr_index,
    input  wire               wr_tick,
    output reg                strobe,
    output reg  [15:0]        strobe_index,
    input  wire               err_valid,
    input  wire signed [29:0] err_sum,
    output reg                loop_clamped
);

    // strobe accumulator
    reg  [15:0] acc;
    reg  [14:0] step;
    reg         warm;

    wire [15:0] sample = wr_index - 16'd1;
    wire [16:0] acc_sum = {1'b0, acc} + {2'b00, step};
    wire        sample_ready = warm | (sample >= 16'd74);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 16'd0;
            warm <= 1'b0;
            strobe <= 1'b0;
            strobe_index <= 16'd0;
        end else begin
            strobe <= 1'b0;
            if (wr_tick) begin
                acc <= acc_sum[15:0];
                warm <= sample_ready;
                if (acc_sum[16] && sample_ready) begin
                    strobe <= 1'b1;
                    strobe_index <= sample;
                end
            end
        end
    end

    // error scaling
    // Both shifted terms are saturated to 16 bits. The clamps that follow give the
    // same result as with the full width, since the integrator stays within 13 bits.
    wire signed [29:0] int_shifted = err_sum >>> (5'd14 + {1'b0, ki_shift});
    wire signed [29:0] prop_shifted = err_sum >>> (5'd10 + {1'b0, kp_shift});

    function [15:0] saturate_16;
        input [29:0] value;
        begin
            if (value[29] && (value[28:15] != 14'h3fff))
                saturate_16 = 16'h8000;
            else if (!value[29] && (value[28:15] != 14'h0000))
                saturate_16 = 16'h7fff;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    reg               error_loaded;
    reg signed [15:0] int_term;
    reg signed [15:0] prop_term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_loaded <= 1'b0;
            int_term <= 16'sd0;
            prop_term <= 16'sd0;
        end else begin
            error_loaded <= err_valid;
            if (err_valid) begin
                int_term <= saturate_16(int_shifted);
                prop_term <= saturate_16(prop_shifted);
            end
        end
    end

    // integrator
    reg signed [12:0] integral;
    reg               integral_loaded;

    wire signed [16:0] integral_sum = {{4{integral[12]}}, integral} + {int_term[15], int_term};
    wire signed [12:0] integral_next = (integral_sum > 17'sd4095)  ? 13'sd4095 :
                                       (integral_sum < -17'sd4096) ? -13'sd4096 :
                                                                     integral_sum[12:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 13'sd0;
            integral_loaded <= 1'b0;
        end else begin
            integral_loaded <= error_loaded;
            if (error_loaded)
                integral <= integral_next;
        end
    end

    // loop output and step
    wire signed [16:0] loop_sum = {prop_term[15], prop_term} + {{4{integral[12]}}, integral};
    wire               loop_high = loop_sum > 17'sd4095;
    wire               loop_low = loop_sum < -17'sd4096;
    wire signed [12:0] loop_out = loop_high ? 13'sd4095 :
                                  loop_low  ? -13'sd4096 :
                                              loop_sum[12:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 15'd16384;
            loop_clamped <= 1'b0;
        end else if (integral_loaded) begin
            step <= 15'd16384 - {{2{loop_out[12]}}, loop_out};
            loop_clamped <= loop_high | loop_low;
        end
    end

endmodule
