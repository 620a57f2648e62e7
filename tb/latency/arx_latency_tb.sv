// Strobe-to-update latency of the timing loop, measured on arx_chip over one bench case
`timescale 1ns/1ps

module arx_latency_tb;

    // pads
    reg        core_clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        adc_clk = 1'b0;
    reg        adc_valid = 1'b0;
    reg [3:0]  adc_tag = 4'd0;
    reg [15:0] adc_data = 16'd0;
    reg        ring_clk = 1'b0;
    reg        ring_en = 1'b0;
    reg        ring_din = 1'b0;
    reg        tck = 1'b0;
    reg        trst_n = 1'b0;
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
        .tms        (1'b1),
        .tdi        (1'b1),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0)
    );

    // clocks, asynchronous to each other
    initial begin
        #1.3;
        forever #4.3475 core_clk = ~core_clk;
    end

    initial begin
        #7.1;
        forever #20.0 adc_clk = ~adc_clk;
    end

    initial begin
        #13.7;
        forever #50.0 ring_clk = ~ring_clk;
    end

    initial begin
        #3.3;
        forever #50.15 tck = ~tck;
    end

    task fail(input string message);
        begin
            $display("[%0.3f us] ERROR %0s", $realtime / 1000.0, message);
            $display("LATENCY FAIL");
            $fatal(1, "latency check failed");
        end
    endtask

    // case files
    string        case_dir = "tests/cases/workload";
    integer       words_expected = -1;
    integer       bytes_expected = -1;
    integer       records_expected = -1;
    integer       second_anchor = -1;
    reg   [255:0] config_frame;
    reg   [255:0] second_frame;
    reg   [19:0]  adc_words [0:65535];
    reg   [8:0]   host_expected [0:4095];
    integer       word_count = 0;
    integer       byte_count = 0;

    reg [255:0] hex_values [0:65535];

    // Blank lines and // comments are skipped. Any other line must hold exactly the
    // expected fields, and a hex value must be free of x and z digits.
    function automatic integer comment(input string line);
        string token;
        begin
            if ($sscanf(line, "%s", token) != 1)
                comment = 1;
            else
                comment = token.len() >= 2 && token.substr(0, 1) == "//";
        end
    endfunction

    task read_hex(input string file, input integer limit, output integer count);
        integer fd;
        string  line;
        string  rest;
        reg [255:0] value;
        begin
            count = 0;
            fd = $fopen({case_dir, "/", file}, "r");
            if (fd == 0)
                fail({"cannot open ", case_dir, "/", file});
            while ($fgets(line, fd)) begin
                if (!comment(line)) begin
                    if ($sscanf(line, "%h %s", value, rest) != 1 || ^value === 1'bx)
                        fail($sformatf("%0s: cannot read line %0d", file, count + 1));
                    if (count >= limit)
                        fail($sformatf("%0s holds more than %0d values", file, limit));
                    hex_values[count] = value;
                    count = count + 1;
                end
            end
            $fclose(fd);
        end
    endtask

    task read_case;
        integer fd;
        integer value;
        integer count;
        integer i;
        string  line;
        string  key;
        string  rest;
        begin
            fd = $fopen({case_dir, "/case.txt"}, "r");
            if (fd == 0)
                fail({"cannot open ", case_dir, "/case.txt"});
            while ($fgets(line, fd)) begin
                if (!comment(line)) begin
                    if ($sscanf(line, "%s %d %s", key, value, rest) != 2)
                        fail({"case.txt: cannot read line ", line});
                    if (key == "segments" && value != 1)
                        fail("the latency run takes a case of one segment");
                    if (key == "words0")
                        words_expected = value;
                    if (key == "bytes0")
                        bytes_expected = value;
                    if (key == "records0")
                        records_expected = value;
                    if (key == "config2_anchor")
                        second_anchor = value;
                end
            end
            $fclose(fd);
            if (words_expected < 0 || bytes_expected < 0 || records_expected < 0)
                fail("case.txt lacks words0, bytes0 or records0");

            read_hex("config.hex", 1, count);
            if (count != 1)
                fail("config.hex holds no frame");
            config_frame = hex_values[0];
            second_frame = config_frame;
            if (second_anchor >= 0) begin
                read_hex("config2.hex", 1, count);
                if (count != 1)
                    fail("config2.hex holds no frame");
                second_frame = hex_values[0];
            end

            read_hex("seg0.adc.hex", 65536, word_count);
            for (i = 0; i < word_count; i = i + 1)
                adc_words[i] = hex_values[i][19:0];
            read_hex("seg0.host.hex", 4096, byte_count);
            for (i = 0; i < byte_count; i = i + 1)
                host_expected[i] = hex_values[i][8:0];
            if (word_count != words_expected || byte_count != bytes_expected)
                fail($sformatf("case has %0d words and %0d bytes, case.txt says %0d and %0d",
                               word_count, byte_count, words_expected, bytes_expected));
            $display("case %0s: %0d ADC words, %0d host bytes, %0d symbol records", case_dir,
                     word_count, byte_count, records_expected);
        end
    endtask

    // ADC source
    // One instant of 16 words in every 25 adc_clk cycles, which is 1 Msps per channel.
    // Words are launched 11 ns after the rising edge.
    // +adc_words=N sends only the first N words.
    integer adc_next = 0;
    integer adc_cycle = 0;
    integer adc_words_sent = 0;
    reg     adc_on = 1'b0;

    always @(posedge adc_clk) begin
        #11;
        adc_valid = 1'b0;
        if (adc_on && adc_cycle % 25 < 16 && adc_next < adc_words_sent) begin
            adc_valid = 1'b1;
            adc_tag = adc_words[adc_next][19:16];
            adc_data = adc_words[adc_next][15:0];
            adc_next = adc_next + 1;
        end
        adc_cycle = adc_cycle + 1;
    end

    // host receiver
    integer host_index = 0;
    integer symbol_records = 0;
    integer delay_records = 0;

    always @(posedge host_clk) begin
        if (host_valid) begin
            if (host_index >= byte_count)
                fail($sformatf("host byte %0d after the last expected one", host_index));
            if ({host_sync, host_data} !== host_expected[host_index])
                fail($sformatf("host byte %0d: got %03h, expected %03h (sync and byte)", host_index,
                               {host_sync, host_data}, host_expected[host_index]));
            if (host_sync && host_data == 8'h80)
                delay_records = delay_records + 1;
            else if (host_sync)
                symbol_records = symbol_records + 1;
            host_index = host_index + 1;
        end
    end

    // register ring
    // ring_en and ring_din are launched 20 ns after a rising ring_clk edge, and four idle
    // edges come before each frame.
    task ring_frame(input [255:0] frame, output [255:0] readback);
        integer i;
        begin
            @(posedge ring_clk);
            #20;
            ring_en = 1'b0;
            repeat (4)
                @(posedge ring_clk);
            #20;
            for (i = 0; i < 256; i = i + 1) begin
                ring_en = 1'b1;
                ring_din = frame[i];
                #75;
                readback[i] = ring_dout;
                @(posedge ring_clk);
                #20;
            end
            ring_en = 1'b0;
            ring_din = 1'b0;
        end
    endtask

    // Latency monitor
    // The strobe leaves the timing loop in cycle 0 and reaches the detector in that
    // cycle. The step register is written at the end of the cycle in which
    // integral_loaded is high, so the new step is in use one cycle later, and that cycle's
    // number is the latency. Signals are read at the falling edge, half a cycle from
    // every register update.
    integer latency_limit = 20;
    integer cycle = 0;
    integer strobe_cycle = 0;
    reg     strobe_pending = 1'b0;
    integer strobes = 0;
    integer updates = 0;
    integer step_changes = 0;
    integer worst = -1;
    integer best = 1 << 30;
    integer worst_strobe = -1;
    integer latency;
    reg     write_pending = 1'b0;
    reg     [14:0] last_step;

    always @(negedge core_clk) begin
        cycle = cycle + 1;

        if (write_pending && dut.u_timing.step !== last_step)
            step_changes = step_changes + 1;
        else if (!write_pending && dut.u_timing.step !== last_step && cycle > 1)
            fail($sformatf("step changed in cycle %0d without a loop update", cycle));
        write_pending = 1'b0;
        last_step = dut.u_timing.step;

        if (dut.u_timing.strobe === 1'b1) begin
            if (strobe_pending)
                fail($sformatf("strobe %0d came before strobe %0d updated the loop", strobes + 1,
                               strobes));
            strobe_pending = 1'b1;
            strobe_cycle = cycle;
            strobes = strobes + 1;
        end else if (dut.u_timing.strobe !== 1'b0 && rst_n) begin
            fail("strobe unknown");
        end

        if (dut.u_timing.integral_loaded === 1'b1) begin
            if (!strobe_pending)
                fail($sformatf("loop update in cycle %0d without a strobe", cycle));
            latency = cycle + 1 - strobe_cycle;
            updates = updates + 1;
            if (latency > worst) begin
                worst = latency;
                worst_strobe = strobes;
            end
            if (latency < best)
                best = latency;
            if (latency > latency_limit)
                fail($sformatf("strobe %0d updated the step after %0d cycles, limit %0d", strobes,
                               latency, latency_limit));
            strobe_pending = 1'b0;
            write_pending = 1'b1;
        end
    end

    // run
    initial begin
        reg [255:0] readback;
        reg [255:0] second_readback;
        reg         second_loaded;
        real        deadline;

        if ($value$plusargs("case=%s", case_dir))
            $display("case folder %0s", case_dir);
        if ($value$plusargs("latency_limit=%d", latency_limit))
            $display("latency limit %0d cycles", latency_limit);
        read_case();
        second_loaded = 1'b0;
        adc_words_sent = word_count;
        if ($value$plusargs("adc_words=%d", adc_words_sent))
            $display("only %0d ADC words sent", adc_words_sent);

        #200;
        trst_n = 1'b1;
        #100;
        rst_n = 1'b1;
        #1000;

        ring_frame(config_frame, readback);
        ring_frame(config_frame, readback);
        if (readback[223:0] !== config_frame[223:0])
            fail("configuration did not read back");

        adc_on = 1'b1;

        // The second reference channel goes in once the first delay set is out, well
        // before the anchor that takes it.
        if (second_anchor >= 0) begin
            fork
                begin
                    wait (delay_records > 0);
                    ring_frame(second_frame, second_readback);
                    if (adc_next >= 64 * second_anchor)
                        fail($sformatf("second configuration in after %0d ADC words, anchor %0d",
                                       adc_next, second_anchor));
                    second_loaded = 1'b1;
                end
            join_none
        end

        wait (adc_next >= adc_words_sent);
        deadline = $realtime + 400_000.0;
        while (host_index < byte_count && $realtime < deadline)
            #1000;
        #20_000;

        if (strobes == 0)
            fail("no strobe seen");
        if (strobe_pending)
            fail($sformatf("strobe %0d never updated the loop", strobes));
        if (host_index != byte_count)
            fail($sformatf("host stream stopped at byte %0d of %0d", host_index, byte_count));
        if (second_anchor >= 0 && !second_loaded)
            fail("second configuration not loaded");
        if (strobes != records_expected || symbol_records != records_expected)
            fail($sformatf("%0d strobes and %0d symbol records, case gives %0d records", strobes,
                           symbol_records, records_expected));

        $display("%0d strobes, %0d loop updates, %0d of them changed the step", strobes, updates,
                 step_changes);
        $display("latency %0d to %0d core cycles, worst at strobe %0d, limit %0d", best, worst,
                 worst_strobe, latency_limit);
        $display("FIGURE strobe_to_update_cycles %0d", worst);
        $display("LATENCY PASS");
        $finish;
    end

    initial begin
        #10_000_000;
        fail("time-out");
    end

endmodule
