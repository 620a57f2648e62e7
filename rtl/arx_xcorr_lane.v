// One correlator lane: a systolic reference stage, the complex product and its sum.
module arx_xcorr_lane (
    input  wire               clk,
    input  wire               pair_valid,
    input  wire               pair_clear,
    input  wire [15:0]        ref_in,
    input  wire [15:0]        test_in,
    input  wire               addend_valid,
    input  wire               addend_first,
    output reg  [15:0]        ref_sample,
    output reg  signed [24:0] sum_re,
    output reg  signed [24:0] sum_im
);

    // operand stage
    // Every lane keeps its own copy of the test sample, so the broadcast from the pair
    // register ends at a flop and never runs on into a multiplier.
    reg [15:0] test_sample;

    always @(posedge clk) begin
        if (pair_valid) begin
            test_sample <= test_in;
            if (pair_clear) begin
                ref_sample <= 16'd0;
            end else begin
                ref_sample <= ref_in;
            end
        end
    end

    wire signed [7:0] ref_i = ref_sample[7:0];
    wire signed [7:0] ref_q = ref_sample[15:8];
    wire signed [7:0] test_i = test_sample[7:0];
    wire signed [7:0] test_q = test_sample[15:8];

    // products
    // The pipeline registers load on every lane clock, and only the flags from the
    // partition tell the sums which of them belong to a pair.
    reg signed [15:0] product_ii;
    reg signed [15:0] product_qq;
    reg signed [15:0] product_qi;
    reg signed [15:0] product_iq;

    always @(posedge clk) begin
        product_ii <= ref_i * test_i;
        product_qq <= ref_q * test_q;
        product_qi <= ref_q * test_i;
        product_iq <= ref_i * test_q;
    end

    // complex product
    reg signed [16:0] addend_re;
    reg signed [16:0] addend_im;

    always @(posedge clk) begin
        addend_re <= product_ii + product_qq;
        addend_im <= product_qi - product_iq;
    end

    // sums
    always @(posedge clk) begin
        if (addend_valid) begin
            if (addend_first) begin
                sum_re <= {{8{addend_re[16]}}, addend_re};
                sum_im <= {{8{addend_im[16]}}, addend_im};
            end else begin
                sum_re <= sum_re + {{8{addend_re[16]}}, addend_re};
                sum_im <= sum_im + {{8{addend_im[16]}}, addend_im};
            end
        end
    end

endmodule
