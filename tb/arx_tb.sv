// Top-level testbench of arx_chip, run once per +test=NAME
`timescale 1ns/1ps

module arx_tb;

    // TAP constants of the interface specification
    localparam int IR_LENGTH = 4;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] OP_EXTEST = 4'b0000;
    localparam logic [3:0] OP_SAMPLE = 4'b0001;
    localparam logic [3:0] OP_IDCODE = 4'b0010;
    localparam logic [3:0] OP_MBIST_RUN = 4'b1000;
    localparam logic [3:0] OP_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] OP_BYPASS = 4'b1111;
    localparam logic [31:0] IDCODE = 32'h1A8C0001;
    localparam int BOUNDARY_LENGTH = 52;
    localparam int STATUS_LENGTH = 123;
    localparam int MACROS = 11;
    localparam int SCAN_MAX = 1024;

    // BIST timing in core cycles: Update-IR to the start of a run, the March, the start to
    // done, Update-IR to a capture that must read done, the requirement's limit, and
    // Update-IR to the end of ADC words that keeps the first instant after a run known
    localparam int BIST_START_CYCLES = 2;
    localparam int BIST_MARCH_CYCLES = 10_240;
    localparam int BIST_DONE_CYCLES = 10_763;
    localparam int BIST_READ_CYCLES = 10_900;
    localparam int BIST_LIMIT_CYCLES = 12_000;
    localparam int BIST_QUIET_CYCLES = 10_700;

    localparam int ADC_IDLE = 0;
    localparam int ADC_SEGMENT = 1;

    // pads
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        adc_clk = 1'b0;
    logic        adc_valid = 1'b0;
    logic [3:0]  adc_tag = 4'd0;
    logic [15:0] adc_data = 16'd0;
    wire         host_clk;
    wire         host_valid;
    wire         host_sync;
    wire  [7:0]  host_data;
    logic        ring_clk = 1'b0;
    logic        ring_en = 1'b0;
    logic        ring_din = 1'b0;
    wire         ring_dout;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        trst_n = 1'b0;
    wire         tdo;

    arx_chip dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .adc_clk   (adc_clk),
        .adc_valid (adc_valid),
        .adc_tag   (adc_tag),
        .adc_data  (adc_data),
        .host_clk  (host_clk),
        .host_valid(host_valid),
        .host_sync (host_sync),
        .host_data (host_data),
        .ring_clk  (ring_clk),
        .ring_en   (ring_en),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .trst_n    (trst_n),
        .tdo       (tdo)
    );

    // run settings
    string test_name = "workload";
    string case_root = "tests/cases";
    real   core_period = 8.695;
    real   adc_period = 40.0;
    int    adc_frame_cycles = 25;
    real   adc_launch = 11.0;
    real   ring_period = 100.0;
    real   tck_period = 100.3;
    bit    core_run = 1'b1;
    bit    adc_run = 1'b1;
    bit    ring_run = 1'b1;
    bit    failed = 1'b0;

    task automatic fail(input string message);
        if (failed)
            return;
        $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
        $display("BENCH FAIL");
        failed = 1'b1;
        $finish;
    endtask

    task automatic note(input string message);
        if (!failed)
            $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endtask

    // clocks
    initial begin
        bit rose;
        #1.3;
        forever begin
            rose = core_run;
            if (rose)
                core_clk = 1'b1;
            #(core_period / 2.0);
            if (rose)
                core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        bit rose;
        #7.1;
        forever begin
            rose = adc_run;
            if (rose)
                adc_clk = 1'b1;
            #(adc_period / 2.0);
            if (rose)
                adc_clk = 1'b0;
            #(adc_period / 2.0);
        end
    end

    initial begin
        bit rose;
        #13.7;
        forever begin
            rose = ring_run;
            if (rose)
                ring_clk = 1'b1;
            #(ring_period / 2.0);
            if (rose)
                ring_clk = 1'b0;
            #(ring_period / 2.0);
        end
    end

    initial begin
        #3.3;
        forever begin
            tck = 1'b1;
            #(tck_period / 2.0);
            tck = 1'b0;
            #(tck_period / 2.0);
        end
    end

    longint core_cycles = 0;
    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    real watchdog = 5_000_000.0;

    // case files
    int          case_value [string];
    logic [255:0] config_frame = '0;
    logic [255:0] second_frame = '0;
    logic [19:0] adc_words [2][$];
    logic [8:0]  host_expected [2][$];

    function automatic string case_path(input string case_name, input string file);
        return {case_root, "/", case_name, "/", file};
    endfunction

    task automatic read_case(input string case_name);
        int    fd;
        int    value;
        string key;
        logic [19:0] word;
        logic [11:0] entry;

        case_value.delete();
        fd = $fopen(case_path(case_name, "case.txt"), "r");
        if (fd == 0)
            fail({"cannot open ", case_path(case_name, "case.txt")});
        while ($fscanf(fd, "%s %d", key, value) == 2)
            case_value[key] = value;
        $fclose(fd);

        fd = $fopen(case_path(case_name, "config.hex"), "r");
        if (fd == 0)
            fail({"cannot open ", case_path(case_name, "config.hex")});
        if ($fscanf(fd, "%h", config_frame) != 1)
            fail("config.hex holds no frame");
        $fclose(fd);

        if (case_value.exists("config2_anchor")) begin
            fd = $fopen(case_path(case_name, "config2.hex"), "r");
            if (fd == 0)
                fail({"cannot open ", case_path(case_name, "config2.hex")});
            if ($fscanf(fd, "%h", second_frame) != 1)
                fail("config2.hex holds no frame");
            $fclose(fd);
        end

        adc_words[0].delete();
        adc_words[1].delete();
        host_expected[0].delete();
        host_expected[1].delete();
        for (int segment = 0; segment < case_value["segments"]; segment++) begin
            fd = $fopen(case_path(case_name, $sformatf("seg%0d.adc.hex", segment)), "r");
            if (fd == 0)
                fail($sformatf("cannot open seg%0d.adc.hex of case %s", segment, case_name));
            while ($fscanf(fd, "%h", word) == 1)
                adc_words[segment].push_back(word);
            $fclose(fd);
            fd = $fopen(case_path(case_name, $sformatf("seg%0d.host.hex", segment)), "r");
            if (fd == 0)
                fail($sformatf("cannot open seg%0d.host.hex of case %s", segment, case_name));
            while ($fscanf(fd, "%h", entry) == 1)
                host_expected[segment].push_back({entry[8], entry[7:0]});
            $fclose(fd);
            if (adc_words[segment].size() != case_value[$sformatf("words%0d", segment)])
                fail($sformatf("segment %0d has %0d words, case.txt says %0d", segment,
                               adc_words[segment].size(), case_value[$sformatf("words%0d", segment)]));
            if (host_expected[segment].size() != case_value[$sformatf("bytes%0d", segment)])
                fail($sformatf("segment %0d has %0d bytes, case.txt says %0d", segment,
                               host_expected[segment].size(), case_value[$sformatf("bytes%0d", segment)]));
        end
        watchdog = $realtime + (adc_words[0].size() + adc_words[1].size()) / 16.0 * 1300.0 + 1_500_000.0;
        note($sformatf("case %s: %0d segments, %0d words and %0d bytes in segment 0", case_name,
                       case_value["segments"], adc_words[0].size(), host_expected[0].size()));
    endtask

    // ADC driver
    int          adc_mode = ADC_IDLE;
    int          adc_segment = 0;
    int          adc_next = 0;
    int          adc_limit = 0;
    bit          adc_keep_running = 1'b0;
    bit          adc_tag3_low = 1'b0;
    int          adc_nonzero_tags = 0;
    logic [3:0]  adc_filler_tag = 4'd0;
    longint      adc_cycle = 0;
    event        adc_word_launched;

    always @(posedge adc_clk) begin : adc_driver
        bit slot;
        bit valid;
        logic [19:0] word;

        #(adc_launch);
        if (!adc_run)
            disable adc_driver;
        slot = (adc_cycle % longint'(adc_frame_cycles)) < 16;
        adc_cycle++;
        valid = 1'b0;
        word = 20'($urandom());
        if (slot && adc_mode == ADC_SEGMENT) begin
            if (adc_next < adc_limit) begin
                word = adc_words[adc_segment][adc_next];
                adc_next++;
                valid = 1'b1;
                adc_filler_tag = word[19:16] + 4'd1;
            end else if (adc_keep_running) begin
                word[19:16] = adc_filler_tag;
                adc_filler_tag = adc_filler_tag + 4'd1;
                valid = 1'b1;
            end
        end
        adc_valid = valid;
        adc_tag = word[19:16];
        if (adc_tag3_low)
            adc_tag[3] = 1'b0;
        adc_data = word[15:0];
        if (valid && adc_tag != 4'd0)
            adc_nonzero_tags++;
        if (valid)
            ->adc_word_launched;
    end

    task automatic adc_send(input int segment, input int count);
        adc_segment = segment;
        adc_next = 0;
        adc_limit = count;
        adc_mode = ADC_SEGMENT;
    endtask

    task automatic adc_wait_sent();
        wait (adc_next >= adc_limit);
        @(posedge adc_clk);
    endtask

    task automatic adc_stop();
        adc_mode = ADC_IDLE;
        adc_keep_running = 1'b0;
    endtask

    // host receiver
    bit          host_monitor_on = 1'b0;
    bit          host_quiet = 1'b0;
    int          host_segment = 0;
    int          host_index = 0;
    logic [7:0]  record [0:16];
    int          record_length = 0;
    int          symbol_records [2] = '{0, 0};
    int          rate_records = 0;
    int          delay_records = 0;
    int          segment_delay_records [2] = '{0, 0};
    int          delay_changes = 0;
    int          clamped_records = 0;
    int          dropped_records = 0;
    bit          delay_edges_seen [2] = '{1'b0, 1'b0};
    logic [7:0]  last_delays [16];
    event        record_started;

    function automatic int record_size(input logic [7:0] first);
        return (first == 8'h80) ? 17 : 4;
    endfunction

    task automatic record_complete();
        if (record[0] == 8'h80) begin
            bit changed;
            changed = 1'b0;
            for (int channel = 0; channel < 16; channel++) begin
                if (delay_records > 0 && record[1 + channel] != last_delays[channel])
                    changed = 1'b1;
                last_delays[channel] = record[1 + channel];
                if (record[1 + channel] == 8'h1F)
                    delay_edges_seen[0] = 1'b1;
                if (record[1 + channel] == 8'hE0)
                    delay_edges_seen[1] = 1'b1;
            end
            if (changed)
                delay_changes++;
            delay_records++;
            segment_delay_records[host_segment]++;
        end else begin
            if (host_segment == 0 && case_value.exists("rate_first_record")
                && symbol_records[0] >= case_value["rate_first_record"]
                && symbol_records[0] <= case_value["rate_last_record"])
                rate_records++;
            if (record[3][2])
                clamped_records++;
            if (record[3][1])
                dropped_records++;
            symbol_records[host_segment]++;
        end
    endtask

    always @(posedge host_clk) begin
        if (host_monitor_on && host_valid) begin
            logic [8:0] got;
            logic [8:0] expected;

            got = {host_sync, host_data};
            if (host_quiet)
                fail($sformatf("host_valid during a reset, byte %03h", got));
            if (host_index >= host_expected[host_segment].size())
                fail($sformatf("segment %0d byte %0d: got %03h after the last expected byte",
                               host_segment, host_index, got));
            expected = host_expected[host_segment][host_index];
            if (got !== expected)
                fail($sformatf("segment %0d byte %0d: got %03h, expected %03h (sync and byte)",
                               host_segment, host_index, got, expected));
            host_index++;
            if (host_sync) begin
                record_length = 0;
                ->record_started;
            end
            record[record_length] = host_data;
            record_length++;
            if (record_length == record_size(record[0]))
                record_complete();
        end
    end

    task automatic host_begin_segment(input int segment);
        host_segment = segment;
        host_index = 0;
        record_length = 0;
        host_monitor_on = 1'b1;
    endtask

    task automatic host_wait_segment(input int segment);
        real deadline;
        deadline = $realtime + 400_000.0;
        while (host_index < host_expected[segment].size()) begin
            if ($realtime > deadline)
                fail($sformatf("segment %0d stalled at byte %0d of %0d", segment, host_index,
                               host_expected[segment].size()));
            #1000;
        end
        #20_000;
        if (case_value.exists($sformatf("records%0d", segment))
            && symbol_records[segment] != case_value[$sformatf("records%0d", segment)])
            fail($sformatf("segment %0d: %0d symbol records, expected %0d", segment,
                           symbol_records[segment], case_value[$sformatf("records%0d", segment)]));
        if (case_value.exists($sformatf("delay_records%0d", segment))
            && segment_delay_records[segment] != case_value[$sformatf("delay_records%0d", segment)])
            fail($sformatf("segment %0d: %0d delay records, expected %0d", segment,
                           segment_delay_records[segment],
                           case_value[$sformatf("delay_records%0d", segment)]));
        note($sformatf("segment %0d: %0d bytes match, %0d symbol records, %0d delay records",
                       segment, host_index, symbol_records[segment], segment_delay_records[segment]));
    endtask

    // Host stream with no expected bytes, checked for the form of its records only
    bit          host_free = 1'b0;
    logic [7:0]  free_record [0:16];
    int          free_length = 0;
    int          free_size = 0;
    logic [6:0]  free_sequence = 7'd0;
    bit          free_delay_due = 1'b0;
    int          free_symbol_records = 0;
    int          free_delay_records = 0;
    real         free_last_start = -1.0;
    real         free_longest_gap = 0.0;

    // counts and gaps from now on, the record sequence going on
    task automatic host_free_window();
        free_symbol_records = 0;
        free_delay_records = 0;
        free_last_start = $realtime;
        free_longest_gap = 0.0;
    endtask

    // a stream from a datapath reset on
    task automatic host_free_begin();
        host_free_window();
        free_length = 0;
        free_size = 0;
        free_sequence = 7'd0;
        free_delay_due = 1'b0;
        free_last_start = -1.0;
        host_free = 1'b1;
    endtask

    always @(posedge host_clk) begin
        if (host_free && host_valid) begin
            if (host_sync) begin
                if (free_length != free_size)
                    fail($sformatf("free host stream: record cut after %0d of %0d bytes", free_length,
                                   free_size));
                if (host_data == 8'h80) begin
                    if (!free_delay_due)
                        fail("free host stream: delay record after a record that applies no delays");
                    free_size = 17;
                end else begin
                    if (free_delay_due)
                        fail("free host stream: symbol record where a delay record was due");
                    if (host_data[7] !== 1'b0 || host_data[6:0] !== free_sequence)
                        fail($sformatf("free host stream: record starts with %02h, expected sequence %0d",
                                       host_data, free_sequence));
                    free_sequence = free_sequence + 7'd1;
                    free_size = 4;
                end
                free_delay_due = 1'b0;
                if (free_last_start >= 0.0 && $realtime - free_last_start > free_longest_gap)
                    free_longest_gap = $realtime - free_last_start;
                free_last_start = $realtime;
                free_length = 0;
            end else if (free_length == free_size) begin
                fail($sformatf("free host stream: byte %02h outside a record", host_data));
            end
            free_record[free_length] = host_data;
            free_length++;
            if (free_length == free_size && free_size == 4) begin
                if (free_record[3][7:3] !== 5'd0)
                    fail($sformatf("free host stream: flags byte %02h", free_record[3]));
                free_delay_due = free_record[3][0];
                free_symbol_records++;
            end else if (free_length == free_size) begin
                for (int channel = 0; channel < 16; channel++)
                    if (free_record[1 + channel][7:5] != 3'b000 && free_record[1 + channel][7:5] != 3'b111)
                        fail($sformatf("free host stream: channel %0d delay byte %02h", channel,
                                       free_record[1 + channel]));
                free_delay_records++;
            end
        end
    end

    // host port timing
    real host_fall_time = -1.0;
    real host_edge_time = -1.0;
    bit  host_edge_valid = 1'b0;
    bit  host_timing_on = 1'b1;

    always @(negedge host_clk)
        host_fall_time = $realtime;

    always @(negedge rst_n)
        host_edge_valid = 1'b0;

    always @(host_clk) begin
        if (host_timing_on && rst_n && host_edge_valid) begin
            real width;
            width = $realtime - host_edge_time;
            if (width < 4.0 * core_period - 0.05 || width > 4.0 * core_period + 0.05)
                fail($sformatf("host_clk phase of %0.3f ns, expected four core periods", width));
        end
        host_edge_time = $realtime;
        host_edge_valid = rst_n;
    end

    // Host outputs may only move on the core edge that drops host_clk. The check looks
    // 1 ps later because the clock and data pads settle in either order.
    always @(host_valid or host_sync or host_data) begin
        real changed;
        changed = $realtime;
        #0.001;
        if (host_timing_on && rst_n && changed > 0.0 && changed != host_fall_time)
            fail($sformatf("host outputs changed at %0.3f ns, not on a host_clk fall", changed));
    end

    // Kept here, since a task's own variables are lost inside fork in Verilator's C++
    longint adc_quiet_cycle = 0;
    longint clear_frame_release_cycle = 0;
    bit     configure_done = 1'b0;

    // pad reset
    real rst_fall_time = 0.0;

    always @(negedge rst_n)
        rst_fall_time = $realtime;

    longint rst_rise_core_cycles = 0;

    always @(posedge rst_n)
        rst_rise_core_cycles = core_cycles;

    always @(posedge core_clk or posedge ring_clk) begin
        if (!rst_n && $realtime - rst_fall_time > 20.0 && host_timing_on) begin
            if (host_valid !== 1'b0)
                fail("host_valid high during rst_n");
            if (host_clk !== 1'b0)
                fail("host_clk running during rst_n");
            if (ring_dout !== 1'b0)
                fail("ring_dout high during rst_n");
        end
    end

    // register ring
    real ring_frame_end = 0.0;
    longint ring_frame_end_cycles = 0;

    // Shifts one frame, starting 20 ns after a ring_clk edge that the caller has waited for.
    task automatic ring_shift(input logic [255:0] frame, output logic [255:0] readback);
        for (int i = 0; i < 256; i++) begin
            ring_en = 1'b1;
            ring_din = frame[i];
            #75;
            readback[i] = ring_dout;
            @(posedge ring_clk);
            #20;
        end
        ring_en = 1'b0;
        ring_din = 1'b0;
        @(posedge ring_clk);
        ring_frame_end = $realtime;
        ring_frame_end_cycles = core_cycles;
        #20;
    endtask

    task automatic ring_frame(input logic [255:0] frame, output logic [255:0] readback);
        @(posedge ring_clk);
        #20;
        ring_en = 1'b0;
        repeat (4)
            @(posedge ring_clk);
        #20;
        ring_shift(frame, readback);
    endtask

    task automatic check_config(input logic [255:0] readback, input logic [255:0] expected);
        if (readback[223:0] !== expected[223:0])
            fail($sformatf("ring readback %h, expected configuration %h", readback[223:0],
                           expected[223:0]));
    endtask

    task automatic configure();
        logic [255:0] readback;

        ring_frame(config_frame, readback);
        if (readback !== '0)
            fail($sformatf("first readback after rst_n is %h, expected zero", readback));
        ring_frame(config_frame, readback);
        check_config(readback, config_frame);
        note("configuration written and read back");
    endtask

    task automatic read_status(output logic [31:0] status);
        logic [255:0] readback;

        // status is sampled at the end of one frame and shown by the next
        ring_frame(config_frame, readback);
        ring_frame(config_frame, readback);
        check_config(readback, config_frame);
        status = readback[255:224];
    endtask

    // TAP access
    longint tck_rise_core_cycles = 0;
    longint tck_fall_core_cycles = 0;
    longint capture_core_cycles = 0;
    longint update_core_cycles = 0;

    always @(negedge tck)
        tck_fall_core_cycles = core_cycles;

    // Inputs are launched 45 ns after the rising edge. tdo is read 45 ns after the
    // edge that shifts it out, just before the falling edge that launches the next bit.
    task automatic tap_edge(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tck_rise_core_cycles = core_cycles;
        #45;
        tdo_value = tdo;
    endtask

    task automatic tap_align();
        @(posedge tck);
        #45;
    endtask

    task automatic tap_reset();
        logic ignored;

        tap_align();
        repeat (5)
            tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task automatic tap_scan(input bit instruction, input int length,
                            input logic [SCAN_MAX-1:0] data_in,
                            output logic [SCAN_MAX-1:0] data_out);
        logic ignored;

        data_out = '0;
        tap_align();
        tap_edge(1'b1, 1'b0, ignored);
        if (instruction)
            tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        capture_core_cycles = tck_rise_core_cycles;
        for (int i = 0; i < length; i++)
            tap_edge(i == length - 1, data_in[i], data_out[i]);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        update_core_cycles = tck_fall_core_cycles;
    endtask

    task automatic ir_scan(input logic [3:0] opcode, output logic [3:0] captured);
        logic [SCAN_MAX-1:0] data_out;

        tap_scan(1'b1, IR_LENGTH, SCAN_MAX'(opcode), data_out);
        captured = data_out[3:0];
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    endtask

    task automatic ir_load(input logic [3:0] opcode);
        logic [3:0] captured;

        ir_scan(opcode, captured);
    endtask

    task automatic dr_scan(input int length, input logic [SCAN_MAX-1:0] data_in,
                           output logic [SCAN_MAX-1:0] data_out);
        tap_scan(1'b0, length, data_in, data_out);
    endtask

    function automatic logic [127:0] signature();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic int find_signature(input logic [SCAN_MAX-1:0] data, input int length,
                                          input logic [127:0] pattern);
        for (int offset = 0; offset + 128 <= length; offset++)
            if (data[offset +: 128] === pattern)
                return offset;
        return -1;
    endfunction

    // An alternating signature also matches one period early when the captured bits
    // alternate as well, so the offset is checked where it must be and searched only
    // for the message.
    task automatic check_signature(input string label, input logic [SCAN_MAX-1:0] data,
                                   input int length, input logic [127:0] pattern, input int offset);
        if (data[offset +: 128] !== pattern)
            fail($sformatf("%s: signature not at offset %0d (first found at %0d)", label, offset,
                           find_signature(data, length, pattern)));
    endtask

    task automatic check_idcode_then(input string label);
        logic [SCAN_MAX-1:0] data_out;
        logic [127:0] pattern;

        pattern = signature();
        dr_scan(32 + 128, SCAN_MAX'(pattern), data_out);
        if (data_out[31:0] !== IDCODE)
            fail($sformatf("%s: IDCODE %h, expected %h", label, data_out[31:0], IDCODE));
        check_signature(label, data_out, 160, pattern, 32);
    endtask

    // memory BIST
    task automatic mbist_read(output logic [STATUS_LENGTH-1:0] status);
        logic [SCAN_MAX-1:0] data_out;

        dr_scan(STATUS_LENGTH, '0, data_out);
        status = data_out[STATUS_LENGTH-1:0];
    endtask

    // a one-bit poll takes seven tck periods from its alignment to the next capture
    function automatic longint poll_cycles();
        return longint'($ceil(7.0 * tck_period / core_period));
    endfunction

    task automatic mbist_start(output longint started);
        ir_load(OP_MBIST_RUN);
        started = update_core_cycles;
    endtask

    // Each poll shifts only the done bit, so the count carries at most one poll of delay.
    task automatic mbist_wait_done(input longint started, input longint limit, output longint cycles);
        logic [SCAN_MAX-1:0] data_out;

        ir_load(OP_MBIST_STATUS);
        do begin
            dr_scan(1, '0, data_out);
            if (capture_core_cycles - started > limit)
                fail($sformatf("MBIST not done after %0d core cycles", capture_core_cycles - started));
        end while (data_out[0] !== 1'b1);
        cycles = capture_core_cycles - started;
    endtask

    // the TAP takes done two tck edges after it rises
    function automatic longint tck_sync_cycles();
        return longint'($ceil(2.0 * tck_period / core_period));
    endfunction

    // A run starts at least two cycles after Update-IR and done rises 10,763 cycles later,
    // so no capture reads it earlier. A capture 10,900 cycles after Update-IR must read it,
    // and the polls find it within one more poll.
    task automatic check_bist_cycles(input string label, input longint cycles);
        longint least;
        longint most;

        least = BIST_START_CYCLES + BIST_DONE_CYCLES;
        most = BIST_READ_CYCLES + poll_cycles();
        note($sformatf("%s: done read %0d core cycles after Update-IR, bounds %0d to %0d", label,
                       cycles, least, most));
        if (cycles < least || cycles > most)
            fail($sformatf("%s: done read %0d core cycles after Update-IR, outside %0d to %0d", label,
                           cycles, least, most));
    endtask

    // polls done until the given core cycle, each poll expecting the same value
    task automatic mbist_poll_steady(input logic expected, input longint last_cycle, input string label);
        logic [SCAN_MAX-1:0] data_out;
        int polls;

        ir_load(OP_MBIST_STATUS);
        polls = 0;
        do begin
            dr_scan(1, '0, data_out);
            polls++;
            if (data_out[0] !== expected)
                fail($sformatf("%s: done reads %b at core cycle %0d, expected %b", label, data_out[0],
                               capture_core_cycles, expected));
        end while (capture_core_cycles < last_cycle);
        note($sformatf("%s: done read %b in %0d polls", label, expected, polls));
    endtask

    // Polls done, and from the Update-DR of the poll that reads it goes straight into an
    // IR scan of MBIST_RUN, the earliest Update-IR that the TAP allows after that capture.
    task automatic mbist_wait_done_reload(input longint started, output longint cycles,
                                          output longint reloaded);
        logic ignored;
        logic done_bit;
        logic [3:0] captured;

        ir_load(OP_MBIST_STATUS);
        forever begin
            tap_align();
            tap_edge(1'b1, 1'b0, ignored);
            tap_edge(1'b0, 1'b0, ignored);
            tap_edge(1'b0, 1'b0, ignored);
            capture_core_cycles = tck_rise_core_cycles;
            tap_edge(1'b1, 1'b0, done_bit);
            tap_edge(1'b1, 1'b0, ignored);
            if (done_bit === 1'b1)
                break;
            tap_edge(1'b0, 1'b0, ignored);
            if (capture_core_cycles - started > BIST_LIMIT_CYCLES)
                fail($sformatf("MBIST not done after %0d core cycles", capture_core_cycles - started));
        end
        cycles = capture_core_cycles - started;

        // Update-DR to Select-DR, Select-IR, Capture-IR and Shift-IR
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        for (int i = 0; i < IR_LENGTH; i++)
            tap_edge(i == IR_LENGTH - 1, OP_MBIST_RUN[i], captured[i]);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        reloaded = tck_fall_core_cycles;
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
    endtask

    // Macros 0 to 7 are the 512x32 buffers and macro 8 the 256x32 filter history.
    task automatic check_mbist(input logic [STATUS_LENGTH-1:0] status, input logic [MACROS-1:0] failing,
                               input int address_512, input int address_256,
                               input logic port_512, input logic port_256);
        for (int macro = 0; macro < MACROS; macro++) begin
            logic failed_macro;
            logic port;
            logic [8:0] address;
            int expected_address;
            logic expected_port;

            failed_macro = status[2 + 11 * macro];
            port = status[3 + 11 * macro];
            address = status[4 + 11 * macro +: 9];
            expected_address = (macro < 8) ? address_512 : address_256;
            expected_port = (macro < 8) ? port_512 : port_256;
            if (failing[macro]) begin
                if (failed_macro !== 1'b1)
                    fail($sformatf("MBIST macro %0d passed, expected a failure", macro));
                // Port A is tested first. A stuck bit seen on both ports is found there, and
                // the port B pass, which fails at the same word again, must not overwrite it.
                if (port !== expected_port || address !== 9'(expected_address))
                    fail($sformatf("MBIST macro %0d failed on port %b at %0d, expected port %b at %0d",
                                   macro, port, address, expected_port, expected_address));
            end else if (failed_macro !== 1'b0 || port !== 1'b0 || address !== 9'd0) begin
                fail($sformatf("MBIST macro %0d reads fail %b port %b address %0d, expected a pass",
                               macro, failed_macro, port, address));
            end
        end
        if (status[1] !== (failing != '0))
            fail($sformatf("MBIST fail bit %b", status[1]));
    endtask

    // start-up
    task automatic power_up();
        rst_n = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        #200.7;
        trst_n = 1'b1;
        tms = 1'b0;
        #101.9;
        rst_n = 1'b1;
        #1000;
    endtask

    // The model takes the second configuration from the sweep at config2_anchor on, so
    // the frame must reach the core after the previous sweep has started and before the
    // anchor's sample is written. Each buffer sample takes 64 ADC words.
    task automatic load_second_config();
        logic [255:0] readback;
        logic [255:0] first_frame;
        int anchor;
        int words;

        first_frame = config_frame;
        config_frame = second_frame;
        ring_frame(config_frame, readback);
        check_config(readback, first_frame);
        #(16.0 * core_period);

        anchor = case_value["config2_anchor"];
        words = adc_next;
        note($sformatf("second configuration in after %0d ADC words, anchor %0d", words, anchor));
        if (words >= 64 * anchor || words <= 64 * (anchor - 128))
            fail($sformatf("second configuration in after %0d ADC words, outside %0d to %0d",
                           words, 64 * (anchor - 128), 64 * anchor));
    endtask

    // runs
    bit ring_done = 1'b0;

    // A sweep streams 255 + LANES pairs per pass, over ceil(64 / LANES) passes for each of
    // the 15 test channels, so stalls can only lengthen it. It must also end before the
    // apply point 112 samples after its anchor, or it would be dropped and give no delay
    // record. A count that ran on from the sweep before would pass that bound. The case
    // gives LANES, since the bench cannot read the design's parameter.
    task automatic check_sweep_cycles(input int sweep, input logic [15:0] cycles);
        int  lanes;
        int  lower;
        int  upper;
        real sample_ns;

        if (!case_value.exists("lanes"))
            fail("case.txt gives no lanes, so sweep_cycles cannot be bounded");
        lanes = case_value["lanes"];
        lower = 15 * ((64 + lanes - 1) / lanes) * (255 + lanes);
        sample_ns = 4.0 * adc_period * adc_frame_cycles;
        upper = int'(112.0 * sample_ns / core_period);
        note($sformatf("sweep_cycles %0d after delay record %0d, bounds %0d to %0d at %0d lanes",
                       cycles, sweep, lower, upper, lanes));
        if (cycles < lower || cycles > upper)
            fail($sformatf("sweep_cycles %0d after delay record %0d, outside %0d to %0d", cycles,
                           sweep, lower, upper));
    endtask

    task automatic run_stream(input string case_name, input bit measure);
        logic [31:0] status;

        read_case(case_name);
        power_up();
        configure();
        host_begin_segment(0);
        adc_send(0, case_value["words0"]);

        ring_done = 1'b0;
        if (measure || case_value.exists("config2_anchor")) begin
            fork
                begin
                    logic [255:0] readback;

                    wait (delay_records > 0);
                    if (case_value.exists("config2_anchor"))
                        load_second_config();
                    if (measure) begin
                        read_status(status);
                        $display("FIGURE sweep_cycles %0d", status[15:0]);
                        check_sweep_cycles(1, status[15:0]);
                        wait (delay_records > 1);
                        read_status(status);
                        check_sweep_cycles(2, status[15:0]);
                    end else begin
                        ring_frame(config_frame, readback);
                        check_config(readback, config_frame);
                    end
                    ring_done = 1'b1;
                end
            join_none
        end

        adc_wait_sent();
        adc_stop();
        host_wait_segment(0);

        if (measure) begin
            real rate;

            if (delay_records < 2)
                fail($sformatf("%0d delay records, so the second sweep_cycles was not read",
                               delay_records));
            wait (ring_done);
            rate = 62.5 * rate_records / case_value["rate_symbols_sent"];
            note($sformatf("%0d symbol records in the window, %0d symbols sent", rate_records,
                           case_value["rate_symbols_sent"]));
            $display("FIGURE symbol_rate_ksps %0.2f", rate);
        end else if (case_value.exists("config2_anchor")) begin
            wait (ring_done);
        end
    endtask

    // A second case in the same run. Its frame goes in with the soft reset bit set and
    // then without it, so the datapath restarts from the memory clear under the case's
    // configuration, and the host stream must match from its first record.
    task automatic run_after_soft_reset(input string case_name);
        logic [255:0] readback;
        logic [255:0] previous;
        logic [255:0] soft_frame;

        previous = config_frame;
        read_case(case_name);
        soft_frame = config_frame;
        soft_frame[0] = 1'b1;
        host_quiet = 1'b1;
        ring_frame(soft_frame, readback);
        check_config(readback, previous);
        ring_frame(config_frame, readback);
        check_config(readback, soft_frame);

        // the memory clear takes about 4.5 us, and the source waits 6 us
        #8000;
        host_quiet = 1'b0;
        symbol_records[0] = 0;
        segment_delay_records[0] = 0;
        delay_records = 0;
        clamped_records = 0;
        dropped_records = 0;
        host_begin_segment(0);
        adc_send(0, case_value["words0"]);
        adc_wait_sent();
        adc_stop();
        host_wait_segment(0);
    endtask

    task automatic wait_record_start(input real timeout);
        fork
            @(record_started);
            #(timeout);
        join_any
        disable fork;
    endtask

    task automatic run_reset(input string kind);
        logic [255:0] readback;
        logic [255:0] soft_frame;
        logic [SCAN_MAX-1:0] data_out;
        logic [STATUS_LENGTH-1:0] status;
        logic [31:0] pattern;
        longint cycles;
        longint started;
        logic [31:0] ring_status;
        int trigger;
        int half_bytes;
        int seg0_bytes;
        real reset_end;

        read_case("reset");
        if (case_value["segments"] != 2)
            fail("reset case needs two segments");
        power_up();
        configure();

        // a third frame leaves the ring's frame toggle set when rst_n falls
        if (kind == "rst") begin
            ring_frame(config_frame, readback);
            check_config(readback, config_frame);
        end
        ir_load(OP_BYPASS);
        host_begin_segment(0);
        adc_send(0, case_value["words0"]);

        // The reset falls once half of segment 0 is out, with its words still coming.
        // A string key inside a wait breaks the C++ that Verilator emits, so both limits
        // are taken into variables first.
        trigger = case_value["words0"] - 800;
        half_bytes = case_value["bytes0"] / 2;
        wait (host_index >= half_bytes || adc_next >= trigger);
        adc_keep_running = 1'b1;

        if (kind == "rst") begin
            wait_record_start(40_000.0);

            // The board runs ring_clk only during transfers, so the ring sees no edge
            // from before rst_n falls until after it rises.
            ring_run = 1'b0;
            #(12.0 * core_period + 0.37);
            rst_n = 1'b0;
            #(core_period);
            host_quiet = 1'b1;
            core_run = 1'b0;
            note("ring_clk stopped, rst_n asserted, core_clk stopped");
            #2000;
            if (ring_dout !== 1'b0 || host_valid !== 1'b0 || host_clk !== 1'b0)
                fail($sformatf("ring_dout %b host_valid %b host_clk %b during rst_n", ring_dout,
                               host_valid, host_clk));

            // Release just after a tag 0 is launched, so that it lands on the first adc_clk
            // edge. Taken as a start of instant, it would shift every later sample.
            do
                @(adc_word_launched);
            while (adc_tag != 4'd0);
            #7.3;
            rst_n = 1'b1;
            @(posedge adc_clk);
            adc_stop();
            note("rst_n released with an ADC word on the first adc_clk edge");

            pattern = $urandom();
            dr_scan(33, SCAN_MAX'(pattern), data_out);
            if (data_out[0] !== 1'b0 || data_out[32:1] !== pattern)
                fail("TAP lost BYPASS across rst_n");

            // Exactly four idle edges, the least that the ring allows, come before the frame,
            // and it is written before core_clk starts again. The core must still take it,
            // because it sees a frame end by a change of the toggle from its reset value.
            ring_en = 1'b0;
            ring_run = 1'b1;
            repeat (4)
                @(posedge ring_clk);
            #20;
            ring_shift(config_frame, readback);
            if (readback !== '0)
                fail($sformatf("first readback after rst_n is %h, expected zero", readback));
            core_run = 1'b1;
            reset_end = $realtime;
            note("four idle ring_clk edges and one frame with core_clk stopped, core_clk restarted");
        end else if (kind == "soft") begin
            soft_frame = config_frame;
            soft_frame[0] = 1'b1;
            ring_frame(soft_frame, readback);
            check_config(readback, config_frame);
            fork
                begin
                    #(25.0 * core_period);
                    @(negedge host_clk);
                    host_quiet = 1'b1;
                end
            join_none
            note("soft reset written");
            #5000;
            ring_frame(config_frame, readback);
            check_config(readback, soft_frame);
            reset_end = ring_frame_end;
            note("soft reset cleared");

            // words run on into the memory clear and stop well before it ends
            #1000;
            adc_stop();
            ring_frame(config_frame, readback);
            check_config(readback, config_frame);
            if (readback[255:224] !== '0)
                fail($sformatf("status %h after a soft reset, expected zero", readback[255:224]));
        end else begin
            wait_record_start(40_000.0);
            mbist_start(started);
            fork
                begin
                    #(30.0 * core_period);
                    @(negedge host_clk);
                    host_quiet = 1'b1;
                end
            join_none

            // Capture takes words again when done rises, before the TAP can read it, so the
            // last word reaches the pins two adc_clk periods before 10,700 cycles.
            adc_quiet_cycle = started + BIST_QUIET_CYCLES - longint'($ceil(2.0 * adc_period / core_period));
            fork
                begin
                    wait (core_cycles >= adc_quiet_cycle);
                    adc_stop();
                end
            join_none
            mbist_wait_done(started, BIST_LIMIT_CYCLES, cycles);
            reset_end = $realtime;
            check_bist_cycles("run in traffic", cycles);
            mbist_read(status);
            check_mbist(status, '0, 0, 0, 1'b0, 1'b0);

            // the run cleared the status, and words in its memory clear were not counted
            read_status(ring_status);
            if (ring_status !== '0)
                fail($sformatf("status %h after a BIST run in traffic, expected zero", ring_status));
        end

        seg0_bytes = host_index;
        if (seg0_bytes == 0)
            fail("no host byte before the reset");
        note($sformatf("segment 0 cut after %0d matching bytes", seg0_bytes));

        // the memory clear takes about 4.5 us, and the source waits 6 us
        while ($realtime < reset_end + 8000.0)
            #100;
        host_quiet = 1'b0;
        host_begin_segment(1);
        adc_send(1, case_value["words1"]);
        adc_wait_sent();
        adc_stop();
        host_wait_segment(1);

        if (kind == "rst") begin
            ring_frame(config_frame, readback);
            check_config(readback, config_frame);

            // shifts during rst_n, with ring_clk running, must be ignored
            rst_n = 1'b0;
            #300;
            @(posedge ring_clk);
            #20;
            ring_en = 1'b1;
            ring_din = 1'b1;
            repeat (8)
                @(posedge ring_clk);
            #20;
            ring_en = 1'b0;
            ring_din = 1'b0;
            #300;
            rst_n = 1'b1;
            configure();
        end
    endtask

    task automatic run_reset_trst();
        logic ignored;
        logic [31:0] identification;
        int window;
        int bytes_at_reset;

        read_case("workload");
        window = case_value["words0"];
        if (window > 16 * 1024)
            window = 16 * 1024;
        power_up();
        configure();
        ir_load(OP_BYPASS);
        host_begin_segment(0);
        adc_send(0, window);

        wait (adc_next >= window / 2);
        bytes_at_reset = host_index;

        // trst_n falls in the middle of a DR shift
        tap_align();
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        repeat (10)
            tap_edge(1'b0, 1'b1, ignored);
        trst_n = 1'b0;
        repeat (3)
            tap_edge(1'b0, 1'b1, ignored);
        trst_n = 1'b1;
        note("trst_n pulsed");

        // IDCODE read starting on the first tck edge after release
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        for (int i = 0; i < 32; i++)
            tap_edge(i == 31, 1'b0, identification[i]);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        if (identification !== IDCODE)
            fail($sformatf("IDCODE %h after trst_n, expected %h", identification, IDCODE));

        adc_wait_sent();
        adc_stop();
        #40_000;
        if (host_index <= bytes_at_reset)
            fail("host stream stopped after trst_n");
        if (record_length != 0 && record_length != record_size(record[0]))
            fail("host stream ended inside a record");
        note($sformatf("%0d host bytes match across trst_n, %0d of them after it", host_index,
                       host_index - bytes_at_reset));
    endtask

    // boundary register pads
    localparam int INPUT_PADS = 28;
    localparam int OUTPUT_PADS = 12;

    function automatic string input_name(input int pad);
        if (pad == 0)
            return "adc_clk";
        if (pad == 1)
            return "adc_valid";
        if (pad < 6)
            return $sformatf("adc_tag(%0d)", pad - 2);
        if (pad < 22)
            return $sformatf("adc_data(%0d)", pad - 6);
        case (pad)
            22: return "ring_clk";
            23: return "ring_en";
            24: return "ring_din";
            25: return "core_clk";
            26: return "rst_n";
            default: return "scan_en";
        endcase
    endfunction

    function automatic string output_name(input int pad);
        if (pad == 0)
            return "host_clk";
        if (pad == 1)
            return "host_valid";
        if (pad == 2)
            return "host_sync";
        if (pad < 11)
            return $sformatf("host_data(%0d)", pad - 3);
        return "ring_dout";
    endfunction

    task automatic set_input_pads(input logic [INPUT_PADS-1:0] value);
        adc_clk = value[0];
        adc_valid = value[1];
        adc_tag = value[5:2];
        adc_data = value[21:6];
        ring_clk = value[22];
        ring_en = value[23];
        ring_din = value[24];
        core_clk = value[25];
        rst_n = value[26];
        scan_en = value[27];
    endtask

    function automatic logic [OUTPUT_PADS-1:0] output_pads();
        return {ring_dout, host_data, host_sync, host_valid, host_clk};
    endfunction

    // BSDL
    int          bsdl_ir_length = 0;
    logic [31:0] bsdl_capture = '0;
    logic [31:0] bsdl_idcode = '0;
    int          bsdl_boundary_length = 0;
    logic [31:0] bsdl_opcode [string];
    int          bsdl_cell [string];

    function automatic int find_text(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return i;
        return -1;
    endfunction

    function automatic string quoted(input string text);
        int first;
        int last;

        first = find_text(text, "\"");
        if (first < 0)
            return "";
        last = first + 1;
        while (last < text.len() && text.getc(last) != "\"")
            last++;
        return (last > first + 1) ? text.substr(first + 1, last - 1) : "";
    endfunction

    function automatic string strip_comma(input string text);
        if (text.len() > 0 && text.getc(text.len() - 1) == ",")
            return text.substr(0, text.len() - 2);
        return text;
    endfunction

    function automatic int value_after_is(input string text);
        int position;
        int value;

        position = find_text(text, " is ");
        value = -1;
        if (position >= 0)
            void'($sscanf(text.substr(position + 4, text.len() - 1), "%d", value));
        return value;
    endfunction

    // Reads the attributes that the chain test needs. A cell is keyed by function and
    // port, for example "input adc_tag(0)" or "output2 host_clk".
    task automatic read_bsdl(input string path);
        int    fd;
        string line;
        string section;
        string text;
        string idcode_bits;
        string name;
        string port;
        string function_name;
        int    number;
        int    kind;
        logic [31:0] code;

        fd = $fopen(path, "r");
        if (fd == 0)
            fail({"cannot open ", path});
        section = "";
        idcode_bits = "";
        while ($fgets(line, fd) != 0) begin
            if (find_text(line, "--") >= 0)
                line = line.substr(0, find_text(line, "--") - 1);
            if (find_text(line, "INSTRUCTION_LENGTH") >= 0)
                bsdl_ir_length = value_after_is(line);
            else if (find_text(line, "BOUNDARY_LENGTH") >= 0)
                bsdl_boundary_length = value_after_is(line);
            else if (find_text(line, "INSTRUCTION_CAPTURE") >= 0)
                void'($sscanf(quoted(line), "%b", bsdl_capture));
            else if (find_text(line, "INSTRUCTION_OPCODE") >= 0)
                section = "opcode";
            else if (find_text(line, "IDCODE_REGISTER") >= 0)
                section = "idcode";
            else if (find_text(line, "BOUNDARY_REGISTER") >= 0)
                section = "boundary";

            text = quoted(line);
            if (section == "opcode" && text != "") begin
                if ($sscanf(text, "%s (%b", name, code) == 2)
                    bsdl_opcode[name] = code;
            end else if (section == "idcode") begin
                idcode_bits = {idcode_bits, text};
            end else if (section == "boundary" && text != "") begin
                if ($sscanf(text, "%d (BC_%d, %s %s", number, kind, port, function_name) == 4)
                    bsdl_cell[{strip_comma(function_name), " ", strip_comma(port)}] = number;
            end
            if (find_text(line, ";") >= 0)
                section = "";
        end
        $fclose(fd);
        if (idcode_bits.len() != 32 || $sscanf(idcode_bits, "%b", bsdl_idcode) != 1)
            fail($sformatf("BSDL IDCODE_REGISTER holds %0d bits", idcode_bits.len()));

        // the BSDL must agree with the interface specification
        if (bsdl_ir_length != IR_LENGTH || bsdl_capture[3:0] !== IR_CAPTURE || bsdl_idcode !== IDCODE
            || bsdl_boundary_length != BOUNDARY_LENGTH || bsdl_cell.num() != BOUNDARY_LENGTH)
            fail($sformatf("BSDL gives IR %0d capture %b IDCODE %h boundary %0d with %0d cells",
                           bsdl_ir_length, bsdl_capture[3:0], bsdl_idcode, bsdl_boundary_length,
                           bsdl_cell.num()));
        if (!bsdl_opcode.exists("EXTEST") || bsdl_opcode["EXTEST"] !== 32'(OP_EXTEST)
            || !bsdl_opcode.exists("SAMPLE") || bsdl_opcode["SAMPLE"] !== 32'(OP_SAMPLE)
            || !bsdl_opcode.exists("IDCODE") || bsdl_opcode["IDCODE"] !== 32'(OP_IDCODE)
            || !bsdl_opcode.exists("BYPASS") || bsdl_opcode["BYPASS"] !== 32'(OP_BYPASS)
            || !bsdl_opcode.exists("MBIST_RUN") || bsdl_opcode["MBIST_RUN"] !== 32'(OP_MBIST_RUN)
            || !bsdl_opcode.exists("MBIST_STATUS") || bsdl_opcode["MBIST_STATUS"] !== 32'(OP_MBIST_STATUS))
            fail("BSDL opcodes differ from the interface specification");
        note($sformatf("BSDL read: IR %0d bits, IDCODE %h, %0d boundary cells", bsdl_ir_length,
                       bsdl_idcode, bsdl_boundary_length));
    endtask

    function automatic int input_cell(input int pad);
        if (bsdl_cell.exists({"input ", input_name(pad)}))
            return bsdl_cell[{"input ", input_name(pad)}];
        if (bsdl_cell.exists({"clock ", input_name(pad)}))
            return bsdl_cell[{"clock ", input_name(pad)}];
        return -1;
    endfunction

    function automatic int output_cell(input string function_name, input int pad);
        if (bsdl_cell.exists({function_name, " ", output_name(pad)}))
            return bsdl_cell[{function_name, " ", output_name(pad)}];
        return -1;
    endfunction

    task automatic sample_boundary(output logic [BOUNDARY_LENGTH-1:0] captured);
        logic [SCAN_MAX-1:0] data_out;

        #200;
        dr_scan(bsdl_boundary_length, '0, data_out);
        captured = data_out[BOUNDARY_LENGTH-1:0];
    endtask

    task automatic run_jtag();
        logic [SCAN_MAX-1:0] data_in;
        logic [SCAN_MAX-1:0] data_out;
        logic [127:0] pattern;
        logic [BOUNDARY_LENGTH-1:0] baseline;
        logic [BOUNDARY_LENGTH-1:0] sampled;
        logic [BOUNDARY_LENGTH-1:0] difference;
        logic [OUTPUT_PADS-1:0] pads;
        int drive_cell [OUTPUT_PADS];
        int expected_cell;
        int edges;

        read_bsdl("doc/arx_chip.bsd");
        power_up();

        // Chain integrity as in "Design of a Boundary Scan Chain Test Algorithm",
        // section 3, for a chain of one device. Instruction path: ones over the IR,
        // then the signature, which must leave after the capture value.
        pattern = signature();
        data_in = SCAN_MAX'(pattern);
        for (int i = 0; i < bsdl_ir_length; i++)
            data_in[128 + i] = 1'b1;
        tap_reset();
        tap_scan(1'b1, bsdl_ir_length + 128, data_in, data_out);
        for (int i = 0; i < bsdl_ir_length; i++)
            if (data_out[i] !== bsdl_capture[i])
                fail($sformatf("instruction path: capture %b, BSDL gives %b", data_out[3:0],
                               bsdl_capture[3:0]));
        check_signature("instruction path", data_out, bsdl_ir_length + 128, pattern, bsdl_ir_length);
        note("instruction path test passed");

        // bypass path
        ir_load(bsdl_opcode["BYPASS"][3:0]);
        pattern = signature();
        dr_scan(1 + 128, SCAN_MAX'(pattern), data_out);
        if (data_out[0] !== 1'b0)
            fail("bypass path: BYPASS captured 1");
        check_signature("bypass path", data_out, 1 + 128, pattern, 1);
        note("bypass path test passed");

        // boundary path, with a random, an AA and a 55 signature
        ir_load(bsdl_opcode["SAMPLE"][3:0]);
        for (int round = 0; round < 3; round++) begin
            pattern = (round == 0) ? signature() : (round == 1) ? {32{4'hA}} : {32{4'h5}};
            dr_scan(bsdl_boundary_length + 128, SCAN_MAX'(pattern), data_out);
            check_signature($sformatf("boundary path round %0d", round), data_out,
                            bsdl_boundary_length + 128, pattern, bsdl_boundary_length);
        end
        note("boundary path test passed");

        // IDCODE path, straight after a TAP reset and through the instruction
        tap_reset();
        check_idcode_then("IDCODE after TAP reset");
        ir_load(bsdl_opcode["IDCODE"][3:0]);
        check_idcode_then("IDCODE instruction");
        note("IDCODE path test passed");

        run_tap_pauses();

        // SAMPLE: each input pad reaches its own cell, with the clocks held
        host_timing_on = 1'b0;
        ir_load(bsdl_opcode["SAMPLE"][3:0]);
        core_run = 1'b0;
        adc_run = 1'b0;
        ring_run = 1'b0;
        #200;
        set_input_pads('0);
        sample_boundary(baseline);
        for (int pad = 0; pad < INPUT_PADS; pad++) begin
            set_input_pads(INPUT_PADS'(1) << pad);
            sample_boundary(sampled);
            difference = sampled ^ baseline;
            expected_cell = input_cell(pad);
            if (expected_cell < 0)
                fail($sformatf("BSDL has no input cell for %s", input_name(pad)));
            if (difference !== BOUNDARY_LENGTH'(1) << expected_cell || sampled[expected_cell] !== 1'b1)
                fail($sformatf("SAMPLE: %s high changes cells %h, BSDL gives cell %0d",
                               input_name(pad), difference, expected_cell));
        end
        set_input_pads('0);
        note("SAMPLE sees every input pad in its BSDL cell");

        // EXTEST: all low, all high, then six patterns that give each pad its cell number
        dr_scan(bsdl_boundary_length, '0, data_out);
        ir_load(bsdl_opcode["EXTEST"][3:0]);
        #200;
        if (output_pads() !== '0)
            fail($sformatf("EXTEST all low drives %b", output_pads()));
        dr_scan(bsdl_boundary_length, SCAN_MAX'({BOUNDARY_LENGTH{1'b1}}), data_out);
        #200;
        if (output_pads() !== '1)
            fail($sformatf("EXTEST all high drives %b", output_pads()));
        foreach (drive_cell[pad])
            drive_cell[pad] = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            data_in = '0;
            for (int position = 0; position < BOUNDARY_LENGTH; position++)
                data_in[position] = 1'((position >> bit_index) & 1);
            dr_scan(bsdl_boundary_length, data_in, data_out);

            // the first capture here observes the all-high pins
            if (bit_index == 0)
                for (int pad = 0; pad < OUTPUT_PADS; pad++)
                    if (output_cell("observe_only", pad) < 0
                        || data_out[output_cell("observe_only", pad)] !== 1'b1)
                        fail($sformatf("EXTEST: observe cell of %s does not read the driven 1",
                                       output_name(pad)));
            #200;
            pads = output_pads();
            for (int pad = 0; pad < OUTPUT_PADS; pad++)
                drive_cell[pad] |= int'(pads[pad]) << bit_index;
        end
        for (int pad = 0; pad < OUTPUT_PADS; pad++)
            if (drive_cell[pad] != output_cell("output2", pad))
                fail($sformatf("EXTEST: %s driven from cell %0d, BSDL gives %0d", output_name(pad),
                               drive_cell[pad], output_cell("output2", pad)));
        note("EXTEST drives every output pad from its BSDL cell");

        // back to function
        rst_n = 1'b0;
        core_run = 1'b1;
        adc_run = 1'b1;
        ring_run = 1'b1;
        tap_reset();
        #500;
        rst_n = 1'b1;
        #1000;
        edges = 0;
        fork
            forever begin
                @(posedge host_clk);
                edges++;
            end
            #1000;
        join_any
        disable fork;
        if (edges < 10)
            fail($sformatf("host_clk gave %0d edges in 1 us after EXTEST", edges));
        host_timing_on = 1'b1;
        check_idcode_then("IDCODE after EXTEST");

        run_test_mode();
    endtask

    // Pause, Exit2 and empty scans in both columns of the TAP controller. Each scan starts
    // and ends in Run-Test/Idle.
    task automatic run_tap_pauses();
        logic ignored;
        logic [31:0] identification;
        logic [3:0] captured;
        logic [SCAN_MAX-1:0] data_out;
        logic [127:0] pattern;

        // IDCODE in two halves, with a pause between them and another before Update-DR
        tap_reset();
        tap_align();
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        for (int i = 0; i < 16; i++)
            tap_edge(i == 15, 1'b0, identification[i]);
        repeat (3)
            tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        for (int i = 16; i < 32; i++)
            tap_edge(i == 31, 1'b0, identification[i]);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        if (identification !== IDCODE)
            fail($sformatf("IDCODE %h across Pause-DR, expected %h", identification, IDCODE));

        // an empty DR scan, Capture-DR straight to Exit1-DR, leaves IDCODE selected
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        check_idcode_then("IDCODE after an empty DR scan");

        // BYPASS into the IR in two halves, with pauses
        tap_align();
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, OP_BYPASS[0], captured[0]);
        tap_edge(1'b1, OP_BYPASS[1], captured[1]);
        repeat (3)
            tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b0, OP_BYPASS[2], captured[2]);
        tap_edge(1'b1, OP_BYPASS[3], captured[3]);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        if (captured !== IR_CAPTURE)
            fail($sformatf("IR capture %b across Pause-IR, expected %b", captured, IR_CAPTURE));
        pattern = signature();
        dr_scan(1 + 128, SCAN_MAX'(pattern), data_out);
        if (data_out[0] !== 1'b0)
            fail("BYPASS shifted in across Pause-IR does not capture 0");
        check_signature("bypass after Pause-IR", data_out, 1 + 128, pattern, 1);

        // An empty IR scan updates the IR with its capture value 0101, an unused code,
        // which must select the bypass register. IDCODE goes in first to show the change.
        ir_load(OP_IDCODE);
        tap_align();
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b1, 1'b0, ignored);
        tap_edge(1'b0, 1'b0, ignored);
        pattern = signature();
        dr_scan(1 + 128, SCAN_MAX'(pattern), data_out);
        if (data_out[0] !== 1'b0)
            fail("an empty IR scan does not select the bypass register");
        check_signature("bypass after an empty IR scan", data_out, 1 + 128, pattern, 1);
        note("pause and empty scan paths passed");
    endtask

    // In test mode core_clk clocks the ring and the ADC pins. Inputs change on the falling
    // edge, and ring_dout is read just before the rising edge that shifts it on.
    task automatic core_ring_frame(input logic [255:0] frame, output logic [255:0] readback);
        @(negedge core_clk);
        ring_en = 1'b0;
        repeat (8)
            @(negedge core_clk);
        for (int i = 0; i < 256; i++) begin
            ring_en = 1'b1;
            ring_din = frame[i];
            #(core_period / 2.0 - 2.0);
            readback[i] = ring_dout;
            @(negedge core_clk);
        end
        ring_en = 1'b0;
        ring_din = 1'b0;
        repeat (8)
            @(negedge core_clk);
    endtask

    // Scan capture: test_mode high, scan_en low, core_clk at 25 MHz, adc_clk and ring_clk
    // held low. Words with tag 5 arrive outside any instant, so each one is dropped and
    // counted, which only happens if core_clk reaches the ADC pin registers.
    task automatic run_test_mode();
        logic [255:0] frame;
        logic [255:0] readback;
        logic [31:0] expected_status;
        real saved_period;
        int words;

        host_timing_on = 1'b0;
        rst_n = 1'b0;
        adc_run = 1'b0;
        ring_run = 1'b0;
        saved_period = core_period;
        core_period = 40.0;
        #200;
        test_mode = 1'b1;
        scan_en = 1'b0;
        #200;
        @(negedge core_clk);
        rst_n = 1'b1;

        // the memory clear must end before the words come
        repeat (700)
            @(negedge core_clk);
        words = 37;
        for (int i = 0; i < words; i++) begin
            adc_valid = 1'b1;
            adc_tag = 4'd5;
            adc_data = 16'($urandom());
            @(negedge core_clk);
            adc_valid = 1'b0;
            repeat (3)
                @(negedge core_clk);
        end
        repeat (20)
            @(negedge core_clk);

        frame = {32'd0, $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom()};
        frame[0] = 1'b0;
        core_ring_frame(frame, readback);
        if (readback !== '0)
            fail($sformatf("test mode: first ring readback %h, expected zero", readback));
        core_ring_frame(frame, readback);
        expected_status = {4'd0, 12'(words), 16'd0};
        if (readback[223:0] !== frame[223:0] || readback[255:224] !== expected_status)
            fail($sformatf("test mode: ring readback %h, expected status %h and configuration %h",
                           readback, expected_status, frame[223:0]));
        note($sformatf("test mode: ring frame read back on core_clk, %0d ADC words counted", words));

        // back to functional mode through rst_n
        rst_n = 1'b0;
        #200;
        test_mode = 1'b0;
        core_period = saved_period;
        adc_run = 1'b1;
        ring_run = 1'b1;
        #500;
        rst_n = 1'b1;
        #1000;
        host_timing_on = 1'b1;
        check_idcode_then("IDCODE after test mode");
    endtask

    task automatic run_mbist(input bit with_fault);
        logic [STATUS_LENGTH-1:0] status;
        logic [255:0] readback;
        logic [255:0] frame;
        longint cycles;
        longint first_update;
        longint released;
        longint frame_offset;
        longint least;
        longint most;
        int fault_address;
        int buffer_fault_address;
        string port_name;
        logic buffer_port = 1'b0;
        logic filter_port = 1'b0;

        power_up();
        ir_load(OP_MBIST_STATUS);
        mbist_read(status);
        if (status !== '0)
            fail($sformatf("MBIST status %h before the first run, expected zero", status));

        if (!with_fault) begin
            mbist_start(first_update);
            mbist_wait_done(first_update, BIST_LIMIT_CYCLES, cycles);
            mbist_read(status);
            check_mbist(status, '0, 0, 0, 1'b0, 1'b0);
            check_bist_cycles("single run", cycles);
            $display("FIGURE bist_cycles %0d", cycles);
        end else begin
            if (!$value$plusargs("sram_fault_tp256x32=%d", fault_address)
                || !$value$plusargs("sram_fault_tp512x32=%d", buffer_fault_address))
                fail("mbist_fault needs +sram_fault_tp256x32=ADDRESS and +sram_fault_tp512x32=ADDRESS");
            // The port B fault covers two words. The last element then fails again at the
            // later word, which must not replace the first failure.
            if ($value$plusargs("sram_fault_port_tp512x32=%s", port_name))
                buffer_port = (port_name == "b");
            if ($value$plusargs("sram_fault_port_tp256x32=%s", port_name))
                filter_port = (port_name == "b");

            // A TAP reset and a second MBIST_RUN during the run must not stop or restart it.
            // A ring frame that sets soft_reset is shifted meanwhile and ends in the memory
            // clear after the March, so done must wait for soft_reset to be cleared.
            mbist_start(first_update);
            clear_frame_release_cycle = first_update + 10_450;
            fork
                soft_reset_in_clear();
            join_none
            #(3000.0 * core_period);
            tap_reset();
            ir_load(OP_MBIST_RUN);
            mbist_poll_steady(1'b0, first_update + BIST_LIMIT_CYCLES, "soft_reset set in the memory clear");

            // The clear fills the 512 cycles before done, which rises at least 10,765 cycles
            // after Update-IR, and the core copies a frame within 16 cycles of its end.
            wait (clear_frame_end_cycles > 0);
            frame_offset = clear_frame_end_cycles - first_update;
            note($sformatf("soft_reset frame ended %0d core cycles after MBIST_RUN", frame_offset));
            if (frame_offset < BIST_START_CYCLES + BIST_DONE_CYCLES - 512
                || frame_offset + 16 >= BIST_START_CYCLES + BIST_DONE_CYCLES)
                fail($sformatf("the soft_reset frame ended %0d core cycles after MBIST_RUN, outside the memory clear",
                               frame_offset));

            // clearing soft_reset lets a whole clear run, and done rises at its end
            frame = config_frame;
            frame[0] = 1'b1;
            ring_frame(config_frame, readback);
            check_config(readback, frame);
            released = ring_frame_end_cycles;
            mbist_wait_done(released, BIST_LIMIT_CYCLES, cycles);
            least = 512;
            most = 16 + (BIST_DONE_CYCLES - BIST_MARCH_CYCLES) + tck_sync_cycles() + poll_cycles();
            note($sformatf("done read %0d core cycles after the frame that cleared soft_reset", cycles));
            if (cycles < least || cycles > most)
                fail($sformatf("done read %0d core cycles after soft_reset was cleared, outside %0d to %0d",
                               cycles, least, most));
            mbist_read(status);
            check_mbist(status, 11'h1FF, buffer_fault_address, fault_address, buffer_port, filter_port);
            note($sformatf("macros 0 to 7 fail on port %s at address %0d, macro 8 on port %s at %0d",
                           buffer_port ? "B" : "A", buffer_fault_address, filter_port ? "B" : "A",
                           fault_address));
            check_restart_after_clear();

            // the status survives the soft reset
            ir_load(OP_MBIST_STATUS);
            mbist_read(status);
            check_mbist(status, 11'h1FF, buffer_fault_address, fault_address, buffer_port, filter_port);

            // rst_n in the middle of a run that has already found the filter fault
            run_rst_mbist(5_000, 1'b1, 1'b1);
        end
    endtask

    // Soft reset during the memory clear. The frame stops ring_clk before its last edge
    // until clear_frame_release_cycle, which the interface allows, so that its end falls
    // in the clear.
    longint clear_frame_end_cycles = 0;

    task automatic soft_reset_in_clear();
        logic [255:0] frame;

        frame = config_frame;
        frame[0] = 1'b1;
        @(posedge ring_clk);
        #20;
        ring_en = 1'b0;
        repeat (4)
            @(posedge ring_clk);
        #20;
        for (int i = 0; i < 255; i++) begin
            ring_en = 1'b1;
            ring_din = frame[i];
            @(posedge ring_clk);
            #20;
        end
        ring_run = 1'b0;
        ring_din = frame[255];
        wait (core_cycles >= clear_frame_release_cycle);
        ring_run = 1'b1;
        @(posedge ring_clk);
        #20;
        ring_en = 1'b0;
        ring_din = 1'b0;
        @(posedge ring_clk);
        clear_frame_end_cycles = core_cycles;
    endtask

    // Once soft_reset is cleared the datapath must come up: words with tag 5 outside an
    // instant are then dropped and counted.
    task automatic check_restart_after_clear();
        logic [31:0] status;
        int words;

        #8000;
        words = 21;
        adc_words[0].delete();
        for (int i = 0; i < words; i++)
            adc_words[0].push_back({4'd5, 16'($urandom())});
        adc_send(0, words);
        adc_wait_sent();
        adc_stop();
        #2000;
        read_status(status);
        if (status[27:16] != 12'(words))
            fail($sformatf("drop_count %0d after a soft reset in the memory clear, expected %0d",
                           status[27:16], words));
        note($sformatf("datapath up after a soft reset in the memory clear, %0d words counted", words));
    endtask

    // A case that follows another in the same run starts with the host counts at zero
    task automatic host_clear_counts();
        host_monitor_on = 1'b0;
        host_free = 1'b0;
        host_quiet = 1'b0;
        symbol_records = '{0, 0};
        segment_delay_records = '{0, 0};
        rate_records = 0;
        delay_records = 0;
        delay_changes = 0;
        clamped_records = 0;
        dropped_records = 0;
    endtask

    // Words with tag 5 arrive outside an instant, so capture drops and counts each one
    // that it takes, and none while the datapath is held or in its memory clear.
    task automatic send_counted_words(input int words);
        adc_words[0].delete();
        for (int i = 0; i < words; i++)
            adc_words[0].push_back({4'd5, 16'($urandom())});
        adc_send(0, words);
    endtask

    task automatic check_counted_words(input string label, input int words);
        logic [31:0] status;

        adc_wait_sent();
        adc_stop();
        #2000;
        read_status(status);
        if (status !== {4'd0, 12'(words), 16'd0})
            fail($sformatf("%s: status %h, expected drop_count %0d and nothing else", label, status,
                           words));
        note($sformatf("%s: %0d words with tag 5 counted", label, words));
    endtask

    // MBIST_RUN in the clear after rst_n, again at once when done is read, then twice
    // more, in the March and in the clear of that run
    task automatic run_mbist_reload();
        logic [STATUS_LENGTH-1:0] status;
        logic [SCAN_MAX-1:0] data_out;
        longint first_update;
        longint second_update;
        longint ignored_update;
        longint cycles;
        longint offset;
        int words;

        host_clear_counts();
        read_case("reset");
        power_up();

        // the clear after rst_n takes 512 cycles, and a run loaded in it starts at once
        mbist_start(first_update);
        note($sformatf("MBIST_RUN %0d core cycles after rst_n rose", first_update - rst_rise_core_cycles));
        if (first_update - rst_rise_core_cycles >= 512)
            fail("MBIST_RUN came after the memory clear that follows rst_n");
        configure_done = 1'b0;
        fork
            begin
                configure();
                configure_done = 1'b1;
            end
        join_none
        mbist_wait_done_reload(first_update, cycles, second_update);
        check_bist_cycles("run loaded in the clear after rst_n", cycles);
        note($sformatf("MBIST_RUN again %0d core cycles after the capture that read done",
                       second_update - first_update - cycles));

        // done falls with the new run
        ir_load(OP_MBIST_STATUS);
        dr_scan(1, '0, data_out);
        if (data_out[0] !== 1'b0)
            fail($sformatf("done reads 1 %0d core cycles after the MBIST_RUN that followed done",
                           capture_core_cycles - second_update));

        // The clear of a run lies between about 10,253 and 10,765 cycles after Update-IR.
        wait (core_cycles >= second_update + 3_000);
        mbist_start(ignored_update);
        note($sformatf("MBIST_RUN %0d core cycles into the run", ignored_update - second_update));
        wait (core_cycles >= second_update + 10_500 - longint'($ceil(10.0 * tck_period / core_period)));
        mbist_start(ignored_update);
        offset = ignored_update - second_update;
        note($sformatf("MBIST_RUN %0d core cycles into the run, in its memory clear", offset));
        if (offset < 10_350 || offset > 10_650)
            fail($sformatf("MBIST_RUN %0d core cycles into the run, not in its memory clear", offset));
        mbist_wait_done(second_update, BIST_LIMIT_CYCLES, cycles);
        check_bist_cycles("run loaded at once after done, with MBIST_RUN in its March and in its clear",
                          cycles);

        // capture is open once done reads 1, and neither ignored request starts a run later
        words = 21;
        send_counted_words(words);
        mbist_poll_steady(1'b1, capture_core_cycles + 1_000, "after the run with two ignored MBIST_RUN");
        mbist_read(status);
        check_mbist(status, '0, 0, 0, 1'b0, 1'b0);
        wait (configure_done);
        check_counted_words("words sent once done was read", words);

        host_begin_segment(1);
        adc_send(1, case_value["words1"]);
        adc_wait_sent();
        adc_stop();
        host_wait_segment(1);
    endtask

    // rst_n while MBIST_RUN is still the instruction, with no Capture-IR since. rst_n stops a
    // run and clears the status, and neither the request that the TAP still holds nor one
    // loaded while rst_n is low starts a run. A run needs a new MBIST_RUN after the release.
    task automatic run_rst_mbist(input longint into_run, input bit load_in_reset, input bit faults);
        logic [STATUS_LENGTH-1:0] status;
        longint started;
        longint released;
        longint cycles;
        longint reload;
        int words;

        host_clear_counts();
        read_case("reset");
        power_up();
        configure();
        mbist_start(started);
        wait (core_cycles >= started + into_run);
        rst_n = 1'b0;
        #1000;
        if (load_in_reset)
            mbist_start(reload);
        rst_n = 1'b1;
        released = core_cycles;
        if (load_in_reset)
            note($sformatf("rst_n pulsed %0d core cycles into the run, MBIST_RUN loaded while it was low",
                           released - started));
        else
            note($sformatf("rst_n pulsed %0d core cycles into the run", released - started));

        // A run would hold the datapath for 10,763 cycles and ignore these words.
        configure();
        words = 21;
        send_counted_words(words);
        check_counted_words("words after rst_n", words);

        // a run started by the request, or one not stopped by rst_n, would be done by now
        wait (core_cycles >= released + BIST_READ_CYCLES);
        ir_load(OP_MBIST_STATUS);
        mbist_read(status);
        if (status !== '0)
            fail($sformatf("MBIST status %h %0d core cycles after rst_n rose, expected zero", status,
                           capture_core_cycles - released));
        note($sformatf("MBIST status zero %0d core cycles after rst_n rose", capture_core_cycles - released));

        if (!faults) begin
            host_begin_segment(1);
            adc_send(1, case_value["words1"]);
            adc_wait_sent();
            adc_stop();
            host_wait_segment(1);

            mbist_start(started);
            mbist_wait_done(started, BIST_LIMIT_CYCLES, cycles);
            check_bist_cycles("run loaded after rst_n", cycles);
            mbist_read(status);
            check_mbist(status, '0, 0, 0, 1'b0, 1'b0);
        end
    endtask

    // Records must keep coming while whole instants do. Strobes are at most 5.33 samples
    // apart, 21 us at the nominal rate, so 64 us leaves three times that.
    task automatic check_free_stream(input string label, input bit timed);
        real stream_end;
        real gap_limit;

        stream_end = $realtime;
        gap_limit = 64_000.0;
        #40_000;
        note($sformatf("%s: %0d symbol and %0d delay records, longest gap %0.1f us", label,
                       free_symbol_records, free_delay_records, free_longest_gap / 1000.0));
        if (free_symbol_records == 0)
            fail($sformatf("%s: no host record", label));
        if (timed && (free_longest_gap > gap_limit || stream_end - free_last_start > gap_limit))
            fail($sformatf("%s: host records stalled, longest gap %0.1f us, last record %0.1f us before the words ended",
                           label, free_longest_gap / 1000.0, (stream_end - free_last_start) / 1000.0));
    endtask

    // adc_tag[3] held low. Each instant then breaks into two of eight words, which the core
    // cannot take at the full input rate, so words are lost at the capture FIFO and the host
    // stream is not known. The record form, the counts, the ring and the TAP are checked,
    // and then that whole instants are all taken again.
    task automatic run_tag_stuck();
        logic [255:0] readback;
        logic [255:0] soft_frame;
        logic [31:0] status;
        logic [11:0] stuck_drops;
        int words;
        int nonzero_tags;
        int least_words;
        int most_words;

        host_clear_counts();
        adc_tag3_low = 1'b1;
        read_case("workload");
        words = 8 * 1024;
        power_up();
        configure();
        watchdog = $realtime + 4_000_000.0;

        host_free_begin();
        adc_nonzero_tags = 0;
        adc_send(0, words);
        adc_wait_sent();
        adc_stop();
        nonzero_tags = adc_nonzero_tags;
        check_free_stream($sformatf("%0d words with adc_tag[3] low", words), 1'b0);
        read_status(status);
        stuck_drops = status[27:16];
        note($sformatf("drop_count %0d, %0d words sent with a tag other than 0", stuck_drops, nonzero_tags));
        if (stuck_drops > nonzero_tags)
            fail($sformatf("drop_count %0d, but only %0d words had a tag other than 0", stuck_drops,
                           nonzero_tags));
        if (stuck_drops == 12'hFFF)
            fail("drop_count saturated with adc_tag[3] low, so the recovery cannot be seen");
        ir_load(OP_IDCODE);
        check_idcode_then("IDCODE with adc_tag[3] low");

        // Whole instants from the next tag 0 on are all taken, so drop_count holds.
        adc_tag3_low = 1'b0;
        words = 4 * 1024;
        host_free_window();
        adc_send(0, words);
        adc_wait_sent();
        adc_stop();
        check_free_stream($sformatf("%0d whole instants after adc_tag[3] low", words / 16), 1'b1);
        read_status(status);
        if (status[27:16] !== stuck_drops)
            fail($sformatf("drop_count %0d after whole instants, %0d before them", status[27:16], stuck_drops));

        // Tag 8 reads as tag 0, so every word that reaches the tag checker starts an instant
        // and none is dropped. The FIFO overflows all the same, and drop_count must stay zero.
        adc_tag3_low = 1'b1;
        host_free = 1'b0;
        soft_frame = config_frame;
        soft_frame[0] = 1'b1;
        ring_frame(soft_frame, readback);
        check_config(readback, config_frame);
        ring_frame(config_frame, readback);
        check_config(readback, soft_frame);
        #8000;
        words = 12 * 1024;
        adc_words[0].delete();
        for (int i = 0; i < words; i++)
            adc_words[0].push_back({4'd8, 16'($urandom())});
        host_free_begin();
        adc_send(0, words);
        adc_wait_sent();
        adc_stop();
        check_free_stream($sformatf("%0d words with tag 8", words), 1'b0);
        read_status(status);
        if (status[27:16] !== 12'd0)
            fail($sformatf("drop_count %0d after %0d words that all read as tag 0", status[27:16], words));

        // Each word taken is one instant and four instants one sample. Processed strobes
        // start at sample 74 and come 3.2 to 5.33 samples apart, which bounds the words
        // taken, and fewer than were sent shows that the FIFO lost words.
        least_words = 4 * (74 + int'($floor(3.2 * (free_symbol_records - 1))));
        most_words = 4 * (80 + int'($ceil(5.34 * free_symbol_records)) + 1);
        note($sformatf("%0d words read as tag 0: drop_count 0, %0d symbol records, so %0d to %0d words taken",
                       words, free_symbol_records, least_words, most_words));
        if (most_words >= words)
            fail($sformatf("up to %0d of %0d words with tag 8 taken, so the capture FIFO may never have been full",
                           most_words, words));
        adc_tag3_low = 1'b0;
        ir_load(OP_IDCODE);
        check_idcode_then("IDCODE after words read as tag 0");
    endtask

    // The workload burst ends with buffer sample 107, whose strobe gives the ninth symbol
    // record. adc_clk then stops low after the edge that takes the burst's last word, and
    // the record must still come out within the chip's latency.
    localparam int STOP_SAMPLE = 107;
    localparam int STOP_RECORDS = 9;
    localparam int STOP_LATENCY_CYCLES = 3_000;
    localparam real STOP_HOLD_NS = 40_000.0;

    task automatic run_adc_clock_stop();
        int words;
        int stop_bytes;
        longint last_word_cycle;
        longint record_cycles;
        real stop_time;

        host_clear_counts();
        adc_period = 40.0;
        adc_frame_cycles = 25;
        read_case("workload");
        power_up();
        configure();

        words = 64 * (STOP_SAMPLE + 1);
        stop_bytes = 4 * STOP_RECORDS;
        host_begin_segment(0);
        adc_send(0, words);
        wait (adc_next >= words);
        @(posedge adc_clk);
        last_word_cycle = core_cycles;
        if (adc_valid !== 1'b1 || adc_tag !== 4'd15)
            fail($sformatf("last burst edge takes valid %b tag %0d, expected tag 15", adc_valid, adc_tag));
        @(negedge adc_clk);
        adc_run = 1'b0;
        adc_stop();
        note($sformatf("adc_clk stopped after %0d words, %0d bytes on the host port", words, host_index));

        stop_time = $realtime;
        while (host_index < stop_bytes && $realtime < stop_time + STOP_HOLD_NS)
            @(posedge host_clk);
        record_cycles = core_cycles - last_word_cycle;
        if (host_index < stop_bytes)
            fail($sformatf("%0d of %0d host bytes after %0d core cycles with adc_clk stopped", host_index,
                           stop_bytes, record_cycles));
        if (record_cycles > STOP_LATENCY_CYCLES)
            fail($sformatf("record of sample %0d complete %0d core cycles after its last word, limit %0d",
                           STOP_SAMPLE, record_cycles, STOP_LATENCY_CYCLES));
        note($sformatf("record of sample %0d complete %0d core cycles after its last word", STOP_SAMPLE,
                       record_cycles));

        // nothing more while the clock stays stopped
        #(stop_time + STOP_HOLD_NS - $realtime);
        if (host_index != stop_bytes || symbol_records[0] != STOP_RECORDS)
            fail($sformatf("%0d host bytes and %0d symbol records with adc_clk stopped, expected %0d and %0d",
                           host_index, symbol_records[0], stop_bytes, STOP_RECORDS));
        adc_run = 1'b1;
        note($sformatf("adc_clk restarted after %0.1f us", STOP_HOLD_NS / 1000.0));
    endtask

    // watchdog
    // Polled, because a run that follows one case with another moves the limit.
    initial begin
        #1;
        while ($realtime < watchdog)
            #1000;
        fail($sformatf("watchdog after %0.0f us of simulated time", watchdog / 1000.0));
    end

    // main
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case_root=%s", case_root));
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.695;
        if (test_name == "adc_slow") begin
            adc_period = 50.0;
            adc_frame_cycles = 20;
        end
        note($sformatf("test %s, core_clk %0.3f ns, adc_clk %0.1f ns", test_name, core_period, adc_period));

        case (test_name)
            "workload":    run_stream("workload", 1'b1);
            // The bench is held to twelve runs, so the stopped adc_clk at 25 MHz follows the
            // slow one.
            "adc_slow": begin
                run_stream("workload", 1'b0);
                run_adc_clock_stop();
            end
            "drift": begin
                run_stream("drift", 1'b0);
                if (delay_changes == 0)
                    fail("no delay record changed a delay");

                // the loop at its limits
                run_after_soft_reset("saturation");
                if (clamped_records == 0)
                    fail("no symbol record has the clamped flag");
            end
            "delays_edge": begin
                run_stream("delays_edge", 1'b0);
                if (!delay_edges_seen[0] || !delay_edges_seen[1])
                    fail("no delay record shows both +31 and -32");
            end
            "tag_error": begin
                logic [31:0] status;

                run_stream("tag_error", 1'b0);
                read_status(status);
                note($sformatf("drop_count %0d", status[27:16]));
                if (case_value.exists("drop_count0")) begin
                    if (status[27:16] != 12'(case_value["drop_count0"]))
                        fail($sformatf("drop_count %0d, expected %0d", status[27:16],
                                       case_value["drop_count0"]));
                end else if (status[27:16] == 12'd0) begin
                    fail("tags out of order but drop_count is zero");
                end

                // sustained broken instants, which outrun every sweep
                run_after_soft_reset("abort");
                read_status(status);
                note($sformatf("sweeps_dropped %0d, sweep_cycles %0d, %0d records flag a dropped sweep",
                               status[31:28], status[15:0], dropped_records));
                if (dropped_records == 0)
                    fail("no symbol record flags a dropped sweep");
                if (status[31:28] != 4'(case_value["sweeps_dropped0"]) || status[15:0] != 16'd0
                    || status[27:16] != 12'(case_value["drop_count0"]))
                    fail($sformatf("sweeps_dropped %0d, sweep_cycles %0d and drop_count %0d, expected %0d, 0 and %0d",
                                   status[31:28], status[15:0], status[27:16],
                                   case_value["sweeps_dropped0"], case_value["drop_count0"]));

                // adc_tag[3] stuck low, from a new power-up
                run_tag_stuck();
            end
            "reset_rst":   run_reset("rst");
            "reset_soft":  run_reset("soft");
            "reset_bist":  run_reset("bist");
            "reset_trst":  run_reset_trst();
            // The bench is held to twelve runs, so trst_n in traffic follows the TAP run,
            // and rst_n after a run with MBIST_RUN held follows the reload case.
            "jtag": begin
                run_jtag();
                run_reset_trst();
            end
            "mbist":       run_mbist(1'b0);
            "mbist_fault": run_mbist(1'b1);
            "mbist_reload": begin
                run_mbist_reload();
                run_rst_mbist(12_500, 1'b0, 1'b0);
            end
            "rst_mbist":   run_rst_mbist(12_500, 1'b0, 1'b0);
            "tag_stuck":   run_tag_stuck();
            "adc_stop":    run_adc_clock_stop();
            default:       fail({"unknown test ", test_name});
        endcase

        note($sformatf("done after %0.1f us", $realtime / 1000.0));
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
