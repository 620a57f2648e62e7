// Host port. Symbol records wait in a two-entry FIFO and go out one byte per
// host_clk period, followed by a delay record when new delays were applied. The
// output registers load only in the last core cycle of the high half of host_clk,
// so the pins change on the core edge on which host_clk falls.
module arx_host (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sys_rst_n,
    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire        flag_applied,
    input  wire        flag_dropped,
    input  wire        flag_clamped,
    input  wire [95:0] delays,
    output wire        host_clk,
    output reg         host_valid,
    output reg         host_sync,
    output reg  [7:0]  host_data
);

    // host_clk divider
    // host_clk is the counter's top bit, so the forwarded clock comes straight from
    // a flop. Only the pad reset clears it, and a datapath reset leaves it running.
    reg [2:0] divider;

    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n)
            divider <= 3'd0;
        else
            divider <= divider + 3'd1;
    end

    assign host_clk = divider[2];

    wire host_fall = (divider == 3'd7);

    // record FIFO
    reg [25:0] entry [0:1];
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  fill;
    reg [6:0]  sequence_number;
    reg        dropped_sticky;
    reg [95:0] delay_snapshot;
    reg [4:0]  byte_index;

    wire [25:0] head = entry[read_pointer];
    wire        head_applied = head[0];
    wire        push = sym_valid && (fill != 2'd2);
    wire        last_byte = head_applied ? (byte_index == 5'd20) : (byte_index == 5'd3);
    wire        pop = host_fall && (fill != 2'd0) && last_byte;

    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= {sequence_number, sym_i, sym_q, flag_clamped, dropped_sticky | flag_dropped, flag_applied};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            fill <= 2'd0;
            sequence_number <= 7'd0;
            dropped_sticky <= 1'b0;
            delay_snapshot <= 96'd0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
                sequence_number <= sequence_number + 7'd1;
            end
            if (pop)
                read_pointer <= ~read_pointer;
            if (push && !pop)
                fill <= fill + 2'd1;
            else if (pop && !push)
                fill <= fill - 2'd1;
            if (push)
                dropped_sticky <= 1'b0;
            else if (flag_dropped)
                dropped_sticky <= 1'b1;
            if (push && flag_applied)
                delay_snapshot <= delays;
        end
    end

    // byte sequence
    wire [3:0] delay_channel = byte_index[3:0] - 4'd5;
    wire [5:0] delay_field = delay_snapshot[6 * delay_channel +: 6];

    reg [7:0] next_byte;

    always @(*) begin
        case (byte_index)
            5'd0:    next_byte = {1'b0, head[25:19]};
            5'd1:    next_byte = head[18:11];
            5'd2:    next_byte = head[10:3];
            5'd3:    next_byte = {5'd0, head[2:0]};
            5'd4:    next_byte = 8'h80;
            default: next_byte = {{2{delay_field[5]}}, delay_field};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            byte_index <= 5'd0;
        else if (pop)
            byte_index <= 5'd0;
        else if (host_fall && (fill != 2'd0))
            byte_index <= byte_index + 5'd1;
    end

    // pins
    // These registers are on the pad reset only. A datapath reset empties the FIFO,
    // and the pins then drop at the next host_clk fall rather than at once.
    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            host_valid <= 1'b0;
            host_sync <= 1'b0;
            host_data <= 8'd0;
        end else if (host_fall) begin
            host_valid <= (fill != 2'd0);
            host_sync <= (fill != 2'd0) && ((byte_index == 5'd0) || (byte_index == 5'd4));
            host_data <= (fill != 2'd0) ? next_byte : 8'd0;
        end
    end

endmodule
