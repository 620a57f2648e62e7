// Memory BIST sequencer and memory clear for the eleven macros.
// A run holds the datapath in reset and steps March C- over 512 addresses on port A of
// every macro, then on port B, one operation per cycle on a broadcast bus that the
// collars decode. Each release of the datapath reset starts a clear (w0 on port A over
// 512 addresses) through the same bus, and mem_ready rises when it has finished. done
// rises with mem_ready at the end of the clear that follows a run, and a start is ignored
// from the run's first cycle until then.
module arx_mbist (
    input  wire         clk,
    input  wire         sys_rst_n,
    input  wire         dp_rst_n,
    input  wire         start,
    output reg          bist_busy,
    output reg          mem_ready,
    output reg          bist_active,
    output reg          bist_port,
    output reg          bist_write,
    output reg          bist_read,
    output reg  [8:0]   bist_addr,
    output reg          bist_data,
    output reg          bist_clear_status,
    input  wire [10:0]  fail,
    input  wire [10:0]  fail_port,
    input  wire [98:0]  fail_addr,
    output reg          done,
    output wire [122:0] status
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] CLEAR = 2'd1;
    localparam [1:0] MARCH = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    reg [1:0] mode;
    reg       port;
    reg [2:0] element;
    reg [8:0] count;
    reg       second;
    reg [1:0] drain;
    reg       running;

    // March C- elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
    wire paired = (element != 3'd0) && (element != 3'd5);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire last_address = (count == 9'd511);

    // sequence
    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            mode <= IDLE;
            port <= 1'b0;
            element <= 3'd0;
            count <= 9'd0;
            second <= 1'b0;
            drain <= 2'd0;
            bist_busy <= 1'b0;
            done <= 1'b0;
            running <= 1'b0;
            bist_clear_status <= 1'b0;
        end else begin
            bist_clear_status <= 1'b0;
            if (start && !running) begin
                mode <= MARCH;
                port <= 1'b0;
                element <= 3'd0;
                count <= 9'd0;
                second <= 1'b0;
                bist_busy <= 1'b1;
                running <= 1'b1;
                done <= 1'b0;
                bist_clear_status <= 1'b1;
            end else begin
                case (mode)
                    IDLE: begin
                        count <= 9'd0;
                        if (dp_rst_n && !mem_ready) begin
                            mode <= CLEAR;
                        end
                    end
                    CLEAR: begin
                        count <= count + 9'd1;
                        if (!dp_rst_n) begin
                            mode <= IDLE;
                        end else if (last_address) begin
                            mode <= DRAIN;
                            drain <= 2'd0;
                        end
                    end
                    MARCH: begin
                        if (paired && !second) begin
                            second <= 1'b1;
                        end else begin
                            second <= 1'b0;
                            count <= count + 9'd1;
                            if (last_address) begin
                                if (element != 3'd5) begin
                                    element <= element + 3'd1;
                                end else if (!port) begin
                                    port <= 1'b1;
                                    element <= 3'd0;
                                end else begin
                                    mode <= DRAIN;
                                    drain <= 2'd0;
                                end
                            end
                        end
                    end
                    default: begin
                        drain <= drain + 2'd1;
                        if (drain == 2'd3) begin
                            mode <= IDLE;
                            bist_busy <= 1'b0;
                            if (running && !bist_busy && dp_rst_n) begin
                                running <= 1'b0;
                                done <= 1'b1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // The clear is owed after every datapath reset; mem_ready falls with the reset.
    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            mem_ready <= 1'b0;
        end else if (!dp_rst_n) begin
            mem_ready <= 1'b0;
        end else if (mode == DRAIN && drain == 2'd3 && !bist_busy) begin
            mem_ready <= 1'b1;
        end
    end

    // command bus
    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            bist_active <= 1'b0;
            bist_port <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end else if (mode == CLEAR) begin
            bist_active <= 1'b1;
            bist_port <= 1'b0;
            bist_write <= 1'b1;
            bist_read <= 1'b0;
            bist_addr <= count;
            bist_data <= 1'b0;
        end else if (mode == MARCH) begin
            bist_active <= 1'b1;
            bist_port <= port;
            bist_write <= (element == 3'd0) || second;
            bist_read <= (element != 3'd0) && !second;
            bist_addr <= descending ? ~count : count;
            if ((element != 3'd0) && !second) begin
                bist_data <= (element == 3'd2) || (element == 3'd4);
            end else begin
                bist_data <= (element == 3'd1) || (element == 3'd3);
            end
        end else begin
            bist_active <= 1'b0;
            bist_port <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end
    end

    // status register
    genvar m;
    generate
        for (m = 0; m < 11; m = m + 1) begin : g_status
            assign status[2+11*m] = fail[m];
            assign status[3+11*m] = fail_port[m];
            assign status[12+11*m:4+11*m] = fail_addr[9*m+8:9*m];
        end
    endgenerate

    assign status[0] = done;
    assign status[1] = |fail;

endmodule
