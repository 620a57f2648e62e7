// Reset synchronizer: asserts asynchronously, releases on the second rising edge.
// In test mode the raw reset passes straight through, so that scan controls it.
module arx_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
