// Scan flush of one level: every chain shifts a known pattern and must return it after
// exactly its length in shift cycles.
`timescale 1ns/1ps
module arx_scan_tb;

    localparam integer CHAINS = 4;
    localparam integer MAX_CYCLES = 65536;
    localparam integer HALF_PERIOD = 20;

    reg              clk = 1'b0;
    reg              test_mode = 1'b0;
    reg              scan_en = 1'b0;
    reg              rst_n = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

`ifdef SCAN_CHIP
    wire [7:0] host_data;
    wire       host_clk;
    wire       host_valid;
    wire       host_sync;
    wire       ring_dout;
    wire       tdo;

    // The TAP is not scanned and stays in reset, so the boundary register is transparent.
    arx_chip dut (
        .adc_clk    (1'b0),
        .adc_valid  (1'b0),
        .adc_tag    (4'd0),
        .adc_data   ({12'd0, scan_in}),
        .host_clk   (host_clk),
        .host_valid (host_valid),
        .host_sync  (host_sync),
        .host_data  (host_data),
        .ring_clk   (1'b0),
        .ring_en    (1'b0),
        .ring_din   (1'b0),
        .ring_dout  (ring_dout),
        .tck        (1'b0),
        .tms        (1'b1),
        .tdi        (1'b0),
        .trst_n     (1'b0),
        .tdo        (tdo),
        .core_clk   (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en)
    );

    assign scan_out = host_data[CHAINS-1:0];
`else
    wire        xc_delay_valid;
    wire [3:0]  xc_delay_channel;
    wire [5:0]  xc_delay_lag;
    wire [15:0] xc_delay_peak;
    wire        xc_busy;

    arx_xcorr dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .xc_valid         (1'b0),
        .xc_first         (1'b0),
        .xc_last          (1'b0),
        .xc_ref           (16'd0),
        .xc_test          (16'd0),
        .xc_lag_base      (6'd0),
        .xc_channel       (4'd0),
        .xc_delay_valid   (xc_delay_valid),
        .xc_delay_channel (xc_delay_channel),
        .xc_delay_lag     (xc_delay_lag),
        .xc_delay_peak    (xc_delay_peak),
        .xc_busy          (xc_busy)
    );
`endif

    // chain record
    integer length [0:CHAINS-1];
    integer listed [0:CHAINS-1];
    reg     seen [0:CHAINS-1][0:MAX_CYCLES-1];
    integer errors = 0;

    task automatic error(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("scan: %s", message);
        end
    endtask

    task automatic read_chains(input string path);
        integer file;
        integer line_number;
        integer count;
        integer chain;
        integer position;
        integer value;
        string  line;
        string  word;
        string  name;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length[chain] = -1;
                listed[chain] = 0;
                for (position = 0; position < MAX_CYCLES; position = position + 1)
                    seen[chain][position] = 1'b0;
            end
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "scan: cannot open chain record %s", path);
            line_number = 0;
            while ($fgets(line, file) != 0) begin
                line_number = line_number + 1;
                if ($sscanf(line, "%s", word) != 1)
                    continue;
                if (word == "chain" && $sscanf(line, "chain %d %d", chain, value) == 2) begin
                    if (chain < 0 || chain >= CHAINS || value <= 0 || value > MAX_CYCLES / 2)
                        error($sformatf("%s line %0d: chain %0d with length %0d", path, line_number,
                                        chain, value));
                    else if (length[chain] >= 0)
                        error($sformatf("%s line %0d: chain %0d given twice", path, line_number, chain));
                    else
                        length[chain] = value;
                end else if (word == "flop" && $sscanf(line, "flop %d %d %s", chain, position, name) == 3) begin
                    if (chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_CYCLES / 2)
                        error($sformatf("%s line %0d: flop at chain %0d position %0d", path, line_number,
                                        chain, position));
                    else if (seen[chain][position] === 1'b1)
                        error($sformatf("%s line %0d: chain %0d position %0d given twice", path,
                                        line_number, chain, position));
                    else begin
                        seen[chain][position] = 1'b1;
                        listed[chain] = listed[chain] + 1;
                    end
                end else
                    error($sformatf("%s line %0d: not a chain or flop line", path, line_number));
            end
            $fclose(file);

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 0)
                    error($sformatf("%s: no length for chain %0d", path, chain));
                else begin
                    count = 0;
                    for (position = 0; position < length[chain]; position = position + 1)
                        if (seen[chain][position] === 1'b1)
                            count = count + 1;
                    if (count != length[chain] || listed[chain] != length[chain])
                        error($sformatf("%s: chain %0d has length %0d but lists %0d flops, %0d of them at positions 0 to %0d",
                                        path, chain, length[chain], listed[chain], count, length[chain] - 1));
                end
            end
            if (errors != 0)
                $fatal(1, "scan: chain record %s is not usable", path);
        end
    endtask

    // pattern and check
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [31:0]       lfsr [0:CHAINS-1];
    integer          checked [0:CHAINS-1];
    integer          wrong [0:CHAINS-1];
    integer          unknown [0:CHAINS-1];
    integer          delay [0:CHAINS-1];

    // Every flop named in the record holds the input of cycle - 1 - position at the
    // sampling point, which checks the record's order as well as its lengths. The probes
    // are written from the record at build time.
`include "scan_flops.vh"

    integer flop_checked [0:CHAINS-1];
    integer flop_wrong [0:CHAINS-1];

    task automatic check_flop(input integer chain, input integer position, input value,
                              input integer cycle);
        reg expected_bit;
        begin
            if (position >= length[chain]) begin
                if (cycle == 0)
                    error($sformatf("chain %0d position %0d is probed but the chain is shorter", chain, position));
            end else if (cycle >= length[chain]) begin
                expected_bit = sent[cycle - 1 - position][chain];
                flop_checked[chain] = flop_checked[chain] + 1;
                if (value !== expected_bit) begin
                    flop_wrong[chain] = flop_wrong[chain] + 1;
                    if (flop_wrong[chain] <= 5)
                        $display("scan: chain %0d cycle %0d: flop at position %0d holds %b, expected %b",
                                 chain, cycle, position, value, expected_bit);
                end
            end
        end
    endtask

    string  chains_path;
    integer extra;
    integer seed;
    integer offset;
    integer longest;
    integer shortest;
    integer cycles;
    integer cycle;
    integer chain;
    integer probe;
    reg     expected;
    reg     observed;

    initial begin
        if (!$value$plusargs("chains=%s", chains_path))
            $fatal(1, "scan: no chain record given (+chains=PATH)");
        if (!$value$plusargs("extra=%d", extra))
            extra = 32;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // +wrong_length=1 shifts every expectation by one cycle, which must fail.
        if (!$value$plusargs("wrong_length=%d", offset))
            offset = 0;

        read_chains(chains_path);
        longest = 0;
        shortest = MAX_CYCLES;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            delay[chain] = length[chain] + offset;
            checked[chain] = 0;
            wrong[chain] = 0;
            flop_checked[chain] = 0;
            flop_wrong[chain] = 0;
            unknown[chain] = 0;
            lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
            if (lfsr[chain] == 32'd0)
                lfsr[chain] = 32'd1;
            if (length[chain] > longest)
                longest = length[chain];
            if (length[chain] < shortest)
                shortest = length[chain];
        end
        cycles = longest + extra;
        if (extra < 1 || cycles > MAX_CYCLES)
            $fatal(1, "scan: %0d shift cycles out of range", cycles);

        // Flush header 0011, then a 32-bit LFSR per chain
        for (cycle = 0; cycle < cycles; cycle = cycle + 1)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (cycle < 4)
                    sent[cycle][chain] = (cycle >= 2);
                else begin
                    sent[cycle][chain] = lfsr[chain][0];
                    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
                end

        // Shift mode with the clock low. rst_n is high from the start, so every flop
        // begins unknown (random in Verilator) and the flush has to clear it.
        #100;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(10 * HALF_PERIOD);

        // Inputs change after the falling edge and outputs are read just before the
        // rising edge. A falling-edge flop at a chain head then takes one cycle like any
        // other flop, and a low-transparent lockup latch takes none.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            clk = 1'b0;
            #5;
            scan_in = sent[cycle];
            #(HALF_PERIOD - 10);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];
                if (cycle >= delay[chain]) begin
                    expected = sent[cycle - delay[chain]][chain];
                    checked[chain] = checked[chain] + 1;
                    if (observed !== 1'b0 && observed !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (unknown[chain] <= 5)
                            $display("scan: chain %0d cycle %0d: scan_out is %b", chain, cycle, observed);
                    end else if (observed !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (wrong[chain] <= 5)
                            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (input of cycle %0d)",
                                     chain, cycle, observed, expected, cycle - delay[chain]);
                    end
                end
            end
            // At cycle 0 this only checks that every probe lies within its chain.
            if (cycle == 0 || cycle >= shortest)
                for (probe = 0; probe < PROBED_FLOPS; probe = probe + 1)
                    check_flop(probe_place[probe][31:16], probe_place[probe][15:0],
                               probe_value[probe], cycle);
            #5;
            clk = 1'b1;
            #HALF_PERIOD;
        end
        clk = 1'b0;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d length %0d, %0d bits checked, %0d wrong, %0d unknown, %0d flop values checked, %0d wrong",
                     chain, length[chain], checked[chain], wrong[chain], unknown[chain],
                     flop_checked[chain], flop_wrong[chain]);
            if (checked[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0
                || flop_checked[chain] == 0 || flop_wrong[chain] != 0)
                errors = errors + 1;
        end
        $display("scan: %0d shift cycles, lengths %0d to %0d, %0d flops probed", cycles, shortest,
                 longest, PROBED_FLOPS);
        if (errors != 0) begin
            $display("scan flush FAIL");
            $fatal(1, "scan: %0d chains failed", errors);
        end
        $display("scan flush PASS");
        $finish;
    end

endmodule
