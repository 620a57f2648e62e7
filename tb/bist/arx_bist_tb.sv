// Memory BIST run of arx_chip through the TAP, on the RTL or a netlist
`timescale 1ns/1ps

module arx_bist_tb;

    localparam logic [3:0] OP_IDCODE = 4'b0010;
    localparam logic [3:0] OP_MBIST_RUN = 4'b1000;
    localparam logic [3:0] OP_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [31:0] IDCODE = 32'h1A8C0001;
    localparam int STATUS_LENGTH = 123;
    localparam int MACROS = 11;
    localparam logic [7:0] LENGTH_MARKER = 8'hA5;

    localparam real CORE_PERIOD = 8.695;
    localparam real ADC_PERIOD = 40.0;
    localparam real RING_PERIOD = 100.0;
    localparam real TCK_PERIOD = 100.0;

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

    // clocks
    // The four clocks start at unrelated offsets because they are asynchronous on the board.
    initial begin
        #1.3;
        forever begin
            core_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    initial begin
        #7.1;
        forever begin
            adc_clk = 1'b1;
            #(ADC_PERIOD / 2.0);
            adc_clk = 1'b0;
            #(ADC_PERIOD / 2.0);
        end
    end

    initial begin
        #13.7;
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    initial begin
        #3.3;
        forever begin
            tck = 1'b1;
            #(TCK_PERIOD / 2.0);
            tck = 1'b0;
            #(TCK_PERIOD / 2.0);
        end
    end

    longint core_cycles = 0;
    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    // results
    bit failed = 1'b0;

    task automatic error(input string message);
        $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
        failed = 1'b1;
    endtask

    task automatic finish();
        if (failed)
            $display("BIST FAIL");
        else
            $display("BIST PASS");
        $finish;
    endtask

    // A run lasts about 115 us of simulated time, so 1 ms means the bench has hung.
    initial begin
        #1_000_000;
        error("time-out after 1 ms of simulated time");
        finish();
    end

    // TAP access
    // tms and tdi change 45 ns after the rising edge of tck, inside the 50 ns that the
    // interface allows, and tdo is read at the next rising edge, half a period after it
    // changed.
    longint rise_cycles;
    longint fall_cycles;

    always @(negedge tck)
        fall_cycles = core_cycles;

    task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        rise_cycles = core_cycles;
        tdo_value = tdo;
        #45;
    endtask

    task automatic tap_move(input logic tms_value);
        logic ignored;

        tap_cycle(tms_value, 1'b0, ignored);
    endtask

    // Shift-IR or Shift-DR to Run-Test/Idle: the last bit leaves through Exit1, then Update
    longint capture_cycles;
    longint update_cycles;

    task automatic tap_shift(input int length, input logic [255:0] data_in,
                             output logic [255:0] data_out);
        logic bit_out;

        data_out = '0;
        for (int i = 0; i < length; i++) begin
            tap_cycle(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
        update_cycles = fall_cycles;
    endtask

    task automatic ir_load(input logic [3:0] opcode);
        logic [255:0] data_out;

        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_shift(4, 256'(opcode), data_out);
        if (data_out[3:0] !== IR_CAPTURE)
            error($sformatf("IR captured %b, expected %b", data_out[3:0], IR_CAPTURE));
    endtask

    task automatic dr_read(input int length, input logic [255:0] data_in,
                           output logic [255:0] data_out);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        capture_cycles = rise_cycles;
        tap_shift(length, data_in, data_out);
    endtask

    // Each poll goes Capture-DR, Shift-DR, Exit1-DR, Update-DR, Select-DR-Scan and back
    // to Capture-DR, reading only the done bit, so polls are five tck periods apart.
    longint done_cycles;
    longint busy_cycles;

    task automatic wait_done(input longint started, input longint limit);
        logic done;

        busy_cycles = started;
        tap_move(1'b1);
        tap_move(1'b0);
        forever begin
            tap_move(1'b0);
            capture_cycles = rise_cycles;
            tap_cycle(1'b1, 1'b0, done);
            if (done === 1'b1)
                break;
            if (done !== 1'b0)
                error($sformatf("done bit reads %b", done));
            busy_cycles = capture_cycles;
            if (capture_cycles - started > limit) begin
                error($sformatf("not done %0d core cycles after Update-IR", capture_cycles - started));
                finish();
            end
            tap_move(1'b1);
            tap_move(1'b1);
            tap_move(1'b0);
        end
        done_cycles = capture_cycles;
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // run settings
    string netlist = "rtl";
    int    cycle_limit = 12_000;
    int    fault_macro = -1;
    int    fault_port = 0;
    int    fault_address = 0;

    function automatic string macro_kind(input int macro);
        if (macro < 8)
            return "RM_IHPSG13_2P_512x32";
        if (macro == 8)
            return "RM_IHPSG13_2P_256x32";
        return "RM_IHPSG13_1P_64x64";
    endfunction

    function automatic string macro_name(input int macro);
        if (macro < 8)
            return $sformatf("buffer %0d", macro);
        if (macro == 8)
            return "matched filter";
        if (macro == 9)
            return "decimator";
        return "SNR";
    endfunction

    // run
    initial begin
        logic [255:0] idcode_read;
        logic [255:0] status_read;
        logic [STATUS_LENGTH-1:0] status;
        longint started;

        void'($value$plusargs("netlist=%s", netlist));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_port=%d", fault_port));
        void'($value$plusargs("fault_address=%d", fault_address));
        $display("netlist %s, core_clk %0.3f ns, adc_clk %0.1f ns, ring_clk %0.1f ns, tck %0.1f ns",
                 netlist, CORE_PERIOD, ADC_PERIOD, RING_PERIOD, TCK_PERIOD);
        if (fault_macro >= 0)
            $display("expecting macro %0d (%s) to fail on port %s at address %0d", fault_macro,
                     macro_name(fault_macro), fault_port ? "B" : "A", fault_address);
        else
            $display("expecting every macro to pass");

        // power-up
        #200.7;
        trst_n = 1'b1;
        #101.9;
        rst_n = 1'b1;
        #6000;
        @(posedge tck);
        #45;
        tap_move(1'b0);

        // A broken TAP path on the netlist shows here, before the run.
        dr_read(32, '0, idcode_read);
        if (idcode_read[31:0] !== IDCODE)
            error($sformatf("IDCODE %h, expected %h", idcode_read[31:0], IDCODE));

        // run and poll
        ir_load(OP_MBIST_RUN);
        started = update_cycles;
        ir_load(OP_MBIST_STATUS);
        wait_done(started, cycle_limit);
        $display("done read at the capture %0d core cycles after Update-IR of MBIST_RUN",
                 done_cycles - started);
        $display("not done at the capture %0d core cycles after it", busy_cycles - started);

        // The status is followed by a marker shifted in on tdi, which must come out right
        // behind bit 122 if the register is 123 bits long.
        dr_read(STATUS_LENGTH + 8, 256'(LENGTH_MARKER), status_read);
        status = status_read[STATUS_LENGTH-1:0];
        if (status_read[STATUS_LENGTH +: 8] !== LENGTH_MARKER)
            error($sformatf("marker %h behind the status, expected %h", status_read[STATUS_LENGTH +: 8],
                            LENGTH_MARKER));

        // report
        $display("macro  name            kind                  result  port  first failing address");
        for (int macro = 0; macro < MACROS; macro++) begin
            logic macro_failed;
            logic port;
            logic [8:0] address;

            macro_failed = status[2 + 11 * macro];
            port = status[3 + 11 * macro];
            address = status[4 + 11 * macro +: 9];
            if (macro_failed === 1'b1)
                $display("%5d  %-14s  %-20s  fail    %s     %0d", macro, macro_name(macro),
                         macro_kind(macro), port ? "B" : "A", address);
            else if (macro_failed === 1'b0)
                $display("%5d  %-14s  %-20s  pass    -     -", macro, macro_name(macro),
                         macro_kind(macro));
            else
                $display("%5d  %-14s  %-20s  %b       %b     %b", macro, macro_name(macro),
                         macro_kind(macro), macro_failed, port, address);
        end
        $display("status done %b, fail %b", status[0], status[1]);

        // checks
        if (done_cycles - started > cycle_limit)
            error($sformatf("done after %0d core cycles, limit %0d", done_cycles - started,
                            cycle_limit));
        if (status[0] !== 1'b1)
            error($sformatf("done bit %b in the full read", status[0]));
        if (status[1] !== (fault_macro >= 0))
            error($sformatf("fail bit %b", status[1]));
        for (int macro = 0; macro < MACROS; macro++) begin
            logic macro_failed;
            logic port;
            logic [8:0] address;

            macro_failed = status[2 + 11 * macro];
            port = status[3 + 11 * macro];
            address = status[4 + 11 * macro +: 9];
            if (macro == fault_macro) begin
                if (macro_failed !== 1'b1)
                    error($sformatf("macro %0d passed, expected a failure", macro));
                else if (port !== 1'(fault_port) || address !== 9'(fault_address))
                    error($sformatf("macro %0d failed on port %s at %0d, expected port %s at %0d",
                                    macro, port ? "B" : "A", address, fault_port ? "B" : "A",
                                    fault_address));
            end else if (macro_failed !== 1'b0 || port !== 1'b0 || address !== 9'd0) begin
                error($sformatf("macro %0d reads fail %b, port %b, address %0d, expected a pass",
                                macro, macro_failed, port, address));
            end
        end
        finish();
    end

endmodule
