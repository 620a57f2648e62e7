// Complex mixer. A 24-bit NCO steps by phase_step once per sampling instant, after
// channel 15, so every channel of an instant sees the same phase. Its top eight bits
// index a quarter-wave sine table, and each sample is multiplied by cosine and minus
// sine in two stages (split partial products, then sum and round). The pipeline stalls
// as a whole when the output is held.
module arx_mixer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] phase_step,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [3:0]  in_channel,
    input  wire [15:0] in_sample,
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [3:0]  out_channel,
    output reg  [14:0] out_i,
    output reg  [14:0] out_q
);

    // Table T[j] = round(2047 * sin(2 * pi * j / 256)), half away from zero, for the first
    // quarter (j = 0 to 64). The other quarters follow by symmetry.
    function [10:0] quarter_sine;
        input [6:0] index;
        begin
            case (index)
                7'd0:    quarter_sine = 11'd0;
                7'd1:    quarter_sine = 11'd50;
                7'd2:    quarter_sine = 11'd100;
                7'd3:    quarter_sine = 11'd151;
                7'd4:    quarter_sine = 11'd201;
                7'd5:    quarter_sine = 11'd251;
                7'd6:    quarter_sine = 11'd300;
                7'd7:    quarter_sine = 11'd350;
                7'd8:    quarter_sine = 11'd399;
                7'd9:    quarter_sine = 11'd449;
                7'd10:   quarter_sine = 11'd497;
                7'd11:   quarter_sine = 11'd546;
                7'd12:   quarter_sine = 11'd594;
                7'd13:   quarter_sine = 11'd642;
                7'd14:   quarter_sine = 11'd690;
                7'd15:   quarter_sine = 11'd737;
                7'd16:   quarter_sine = 11'd783;
                7'd17:   quarter_sine = 11'd830;
                7'd18:   quarter_sine = 11'd875;
                7'd19:   quarter_sine = 11'd920;
                7'd20:   quarter_sine = 11'd965;
                7'd21:   quarter_sine = 11'd1009;
                7'd22:   quarter_sine = 11'd1052;
                7'd23:   quarter_sine = 11'd1095;
                7'd24:   quarter_sine = 11'd1137;
                7'd25:   quarter_sine = 11'd1179;
                7'd26:   quarter_sine = 11'd1219;
                7'd27:   quarter_sine = 11'd1259;
                7'd28:   quarter_sine = 11'd1299;
                7'd29:   quarter_sine = 11'd1337;
                7'd30:   quarter_sine = 11'd1375;
                7'd31:   quarter_sine = 11'd1411;
                7'd32:   quarter_sine = 11'd1447;
                7'd33:   quarter_sine = 11'd1483;
                7'd34:   quarter_sine = 11'd1517;
                7'd35:   quarter_sine = 11'd1550;
                7'd36:   quarter_sine = 11'd1582;
                7'd37:   quarter_sine = 11'd1614;
                7'd38:   quarter_sine = 11'd1644;
                7'd39:   quarter_sine = 11'd1674;
                7'd40:   quarter_sine = 11'd1702;
                7'd41:   quarter_sine = 11'd1729;
                7'd42:   quarter_sine = 11'd1756;
                7'd43:   quarter_sine = 11'd1781;
                7'd44:   quarter_sine = 11'd1805;
                7'd45:   quarter_sine = 11'd1828;
                7'd46:   quarter_sine = 11'd1850;
                7'd47:   quarter_sine = 11'd1871;
                7'd48:   quarter_sine = 11'd1891;
                7'd49:   quarter_sine = 11'd1910;
                7'd50:   quarter_sine = 11'd1927;
                7'd51:   quarter_sine = 11'd1944;
                7'd52:   quarter_sine = 11'd1959;
                7'd53:   quarter_sine = 11'd1973;
                7'd54:   quarter_sine = 11'd1986;
                7'd55:   quarter_sine = 11'd1997;
                7'd56:   quarter_sine = 11'd2008;
                7'd57:   quarter_sine = 11'd2017;
                7'd58:   quarter_sine = 11'd2025;
                7'd59:   quarter_sine = 11'd2032;
                7'd60:   quarter_sine = 11'd2037;
                7'd61:   quarter_sine = 11'd2041;
                7'd62:   quarter_sine = 11'd2045;
                7'd63:   quarter_sine = 11'd2046;
                default: quarter_sine = 11'd2047;
            endcase
        end
    endfunction

    function [11:0] sine;
        input [7:0] angle;
        reg   [6:0] index;
        reg   [10:0] magnitude;
        begin
            index = angle[6] ? (7'd64 - {1'b0, angle[5:0]}) : {1'b0, angle[5:0]};
            magnitude = quarter_sine(index);
            sine = angle[7] ? (12'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
        end
    endfunction

    // handshake
    reg  running;
    wire advance = !out_valid || out_ready;
    wire accept_input = in_valid && in_ready;

    assign in_ready = running && advance;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // NCO
    reg  [23:0] phase;
    wire [7:0]  angle = phase[23:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 24'd0;
        end else if (accept_input && in_channel == 4'd15) begin
            phase <= phase + phase_step;
        end
    end

    // stage 1: sample and table values
    reg               table_valid;
    reg        [3:0]  table_channel;
    reg signed [15:0] table_sample;
    reg signed [11:0] cosine;
    reg signed [11:0] minus_sine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else if (advance) begin
            table_valid <= accept_input;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            table_channel <= in_channel;
            table_sample  <= in_sample;
            cosine        <= sine(angle + 8'd64);
            minus_sine    <= sine(angle + 8'd128);
        end
    end

    // stage 2: partial products
    // Each 12-bit factor is split into a signed upper half and an unsigned lower half,
    // which keeps each product to a 16x6 array in this stage.
    reg               product_valid;
    reg        [3:0]  product_channel;
    reg signed [21:0] i_high;
    reg signed [22:0] i_low;
    reg signed [21:0] q_high;
    reg signed [22:0] q_low;

    wire signed [5:0] cosine_high = cosine[11:6];
    wire signed [6:0] cosine_low = {1'b0, cosine[5:0]};
    wire signed [5:0] minus_sine_high = minus_sine[11:6];
    wire signed [6:0] minus_sine_low = {1'b0, minus_sine[5:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (advance) begin
            product_valid <= table_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            product_channel <= table_channel;
            i_high          <= table_sample * cosine_high;
            i_low           <= table_sample * cosine_low;
            q_high          <= table_sample * minus_sine_high;
            q_low           <= table_sample * minus_sine_low;
        end
    end

    // stage 3: sum, round and scale
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] i_sum = ({{5{i_high[21]}}, i_high} <<< 6) + {{4{i_low[22]}}, i_low} + 27'sd2048;
    wire signed [26:0] q_sum = ({{5{q_high[21]}}, q_high} <<< 6) + {{4{q_low[22]}}, q_low} + 27'sd2048;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            out_channel <= product_channel;
            out_i       <= i_sum[26:12];
            out_q       <= q_sum[26:12];
        end
    end

endmodule
