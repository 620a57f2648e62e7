// IEEE 1149.1 TAP controller with IDCODE, BYPASS, boundary and memory BIST instructions.
// The 16-state controller and the instruction register follow the standard, with the IR
// and the update stages loaded on the falling edge of tck. IDCODE and MBIST_STATUS share
// one capture and shift register. A BIST run is requested by a level that rises at the
// Update-IR of MBIST_RUN and falls at the next Capture-IR or TAP reset, so the core can
// synchronize it and a TAP reset never looks like a new request.
module arx_tap (
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output reg          tdo,
    output reg          tdo_en,
    // bsr_capture, bsr_shift, bsr_update: boundary register selected and the controller
    //   in Capture-DR, Shift-DR or Update-DR (update is sampled on the falling edge)
    // bsr_extest: EXTEST is the current instruction, output cells drive the pads
    // bsr_tdo: bit 0 of the boundary register
    output wire         bsr_capture,
    output wire         bsr_shift,
    output wire         bsr_update,
    output wire         bsr_extest,
    input  wire         bsr_tdo,
    // mbist_request: level on tck, see above
    // mbist_status: MBIST status register from the core, bit 0 (done) is synchronized
    //   here and bits 122:1 are stable while done is high
    output reg          mbist_request,
    input  wire [122:0] mbist_status
);

    // controller states
    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    // instruction codes
    localparam [3:0] EXTEST       = 4'b0000;
    localparam [3:0] SAMPLE       = 4'b0001;
    localparam [3:0] IDCODE       = 4'b0010;
    localparam [3:0] MBIST_RUN    = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h1A8C0001;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    reg [3:0] ir_shift;
    reg [3:0] ir;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0101;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0101;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            ir <= IDCODE;
        end else if (state == UPDATE_IR) begin
            ir <= ir_shift;
        end
    end

    // BIST request level
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET || state == CAPTURE_IR) begin
            mbist_request <= 1'b0;
        end else if (state == UPDATE_IR && ir_shift == MBIST_RUN) begin
            mbist_request <= 1'b1;
        end
    end

    // register select
    wire select_boundary = (ir == EXTEST) || (ir == SAMPLE);
    wire select_idcode = (ir == IDCODE);
    wire select_status = (ir == MBIST_STATUS);

    assign bsr_capture = select_boundary && (state == CAPTURE_DR);
    assign bsr_shift = select_boundary && (state == SHIFT_DR);
    assign bsr_update = select_boundary && (state == UPDATE_DR);
    assign bsr_extest = (ir == EXTEST);

    // done synchronizer
    wire done_sync;

    arx_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_status[0]),
        .q     (done_sync)
    );

    // IDCODE and status register
    // IDCODE uses bits 31:0 and takes tdi at bit 31.
    reg [122:0] data_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 123'd0;
        end else if (state == CAPTURE_DR && select_idcode) begin
            data_shift <= {91'd0, IDCODE_VALUE};
        end else if (state == CAPTURE_DR && select_status) begin
            data_shift <= {mbist_status[122:1], done_sync};
        end else if (state == SHIFT_DR && select_idcode) begin
            data_shift[31:0] <= {tdi, data_shift[31:1]};
        end else if (state == SHIFT_DR && select_status) begin
            data_shift <= {tdi, data_shift[122:1]};
        end
    end

    // bypass register
    reg bypass;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass <= 1'b0;
        end else if (state == CAPTURE_DR) begin
            bypass <= 1'b0;
        end else if (state == SHIFT_DR) begin
            bypass <= tdi;
        end
    end

    // tdo on the falling edge
    reg serial_out;

    always @(*) begin
        if (state == SHIFT_IR) begin
            serial_out = ir_shift[0];
        end else if (select_boundary) begin
            serial_out = bsr_tdo;
        end else if (select_idcode || select_status) begin
            serial_out = data_shift[0];
        end else begin
            serial_out = bypass;
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo <= serial_out;
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule
