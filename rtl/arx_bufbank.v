// Sample buffer: eight two-port 512x32 macros, the writer that fills them and the port
// arbitration. The writer pairs channels 2m and 2m+1 into one word of macro m at the
// sample index modulo 512 and writes it through port A, holding it for a cycle or more
// when the detector has that port. The correlator's reference and test reads are granted
// together, in the request cycle, only when both ports are free. Port A's state is
// registered a cycle ahead from the detector's next requests and the writer's next hold,
// and port B's state is the detector's own request register.
module arx_bufbank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sys_rst_n,

    input  wire         wr_valid,
    input  wire [3:0]   wr_channel,
    input  wire [7:0]   wr_i,
    input  wire [7:0]   wr_q,
    output reg  [15:0]  wr_index,
    output reg          wr_tick,

    input  wire [7:0]   det_a_en,
    input  wire [71:0]  det_a_addr,
    input  wire [7:0]   det_b_en,
    input  wire [71:0]  det_b_addr,
    input  wire [7:0]   det_a_en_next,
    output wire [255:0] buf_a_dout,
    output wire [255:0] buf_b_dout,

    input  wire         xr_req,
    input  wire         xr_ref_en,
    input  wire [2:0]   xr_ref_macro,
    input  wire [8:0]   xr_ref_addr,
    input  wire [2:0]   xr_test_macro,
    input  wire [8:0]   xr_test_addr,
    output wire         xr_grant,
    output reg          xr_valid,
    output wire [31:0]  xr_ref_word,
    output wire [31:0]  xr_test_word,

    input  wire         bist_active,
    input  wire         bist_port,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_clear_status,
    output wire [7:0]   bist_fail,
    output wire [7:0]   bist_fail_port,
    output wire [71:0]  bist_fail_addr
);

    // channel pairing
    reg  [15:0] even_half;
    reg  [31:0] hold_word;

    wire        even_arrives = wr_valid & ~wr_channel[0];
    wire        odd_arrives = wr_valid & wr_channel[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_half <= 16'd0;
        end else if (even_arrives) begin
            even_half <= {wr_q, wr_i};
        end
    end

    // holding register
    // hold_pending[m] is set while the held word waits for port A of macro m. Its next
    // value is formed per macro below and also feeds the registered port state.
    reg  [7:0]  hold_pending;
    wire [7:0]  hold_pending_next;
    reg  [7:0]  write_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_word <= 32'd0;
        end else if (odd_arrives) begin
            hold_word <= {wr_q, wr_i, even_half};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_pending <= 8'd0;
        end else begin
            hold_pending <= hold_pending_next;
        end
    end

    // write index
    // W moves on after the word of macro 7 has gone to the wrapper, so that a read
    // requested in the first cycle with the new W already finds the sample.
    wire        sample_done = write_go[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_index <= 16'd0;
            wr_tick <= 1'b0;
        end else begin
            wr_tick <= sample_done;
            if (sample_done) begin
                wr_index <= wr_index + 16'd1;
            end
        end
    end

    // port state
    // We register port A's use a cycle ahead, from the detector's next requests and the
    // writer's next hold, so that the pair grant and the macro selects start from flops.
    // That logic has only half a period, up to the falling-edge macro input registers.
    // Port B is used by the detector alone, so its state is det_b_en, which is already a
    // register. A copy of it here would be merged with the detector's by synthesis.
    reg  [7:0]  port_a_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_a_busy <= 8'd0;
            write_go <= 8'd0;
        end else begin
            port_a_busy <= det_a_en_next | hold_pending_next;
            write_go <= hold_pending_next & ~det_a_en_next;
        end
    end

    // pair grant
    wire        ref_port_free = ~xr_ref_en | ~port_a_busy[xr_ref_macro];
    wire        test_port_free = ~det_b_en[xr_test_macro];

    assign xr_grant = xr_req & ref_port_free & test_port_free;

    // correlator read return
    reg  [2:0]  ref_macro_1;
    reg  [2:0]  ref_macro_2;
    reg  [2:0]  test_macro_1;
    reg  [2:0]  test_macro_2;
    reg         grant_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_1 <= 1'b0;
            xr_valid <= 1'b0;
            ref_macro_1 <= 3'd0;
            ref_macro_2 <= 3'd0;
            test_macro_1 <= 3'd0;
            test_macro_2 <= 3'd0;
        end else begin
            grant_1 <= xr_grant;
            xr_valid <= grant_1;
            if (xr_grant) begin
                ref_macro_1 <= xr_ref_macro;
                test_macro_1 <= xr_test_macro;
            end
            if (grant_1) begin
                ref_macro_2 <= ref_macro_1;
                test_macro_2 <= test_macro_1;
            end
        end
    end

    assign xr_ref_word = buf_a_dout[32 * ref_macro_2 +: 32];
    assign xr_test_word = buf_b_dout[32 * test_macro_2 +: 32];

    // macros
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            wire        det_a = det_a_en[m];
            wire        det_b = det_b_en[m];
            wire        ref_a = xr_req & xr_ref_en & (xr_ref_macro == m) & ~port_a_busy[m] & test_port_free;
            wire        test_b = xr_req & (xr_test_macro == m) & ~det_b & ref_port_free;

            assign hold_pending_next[m] = odd_arrives ? (wr_channel[3:1] == m) : (hold_pending[m] & ~write_go[m]);

            wire        a_men = port_a_busy[m] | ref_a;
            wire        a_ren = det_a | ref_a;
            // Exactly one of the three address selects is set in every cycle.
            wire [8:0]  a_addr = ({9{det_a}} & det_a_addr[9 * m +: 9]) | ({9{write_go[m]}} & wr_index[8:0]) | ({9{~port_a_busy[m]}} & xr_ref_addr);
            wire        b_men = det_b | test_b;
            wire [8:0]  b_addr = det_b ? det_b_addr[9 * m +: 9] : xr_test_addr;

            wire        bist_en_a;
            wire        bist_a_men;
            wire        bist_a_wen;
            wire        bist_a_ren;
            wire [8:0]  bist_a_addr;
            wire        bist_a_data;
            wire        bist_en_b;
            wire        bist_b_men;
            wire        bist_b_wen;
            wire        bist_b_ren;
            wire [8:0]  bist_b_addr;
            wire        bist_b_data;

            arx_sram_tp512x32 u_ram (
                .clk         (clk),
                .rst_n       (sys_rst_n),
                .a_men       (a_men),
                .a_wen       (write_go[m]),
                .a_ren       (a_ren),
                .a_addr      (a_addr),
                .a_din       (hold_word),
                .a_dout      (buf_a_dout[32 * m +: 32]),
                .b_men       (b_men),
                .b_wen       (1'b0),
                .b_ren       (b_men),
                .b_addr      (b_addr),
                .b_din       (32'd0),
                .b_dout      (buf_b_dout[32 * m +: 32]),
                .bist_en_a   (bist_en_a),
                .bist_a_men  (bist_a_men),
                .bist_a_wen  (bist_a_wen),
                .bist_a_ren  (bist_a_ren),
                .bist_a_addr (bist_a_addr),
                .bist_a_data (bist_a_data),
                .bist_en_b   (bist_en_b),
                .bist_b_men  (bist_b_men),
                .bist_b_wen  (bist_b_wen),
                .bist_b_ren  (bist_b_ren),
                .bist_b_addr (bist_b_addr),
                .bist_b_data (bist_b_data)
            );

            arx_mbist_collar #(
                .WIDTH     (32),
                .ADDR_BITS (9),
                .DEPTH     (512),
                .TWO_PORT  (1)
            ) u_collar (
                .clk               (clk),
                .rst_n             (sys_rst_n),
                .bist_active       (bist_active),
                .bist_port         (bist_port),
                .bist_write        (bist_write),
                .bist_read         (bist_read),
                .bist_addr         (bist_addr),
                .bist_data         (bist_data),
                .bist_clear_status (bist_clear_status),
                .bist_en_a         (bist_en_a),
                .bist_a_men        (bist_a_men),
                .bist_a_wen        (bist_a_wen),
                .bist_a_ren        (bist_a_ren),
                .bist_a_addr       (bist_a_addr),
                .bist_a_data       (bist_a_data),
                .bist_en_b         (bist_en_b),
                .bist_b_men        (bist_b_men),
                .bist_b_wen        (bist_b_wen),
                .bist_b_ren        (bist_b_ren),
                .bist_b_addr       (bist_b_addr),
                .bist_b_data       (bist_b_data),
                .a_dout            (buf_a_dout[32 * m +: 32]),
                .b_dout            (buf_b_dout[32 * m +: 32]),
                .fail              (bist_fail[m]),
                .fail_port         (bist_fail_port[m]),
                .fail_addr         (bist_fail_addr[9 * m +: 9])
            );
        end
    endgenerate

endmodule
