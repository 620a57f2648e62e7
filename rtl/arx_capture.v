// ADC capture. Each word is written into a 32-entry asynchronous FIFO at the adc_clk edge
// that takes it from the pins, and its Gray-coded write pointer moves at that same edge,
// so the last word before adc_clk stops needs no further edge. On the core side a tag
// checker rebuilds whole sampling instants, completing a broken instant with zero samples
// and dropping and counting stray words. Until accept is asserted after the memory clear,
// words are discarded without being counted.
module arx_capture (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire        adc_valid,
    input  wire [3:0]  adc_tag,
    input  wire [15:0] adc_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        accept,
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [3:0]  out_channel,
    output reg  [15:0] out_sample,
    output reg  [11:0] drop_count
);

    // pointer crossings
    reg  [5:0] write_binary;
    reg  [5:0] write_gray;
    reg  [5:0] read_binary;
    reg  [5:0] read_gray;
    wire [5:0] write_gray_core;
    wire [5:0] read_gray_adc;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_pointer_sync
            arx_sync u_write_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_core[bit_index])
            );

            arx_sync u_read_sync (
                .clk   (adc_clk),
                .rst_n (adc_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_adc[bit_index])
            );
        end
    endgenerate

    // write side
    wire       fifo_full = (write_gray == {~read_gray_adc[5:4], read_gray_adc[3:0]});
    wire       fifo_write = adc_valid && !fifo_full;
    wire [5:0] write_binary_next = write_binary + 6'd1;

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            write_binary <= 6'd0;
            write_gray   <= 6'd0;
        end else if (fifo_write) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[5:1]};
        end
    end

    // FIFO storage
    // The entries are the pin registers. The core reads an entry straight out of them,
    // which is safe because the entry and its write pointer change at the same adc_clk
    // edge and the pointer reaches the core only through a two-flop synchronizer.
    reg [19:0] fifo_word [0:31];

    always @(posedge adc_clk) begin
        if (fifo_write) begin
            fifo_word[write_binary[4:0]] <= {adc_tag, adc_data};
        end
    end

    // read side
    wire        fifo_empty = (read_gray == write_gray_core);
    wire [19:0] head_word = fifo_word[read_binary[4:0]];
    wire [3:0]  head_tag = head_word[19:16];
    wire [15:0] head_sample = head_word[15:0];

    // tag checker
    // Once a word out of order is seen, the rest of the instant is filled with zeros even
    // if a later tag in the FIFO happens to match, because that word belongs to no instant.
    reg       in_instant;
    reg       filling;
    reg [3:0] expected_tag;

    wire output_free = !out_valid || out_ready;
    wire head_present = !fifo_empty && accept;
    wire fill_zero = in_instant && (filling || (head_present && head_tag != expected_tag));
    wire take_word = head_present && !fill_zero && (in_instant || head_tag == 4'd0);
    wire emit = output_free && (fill_zero || take_word);
    wire drop = head_present && !in_instant && head_tag != 4'd0;
    wire pop = (!fifo_empty && !accept) || drop || (emit && take_word);

    wire [5:0] read_binary_next = read_binary + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 6'd0;
            read_gray   <= 6'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[5:1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_instant   <= 1'b0;
            filling      <= 1'b0;
            expected_tag <= 4'd0;
        end else if (!accept) begin
            in_instant   <= 1'b0;
            filling      <= 1'b0;
            expected_tag <= 4'd0;
        end else if (emit) begin
            in_instant   <= (expected_tag != 4'd15);
            filling      <= fill_zero && (expected_tag != 4'd15);
            expected_tag <= expected_tag + 4'd1;
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (output_free) begin
            out_valid <= emit;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            out_channel <= expected_tag;
            out_sample  <= fill_zero ? 16'd0 : head_sample;
        end
    end

    // dropped words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 12'd0;
        end else if (drop && drop_count != 12'd4095) begin
            drop_count <= drop_count + 12'd1;
        end
    end

endmodule
