// Gather issuer

module kvc_gather_issue #(
    parameter ROTATORS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    // Accepted request
    input  wire         accept,
    input  wire [2:0]   accept_layer,
    input  wire [7:0]   accept_tag,
    input  wire         spacing_wide,
    output wire         admit_open,

    // Layer state
    input  wire [7:0]   enabled,
    input  wire [71:0]  base,
    input  wire [79:0]  length,
    input  wire [79:0]  head,
    input  wire [79:0]  count,
    input  wire [31:0]  sinks_written,

    // Coefficient rows of the gather
    output wire         coef_rd_valid,
    output wire [5:0]   coef_rd_row,
    output reg          coef_launch_valid,
    output reg  [2:0]   coef_launch_index,
    output reg          coef_launch_sel,

    // One slot a cycle: read command and beat descriptor
    output wire         issue_valid,
    output wire         issue_read,
    output wire [2:0]   issue_bank,
    output wire [7:0]   issue_row,
    output wire         issue_sel,
    output wire         issue_window,
    output wire         issue_sink,
    output wire         issue_last,
    output wire [7:0]   issue_tag,
    output wire [7:0]   issue_sink_row,

    // Evictions and the wrap hazard of a pending write
    input  wire         evict_valid,
    input  wire [2:0]   evict_layer,
    input  wire [2:0]   hazard_layer,
    output wire         wrap_hazard,

    // Gathers in flight
    output wire         waiting,
    output wire         active,
    output wire         sinks_ahead,
    output wire         coef_busy
);

    // Coefficient bank alternates from gather to gather
    reg next_sel;

    always @(posedge clk) begin
        if (!rst_n)
            next_sel <= 1'b0;
        else if (accept)
            next_sel <= ~next_sel;
    end

    // Waiting gather, one stage a cycle from a+1 to a+4. With two rotators the gather issues from
    // a+2 and waits only in a+1, while the later stages still count its stream.
    reg       stage1;
    reg       stage2;
    reg       stage3;
    reg       stage4;
    reg [2:0] wait_layer;
    reg [7:0] wait_tag;
    reg       wait_sel;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
        end else begin
            stage1 <= accept;
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            wait_layer <= accept_layer;
            wait_tag <= accept_tag;
            wait_sel <= next_sel;
        end
    end

    assign waiting = (ROTATORS == 2) ? stage1 : (stage1 | stage2 | stage3 | stage4);

    // Take the window snapshot in a+1
    wire       snap_enabled = enabled[wait_layer];
    wire [8:0] snap_base = base[9 * wait_layer +: 9];
    wire [9:0] snap_length = length[10 * wait_layer +: 10];
    wire [9:0] snap_head = head[10 * wait_layer +: 10];
    wire [9:0] snap_count = count[10 * wait_layer +: 10];
    wire [3:0] snap_sinks = sinks_written[4 * wait_layer +: 4];

    reg [9:0]  wait_tokens;
    reg [3:0]  wait_sinks;
    reg [8:0]  wait_base;
    reg [9:0]  wait_length;
    reg [9:0]  wait_head;
    reg [9:0]  wait_head_wrapped;

    wire [9:0] snap_tokens = snap_enabled ? snap_count : 10'd0;
    wire [3:0] snap_sinks_taken = snap_enabled ? snap_sinks : 4'd0;

    reg [9:0] wait_oldest;
    reg [9:0] wait_length_m1;
    reg [9:0] wait_entries;
    reg [8:0] wait_slot;
    reg [9:0] wait_to_wrap;
    reg       wait_has_tokens;
    reg       wait_has_sinks;
    reg [2:0] wait_sinks_m1;

    always @(posedge clk) begin
        if (stage1) begin
            wait_tokens <= snap_tokens;
            wait_sinks <= snap_sinks_taken;
        end
    end

    // Count the gather's entries in a+2
    always @(posedge clk) begin
        if (stage2)
            wait_entries <= wait_tokens + {6'd0, wait_sinks};
    end

    // Four rotators: find the oldest position in a+2, then the first slot and the distance to the
    // wrap in a+3
    generate
        if (ROTATORS == 4) begin : staged_snapshot
            wire [10:0] head_minus_count = {1'b0, wait_head} - {1'b0, wait_tokens};
            wire [9:0]  oldest_wrapped = wait_head_wrapped - wait_tokens;

            always @(posedge clk) begin
                if (stage1) begin
                    wait_base <= snap_base;
                    wait_length <= snap_length;
                    wait_head <= snap_head;
                    wait_head_wrapped <= snap_head + snap_length;
                end
            end

            always @(posedge clk) begin
                if (stage2) begin
                    wait_oldest <= head_minus_count[10] ? oldest_wrapped : head_minus_count[9:0];
                    wait_length_m1 <= wait_length - 10'd1;
                end
            end

            always @(posedge clk) begin
                if (stage3) begin
                    wait_slot <= wait_base + wait_oldest[8:0];
                    wait_to_wrap <= wait_length_m1 - wait_oldest;
                    wait_has_tokens <= (wait_tokens != 10'd0);
                    wait_has_sinks <= (wait_sinks != 4'd0);
                    wait_sinks_m1 <= wait_sinks[2:0] - 3'd1;
                end
            end
        end
    endgenerate

    // Admission: 8 cycles after the last acceptance, 10 while a rewrite needs free cycles of the
    // coefficient SRAM, and once the last stream allows it. A token takes 4 cycles of the stream
    // with four rotators and 8 with two.
    localparam STREAM_BITS = (ROTATORS == 2) ? 13 : 12;

    reg [3:0]             gap_left;
    reg [STREAM_BITS-1:0] stream_left;
    wire [STREAM_BITS-1:0] stream_entries;

    generate
        if (ROTATORS == 2) begin : eight_cycle_tokens
            assign stream_entries = {wait_entries - 10'd1, 3'b100};
        end else begin : four_cycle_tokens
            assign stream_entries = {wait_entries - 10'd1, 2'b00};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            gap_left <= 4'd0;
        else if (accept)
            gap_left <= 4'd9;
        else if (gap_left != 4'd0)
            gap_left <= gap_left - 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            stream_left <= {STREAM_BITS{1'b0}};
        else if (stage3)
            stream_left <= (wait_entries == 10'd0) ? {STREAM_BITS{1'b0}} : stream_entries;
        else if (stream_left != {STREAM_BITS{1'b0}})
            stream_left <= stream_left - 1'b1;
    end

    wire spacing_met = spacing_wide ? (gap_left[3:1] == 3'd0) : (gap_left[3:2] == 2'd0);

    assign admit_open = spacing_met & (stream_left[STREAM_BITS-1:1] == {(STREAM_BITS-1){1'b0}});

    // Coefficient rows from a+1 to a+8, in the order 0, 2, 4, 6, 1, 3, 5, 7 with four rotators and
    // in order with two
    reg       coef_run;
    reg [2:0] coef_step;

    wire [2:0] coef_index = (ROTATORS == 2) ? coef_step : {coef_step[1:0], coef_step[2]};

    always @(posedge clk) begin
        if (!rst_n)
            coef_run <= 1'b0;
        else if (accept)
            coef_run <= 1'b1;
        else if (coef_step == 3'd7)
            coef_run <= 1'b0;
    end

    always @(posedge clk) begin
        if (accept)
            coef_step <= 3'd0;
        else if (coef_run)
            coef_step <= coef_step + 3'd1;
    end

    assign coef_rd_valid = coef_run;
    assign coef_rd_row = {wait_layer, coef_index};
    assign coef_busy = coef_run;

    always @(posedge clk) begin
        if (!rst_n)
            coef_launch_valid <= 1'b0;
        else
            coef_launch_valid <= coef_run;
    end

    always @(posedge clk) begin
        coef_launch_index <= coef_index;
        coef_launch_sel <= wait_sel;
    end

    // Active gather
    reg       act_valid;
    reg       act_window;
    reg       act_sink_phase;
    reg       act_has_sinks;
    reg [1:0] act_row;
    reg [8:0] act_slot;
    reg [9:0] act_to_wrap;
    reg [8:0] act_base;
    reg [9:0] act_length_m1;
    reg [9:0] act_tokens_left;
    reg [9:0] act_tokens;
    reg [9:0] act_done;
    reg [8:0] next_slot;
    reg [9:0] next_to_wrap;
    reg [9:0] next_tokens_left;
    reg [9:0] next_done;
    reg       token_last;
    reg [9:0] act_evicted;
    reg [2:0] act_sink_index;
    reg [2:0] act_sinks_m1;
    reg [2:0] act_layer;
    reg [7:0] act_tag;
    reg       act_sel;

    wire row_last;
    wire slot_last;
    wire beat_last;
    wire beat_issue;
    wire read_issue;
    wire [1:0] beat_quarter;

    wire act_load = (ROTATORS == 2) ? stage1 : stage4;
    wire sink_last = (act_sink_index == act_sinks_m1);
    wire act_empty = ~act_window & ~act_sink_phase;
    wire window_end = act_window & row_last & token_last;
    wire act_evict = evict_valid & (evict_layer == act_layer);

    generate
        if (ROTATORS == 2) begin : half_rate
            // A token takes 8 cycles: row r is read in its cycle 2r, and beat q is issued in cycle q
            reg act_half;

            wire beat_cycle = ~act_row[1];
            wire beat_end = (act_row == 2'd1) & act_half;
            wire read_end = (act_row == 2'd3) & ~act_half;

            assign row_last = (act_row == 2'd3) & act_half;
            assign slot_last = act_empty | (act_window & read_end & token_last & ~act_has_sinks) |
                               (act_sink_phase & beat_end & sink_last);
            assign beat_last = act_empty | (act_window & beat_end & token_last & ~act_has_sinks) |
                               (act_sink_phase & beat_end & sink_last);
            assign beat_issue = act_valid & beat_cycle;
            assign read_issue = act_valid & act_window & ~act_half;
            assign beat_quarter = {act_row[0], act_half};

            // Find the first slot and the distance to the wrap from the snapshot in a+1
            wire [10:0] head_minus_count = {1'b0, snap_head} - {1'b0, snap_tokens};
            wire [9:0]  oldest = head_minus_count[10] ? snap_head + snap_length - snap_tokens : head_minus_count[9:0];

            always @(posedge clk) begin
                if (!rst_n)
                    act_valid <= 1'b0;
                else if (stage1)
                    act_valid <= 1'b1;
                else if (act_valid && slot_last)
                    act_valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (stage1) begin
                    act_window <= (snap_tokens != 10'd0);
                    act_sink_phase <= (snap_tokens == 10'd0) & (snap_sinks_taken != 4'd0);
                    act_has_sinks <= (snap_sinks_taken != 4'd0);
                    act_row <= 2'd0;
                    act_half <= 1'b0;
                    act_slot <= snap_base + oldest[8:0];
                    act_to_wrap <= snap_length - 10'd1 - oldest;
                    act_base <= snap_base;
                    act_length_m1 <= snap_length - 10'd1;
                    act_tokens_left <= snap_tokens;
                    act_tokens <= snap_tokens;
                    act_done <= 10'd0;
                    act_sink_index <= 3'd0;
                    act_sinks_m1 <= snap_sinks_taken[2:0] - 3'd1;
                    act_layer <= wait_layer;
                    act_tag <= wait_tag;
                    act_sel <= wait_sel;
                end else if (act_valid) begin
                    act_half <= ~act_half;
                    if (act_half)
                        act_row <= act_row + 2'd1;
                    if (act_window && row_last) begin
                        act_tokens_left <= next_tokens_left;
                        act_done <= next_done;
                        act_slot <= next_slot;
                        act_to_wrap <= next_to_wrap;
                    end
                    if (window_end) begin
                        act_window <= 1'b0;
                        act_sink_phase <= act_has_sinks;
                    end
                    if (act_sink_phase && row_last)
                        act_sink_index <= act_sink_index + 3'd1;
                end
            end
        end else begin : full_rate
            assign row_last = (act_row == 2'd3);
            assign slot_last = act_empty | (window_end & ~act_has_sinks) | (act_sink_phase & row_last & sink_last);
            assign beat_last = slot_last;
            assign beat_issue = act_valid;
            assign read_issue = act_valid & act_window;
            assign beat_quarter = act_row;

            always @(posedge clk) begin
                if (!rst_n)
                    act_valid <= 1'b0;
                else if (stage4)
                    act_valid <= 1'b1;
                else if (act_valid && slot_last)
                    act_valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (stage4) begin
                    act_window <= wait_has_tokens;
                    act_sink_phase <= ~wait_has_tokens & wait_has_sinks;
                    act_has_sinks <= wait_has_sinks;
                    act_row <= 2'd0;
                    act_slot <= wait_slot;
                    act_to_wrap <= wait_to_wrap;
                    act_base <= wait_base;
                    act_length_m1 <= wait_length_m1;
                    act_tokens_left <= wait_tokens;
                    act_tokens <= wait_tokens;
                    act_done <= 10'd0;
                    act_sink_index <= 3'd0;
                    act_sinks_m1 <= wait_sinks_m1;
                    act_layer <= wait_layer;
                    act_tag <= wait_tag;
                    act_sel <= wait_sel;
                end else if (act_valid) begin
                    act_row <= act_row + 2'd1;
                    if (act_window && row_last) begin
                        act_tokens_left <= next_tokens_left;
                        act_done <= next_done;
                        act_slot <= next_slot;
                        act_to_wrap <= next_to_wrap;
                    end
                    if (window_end) begin
                        act_window <= 1'b0;
                        act_sink_phase <= act_has_sinks;
                    end
                    if (act_sink_phase && row_last)
                        act_sink_index <= act_sink_index + 3'd1;
                end
            end
        end
    endgenerate

    // Step to the next token during rows 0 to 2, which keep the position of the current one
    always @(posedge clk) begin
        next_slot <= (act_to_wrap == 10'd0) ? act_base : act_slot + 9'd1;
        next_to_wrap <= (act_to_wrap == 10'd0) ? act_length_m1 : act_to_wrap - 10'd1;
        next_tokens_left <= act_tokens_left - 10'd1;
        next_done <= act_done + 10'd1;
        token_last <= (act_tokens_left == 10'd1);
    end

    // Count evictions of the layer after the snapshot, from the release of the evicting beat 3. None
    // comes while a gather of the layer waits, because gathers of the layer are held from the hold of
    // beat 3 and the rewrite after it is longer than the wait. Evictions are many cycles apart, so the
    // count is prepared a cycle ahead.
    reg [9:0] evicted_step;

    always @(posedge clk) begin
        evicted_step <= act_evicted + 10'd1;
    end

    always @(posedge clk) begin
        if (act_load)
            act_evicted <= 10'd0;
        else if (act_evict)
            act_evicted <= evicted_step;
    end

    assign active = act_valid;
    assign sinks_ahead = waiting | (act_valid & act_has_sinks);

    // Slot outputs
    assign issue_valid = beat_issue;
    assign issue_read = read_issue;
    assign issue_bank = act_slot[2:0];
    assign issue_row = {act_slot[8:3], act_row};
    assign issue_sel = act_sel;
    assign issue_window = act_window;
    assign issue_sink = act_sink_phase;
    assign issue_last = beat_last;
    assign issue_tag = act_tag;
    assign issue_sink_row = {act_layer, act_sink_index, beat_quarter};

    // The slot of an evicted token is still unread while the gather has not passed it
    wire active_hazard = act_valid & (act_layer == hazard_layer) & (act_evicted <= act_tokens) & (act_evicted > act_done);
    wire waiting_hazard = waiting & (wait_layer == hazard_layer);

    assign wrap_hazard = active_hazard | waiting_hazard;

endmodule
