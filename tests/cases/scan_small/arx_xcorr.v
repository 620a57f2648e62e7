// Small stitched stand-in for the partition netlist: four chains of kit cells, with a
// falling-edge head, a gated branch behind sg13g2_slgcp_1, lockup latches between trees
// and at the segment ends, and functional logic on the D inputs.
module arx_xcorr (clk,
    rst_n,
    scan_en,
    test_mode,
    xc_busy,
    xc_delay_valid,
    xc_first,
    xc_last,
    xc_valid,
    scan_in,
    scan_out,
    xc_channel,
    xc_delay_channel,
    xc_delay_lag,
    xc_delay_peak,
    xc_lag_base,
    xc_ref,
    xc_test);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 output xc_busy;
 output xc_delay_valid;
 input xc_first;
 input xc_last;
 input xc_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [3:0] xc_channel;
 output [3:0] xc_delay_channel;
 output [5:0] xc_delay_lag;
 output [15:0] xc_delay_peak;
 input [5:0] xc_lag_base;
 input [15:0] xc_ref;
 input [15:0] xc_test;

 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire clknet_1_1_clk;
 wire clk_n;
 wire lanes_clk;
 wire clknet_0_lanes_clk;
 wire lanes_on;
 wire \count[0] ;
 wire \count[1] ;
 wire \count[2] ;
 wire \lane.sum[0] ;
 wire \lane.sum[1] ;
 wire \lane.sum[2] ;
 wire head_q;
 wire first_q;
 wire busy_q;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire scan_lockup_net_0;
 wire scan_lockup_net_1;
 wire scan_lockup_net_2;
 wire scan_lockup_net_3;
 wire scan_lockup_net_4;
 wire scan_tie_high;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_4 clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .X(clknet_1_0_clk));
 sg13g2_buf_4 clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .X(clknet_1_1_clk));
 sg13g2_inv_2 clk_invert (.A(clknet_1_0_clk),
    .Y(clk_n));
 sg13g2_slgcp_1 \u_lane_gate.u_gate  (.GATE(lanes_on),
    .SCE(scan_en),
    .CLK(clknet_1_1_clk),
    .GCLK(lanes_clk));
 sg13g2_buf_2 clkbuf_0_lanes_clk (.A(lanes_clk),
    .X(clknet_0_lanes_clk));
 sg13g2_tiehi scan_tie_high_tie (.L_HI(scan_tie_high));

 sg13g2_and2_1 _1_ (.A(xc_valid),
    .B(test_mode),
    .X(lanes_on));
 sg13g2_xor2_1 _2_ (.A(\count[0] ),
    .B(\count[1] ),
    .X(net1));
 sg13g2_nand2_1 _3_ (.A(\count[0] ),
    .B(\count[1] ),
    .Y(net2));
 sg13g2_xnor2_1 _4_ (.A(net2),
    .B(\count[2] ),
    .Y(net3));
 sg13g2_inv_1 _5_ (.A(\count[0] ),
    .Y(net4));
 sg13g2_a21oi_1 _6_ (.A1(\lane.sum[0] ),
    .A2(xc_ref[0]),
    .B1(\lane.sum[2] ),
    .Y(net5));

 // chain 0: falling-edge head, then the free tree
 sg13g2_sdfrbp_1 head_reg (.CLK(clk_n),
    .D(xc_first),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(head_q));
 sg13g2_sdfrbp_1 \count[0]_reg  (.CLK(clknet_1_0_clk),
    .D(net4),
    .RESET_B(rst_n),
    .SCD(head_q),
    .SCE(scan_en),
    .Q(\count[0] ));
 sg13g2_sdfrbp_2 \count[1]_reg  (.CLK(clknet_1_0_clk),
    .D(net1),
    .RESET_B(rst_n),
    .SCD(\count[0] ),
    .SCE(scan_en),
    .Q(\count[1] ));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\count[1] ),
    .GATE_N(clknet_1_0_clk),
    .RESET_B(scan_tie_high),
    .Q(scan_lockup_net_0));
 assign scan_out[0] = scan_lockup_net_0;

 // chain 1: gated tree, lockup, free tree
 sg13g2_sdfrbpq_1 \lane.sum[0]_reg  (.CLK(clknet_0_lanes_clk),
    .D(xc_ref[1]),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(\lane.sum[0] ));
 sg13g2_sdfrbpq_2 \lane.sum[1]_reg  (.CLK(clknet_0_lanes_clk),
    .D(\lane.sum[0] ),
    .RESET_B(rst_n),
    .SCD(\lane.sum[0] ),
    .SCE(scan_en),
    .Q(\lane.sum[1] ));
 sg13g2_dllrq_1 scan_lockup_1 (.D(\lane.sum[1] ),
    .GATE_N(clknet_0_lanes_clk),
    .RESET_B(scan_tie_high),
    .Q(scan_lockup_net_1));
 sg13g2_sdfrbp_1 \count[2]_reg  (.CLK(clknet_1_1_clk),
    .D(net3),
    .RESET_B(rst_n),
    .SCD(scan_lockup_net_1),
    .SCE(scan_en),
    .Q(\count[2] ));
 sg13g2_dllrq_1 scan_lockup_2 (.D(\count[2] ),
    .GATE_N(clknet_1_1_clk),
    .RESET_B(scan_tie_high),
    .Q(scan_lockup_net_2));
 assign scan_out[1] = scan_lockup_net_2;

 // chain 2: free tree, lockup, gated tree
 sg13g2_sdfrbp_1 busy_reg (.CLK(clknet_1_1_clk),
    .D(xc_last),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .Q(busy_q));
 sg13g2_sdfrbp_1 first_reg (.CLK(clknet_1_0_clk),
    .D(busy_q),
    .RESET_B(rst_n),
    .SCD(busy_q),
    .SCE(scan_en),
    .Q(first_q));
 sg13g2_dllrq_1 scan_lockup_3 (.D(first_q),
    .GATE_N(clknet_1_0_clk),
    .RESET_B(scan_tie_high),
    .Q(scan_lockup_net_3));
 sg13g2_sdfrbpq_1 \lane.sum[2]_reg  (.CLK(clknet_0_lanes_clk),
    .D(net5),
    .RESET_B(rst_n),
    .SCD(scan_lockup_net_3),
    .SCE(scan_en),
    .Q(\lane.sum[2] ));
 sg13g2_dllrq_1 scan_lockup_4 (.D(\lane.sum[2] ),
    .GATE_N(clknet_0_lanes_clk),
    .RESET_B(scan_tie_high),
    .Q(scan_out[2]));

 // chain 3: one flop straight to the output
 sg13g2_sdfrbpq_1 \peak[0]_reg  (.CLK(clknet_1_1_clk),
    .D(xc_test[0]),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .Q(scan_out[3]));

 assign xc_busy = busy_q;
 assign xc_delay_valid = first_q;
 assign xc_delay_channel = {1'b0, \count[2] , \count[1] , \count[0] };
 assign xc_delay_lag = 6'b000000;
 assign xc_delay_peak = {13'b0000000000000, \lane.sum[2] , \lane.sum[1] , \lane.sum[0] };
endmodule
