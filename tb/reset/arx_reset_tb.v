// Four-state reset check of arx_chip: every flop starts unknown, and after rst_n and
// trst_n no control output may be unknown. +skip_reset leaves both resets high, which
// must fail.
`timescale 1ns/1ps
module arx_reset_tb;

    reg        core_clk = 1'b0;
    reg        adc_clk = 1'b0;
    reg        ring_clk = 1'b0;
    reg        tck = 1'b0;
    reg        rst_n = 1'b0;
    reg        trst_n = 1'b0;
    reg        adc_valid = 1'b0;
    reg [3:0]  adc_tag = 4'd0;
    reg [15:0] adc_data = 16'd0;
    reg        ring_en = 1'b0;
    reg        ring_din = 1'b0;
    reg        tms = 1'b1;
    reg        tdi = 1'b0;
    wire       host_clk;
    wire       host_valid;
    wire       host_sync;
    wire [7:0] host_data;
    wire       ring_dout;
    wire       tdo;

    arx_chip dut (
        .adc_clk    (adc_clk),
        .adc_valid  (adc_valid),
        .adc_tag    (adc_tag),
        .adc_data   (adc_data),
        .host_clk   (host_clk),
        .host_valid (host_valid),
        .host_sync  (host_sync),
        .host_data  (host_data),
        .ring_clk   (ring_clk),
        .ring_en    (ring_en),
        .ring_din   (ring_din),
        .ring_dout  (ring_dout),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0)
    );

    // clocks, asynchronous to each other
    always #4.3475 core_clk = ~core_clk;
    always #20.0 adc_clk = ~adc_clk;
    always #50.0 ring_clk = ~ring_clk;
    always #50.15 tck = ~tck;

    integer checked = 0;
    integer failed = 0;

    task check_known;
        input [8*12-1:0] name;
        input value;
        begin
            checked = checked + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("%0t ns: %0s is %b after reset", $time, name, value);
            end
        end
    endtask

    initial begin
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            trst_n = 1'b1;
        end

        // reset held over several edges of every clock
        #1000.0;
        rst_n = 1'b1;
        trst_n = 1'b1;

        // past the synchronizers and the memory clear
        #6000.0;
        repeat (200) begin
            @(negedge core_clk);
            check_known("host_clk", host_clk);
            check_known("host_valid", host_valid);
            check_known("host_sync", host_sync);
            check_known("ring_dout", ring_dout);
            if (tdo !== 1'bz)
                check_known("tdo", tdo);
        end

        $display("reset: %0d passed, %0d failed", checked - failed, failed);
        if (failed != 0)
            $fatal(1, "control outputs unknown after reset");
        $finish;
    end

endmodule
