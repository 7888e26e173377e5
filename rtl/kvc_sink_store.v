// Sink token store

module kvc_sink_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Append bus leaving the east partition
    input  wire         append_valid,
    input  wire [1:0]   append_beat,
    input  wire [511:0] append_data,

    // Sink token to write, {layer, sink}
    input  wire         write_start,
    input  wire [5:0]   write_row,
    output reg          write_done,

    // Reads for sink beats
    input  wire         read_valid,
    input  wire [7:0]   read_row,
    output wire [255:0] key_data,
    output wire [255:0] value_data
);

    // Take the beats of the started token in order, so that a late beat of the token before is ignored
    reg       writing;
    reg [1:0] next_beat;
    reg [5:0] token_row;

    wire write_now = writing & append_valid & (append_beat == next_beat);

    always @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_done <= 1'b0;
        end else begin
            if (write_start)
                writing <= 1'b1;
            else if (write_now && next_beat == 2'd3)
                writing <= 1'b0;
            write_done <= write_now & (next_beat == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (write_start) begin
            next_beat <= 2'd0;
            token_row <= write_row;
        end else if (write_now) begin
            next_beat <= next_beat + 2'd1;
        end
    end

    // One port each: the ring controller keeps sink reads and sink writes apart
    wire       access = write_now | read_valid;
    wire [7:0] address = write_now ? {token_row, append_beat} : read_row;

    kvc_sram_256x256 u_key_sram (
        .clk       (clk),
        .ce        (access),
        .we        (write_now),
        .addr      (address),
        .wdata     (append_data[255:0]),
        .rdata     (key_data),
        .test_mode (test_mode)
    );

    kvc_sram_256x256 u_value_sram (
        .clk       (clk),
        .ce        (access),
        .we        (write_now),
        .addr      (address),
        .wdata     (append_data[511:256]),
        .rdata     (value_data),
        .test_mode (test_mode)
    );

endmodule
