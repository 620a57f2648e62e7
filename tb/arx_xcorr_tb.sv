// Partition testbench of arx_xcorr, run once per +test=NAME
`timescale 1ns/1ps

module arx_xcorr_tb;

    parameter int LANES = 6;
    localparam int PASSES = (64 + LANES - 1) / LANES;
    localparam int LAST_PAIR = 254 + LANES;
    localparam int FIRST_BASE = -32;
    localparam int FINAL_BASE = 32 - LANES;
    localparam int WINDOW = 256;
    localparam int SPAN = WINDOW + 63;
    localparam int ANY_LAG = 999;
    localparam int ANY_PEAK = -1;

    // The partition's latencies, counted in clk edges: xc_busy rises on the edge after
    // the first pair is taken, and a channel's result and the fall of xc_busy come on the
    // 8 + LANES edge after its last pair. A first pair taken on an earlier edge cancels
    // that pass's search, while one taken on that edge meets the result.
    localparam int RESULT_EDGE = 8 + LANES;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        xc_valid = 1'b0;
    logic        xc_first = 1'b0;
    logic        xc_last = 1'b0;
    logic [15:0] xc_ref = 16'd0;
    logic [15:0] xc_test = 16'd0;
    logic [5:0]  xc_lag_base = 6'd0;
    logic [3:0]  xc_channel = 4'd0;
    wire  [3:0]  scan_out;
    wire         xc_delay_valid;
    wire  [3:0]  xc_delay_channel;
    wire  [5:0]  xc_delay_lag;
    wire  [15:0] xc_delay_peak;
    wire         xc_busy;

    arx_xcorr dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out),
        .xc_valid        (xc_valid),
        .xc_first        (xc_first),
        .xc_last         (xc_last),
        .xc_ref          (xc_ref),
        .xc_test         (xc_test),
        .xc_lag_base     (xc_lag_base),
        .xc_channel      (xc_channel),
        .xc_delay_valid  (xc_delay_valid),
        .xc_delay_channel(xc_delay_channel),
        .xc_delay_lag    (xc_delay_lag),
        .xc_delay_peak   (xc_delay_peak),
        .xc_busy         (xc_busy)
    );

    // clock
    real period = 8.695;

    initial begin
        if (!$value$plusargs("period_ns=%f", period))
            period = 8.695;
        forever begin
            #(period / 2.0) clk = ~clk;
        end
    end

    // failures
    int errors = 0;
    int results = 0;
    string case_name = "start";
    longint cycle = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 25)
            $display("BENCH FAIL case %s, cycle %0d: %s", case_name, cycle, text);
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    // sample helpers
    function automatic logic [15:0] sample(input int i, input int q);
        return {q[7:0], i[7:0]};
    endfunction

    function automatic int part_i(input logic [15:0] value);
        return int'($signed(value[7:0]));
    endfunction

    function automatic int part_q(input logic [15:0] value);
        return int'($signed(value[15:8]));
    endfunction

    function automatic int spread(input int amplitude);
        return int'($urandom_range(2 * amplitude)) - amplitude;
    endfunction

    // Reference model
    // Lane j of a pass sees at pair k the reference of pair k - j and the test sample of
    // pair k. The best metric of a channel starts again with the first pair of its lag -32
    // pass and is reported after its lag 32 - LANES pass. A pass's search compares its
    // lanes into the best. A search cancelled by a first pair may have compared any first
    // few of them, so the model keeps the best without them (track 0) and with them all
    // (track 1), and leaves open whatever the two tracks disagree on.
    logic [15:0] pass_refs [0:511];
    longint      lane_re [LANES];
    longint      lane_im [LANES];
    int          pair_count;
    bit          pass_open;
    int          pass_base;
    int          pass_channel;
    int          search_count;
    longint      search_metric [LANES];
    int          search_base;
    int          search_channel;
    longint      best_metric [2];
    int          best_lag [2];
    bit          best_fresh [2];

    logic        expect_valid;
    logic [3:0]  expect_channel;
    logic [5:0]  expect_lag;
    logic [15:0] expect_peak;
    logic        expect_busy;
    bit          result_lag_known;
    logic [15:0] result_peak_high;

    // results the stimulus meant to make
    int intended_channel [$];
    int intended_lag [$];
    int intended_peak [$];

    task automatic intend(input int channel, input int lag, input int peak = ANY_PEAK);
        intended_channel.push_back(channel);
        intended_lag.push_back(lag);
        intended_peak.push_back(peak);
    endtask

    task automatic withdraw();
        void'(intended_channel.pop_back());
        void'(intended_lag.pop_back());
        void'(intended_peak.pop_back());
    endtask

    task automatic model_reset();
        pass_open = 1'b0;
        pair_count = 0;
        search_count = 0;
        best_fresh = '{1'b1, 1'b1};
        best_metric = '{0, 0};
        best_lag = '{0, 0};
        expect_valid = 1'b0;
        expect_channel = 4'd0;
        expect_lag = 6'd0;
        expect_peak = 16'd0;
        expect_busy = 1'b0;
        result_lag_known = 1'b1;
        result_peak_high = 16'd0;
    endtask

    task automatic model_pass_end();
        for (int j = 0; j < LANES; j++)
            search_metric[j] = (lane_re[j] < 0 ? -lane_re[j] : lane_re[j]) + (lane_im[j] < 0 ? -lane_im[j] : lane_im[j]);
        search_base = pass_base;
        search_channel = pass_channel;
        search_count = RESULT_EDGE;
    endtask

    task automatic compare_lanes(input int track);
        for (int j = 0; j < LANES; j++) begin
            if (best_fresh[track] || search_metric[j] > best_metric[track]) begin
                best_metric[track] = search_metric[j];
                best_lag[track] = search_base + j;
            end
            best_fresh[track] = 1'b0;
        end
    endtask

    function automatic logic [15:0] peak_of(input longint metric);
        return (metric >>> 9) > 65535 ? 16'hFFFF : 16'(metric >>> 9);
    endfunction

    task automatic model_result();
        expect_valid = 1'b1;
        expect_channel = search_channel[3:0];
        expect_lag = best_lag[0][5:0];
        expect_peak = peak_of(best_metric[0]);
        result_lag_known = best_lag[0] == best_lag[1];
        result_peak_high = peak_of(best_metric[1]);
        results++;
        if (intended_channel.size() == 0) begin
            fail($sformatf("stimulus expected no result, model gives channel %0d lag %0d", search_channel, best_lag[0]));
        end else begin
            if (intended_channel[0] != search_channel)
                fail($sformatf("model result for channel %0d, stimulus expected channel %0d", search_channel, intended_channel[0]));
            if (intended_lag[0] != ANY_LAG && (!result_lag_known || intended_lag[0] != best_lag[0]))
                fail($sformatf("channel %0d: model lag %0d or %0d, stimulus built lag %0d", search_channel, best_lag[0], best_lag[1], intended_lag[0]));
            if (intended_peak[0] != ANY_PEAK && (expect_peak != result_peak_high || intended_peak[0] != int'(expect_peak)))
                fail($sformatf("channel %0d: model peak %0d to %0d, stimulus built peak %0d", search_channel, expect_peak, result_peak_high, intended_peak[0]));
            void'(intended_channel.pop_front());
            void'(intended_lag.pop_front());
            void'(intended_peak.pop_front());
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_reset();
        end else begin
            automatic bit was_open = pass_open;
            automatic int count_before = search_count;

            expect_valid = 1'b0;
            if (search_count != 0)
                search_count--;
            expect_busy = was_open || search_count != 0;

            // search ends
            if (count_before == 1) begin
                compare_lanes(0);
                compare_lanes(1);
                if (search_base == FINAL_BASE)
                    model_result();
            end

            if (xc_valid && xc_first) begin
                if (count_before > 1) begin
                    compare_lanes(1);
                    search_count = 0;
                end
                if (xc_lag_base == 6'(FIRST_BASE))
                    best_fresh = '{1'b1, 1'b1};
                pass_open = 1'b1;
                pass_base = int'($signed(xc_lag_base));
                pass_channel = int'(xc_channel);
                pair_count = 0;
                for (int j = 0; j < LANES; j++) begin
                    lane_re[j] = 0;
                    lane_im[j] = 0;
                end
            end

            if (xc_valid && pass_open && pair_count < 512) begin
                pass_refs[pair_count] = xc_ref;
                for (int j = 0; j < LANES; j++) begin
                    if (pair_count >= j) begin
                        automatic logic [15:0] r = pass_refs[pair_count - j];
                        lane_re[j] += part_i(r) * part_i(xc_test) + part_q(r) * part_q(xc_test);
                        lane_im[j] += part_q(r) * part_i(xc_test) - part_i(r) * part_q(xc_test);
                    end
                end
                pair_count++;
                if (xc_last) begin
                    pass_open = 1'b0;
                    model_pass_end();
                end
            end
        end
    end

    // output check, every cycle
    bit checking = 1'b0;

    always @(negedge clk) begin
        if (checking) begin
            // a lag or peak left open by cancelled searches is held as it came
            if (expect_valid && !result_lag_known)
                expect_lag = xc_delay_lag;
            if (expect_valid && xc_delay_peak > expect_peak && xc_delay_peak <= result_peak_high)
                expect_peak = xc_delay_peak;
            if (xc_delay_valid !== expect_valid)
                fail($sformatf("xc_delay_valid %b, expected %b", xc_delay_valid, expect_valid));
            if (xc_delay_channel !== expect_channel)
                fail($sformatf("xc_delay_channel %0d, expected %0d", xc_delay_channel, expect_channel));
            if (xc_delay_lag !== expect_lag)
                fail($sformatf("xc_delay_lag %0d, expected %0d", $signed(xc_delay_lag), $signed(expect_lag)));
            if (xc_delay_peak !== expect_peak)
                fail($sformatf("xc_delay_peak %0d, expected %0d", xc_delay_peak, expect_peak));
            if (xc_busy !== expect_busy)
                fail($sformatf("xc_busy %b, expected %b", xc_busy, expect_busy));
        end
    end

    // Channel data
    // The reference window holds r(w0 + m) for m = 0 to 255 and the test span t(w0 + x) for
    // x = -32 to 286, stored at x + 32.
    logic [15:0] ref_window [0:WINDOW-1];
    logic [15:0] test_span [0:SPAN-1];

    task automatic fill_random(input int ref_amplitude, input int test_amplitude);
        for (int m = 0; m < WINDOW; m++)
            ref_window[m] = sample(spread(ref_amplitude), spread(ref_amplitude));
        for (int x = 0; x < SPAN; x++)
            test_span[x] = sample(spread(test_amplitude), spread(test_amplitude));
    endtask

    function automatic int clip8(input int value);
        return value > 127 ? 127 : (value < -128 ? -128 : value);
    endfunction

    // the reference again at lag delay, over noise
    task automatic fill_delayed(input int delay, input int amplitude, input int noise);
        fill_random(amplitude, noise);
        for (int m = 0; m < WINDOW; m++) begin
            test_span[delay + m + 32] = sample(clip8(part_i(ref_window[m]) + spread(noise / 4)),
                                               clip8(part_q(ref_window[m]) + spread(noise / 4)));
        end
    endtask

    // full-scale symbols, so the winning metric reaches bit 23
    task automatic fill_full_scale(input int delay);
        for (int m = 0; m < WINDOW; m++)
            ref_window[m] = sample($urandom_range(1) ? 127 : -128, $urandom_range(1) ? 127 : -128);
        for (int x = 0; x < SPAN; x++)
            test_span[x] = sample(spread(127), spread(127));
        for (int m = 0; m < WINDOW; m++)
            test_span[delay + m + 32] = ref_window[m];
    endtask

    task automatic fill_constant(input logic [15:0] ref_value, input logic [15:0] test_value);
        for (int m = 0; m < WINDOW; m++)
            ref_window[m] = ref_value;
        for (int x = 0; x < SPAN; x++)
            test_span[x] = test_value;
    endtask

    // A single reference sample at pair 100 makes the metric of lag l depend on the test
    // sample at l + 100 alone, so each lag's metric can be set on its own.
    localparam int IMPULSE = 100;

    task automatic fill_impulse(input logic [15:0] ref_value, input int floor);
        fill_constant(16'd0, 16'd0);
        ref_window[IMPULSE] = ref_value;
        for (int x = 0; x < SPAN; x++)
            test_span[x] = sample(spread(floor), spread(floor));
    endtask

    task automatic set_lag(input int lag, input logic [15:0] value);
        test_span[lag + IMPULSE + 32] = value;
    endtask

    // Stimulus
    int stall_percent = 0;

    // no pair: every other input is left at random
    task automatic idle_cycle();
        xc_valid = 1'b0;
        xc_first = 1'($urandom());
        xc_last = 1'($urandom());
        xc_ref = 16'($urandom());
        xc_test = 16'($urandom());
        xc_lag_base = 6'($urandom());
        xc_channel = 4'($urandom());
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) idle_cycle();
    endtask

    // Streams one pass, or its first pairs up to stop_after only. Returns on the negedge
    // after the last pair sent.
    task automatic stream_pass(input int channel, input int base, input int stop_after = LAST_PAIR);
        for (int k = 0; k <= stop_after; k++) begin
            while (int'($urandom_range(99)) < stall_percent)
                idle_cycle();
            xc_valid = 1'b1;
            xc_first = (k == 0);
            xc_last = (k == LAST_PAIR);
            xc_ref = (k < WINDOW) ? ref_window[k] : 16'd0;
            xc_test = test_span[base + k + 32];
            xc_lag_base = base[5:0];
            xc_channel = channel[3:0];
            @(negedge clk);
        end
        xc_valid = 1'b0;
    endtask

    // As arx_sweep does, wait until xc_busy is low and the result is out
    task automatic wait_quiet();
        int cycles = 0;
        do begin
            idle_cycle();
            cycles++;
        end while ((pass_open || search_count != 0) && cycles < 2000);
    endtask

    function automatic int pass_base_of(input int pass);
        return (pass == PASSES - 1) ? FINAL_BASE : FIRST_BASE + pass * LANES;
    endfunction

    task automatic measure_channel(input int channel, input int lag);
        intend(channel, lag);
        for (int p = 0; p < PASSES; p++) begin
            stream_pass(channel, pass_base_of(p));
            wait_quiet();
            idle($urandom_range(3));
        end
    endtask

    // winning lags that put every lane first in some channel, across the wrap at zero
    int planted [15] = '{-32, 31, -1, 0, 1, 26, 27, -27, 13, -8, 5, 20, -15, 9, 2};

    task automatic sweep_delays(input int reference, input bit shuffle);
        int index = 0;
        int lag;
        int amplitude;
        for (int channel = 0; channel < 16; channel++) begin
            if (channel == reference)
                continue;
            lag = shuffle ? int'($urandom_range(63)) - 32 : planted[index];
            amplitude = 1 + int'($urandom_range((1 << (index % 8)) - 1)) + (index % 8) * 15;
            if (amplitude > 127)
                amplitude = 127;
            case_name = $sformatf("sweep ref %0d channel %0d lag %0d amplitude %0d", reference, channel, lag, amplitude);
            if (index == 14) begin
                fill_random(amplitude, amplitude);
                measure_channel(channel, ANY_LAG);
            end else begin
                fill_delayed(lag, amplitude, amplitude);
                measure_channel(channel, lag);
            end
            index++;
        end
    endtask

    // Search cases
    // Ties go to the lower lag, and a lag met in two passes has one metric. The impulse
    // (1, 0) makes a lag's metric |tI| + |tQ| of its test sample.
    localparam logic [15:0] UNIT = 16'h0001;

    task automatic search_case(input int channel, input int number);
        int lag;
        case (number)
            0: begin
                fill_impulse(UNIT, 40);
                set_lag(11, sample(120, 40));
                set_lag(14, sample(40, -120));
                lag = 11;
            end
            1: begin
                fill_impulse(UNIT, 40);
                set_lag(20, sample(-90, 70));
                set_lag(-20, sample(70, 90));
                lag = -20;
            end
            2: begin
                fill_impulse(UNIT, 40);
                set_lag(-5, sample(100, 50));
                set_lag(7, sample(100, -51));
                lag = 7;
            end
            3: begin
                fill_impulse(UNIT, 40);
                set_lag(-5, sample(-100, 51));
                set_lag(7, sample(100, -51));
                set_lag(8, sample(-125, -25));
                lag = -5;
            end
            4: begin
                fill_impulse(UNIT, 40);
                set_lag(26, sample(-128, 72));
                set_lag(27, sample(72, -128));
                set_lag(28, sample(127, 72));
                lag = 26;
            end
            5: begin
                fill_impulse(UNIT, 40);
                set_lag(27, sample(127, 127));
                set_lag(30, sample(127, 126));
                lag = 27;
            end
            6: begin
                fill_impulse(sample(127, -128), 20);
                set_lag(31, sample(-128, -128));
                lag = 31;
            end
            7: begin
                fill_impulse(sample(-128, 127), 20);
                set_lag(-32, sample(127, -128));
                lag = -32;
            end
            8: begin
                fill_impulse(sample(-77, 93), 30);
                set_lag(-1, sample(-128, 100));
                lag = -1;
            end
            9: begin
                fill_impulse(sample(55, -128), 30);
                set_lag(0, sample(-110, 127));
                lag = 0;
            end
            10: begin
                fill_impulse(sample(-128, -128), 0);
                set_lag(1, sample(-128, -128));
                lag = 1;
            end
            11: begin
                fill_constant(sample(-128, -128), sample(-128, -128));
                lag = -32;
            end
            12: begin
                fill_constant(sample(-128, -128), sample(-128, 0));
                lag = -32;
            end
            13: begin
                fill_full_scale(-13);
                lag = -13;
            end
            14: begin
                fill_full_scale(22);
                lag = 22;
            end
            default: begin
                fill_full_scale(4);
                lag = 4;
            end
        endcase
        case_name = $sformatf("search %0d, channel %0d, lag %0d", number, channel, lag);
        measure_channel(channel, lag);
    endtask

    task automatic sweep_search(input int reference, input int offset);
        int number = offset;
        for (int channel = 0; channel < 16; channel++) begin
            if (channel == reference)
                continue;
            search_case(channel, number % 16);
            number++;
        end
    endtask

    // Reset
    // rst_n is the synchronized datapath reset, so it asserts at any time and is released
    // just after a clock edge. Pairs offered while it is low must be ignored.
    task automatic reset_for(input int cycles, input bit offer_pairs);
        rst_n = 1'b0;
        repeat (cycles) begin
            if (offer_pairs) begin
                xc_valid = 1'($urandom());
                xc_first = 1'($urandom());
                xc_last = 1'($urandom());
                xc_ref = 16'($urandom());
                xc_test = 16'($urandom());
                xc_lag_base = 6'($urandom());
                xc_channel = 4'($urandom());
                @(negedge clk);
            end else begin
                idle_cycle();
            end
        end
        @(posedge clk);
        #(period / 8.0);
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    // assert reset a little after the given edge, so that the check at the next negedge
    // sees the reset values
    task automatic reset_after_edges(input int edges, input int cycles);
        fork
            begin
                repeat (edges) @(posedge clk);
                #(period / 8.0);
                rst_n = 1'b0;
            end
            begin
                while (rst_n) idle_cycle();
            end
        join
        reset_for(cycles, 1'b1);
    endtask

    task automatic run_reset();
        case_name = "outputs in reset";
        reset_for(4, 1'b1);

        // first pair in the first cycle after reset
        case_name = "first cycle after reset";
        fill_delayed(3, 60, 60);
        measure_channel(2, 3);

        // a reset in each phase of a pass and of its search
        for (int point = 0; point < 6; point++) begin
            int edges;
            case_name = $sformatf("reset point %0d", point);
            fill_delayed(-7, 90, 90);
            intend(9, -7);
            for (int p = 0; p < PASSES - 1; p++) begin
                stream_pass(9, pass_base_of(p));
                wait_quiet();
            end
            if (point == 0) begin
                // mid-stream
                withdraw();
                stream_pass(9, FINAL_BASE, 120);
                reset_for(1, 1'b1);
            end else if (point == 5) begin
                // after the result
                stream_pass(9, FINAL_BASE);
                wait_quiet();
                reset_for(2, 1'b1);
            end else begin
                // during the search, and on the result's own cycle
                edges = (point == 1) ? 1 : (point == 2) ? 7 : (point == 3) ? RESULT_EDGE - 1 : RESULT_EDGE;
                if (edges < RESULT_EDGE) begin
                    withdraw();
                end
                stream_pass(9, FINAL_BASE);
                reset_after_edges(edges, point);
            end

            // the channel again from its first pass, with its first pair at once
            case_name = $sformatf("after reset point %0d", point);
            fill_delayed(12 - point, 40, 40);
            measure_channel(4 + point, 12 - point);
        end

        // The reset asserts asynchronously, so a pulse that spans no clock edge must clear a
        // pass in flight as a longer one does
        for (int pulse = 0; pulse < 2; pulse++) begin
            case_name = $sformatf("reset pulse between edges %0d", pulse);
            fill_delayed(-19, 100, 100);
            stream_pass(10, FIRST_BASE, 150 + pulse);
            #(period / 16.0);
            rst_n = 1'b0;
            #(period / 16.0);
            rst_n = 1'b1;
            if (pulse == 1)
                idle(5);
            fill_delayed(24, 70, 70);
            measure_channel(11, 24);
        end

        // a pulse on each edge of a search, after a final pass and after an earlier one
        for (int edge_count = 1; edge_count <= RESULT_EDGE + 1; edge_count++) begin
            bit final_pass = edge_count[0];
            case_name = $sformatf("reset pulse %0d edges into a search", edge_count);
            fill_delayed(edge_count - 16, 110, 110);
            if (final_pass && edge_count > RESULT_EDGE) begin
                intend(13, edge_count - 16);
            end
            for (int p = 0; p < (final_pass ? PASSES : 3); p++) begin
                stream_pass(13, pass_base_of(p));
                if (p < (final_pass ? PASSES : 3) - 1)
                    wait_quiet();
            end
            idle(edge_count - 1);
            #(period / 16.0);
            rst_n = 1'b0;
            #(period / 16.0);
            rst_n = 1'b1;
            idle(edge_count % 3);
            fill_delayed(edge_count, 90, 90);
            measure_channel(14, edge_count);
        end

        // reset while the partition is idle, then a whole sweep
        idle(5);
        reset_for(2, 1'b0);
        sweep_delays(15, 1'b1);
    endtask

    // Passes cut short and early first pairs
    task automatic run_cancel();
        // A pass that never sends its last pair keeps xc_busy high, and the next first pair
        // starts a new channel.
        case_name = "pass cut short";
        fill_delayed(-30, 100, 100);
        stream_pass(3, FIRST_BASE, 77);
        idle(40);
        stream_pass(3, -26, 200);
        idle(3);
        fill_delayed(17, 70, 70);
        measure_channel(6, 17);

        // a first pair after the last pair of a final pass
        for (int gap = 4; gap <= RESULT_EDGE + 2; gap++) begin
            bit kept = (gap >= RESULT_EDGE);
            case_name = $sformatf("first pair %0d edges after a last pair", gap);
            fill_delayed(gap - 10, 50, 50);
            if (kept) begin
                intend(7, gap - 10);
            end
            for (int p = 0; p < PASSES; p++) begin
                stream_pass(7, pass_base_of(p));
                if (p < PASSES - 1) begin
                    wait_quiet();
                end
            end
            idle(gap - 1);
            fill_delayed(21 - gap, 50, 50);
            measure_channel(8, 21 - gap);
        end

        // back-to-back sweeps with random stalls
        stall_percent = 20;
        sweep_delays(0, 1'b0);
        sweep_delays(7, 1'b1);
    endtask

    // A first pair on the first three edges after a last pair
    task automatic run_adjacent();
        for (int gap = 1; gap <= 3; gap++) begin
            case_name = $sformatf("first pair %0d edges after a last pair", gap);
            fill_delayed(-11, 80, 80);
            for (int p = 0; p < PASSES; p++) begin
                stream_pass(5, pass_base_of(p));
                if (p < PASSES - 1)
                    wait_quiet();
            end
            idle(gap - 1);
            fill_delayed(gap + 2, 60, 60);
            measure_channel(12, gap + 2);
        end
    endtask

    // A first pair on every edge up to the result after the last pair of a final pass
    task automatic run_cancel_edges();
        int channel;
        int lag;

        case_name = "channel before the first gap";
        for (int gap = 1; gap <= RESULT_EDGE; gap++) begin
            channel = gap % 16;
            lag = (gap * 23) % 64 - 32;
            fill_delayed(lag, 70, 70);
            if (gap == RESULT_EDGE)
                intend(channel, lag);
            for (int p = 0; p < PASSES; p++) begin
                stream_pass(channel, pass_base_of(p));
                if (p < PASSES - 1)
                    wait_quiet();
            end
            case_name = $sformatf("first pair %0d edges after a last pair", gap);
            idle(gap - 1);
        end
        fill_delayed(-3, 70, 70);
        measure_channel(0, -3);
    endtask

    // Searches cancelled soon after their last pair
    // Every lag of these constant pairs has the same metric: 256 x 32,768 (peak 16,384) at
    // full scale and 256 x 2 (peak 1) at the unit sample. Ties leave the lag open wherever
    // a cancelled search may have compared some lanes.
    localparam logic [15:0] FULL_SCALE_PAIR = 16'h8080;
    localparam logic [15:0] UNIT_PAIR = 16'h0101;

    task automatic stream_spaced_channel(input int channel, input int gap);
        for (int p = 0; p < PASSES; p++) begin
            stream_pass(channel, pass_base_of(p));
            idle(gap - 1);
        end
    endtask

    // each first pair 1 to 6 edges after the last pair before it, so only the final search runs
    task automatic stream_cancelled_channel(input int channel);
        for (int p = 0; p < PASSES; p++) begin
            stream_pass(channel, pass_base_of(p));
            if (p < PASSES - 1)
                idle($urandom_range(5));
        end
    endtask

    task automatic run_fresh_start();
        for (int round = 0; round < 3; round++) begin
            case_name = $sformatf("full-scale channel, round %0d", round);
            fill_constant(FULL_SCALE_PAIR, FULL_SCALE_PAIR);
            intend(5, FIRST_BASE, 16384);
            stream_spaced_channel(5, RESULT_EDGE + 2);

            case_name = $sformatf("cancelled searches after a full-scale channel, round %0d", round);
            fill_constant(UNIT_PAIR, UNIT_PAIR);
            intend(6, ANY_LAG, 1);
            stream_cancelled_channel(6);
            wait_quiet();
            idle(RESULT_EDGE + 1);
        end

        case_name = "cancelled searches first after reset";
        reset_for(3, 1'b0);
        fill_constant(UNIT_PAIR, UNIT_PAIR);
        intend(6, ANY_LAG, 1);
        stream_cancelled_channel(6);
    endtask

    // watchdog
    initial begin
        #(4_000_000.0);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        string test;
        int seed;
        if (!$value$plusargs("test=%s", test))
            test = "sweep";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        rst_n = 1'b0;
        @(negedge clk);
        checking = 1'b1;
        reset_for(3, 1'b0);

        case (test)
            "sweep": begin
                stall_percent = 10;
                sweep_delays(int'($urandom_range(15)), seed != 1);
                sweep_delays(int'($urandom_range(15)), 1'b1);
            end
            "search": begin
                sweep_search(3, 0);
                stall_percent = 15;
                sweep_search(12, 7);
            end
            "reset": run_reset();
            "cancel": run_cancel();
            "adjacent": run_adjacent();
            "cancel_edges": run_cancel_edges();
            "fresh_start": run_fresh_start();
            default: fail($sformatf("unknown test %s", test));
        endcase

        wait_quiet();
        idle(4);
        case_name = "end";
        if (intended_channel.size() != 0)
            fail($sformatf("%0d results never came", intended_channel.size()));
        $display("%0d results checked in %0d cycles", results, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d mismatches)", errors);
        $finish;
    end

endmodule
