// Append ingress

module kvc_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         part_rst_n,

    // Append port
    input  wire         app_valid,
    output reg          app_ready,
    input  wire         app_first,
    input  wire [2:0]   app_layer,
    input  wire [511:0] app_data,

    // Releases from the broadcast bus
    input  wire         broadcast_rel_first,
    input  wire         broadcast_rel_last,

    // Append bus station
    output reg          append_valid,
    output reg  [1:0]   append_beat,
    output reg  [511:0] append_data,

    // Notify bus
    output reg          notify_first_wait,
    output reg          notify_last_wait,
    output reg          notify_last_done,
    output reg  [2:0]   notify_layer
);

    // Register the core reset here in the west region, for the ingress and u_part3
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign part_rst_n = reset_n;

    // Capture the releases at the input
    reg release_first;
    reg release_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            release_first <= 1'b0;
            release_last <= 1'b0;
        end else begin
            release_first <= broadcast_rel_first;
            release_last <= broadcast_rel_last;
        end
    end

    // Beat position and holds
    reg [1:0] expected_beat;
    reg       hold_first;
    reg       hold_last;

    wire expect_first = (expected_beat == 2'd0);
    wire expect_last = (expected_beat == 2'd3);
    wire accept = app_valid & app_ready;
    wire discard = expect_first & ~app_first;
    wire launch = accept & ~discard;

    // Start a hold when beat 0 or beat 3 is presented
    wire start_first = app_valid & ~app_ready & expect_first & app_first & ~hold_first;
    wire start_last = app_valid & ~app_ready & expect_last & ~hold_last;

    // Accept a stray beat while beat 0 is expected and drop it
    wire start_discard = app_valid & ~app_ready & expect_first & ~app_first & ~hold_first;

    // Keep ready up over beats 0 to 2, drop it after beat 2, 3 and a discard. Drop it also when the
    // core reset arrives, a cycle before the registered reset, so that no beat is taken while the
    // ingress and the units behind it reset.
    wire ready_keep = app_ready & ~(accept & (discard | expected_beat[1]));
    wire ready_raise = start_discard | (hold_first & release_first) | (hold_last & release_last);

    always @(posedge clk) begin
        if (!reset_n) begin
            app_ready <= 1'b0;
            expected_beat <= 2'd0;
            hold_first <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            app_ready <= (ready_keep | ready_raise) & rst_n;
            if (launch)
                expected_beat <= expected_beat + 2'd1;
            if (start_first)
                hold_first <= 1'b1;
            else if (release_first)
                hold_first <= 1'b0;
            if (start_last)
                hold_last <= 1'b1;
            else if (release_last)
                hold_last <= 1'b0;
        end
    end

    // Notify pulses
    always @(posedge clk) begin
        if (!reset_n) begin
            notify_first_wait <= 1'b0;
            notify_last_wait <= 1'b0;
            notify_last_done <= 1'b0;
        end else begin
            notify_first_wait <= start_first;
            notify_last_wait <= start_last;
            notify_last_done <= accept & expect_last;
        end
    end

    // Sample the layer with beat 0
    always @(posedge clk) begin
        if (start_first)
            notify_layer <= app_layer;
    end

    // Station register of the append bus
    wire data_clk;

    kvc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            append_valid <= 1'b0;
        else
            append_valid <= launch;
    end

    always @(posedge clk) begin
        if (launch)
            append_beat <= expected_beat;
    end

    always @(posedge data_clk) begin
        append_data <= app_data;
    end

endmodule
