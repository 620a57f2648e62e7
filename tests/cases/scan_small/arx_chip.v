// Small stitched stand-in for the top netlist: pads, a test clock mux, an untested TAP
// flop, a falling-edge head, lockups into the partition and the test-mode output mux.
// Chain 0 enters the partition without a lockup because both sides clock on the falling
// edge there.
module arx_chip (adc_clk,
    adc_valid,
    core_clk,
    host_clk,
    host_sync,
    host_valid,
    ring_clk,
    ring_din,
    ring_dout,
    ring_en,
    rst_n,
    scan_en,
    tck,
    tdi,
    tdo,
    test_mode,
    tms,
    trst_n,
    adc_data,
    adc_tag,
    host_data);
 input adc_clk;
 input adc_valid;
 input core_clk;
 output host_clk;
 output host_sync;
 output host_valid;
 input ring_clk;
 input ring_din;
 output ring_dout;
 input ring_en;
 input rst_n;
 input scan_en;
 input tck;
 input tdi;
 output tdo;
 input test_mode;
 input tms;
 input trst_n;
 input [15:0] adc_data;
 input [3:0] adc_tag;
 output [7:0] host_data;

 wire \adc_data_pad[0] ;
 wire \adc_data_pad[1] ;
 wire \adc_data_pad[2] ;
 wire \adc_data_pad[3] ;
 wire adc_clk_pad;
 wire core_clk_pad;
 wire rst_n_pad;
 wire test_mode_pad;
 wire scan_en_pad;
 wire tck_pad;
 wire trst_n_pad;
 wire tdi_pad;
 wire clknet_0_clk;
 wire clk_n;
 wire adc_clock;
 wire clknet_0_adc_clock;
 wire \host_data_drive[0] ;
 wire \host_data_drive[1] ;
 wire \host_data_drive[2] ;
 wire \host_data_drive[3] ;
 wire \u_capture.word[0] ;
 wire \u_capture.word[1] ;
 wire \u_capture.word[2] ;
 wire \u_host.data[0] ;
 wire \u_host.data[1] ;
 wire \u_host.data[2] ;
 wire \u_host.data[3] ;
 wire \u_host.data[4] ;
 wire \u_host.count[0] ;
 wire \u_host.count[1] ;
 wire \u_tap.state[0] ;
 wire \xcorr_scan_in[0] ;
 wire \xcorr_scan_in[1] ;
 wire \xcorr_scan_in[2] ;
 wire \xcorr_scan_in[3] ;
 wire \xcorr_scan_out[0] ;
 wire \xcorr_scan_out[1] ;
 wire \xcorr_scan_out[2] ;
 wire \xcorr_scan_out[3] ;
 wire scan_en_buf;
 wire net1;
 wire net2;
 wire scan_tie_high;
 wire scan_tie_low;

 sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]),
    .p2c(\adc_data_pad[0] ));
 sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]),
    .p2c(\adc_data_pad[1] ));
 sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]),
    .p2c(\adc_data_pad[2] ));
 sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]),
    .p2c(\adc_data_pad[3] ));
 sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk),
    .p2c(adc_clk_pad));
 sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk),
    .p2c(core_clk_pad));
 sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n),
    .p2c(rst_n_pad));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode),
    .p2c(test_mode_pad));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en),
    .p2c(scan_en_pad));
 sg13g2_IOPadIn u_pad_tck (.pad(tck),
    .p2c(tck_pad));
 sg13g2_IOPadIn u_pad_tdi (.pad(tdi),
    .p2c(tdi_pad));
 sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n),
    .p2c(trst_n_pad));
 sg13g2_IOPadOut16mA u_pad_host_data_0 (.pad(host_data[0]),
    .c2p(\host_data_drive[0] ));
 sg13g2_IOPadOut16mA u_pad_host_data_1 (.pad(host_data[1]),
    .c2p(\host_data_drive[1] ));
 sg13g2_IOPadOut16mA u_pad_host_data_2 (.pad(host_data[2]),
    .c2p(\host_data_drive[2] ));
 sg13g2_IOPadOut16mA u_pad_host_data_3 (.pad(host_data[3]),
    .c2p(\host_data_drive[3] ));
 sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo),
    .c2p(\u_tap.state[0] ),
    .c2p_en(scan_tie_low));
 sg13g2_IOPadVdd u_pad_north_vdd_0 ();
 sg13g2_IOPadVss u_pad_north_vss_0 ();
 sg13g2_Corner u_corner_0 ();
 sg13g2_Filler1000 u_filler_0 ();
 bondpad_70x70 u_bond_adc_data_0 (.pad(adc_data[0]));
 bondpad_70x70 u_bond_host_data_0 (.pad(host_data[0]));

 sg13g2_tiehi scan_tie_high_tie (.L_HI(scan_tie_high));
 sg13g2_tielo scan_tie_low_tie (.L_LO(scan_tie_low));
 sg13g2_buf_8 clkbuf_0_clk (.A(core_clk_pad),
    .X(clknet_0_clk));
 sg13g2_inv_4 clk_invert (.A(clknet_0_clk),
    .Y(clk_n));
 sg13g2_mux2_2 \u_adc_clk_mux.u_mux  (.A0(adc_clk_pad),
    .A1(clknet_0_clk),
    .S(test_mode_pad),
    .X(adc_clock));
 sg13g2_buf_4 clkbuf_0_adc_clock (.A(adc_clock),
    .X(clknet_0_adc_clock));
 sg13g2_buf_2 scan_en_buffer (.A(scan_en_pad),
    .X(scan_en_buf));
 sg13g2_nand2_1 _1_ (.A(\u_host.count[0] ),
    .B(\u_host.count[1] ),
    .Y(net1));
 sg13g2_xor2_1 _2_ (.A(\u_host.count[0] ),
    .B(\u_host.count[1] ),
    .X(net2));

 // untested TAP flop
 sg13g2_sdfrbp_1 \u_tap.state[0]_reg  (.CLK(tck_pad),
    .D(tdi_pad),
    .RESET_B(trst_n_pad),
    .SCD(scan_tie_low),
    .SCE(scan_tie_low),
    .Q(\u_tap.state[0] ));

 // chain 0 head: falling edge, straight into the partition's falling-edge head
 sg13g2_sdfrbp_1 \u_host.edge_reg  (.CLK(clk_n),
    .D(\u_host.data[0] ),
    .RESET_B(rst_n_pad),
    .SCD(\adc_data_pad[0] ),
    .SCE(scan_en_buf),
    .Q(\xcorr_scan_in[0] ));

 // chain 1 head: ADC tree
 sg13g2_sdfrbpq_1 \u_capture.word[1]_reg  (.CLK(clknet_0_adc_clock),
    .D(\adc_data_pad[2] ),
    .RESET_B(rst_n_pad),
    .SCD(\adc_data_pad[1] ),
    .SCE(scan_en_buf),
    .Q(\u_capture.word[1] ));
 sg13g2_sdfrbpq_1 \u_capture.word[0]_reg  (.CLK(clknet_0_adc_clock),
    .D(\adc_data_pad[1] ),
    .RESET_B(rst_n_pad),
    .SCD(\u_capture.word[1] ),
    .SCE(scan_en_buf),
    .Q(\u_capture.word[0] ));
 sg13g2_dllrq_1 scan_lockup_1 (.D(\u_capture.word[0] ),
    .GATE_N(clknet_0_adc_clock),
    .RESET_B(scan_tie_high),
    .Q(\xcorr_scan_in[1] ));

 // chain 2 head: core tree
 sg13g2_sdfrbp_1 \u_host.count[0]_reg  (.CLK(clknet_0_clk),
    .D(net1),
    .RESET_B(rst_n_pad),
    .SCD(\adc_data_pad[2] ),
    .SCE(scan_en_buf),
    .Q(\u_host.count[0] ));
 sg13g2_dllrq_1 scan_lockup_2 (.D(\u_host.count[0] ),
    .GATE_N(clknet_0_clk),
    .RESET_B(scan_tie_high),
    .Q(\xcorr_scan_in[2] ));

 // chain 3 head: ADC tree
 sg13g2_sdfrbpq_2 \u_capture.word[2]_reg  (.CLK(clknet_0_adc_clock),
    .D(\adc_data_pad[3] ),
    .RESET_B(rst_n_pad),
    .SCD(\adc_data_pad[3] ),
    .SCE(scan_en_buf),
    .Q(\u_capture.word[2] ));
 sg13g2_dllrq_1 scan_lockup_3 (.D(\u_capture.word[2] ),
    .GATE_N(clknet_0_adc_clock),
    .RESET_B(scan_tie_high),
    .Q(\xcorr_scan_in[3] ));

 arx_xcorr u_xcorr (.clk(clknet_0_clk),
    .rst_n(rst_n_pad),
    .scan_en(scan_en_buf),
    .test_mode(test_mode_pad),
    .xc_first(\u_capture.word[0] ),
    .xc_last(scan_tie_low),
    .xc_valid(scan_tie_low),
    .scan_in({\xcorr_scan_in[3] ,
    \xcorr_scan_in[2] ,
    \xcorr_scan_in[1] ,
    \xcorr_scan_in[0] }),
    .scan_out({\xcorr_scan_out[3] ,
    \xcorr_scan_out[2] ,
    \xcorr_scan_out[1] ,
    \xcorr_scan_out[0] }),
    .xc_channel({scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low}),
    .xc_lag_base({scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low}),
    .xc_ref({scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    \u_host.count[1] }),
    .xc_test({scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low,
    scan_tie_low}));

 // tails on the core tree, ending at the output muxes
 sg13g2_sdfrbp_1 \u_host.data[0]_reg  (.CLK(clknet_0_clk),
    .D(net2),
    .RESET_B(rst_n_pad),
    .SCD(\xcorr_scan_out[0] ),
    .SCE(scan_en_buf),
    .Q(\u_host.data[0] ));
 sg13g2_sdfrbp_1 \u_host.count[1]_reg  (.CLK(clknet_0_clk),
    .D(net2),
    .RESET_B(rst_n_pad),
    .SCD(\xcorr_scan_out[1] ),
    .SCE(scan_en_buf),
    .Q(\u_host.count[1] ));
 sg13g2_sdfrbp_2 \u_host.data[1]_reg  (.CLK(clknet_0_clk),
    .D(\u_host.count[1] ),
    .RESET_B(rst_n_pad),
    .SCD(\u_host.count[1] ),
    .SCE(scan_en_buf),
    .Q(\u_host.data[1] ));
 sg13g2_sdfrbpq_1 \u_host.data[2]_reg  (.CLK(clknet_0_clk),
    .D(\u_host.data[1] ),
    .RESET_B(rst_n_pad),
    .SCD(\xcorr_scan_out[2] ),
    .SCE(scan_en_buf),
    .Q(\u_host.data[2] ));
 sg13g2_sdfrbp_1 \u_host.data[4]_reg  (.CLK(clknet_0_clk),
    .D(\u_host.data[2] ),
    .RESET_B(rst_n_pad),
    .SCD(\xcorr_scan_out[3] ),
    .SCE(scan_en_buf),
    .Q(\u_host.data[4] ));
 sg13g2_sdfrbp_1 \u_host.data[3]_reg  (.CLK(clknet_0_clk),
    .D(\u_host.data[4] ),
    .RESET_B(rst_n_pad),
    .SCD(\u_host.data[4] ),
    .SCE(scan_en_buf),
    .Q(\u_host.data[3] ));
 sg13g2_mux2_1 \u_scan_mux_0  (.A0(\u_host.count[0] ),
    .A1(\u_host.data[0] ),
    .S(test_mode_pad),
    .X(\host_data_drive[0] ));
 sg13g2_mux2_1 \u_scan_mux_1  (.A0(\u_host.count[0] ),
    .A1(\u_host.data[1] ),
    .S(test_mode_pad),
    .X(\host_data_drive[1] ));
 sg13g2_mux2_1 \u_scan_mux_2  (.A0(\u_host.count[0] ),
    .A1(\u_host.data[2] ),
    .S(test_mode_pad),
    .X(\host_data_drive[2] ));
 sg13g2_mux2_1 \u_scan_mux_3  (.A0(\u_host.count[0] ),
    .A1(\u_host.data[3] ),
    .S(test_mode_pad),
    .X(\host_data_drive[3] ));

 assign host_clk = 1'b0;
 assign host_valid = 1'b0;
 assign host_sync = 1'b0;
 assign ring_dout = 1'b0;
 assign host_data[7:4] = 4'b0000;
endmodule
