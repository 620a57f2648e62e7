// One boundary-scan cell, observe-only (BC_4) or output (BC_1) with an update stage.
module arx_bscell #(
    parameter OUTPUT_CELL = 0
) (
    input  wire tck,
    input  wire trst_n,
    input  wire capture,
    input  wire shift,
    input  wire update,
    input  wire extest,
    input  wire scan_in,
    output reg  scan_out,
    input  wire data_in,
    output wire data_out
);

    // capture and shift stage
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            scan_out <= 1'b0;
        end else if (capture) begin
            scan_out <= data_in;
        end else if (shift) begin
            scan_out <= scan_in;
        end
    end

    generate
        if (OUTPUT_CELL != 0) begin : g_output
            // update stage, loaded on the falling edge in Update-DR
            reg hold;

            always @(negedge tck or negedge trst_n) begin
                if (!trst_n) begin
                    hold <= 1'b0;
                end else if (update) begin
                    hold <= scan_out;
                end
            end

            assign data_out = extest ? hold : data_in;
        end else begin : g_observe
            assign data_out = data_in;
        end
    endgenerate

endmodule
