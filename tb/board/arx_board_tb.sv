// Four arx_chip devices on one board, in one JTAG chain and one register ring
`timescale 1ns/1ps
`include "bsdl.vh"

// The gate-level run may build fewer devices, since each netlist is slow in Icarus.
// It may also be split into two runs side by side: +jtag_only leaves out the ring check,
// and +ring_only the JTAG checks.
`ifndef BOARD_CHIPS
`define BOARD_CHIPS 4
`endif

module arx_board_tb;

    localparam integer CHIPS = `BOARD_CHIPS;
    localparam integer IR_BITS = `BSDL_IR_LENGTH;
    localparam integer ID_BITS = 32;
    localparam integer FRAME_BITS = 256;
    localparam integer CONFIG_BITS = 224;
    localparam integer RING_BITS = CHIPS * FRAME_BITS;
    localparam integer SIGNATURE_BITS = 128;
    localparam integer BOUNDARY_BITS = `BSDL_BOUNDARY_LENGTH;
    localparam integer STATUS_BITS = `BSDL_STATUS_LENGTH;
    localparam integer SCAN_MAX = 2048;

    // board pins
    reg  [CHIPS-1:0] core_clk = {CHIPS{1'b0}};
    reg              rst_n = 1'b0;
    reg              trst_n = 1'b0;
    reg              tck = 1'b0;
    reg              tms = 1'b1;
    reg              tdi = 1'b0;
    reg              ring_clk = 1'b0;
    reg              ring_en = 1'b0;
    reg              ring_din = 1'b0;

    // The boundary test holds the core and ring clocks, each core clock at its own level,
    // so that every observed pin is static.
    reg              clocks_held = 1'b0;
    reg  [CHIPS-1:0] core_clk_hold = {CHIPS{1'b0}};

    // Pins of each BSDL port P, bit chip * width + index of P_pins
    reg  [CHIPS-1:0]    adc_clk_pins = {CHIPS{1'b0}};
    reg  [CHIPS-1:0]    adc_valid_pins = {CHIPS{1'b0}};
    reg  [4*CHIPS-1:0]  adc_tag_pins = {4*CHIPS{1'b0}};
    reg  [16*CHIPS-1:0] adc_data_pins = {16*CHIPS{1'b0}};
    wire [CHIPS-1:0]    host_clk_pins;
    wire [CHIPS-1:0]    host_valid_pins;
    wire [CHIPS-1:0]    host_sync_pins;
    wire [8*CHIPS-1:0]  host_data_pins;
    wire [CHIPS-1:0]    core_clk_pins = core_clk;
    wire [CHIPS-1:0]    rst_n_pins = {CHIPS{rst_n}};
    wire [CHIPS-1:0]    scan_en_pins = {CHIPS{1'b0}};
    wire [CHIPS-1:0]    ring_clk_pins = {CHIPS{ring_clk}};
    wire [CHIPS-1:0]    ring_en_pins = {CHIPS{ring_en}};
    wire [CHIPS-1:0]    ring_din_pins;
    wire [CHIPS-1:0]    ring_dout_pins;

    `include "bsdl_pins.vh"

    // Board faults, for the runs that must fail. open_jtag=K leaves the tdi after chip K
    // on its pull-up, open_ring=K holds the ring_din after chip K low, and flip_ring=N
    // inverts the bit that chip 2 takes from chip 1 at shift N of the first signature
    // frame. swap_cells=N exchanges the BSDL's boundary cells N and N + 1 in what the
    // boundary test expects.
    integer open_jtag = -1;
    integer swap_cells = -1;
    integer open_ring = -1;
    integer flip_ring = -1;
    reg     ring_glitch = 1'b0;

    // chains
    // Every link carries a 2 ns board trace. The TAP links have the pull-up that 1149.1
    // asks for on tdi, since a tdo is high impedance outside the shift states.
    tri1 [CHIPS:0]   jtag_net;
    wire [CHIPS-1:0] chip_tdo;
    wire [CHIPS:0]   ring_net;
    wire [CHIPS-1:0] chip_ring_dout;

    assign jtag_net[0] = tdi;
    assign ring_net[0] = ring_din;
    assign ring_din_pins = ring_net[CHIPS-1:0];
    assign ring_dout_pins = chip_ring_dout;

    wire tdo = jtag_net[CHIPS];
    wire ring_dout = ring_net[CHIPS];

    genvar chip;
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : board
            arx_chip u_chip (
                .adc_clk    (adc_clk_pins[chip]),
                .adc_valid  (adc_valid_pins[chip]),
                .adc_tag    (adc_tag_pins[4 * chip +: 4]),
                .adc_data   (adc_data_pins[16 * chip +: 16]),
                .host_clk   (host_clk_pins[chip]),
                .host_valid (host_valid_pins[chip]),
                .host_sync  (host_sync_pins[chip]),
                .host_data  (host_data_pins[8 * chip +: 8]),
                .ring_clk   (ring_clk),
                .ring_en    (ring_en),
                .ring_din   (ring_net[chip]),
                .ring_dout  (chip_ring_dout[chip]),
                .tck        (tck),
                .tms        (tms),
                .tdi        (jtag_net[chip]),
                .trst_n     (trst_n),
                .tdo        (chip_tdo[chip]),
                .core_clk   (core_clk[chip]),
                .rst_n      (rst_n),
                .test_mode  (1'b0),
                .scan_en    (1'b0)
            );

            assign #2 jtag_net[chip + 1] = (open_jtag == chip) ? 1'bz : chip_tdo[chip];
            assign #2 ring_net[chip + 1] = (open_ring == chip) ? 1'b0 :
                                           chip_ring_dout[chip] ^ (ring_glitch && chip == 1);

            // each chip has its own 115 MHz oscillator
            initial begin
                #(1.3 + 2.1 * chip);
                forever begin
                    #4.3475;
                    core_clk[chip] = clocks_held ? core_clk_hold[chip] : ~core_clk[chip];
                end
            end
        end
    endgenerate

    // TAP and ring clocks, 10 MHz each and asynchronous
    initial begin
        #3.3;
        forever #50.0 tck = ~tck;
    end

    initial begin
        #13.7;
        forever begin
            #50.0;
            ring_clk = clocks_held ? 1'b0 : ~ring_clk;
        end
    end

    // results
    integer seed = 1;
    integer checks = 0;

    task fail(input string message);
        begin
            $display("[%0.3f us] ERROR %0s", $realtime / 1000.0, message);
            $display("BOARD FAIL");
            $fatal(1, "board simulation failed");
        end
    endtask

    function [SIGNATURE_BITS-1:0] random_signature();
        begin
            random_signature = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    // first offset of a signature in a scan, or -1
    function integer find_signature(input [SCAN_MAX-1:0] data, input integer length,
                                    input [SIGNATURE_BITS-1:0] signature);
        integer offset;
        begin
            find_signature = -1;
            for (offset = length - SIGNATURE_BITS; offset >= 0; offset = offset - 1)
                if (data[offset +: SIGNATURE_BITS] === signature)
                    find_signature = offset;
        end
    endfunction

    // An alternating signature also matches two bits early when the bits ahead of it
    // alternate too, so only a random one is held to its first offset.
    task check_signature(input string label, input [SCAN_MAX-1:0] data, input integer length,
                         input [SIGNATURE_BITS-1:0] signature, input integer offset,
                         input first);
        integer found;
        begin
            checks = checks + 1;
            found = find_signature(data, length, signature);
            if (data[offset +: SIGNATURE_BITS] !== signature || (first && found != offset))
                fail($sformatf("%0s: signature expected at offset %0d, first found at %0d",
                               label, offset, found));
            $display("[%0.3f us] %0s: signature at offset %0d", $realtime / 1000.0, label, found);
        end
    endtask

    // TAP access
    // tms and tdi are launched 40 ns after a rising tck edge, and tdo is read 95 ns after
    // it, before the edge that shifts the bit on.
    task tap_align;
        begin
            @(posedge tck);
            #40;
        end
    endtask

    task tap_step(input tms_value, input tdi_value, output tdo_value);
        begin
            tms = tms_value;
            tdi = tdi_value;
            #55;
            tdo_value = tdo;
            @(posedge tck);
            #40;
        end
    endtask

    task tap_reset;
        reg ignored;
        begin
            repeat (5)
                tap_step(1'b1, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
        end
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task tap_scan(input instruction, input integer length, input [SCAN_MAX-1:0] data_in,
                  output [SCAN_MAX-1:0] data_out);
        reg     ignored;
        integer i;
        begin
            data_out = {SCAN_MAX{1'b0}};
            tap_step(1'b1, 1'b0, ignored);
            if (instruction)
                tap_step(1'b1, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
            for (i = 0; i < length; i = i + 1)
                tap_step(i == length - 1, data_in[i], data_out[i]);
            tap_step(1'b1, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
        end
    endtask

    // Chip CHIPS - 1 sits next to the board's tdo, so its register leaves first.
    function integer position(input integer device);
        begin
            position = CHIPS - 1 - device;
        end
    endfunction

    task check_ir_captures(input string label, input [SCAN_MAX-1:0] data_out);
        reg     [IR_BITS-1:0] captured;
        integer device;
        begin
            for (device = 0; device < CHIPS; device = device + 1) begin
                checks = checks + 1;
                captured = data_out[position(device) * IR_BITS +: IR_BITS];
                if ((captured & `BSDL_IR_CAPTURE_MASK) !== `BSDL_IR_CAPTURE || captured[1:0] !== 2'b01)
                    fail($sformatf("%0s: chip %0d captured IR %b, BSDL gives %b", label, device,
                                   captured, `BSDL_IR_CAPTURE));
            end
            $write("[%0.3f us] %0s: IR captures", $realtime / 1000.0, label);
            for (device = 0; device < CHIPS; device = device + 1)
                $write(" %b", data_out[position(device) * IR_BITS +: IR_BITS]);
            $display(" (chips 0 to %0d)", CHIPS - 1);
        end
    endtask

    task load_instruction(input [IR_BITS-1:0] opcode);
        reg     [SCAN_MAX-1:0] data_in;
        reg     [SCAN_MAX-1:0] data_out;
        integer device;
        begin
            data_in = {SCAN_MAX{1'b0}};
            for (device = 0; device < CHIPS; device = device + 1)
                data_in[position(device) * IR_BITS +: IR_BITS] = opcode;
            tap_scan(1'b1, CHIPS * IR_BITS, data_in, data_out);
            check_ir_captures("instruction load", data_out);
        end
    endtask

    // IDCODE expectation of the whole chain, bit N of it inverted by +flip_idcode=N
    reg [CHIPS*ID_BITS-1:0] idcode_expected;
    reg [CHIPS*ID_BITS-1:0] idcode_mask;

    task check_idcodes(input string label);
        reg     [SCAN_MAX-1:0] data_out;
        reg     [SIGNATURE_BITS-1:0] signature;
        reg     [ID_BITS-1:0] identification;
        reg     [ID_BITS-1:0] expected;
        integer device;
        begin
            signature = random_signature();
            tap_scan(1'b0, CHIPS * ID_BITS + SIGNATURE_BITS, {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature},
                     data_out);
            for (device = 0; device < CHIPS; device = device + 1) begin
                checks = checks + 1;
                identification = data_out[position(device) * ID_BITS +: ID_BITS];
                expected = idcode_expected[position(device) * ID_BITS +: ID_BITS];
                if ((identification & idcode_mask[position(device) * ID_BITS +: ID_BITS]) !== expected)
                    fail($sformatf("%0s: chip %0d IDCODE %h, expected %h", label, device,
                                   identification, expected));
            end
            $write("[%0.3f us] %0s: IDCODE", $realtime / 1000.0, label);
            for (device = 0; device < CHIPS; device = device + 1)
                $write(" %h", data_out[position(device) * ID_BITS +: ID_BITS]);
            $display(" (chips 0 to %0d)", CHIPS - 1);
            check_signature(label, data_out, CHIPS * ID_BITS + SIGNATURE_BITS, signature,
                            CHIPS * ID_BITS, 1'b1);
        end
    endtask

    // Chain integrity as in "Design of a Boundary Scan Chain Test Algorithm", section 3,
    // for the whole chain: instruction, bypass, boundary and IDCODE paths.
    task run_jtag;
        reg     [SCAN_MAX-1:0] data_in;
        reg     [SCAN_MAX-1:0] data_out;
        reg     [SIGNATURE_BITS-1:0] signature;
        integer round;
        integer flip;
        integer device;
        begin
            if ((`BSDL_IR_CAPTURE_MASK & 2'b11) !== 2'b11 || (`BSDL_IR_CAPTURE & 2'b11) !== 2'b01
                || (`BSDL_IDCODE_MASK & 32'd1) !== 32'd1 || (`BSDL_IDCODE & 32'd1) !== 32'd1)
                fail("BSDL breaks 1149.1: IR capture must end in 01 and IDCODE in 1");
            for (device = 0; device < CHIPS; device = device + 1) begin
                idcode_expected[device * ID_BITS +: ID_BITS] = `BSDL_IDCODE;
                idcode_mask[device * ID_BITS +: ID_BITS] = `BSDL_IDCODE_MASK;
            end
            if ($value$plusargs("flip_idcode=%d", flip)) begin
                idcode_expected[flip] = !idcode_expected[flip];
                $display("IDCODE expectation bit %0d inverted", flip);
            end

            // test-logic-reset by trst_n and by tms
            trst_n = 1'b0;
            #300;
            trst_n = 1'b1;
            tap_align();
            tap_reset();

            // instruction path: the signature, then ones over every IR
            signature = random_signature();
            data_in = {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature};
            data_in[SIGNATURE_BITS +: CHIPS * IR_BITS] = {CHIPS * IR_BITS{1'b1}};
            tap_scan(1'b1, CHIPS * IR_BITS + SIGNATURE_BITS, data_in, data_out);
            check_ir_captures("instruction path", data_out);
            check_signature("instruction path", data_out, CHIPS * IR_BITS + SIGNATURE_BITS,
                            signature, CHIPS * IR_BITS, 1'b1);

            // bypass path: one bypass bit per device, each capturing 0
            load_instruction(`BSDL_OP_BYPASS);
            signature = random_signature();
            tap_scan(1'b0, CHIPS + SIGNATURE_BITS, {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature},
                     data_out);
            checks = checks + 1;
            if (data_out[CHIPS-1:0] !== {CHIPS{1'b0}})
                fail($sformatf("bypass path: bypass bits captured %b", data_out[CHIPS-1:0]));
            check_signature("bypass path", data_out, CHIPS + SIGNATURE_BITS, signature, CHIPS, 1'b1);
            $display("bypass path: %0d devices in the chain",
                     find_signature(data_out, CHIPS + SIGNATURE_BITS, signature));

            // boundary path, with a random, an AA and a 55 signature
            load_instruction(`BSDL_OP_SAMPLE);
            for (round = 0; round < 3; round = round + 1) begin
                signature = (round == 0) ? random_signature() :
                            (round == 1) ? {32{4'hA}} : {32{4'h5}};
                tap_scan(1'b0, CHIPS * BOUNDARY_BITS + SIGNATURE_BITS,
                         {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature}, data_out);
                check_signature($sformatf("boundary path round %0d", round), data_out,
                                CHIPS * BOUNDARY_BITS + SIGNATURE_BITS, signature,
                                CHIPS * BOUNDARY_BITS, round == 0);
            end

            // IDCODE path, straight after a TAP reset and through the instruction
            tap_reset();
            check_idcodes("IDCODE after reset");
            load_instruction(`BSDL_OP_IDCODE);
            check_idcodes("IDCODE instruction");
            tap_reset();
        end
    endtask

    // BSDL against the devices
    // Every opcode that the BSDL gives to BYPASS must select one bit that captures 0.
    task run_bypass_codes;
        reg     [SCAN_MAX-1:0] data_out;
        reg     [SIGNATURE_BITS-1:0] signature;
        reg     [IR_BITS*`BSDL_BYPASS_COUNT-1:0] codes;
        integer code;
        begin
            codes = `BSDL_BYPASS_CODES;
            for (code = 0; code < `BSDL_BYPASS_COUNT; code = code + 1) begin
                load_instruction(codes[code * IR_BITS +: IR_BITS]);
                signature = random_signature();
                tap_scan(1'b0, CHIPS + SIGNATURE_BITS, {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature},
                         data_out);
                checks = checks + 1;
                if (data_out[CHIPS-1:0] !== {CHIPS{1'b0}})
                    fail($sformatf("bypass code %b: captured %b", codes[code * IR_BITS +: IR_BITS],
                                   data_out[CHIPS-1:0]));
                check_signature($sformatf("bypass code %b", codes[code * IR_BITS +: IR_BITS]), data_out,
                                CHIPS + SIGNATURE_BITS, signature, CHIPS, 1'b1);
            end
        end
    endtask

    // The MBIST status register has the BSDL's length, and reads all zeros before any run.
    task run_status_length;
        reg [SCAN_MAX-1:0] data_out;
        reg [SIGNATURE_BITS-1:0] signature;
        begin
            load_instruction(`BSDL_OP_MBIST_STATUS);
            signature = random_signature();
            tap_scan(1'b0, CHIPS * STATUS_BITS + SIGNATURE_BITS,
                     {{SCAN_MAX-SIGNATURE_BITS{1'b0}}, signature}, data_out);
            checks = checks + 1;
            if (data_out[CHIPS*STATUS_BITS-1:0] !== {CHIPS*STATUS_BITS{1'b0}})
                fail("MBIST status: a chip reads other than zero before any run");
            check_signature("MBIST status", data_out, CHIPS * STATUS_BITS + SIGNATURE_BITS, signature,
                            CHIPS * STATUS_BITS, 1'b1);
            tap_reset();
        end
    endtask

    // The BSDL cell that the test expects in boundary bit B, after +swap_cells
    function integer expected_cell(input integer bit_index);
        begin
            if (bit_index == swap_cells)
                expected_cell = bit_index + 1;
            else if (bit_index == swap_cells + 1)
                expected_cell = bit_index - 1;
            else
                expected_cell = bit_index;
        end
    endfunction

    // New random levels on every input pin that a chip has alone, and on ring_en and the
    // first ring_din, or all low when quiet. adc_valid is low whenever adc_clk moves, so
    // no ADC word is taken, and ring_clk is held low while ring_en may be high.
    reg [CHIPS*BOUNDARY_BITS-1:0] pins_expected;

    task drive_inputs(input quiet);
        integer device;
        begin
            adc_valid_pins = {CHIPS{1'b0}};
            #1;
            for (device = 0; device < CHIPS; device = device + 1) begin
                adc_clk_pins[device] = quiet ? 1'b0 : $random(seed);
                adc_tag_pins[4 * device +: 4] = quiet ? 4'd0 : $random(seed);
                adc_data_pins[16 * device +: 16] = quiet ? 16'd0 : $random(seed);
                core_clk_hold[device] = quiet ? 1'b0 : $random(seed);
            end
            #1;
            adc_valid_pins = quiet ? {CHIPS{1'b0}} : $random(seed);
            ring_en = quiet ? 1'b0 : $random(seed);
            ring_din = quiet ? 1'b0 : $random(seed);
            #200;
        end
    endtask

    // What each cell must capture: the level on its pin, for every cell but the output
    // cells, whose capture the BSDL leaves to the core
    task take_pins;
        integer device;
        integer bit_index;
        begin
            for (device = 0; device < CHIPS; device = device + 1)
                for (bit_index = 0; bit_index < BOUNDARY_BITS; bit_index = bit_index + 1)
                    pins_expected[position(device) * BOUNDARY_BITS + bit_index] =
                        bsdl_pin(expected_cell(bit_index), device);
        end
    endtask

    task check_capture(input string label, input [SCAN_MAX-1:0] data_out);
        reg     [BOUNDARY_BITS-1:0] outputs;
        integer device;
        integer bit_index;
        integer index;
        begin
            outputs = `BSDL_OUTPUT_CELLS;
            for (device = 0; device < CHIPS; device = device + 1) begin
                checks = checks + 1;
                for (bit_index = 0; bit_index < BOUNDARY_BITS; bit_index = bit_index + 1) begin
                    index = position(device) * BOUNDARY_BITS + bit_index;
                    if (!outputs[expected_cell(bit_index)] && data_out[index] !== pins_expected[index])
                        fail($sformatf("%0s: chip %0d boundary bit %0d captured %b, its pin is at %b",
                                       label, device, bit_index, data_out[index], pins_expected[index]));
                end
            end
            $display("[%0.3f us] %0s: every observe cell holds its pin", $realtime / 1000.0, label);
        end
    endtask

    // Every output cell must drive its pin with the value last updated into it.
    task check_driven(input string label, input [SCAN_MAX-1:0] data_in);
        reg     [BOUNDARY_BITS-1:0] outputs;
        integer device;
        integer bit_index;
        integer index;
        begin
            outputs = `BSDL_OUTPUT_CELLS;
            #200;
            for (device = 0; device < CHIPS; device = device + 1) begin
                checks = checks + 1;
                for (bit_index = 0; bit_index < BOUNDARY_BITS; bit_index = bit_index + 1) begin
                    index = position(device) * BOUNDARY_BITS + bit_index;
                    if (outputs[expected_cell(bit_index)]
                        && bsdl_pin(expected_cell(bit_index), device) !== data_in[index])
                        fail($sformatf("%0s: chip %0d boundary bit %0d drives %b, updated with %b",
                                       label, device, bit_index, bsdl_pin(expected_cell(bit_index), device),
                                       data_in[index]));
                end
            end
            $display("[%0.3f us] %0s: every output cell drives its pin", $realtime / 1000.0, label);
        end
    endtask

    function [SCAN_MAX-1:0] random_boundary();
        integer part;
        begin
            random_boundary = {SCAN_MAX{1'b0}};
            for (part = 0; part < (CHIPS * BOUNDARY_BITS + 31) / 32; part = part + 1)
                random_boundary[part * 32 +: 32] = $random(seed);
            random_boundary = random_boundary & ~({SCAN_MAX{1'b1}} << (CHIPS * BOUNDARY_BITS));
        end
    endfunction

    // Boundary cells against the BSDL's list: SAMPLE with a PRELOAD of the output cells,
    // then EXTEST, in which the ring_din cell of each chip also sees the ring_dout that
    // the chip before it drives.
    task run_boundary;
        reg [SCAN_MAX-1:0] data_in;
        reg [SCAN_MAX-1:0] data_out;
        begin
            clocks_held = 1'b1;
            #200;

            drive_inputs(1'b0);
            load_instruction(`BSDL_OP_PRELOAD);
            take_pins();
            data_in = random_boundary();
            tap_scan(1'b0, CHIPS * BOUNDARY_BITS, data_in, data_out);
            check_capture("SAMPLE/PRELOAD", data_out);

            load_instruction(`BSDL_OP_EXTEST);
            check_driven("EXTEST after PRELOAD", data_in);

            drive_inputs(1'b0);
            take_pins();
            data_in = random_boundary();
            tap_scan(1'b0, CHIPS * BOUNDARY_BITS, data_in, data_out);
            check_capture("EXTEST", data_out);
            check_driven("EXTEST", data_in);

            tap_reset();
            drive_inputs(1'b1);
            clocks_held = 1'b0;
        end
    endtask

    // register ring
    // ring_en and ring_din are launched 20 ns after a rising ring_clk edge, and ring_dout
    // is read 95 ns after it.
    integer ring_frames = 0;

    task ring_idle(input integer edges);
        begin
            ring_en = 1'b0;
            ring_din = 1'b0;
            repeat (edges)
                @(posedge ring_clk);
            #20;
        end
    endtask

    task ring_shift(input integer length, input [SCAN_MAX-1:0] data_in,
                    output [SCAN_MAX-1:0] data_out);
        integer i;
        begin
            data_out = {SCAN_MAX{1'b0}};
            for (i = 0; i < length; i = i + 1) begin
                ring_en = 1'b1;
                ring_din = data_in[i];
                ring_glitch = (ring_frames == 1 && i == flip_ring);
                #75;
                data_out[i] = ring_dout;
                @(posedge ring_clk);
                #20;
            end
            ring_en = 1'b0;
            ring_din = 1'b0;
            ring_glitch = 1'b0;
            ring_frames = ring_frames + 1;
        end
    endtask

    // One configuration word per chip. Bit 0 (soft_reset) stays low, and the status
    // bits get random values that the chips must ignore.
    reg [FRAME_BITS-1:0] words [0:CHIPS-1];
    reg [FRAME_BITS-1:0] written [0:CHIPS-1];

    task new_words(input zero);
        integer device;
        integer part;
        begin
            for (device = 0; device < CHIPS; device = device + 1) begin
                for (part = 0; part < FRAME_BITS / 32; part = part + 1)
                    words[device][part * 32 +: 32] = zero ? 32'd0 : $random(seed);
                words[device][0] = 1'b0;
            end
        end
    endtask

    // The word of the last chip goes first, since it travels furthest.
    function [RING_BITS-1:0] board_frame();
        integer device;
        begin
            for (device = 0; device < CHIPS; device = device + 1)
                board_frame[position(device) * FRAME_BITS +: FRAME_BITS] = words[device];
        end
    endfunction

    // Readback of an idle board: each chip's configuration and a zero status.
    task check_readback(input string label, input [SCAN_MAX-1:0] data_out);
        reg     [FRAME_BITS-1:0] readback;
        reg     [FRAME_BITS-1:0] expected;
        integer device;
        begin
            for (device = 0; device < CHIPS; device = device + 1) begin
                checks = checks + 1;
                readback = data_out[position(device) * FRAME_BITS +: FRAME_BITS];
                expected = {32'd0, written[device][CONFIG_BITS-1:0]};
                if (readback !== expected)
                    fail($sformatf("%0s: chip %0d read back %h, expected %h (bits differ: %h)",
                                   label, device, readback, expected, readback ^ expected));
            end
            $display("[%0.3f us] %0s: %0d readback words match", $realtime / 1000.0, label, CHIPS);
        end
    endtask

    task take_words;
        integer device;
        begin
            for (device = 0; device < CHIPS; device = device + 1)
                written[device] = words[device];
        end
    endtask

    // Ring check: a board frame of 1,024 bits, then three signature frames in which the
    // signature goes first and the next configuration follows it, so the signature must
    // leave the fourth chip after exactly 1,024 bits of readback. A last frame reads back
    // what the third signature frame loaded.
    task run_ring;
        reg     [SCAN_MAX-1:0] data_in;
        reg     [SCAN_MAX-1:0] data_out;
        reg     [SIGNATURE_BITS-1:0] signature;
        integer device;
        integer round;
        begin
            for (device = 0; device < CHIPS; device = device + 1)
                written[device] = {FRAME_BITS{1'b0}};
            ring_idle(6);

            new_words(1'b0);
            ring_shift(RING_BITS, {{SCAN_MAX-RING_BITS{1'b0}}, board_frame()}, data_out);
            check_readback("ring frame after reset", data_out);
            take_words();
            ring_idle(6);

            for (round = 0; round < 3; round = round + 1) begin
                signature = (round == 0) ? random_signature() :
                            (round == 1) ? {32{4'hA}} : {32{4'h5}};
                new_words(1'b0);
                data_in = {{SCAN_MAX-RING_BITS-SIGNATURE_BITS{1'b0}}, board_frame(), signature};
                ring_shift(RING_BITS + SIGNATURE_BITS, data_in, data_out);
                check_readback($sformatf("ring signature frame %0d", round), data_out);
                check_signature($sformatf("ring signature frame %0d", round), data_out,
                                RING_BITS + SIGNATURE_BITS, signature, RING_BITS, round == 0);
                take_words();
                ring_idle(6);
            end

            new_words(1'b1);
            ring_shift(RING_BITS, {{SCAN_MAX-RING_BITS{1'b0}}, board_frame()}, data_out);
            check_readback("ring readback", data_out);
            take_words();
            ring_idle(6);
        end
    endtask

    // A run takes about 1.04 ms of board time.
    initial begin
        #3_000_000;
        fail("time-out");
    end

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("open_jtag=%d", open_jtag))
            $display("open_jtag %0d", open_jtag);
        if ($value$plusargs("open_ring=%d", open_ring))
            $display("open_ring %0d", open_ring);
        if ($value$plusargs("flip_ring=%d", flip_ring))
            $display("flip_ring %0d", flip_ring);
        if ($value$plusargs("swap_cells=%d", swap_cells))
            $display("swap_cells %0d", swap_cells);
        $display("%0d chips", CHIPS);
        #200;
        rst_n = 1'b1;
        #1000;

        if ($test$plusargs("ring_only")) begin
            $display("JTAG checks left out (+ring_only)");
        end else begin
            run_jtag();
            $display("[%0.3f us] JTAG chain integrity passed", $realtime / 1000.0);
            run_boundary();
            run_bypass_codes();
            run_status_length();
            $display("[%0.3f us] boundary cells, bypass codes and status length match the BSDL",
                     $realtime / 1000.0);
        end
        if ($test$plusargs("jtag_only")) begin
            $display("ring check left out (+jtag_only)");
        end else begin
            run_ring();
            $display("[%0.3f us] ring check passed", $realtime / 1000.0);
        end

        $display("%0d checks, 0 failed", checks);
        $display("BOARD PASS");
        $finish;
    end

endmodule
