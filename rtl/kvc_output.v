// Gather stream output

module kvc_output #(
    parameter ROTATORS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Beat descriptors, one a slot
    input  wire         issue_valid,
    input  wire         issue_window,
    input  wire         issue_sink,
    input  wire         issue_last,
    input  wire [7:0]   issue_tag,
    input  wire [7:0]   issue_sink_row,

    // Sink reads
    output wire         sink_read_valid,
    output wire [7:0]   sink_read_row,
    output wire         sink_reads_pending,

    // Beat sources
    input  wire [767:0] stream_data,
    input  wire [255:0] sink_key_data,
    input  wire [255:0] sink_value_data,

    // Stream port
    output reg          str_valid,
    output reg  [767:0] str_data,
    output reg  [7:0]   str_tag,
    output reg          str_last,
    output reg          str_empty
);

    // Convert one FP8 E4M3 key to BF16, exactly
    function [15:0] fp8_to_bf16;
        input [7:0] key;
        reg [3:0] exponent;
        reg [2:0] mantissa;
        begin
            exponent = key[6:3];
            mantissa = key[2:0];
            if (exponent == 4'hF && mantissa == 3'h7)
                fp8_to_bf16 = 16'h7FC0;
            else if (exponent != 4'h0)
                fp8_to_bf16 = {key[7], 8'd120 + {4'd0, exponent}, mantissa, 4'd0};
            else if (mantissa[2])
                fp8_to_bf16 = {key[7], 8'd120, mantissa[1:0], 5'd0};
            else if (mantissa[1])
                fp8_to_bf16 = {key[7], 8'd119, mantissa[0], 6'd0};
            else if (mantissa[0])
                fp8_to_bf16 = {key[7], 8'd118, 7'd0};
            else
                fp8_to_bf16 = {key[7], 15'd0};
        end
    endfunction

    // Register the core reset next to the output register
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Delay the descriptors from the slot issue to the output register: from the end of a+5+x to
    // the end of a+15+x with four rotators, and from the end of a+2+8j+q to the end of a+16+8j+q
    // with two
    localparam LINE = (ROTATORS == 2) ? 14 : 10;

    reg [LINE-1:0] line_valid;
    reg [LINE-2:0] line_window;
    reg [LINE-2:0] line_sink;
    reg [LINE-1:0] line_last;
    reg [7:0]      line_tag [0:LINE-1];
    reg [7:0]      line_sink_row [0:LINE-2];

    integer stage;

    always @(posedge clk) begin
        if (!reset_n)
            line_valid <= {LINE{1'b0}};
        else
            line_valid <= {line_valid[LINE-2:0], issue_valid};
    end

    always @(posedge clk) begin
        line_window <= {line_window[LINE-3:0], issue_window};
        line_sink <= {line_sink[LINE-3:0], issue_sink};
        line_last <= {line_last[LINE-2:0], issue_last};
        line_tag[0] <= issue_tag;
        line_sink_row[0] <= issue_sink_row;
        for (stage = 1; stage < LINE; stage = stage + 1)
            line_tag[stage] <= line_tag[stage - 1];
        for (stage = 1; stage < LINE - 1; stage = stage + 1)
            line_sink_row[stage] <= line_sink_row[stage - 1];
    end

    // Read the sink store a cycle ahead of the output register
    assign sink_read_valid = line_valid[LINE-2] & line_sink[LINE-2];
    assign sink_read_row = line_sink_row[LINE-2];
    assign sink_reads_pending = |(line_valid[LINE-2:0] & line_sink[LINE-2:0]);

    // Assemble the sink beat
    wire [511:0] sink_keys;

    genvar lane;
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
            assign sink_keys[16 * lane +: 16] = fp8_to_bf16(sink_key_data[8 * lane +: 8]);
        end
    endgenerate

    // Register the source of the beat one stage early, ahead of the wide select
    reg beat_window;
    reg beat_sink;

    always @(posedge clk) begin
        if (!reset_n) begin
            beat_window <= 1'b0;
            beat_sink <= 1'b0;
        end else begin
            beat_window <= line_valid[LINE-2] & line_window[LINE-2];
            beat_sink <= line_valid[LINE-2] & line_sink[LINE-2];
        end
    end

    wire beat_valid = line_valid[LINE-1];

    // Select zero in reset, also in its first cycle, so that the data clears with str_valid
    wire select_window = beat_window & reset_n;
    wire select_sink = beat_sink & reset_n;

    wire [767:0] beat_data = select_window ? stream_data : select_sink ? {sink_value_data, sink_keys} : 768'd0;

    // Output register, all zero between beats
    always @(posedge clk) begin
        if (!reset_n) begin
            str_valid <= 1'b0;
            str_tag <= 8'd0;
            str_last <= 1'b0;
            str_empty <= 1'b0;
        end else begin
            str_valid <= beat_valid;
            str_tag <= beat_valid ? line_tag[LINE-1] : 8'd0;
            str_last <= beat_valid & line_last[LINE-1];
            str_empty <= beat_valid & ~beat_window & ~beat_sink;
        end
    end

    // Reload the data only for a beat, after a beat, and in reset, which clears it
    wire data_clk;

    kvc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat_valid | str_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        str_data <= beat_data;
    end

endmodule
