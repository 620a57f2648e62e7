// One correlator lane: a systolic reference stage, the complex product and its sum.
module arx_xcorr_lane (
    input  wire               clk,
    input  wire               pair_valid,
    input  wire               pair_clear,
    input  wire [15:0]        ref_in,
    input  wire [15:0]        test_sample,
    input  wire               product_valid,
    input  wire               product_first,
    output reg  [15:0]        ref_sample,
    output reg  signed [24:0] sum_re,
    output reg  signed [24:0] sum_im
);

    // reference stage
    always @(posedge clk) begin
        if (pair_valid) begin
            if (pair_clear) begin
                ref_sample <= 16'd0;
            end else begin
                ref_sample <= ref_in;
            end
        end
    end

    // products
    wire signed [7:0] ref_i = ref_sample[7:0];
    wire signed [7:0] ref_q = ref_sample[15:8];
    wire signed [7:0] test_i = test_sample[7:0];
    wire signed [7:0] test_q = test_sample[15:8];

    wire signed [16:0] next_re = ref_i * test_i + ref_q * test_q;
    wire signed [16:0] next_im = ref_q * test_i - ref_i * test_q;

    // The product registers load on every lane clock, and only product_valid
    // tells the sums which of them belong to a new pair.
    reg signed [16:0] product_re;
    reg signed [16:0] product_im;

    always @(posedge clk) begin
        product_re <= next_re;
        product_im <= next_im;
    end

    wire signed [24:0] addend_re = {{8{product_re[16]}}, product_re};
    wire signed [24:0] addend_im = {{8{product_im[16]}}, product_im};

    // sums
    always @(posedge clk) begin
        if (product_valid) begin
            if (product_first) begin
                sum_re <= addend_re;
                sum_im <= addend_im;
            end else begin
                sum_re <= sum_re + addend_re;
                sum_im <= sum_im + addend_im;
            end
        end
    end

endmodule
