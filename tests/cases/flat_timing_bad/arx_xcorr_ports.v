// Correlator partition with its ports and no logic, for the flat timing's bad case
module arx_xcorr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        xc_valid,
    input  wire        xc_first,
    input  wire        xc_last,
    input  wire [15:0] xc_ref,
    input  wire [15:0] xc_test,
    input  wire [5:0]  xc_lag_base,
    input  wire [3:0]  xc_channel,
    output wire        xc_delay_valid,
    output wire [3:0]  xc_delay_channel,
    output wire [5:0]  xc_delay_lag,
    output wire [15:0] xc_delay_peak,
    output wire        xc_busy
);
endmodule
