// Boundary register of 40 observe-only cells on the signal pads and 12 output cells.
module arx_boundary (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        capture,
    input  wire        shift,
    input  wire        update,
    input  wire        extest,
    input  wire        tdi,
    output wire        tdo,
    input  wire [27:0] pad_in,
    output wire [27:0] core_in,
    input  wire [11:0] core_out,
    output wire [11:0] pad_out
);

    // The cells follow the pad ring from tdo round to tdi. Inputs 0 to 24 take bits 0 to 24
    // and the ring inputs 47 to 49. Each output has its observe cell at bit OBSERVE and its
    // output cell just above: host pads from bit 25 up, ring_dout at bits 50 and 51.
    wire [52:0] chain;

    assign chain[52] = tdi;
    assign tdo = chain[0];

    // input pads
    genvar k;
    generate
        for (k = 0; k < 28; k = k + 1) begin : g_input
            localparam integer BIT = (k < 25) ? k : k + 22;

            arx_bscell #(.OUTPUT_CELL(0)) u_cell (
                .tck      (tck),
                .trst_n   (trst_n),
                .capture  (capture),
                .shift    (shift),
                .update   (update),
                .extest   (extest),
                .scan_in  (chain[BIT+1]),
                .scan_out (chain[BIT]),
                .data_in  (pad_in[k]),
                .data_out (core_in[k])
            );
        end
    endgenerate

    // output pads
    wire [11:0] driven;

    generate
        for (k = 0; k < 12; k = k + 1) begin : g_output
            localparam integer OBSERVE = (k < 11) ? 25 + 2 * k : 50;

            arx_bscell #(.OUTPUT_CELL(1)) u_drive (
                .tck      (tck),
                .trst_n   (trst_n),
                .capture  (capture),
                .shift    (shift),
                .update   (update),
                .extest   (extest),
                .scan_in  (chain[OBSERVE+2]),
                .scan_out (chain[OBSERVE+1]),
                .data_in  (core_out[k]),
                .data_out (driven[k])
            );

            arx_bscell #(.OUTPUT_CELL(0)) u_observe (
                .tck      (tck),
                .trst_n   (trst_n),
                .capture  (capture),
                .shift    (shift),
                .update   (update),
                .extest   (extest),
                .scan_in  (chain[OBSERVE+1]),
                .scan_out (chain[OBSERVE]),
                .data_in  (driven[k]),
                .data_out (pad_out[k])
            );
        end
    endgenerate

endmodule
