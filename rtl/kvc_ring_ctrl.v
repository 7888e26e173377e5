// Ring controller

module kvc_ring_ctrl #(
    parameter ROTATORS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         store_rst_n,

    // Gather requests
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [2:0]   req_layer,
    input  wire [7:0]   req_tag,

    // Notify bus from the east partition
    input  wire         notify_first_wait,
    input  wire         notify_last_wait,
    input  wire         notify_last_done,
    input  wire [2:0]   notify_layer,

    // Broadcast launch register
    output reg          broadcast_rd_valid,
    output reg  [2:0]   broadcast_rd_bank,
    output reg  [7:0]   broadcast_rd_row,
    output reg          broadcast_rd_coef_sel,
    output reg          broadcast_wr_valid,
    output reg  [2:0]   broadcast_wr_bank,
    output reg  [7:0]   broadcast_wr_row,
    output reg          broadcast_coef_valid,
    output reg  [2:0]   broadcast_coef_index,
    output reg          broadcast_coef_sel,
    output reg  [255:0] broadcast_coef_data,
    output reg          broadcast_rel_first,
    output reg          broadcast_rel_last,

    // Phase engine
    output wire         pe_op_valid,
    output wire         pe_op_clear,
    output wire [2:0]   pe_op_layer,
    input  wire         pe_busy,
    output wire         coef_rd_valid,
    output wire [5:0]   coef_rd_row,
    input  wire [255:0] coef_rd_data,

    // Register file
    input  wire [71:0]  cfg_base,
    input  wire [79:0]  cfg_length,
    input  wire [31:0]  cfg_sinks,
    input  wire         clr_valid,
    input  wire         clr_disable,
    input  wire [2:0]   clr_layer,
    output wire         clr_ready,
    output wire [7:0]   lay_enabled,
    output wire [79:0]  lay_count,
    output wire [31:0]  lay_sinks_written,
    output wire [255:0] lay_offset,
    output wire         clear_busy,
    output wire         rewrite_busy,
    output wire [7:0]   lay_dropped,

    // Beat descriptors to the output
    output wire         issue_valid,
    output wire         issue_window,
    output wire         issue_sink,
    output wire         issue_last,
    output wire [7:0]   issue_tag,
    output wire [7:0]   issue_sink_row,
    input  wire         sink_reads_pending,

    // Sink store writes
    output reg          sink_write_start,
    output reg  [5:0]   sink_write_row,
    input  wire         sink_write_done
);

    localparam [2:0] TOKEN_IDLE = 3'd0;
    localparam [2:0] TOKEN_FIRST = 3'd1;
    localparam [2:0] TOKEN_BODY = 3'd2;
    localparam [2:0] TOKEN_EVICT_WAIT = 3'd3;
    localparam [2:0] TOKEN_EVICT_RUN = 3'd4;
    localparam [2:0] TOKEN_LAST = 3'd5;

    localparam [1:0] CLEAR_IDLE = 2'd0;
    localparam [1:0] CLEAR_PEND = 2'd1;
    localparam [1:0] CLEAR_DRAIN = 2'd2;
    localparam [1:0] CLEAR_RUN = 2'd3;

    // Register the core reset here in the east region, for the controller and the sink store
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign store_rst_n = reset_n;

    // Capture the notify bus
    reg       ntf_first_wait;
    reg       ntf_last_wait;
    reg       ntf_last_done;
    reg [2:0] ntf_layer;

    always @(posedge clk) begin
        if (!reset_n) begin
            ntf_first_wait <= 1'b0;
            ntf_last_wait <= 1'b0;
            ntf_last_done <= 1'b0;
        end else begin
            ntf_first_wait <= notify_first_wait;
            ntf_last_wait <= notify_last_wait;
            ntf_last_done <= notify_last_done;
        end
    end

    always @(posedge clk) begin
        ntf_layer <= notify_layer;
    end

    // Controller state
    reg [2:0] token_state;
    reg [2:0] token_layer;
    reg       token_window;
    reg       token_sink;
    reg       sink_write_pending;
    reg [1:0] clear_state;
    reg [2:0] clear_layer;
    reg       clear_disable;

    wire       accept = req_valid & req_ready;
    wire       release_last;
    wire       commit_window;
    wire       commit_sink;
    wire       apply_valid;
    wire       disable_valid;
    wire [8:0] apply_base;
    wire [9:0] apply_length;
    wire [3:0] apply_sinks;

    reg [8:0]  token_slot;
    reg [9:0]  token_head_next;
    reg [9:0]  token_count_next;
    reg [31:0] token_offset_next;
    reg [3:0]  token_sinks_next;
    reg        token_full;

    // Layer table
    wire [7:0]   layer_enabled;
    wire [71:0]  layer_base;
    wire [79:0]  layer_length;
    wire [31:0]  layer_sinks;
    wire [79:0]  layer_head;
    wire [79:0]  layer_count;
    wire [31:0]  layer_sinks_written;
    wire [255:0] layer_offset;

    kvc_layer_table u_layer_table (
        .clk                  (clk),
        .rst_n                (reset_n),
        .apply_valid          (apply_valid),
        .apply_layer          (clear_layer),
        .apply_base           (apply_base),
        .apply_length         (apply_length),
        .apply_sinks          (apply_sinks),
        .disable_valid        (disable_valid),
        .disable_layer        (clear_layer),
        .commit_window        (commit_window),
        .commit_sink          (commit_sink),
        .commit_layer         (token_layer),
        .commit_evict         (token_full),
        .commit_head          (token_head_next),
        .commit_count         (token_count_next),
        .commit_offset        (token_offset_next),
        .commit_sinks_written (token_sinks_next),
        .enabled              (layer_enabled),
        .base                 (layer_base),
        .length               (layer_length),
        .sinks                (layer_sinks),
        .head                 (layer_head),
        .count                (layer_count),
        .sinks_written        (layer_sinks_written),
        .offset               (layer_offset)
    );

    assign lay_enabled = layer_enabled;
    assign lay_count = layer_count;
    assign lay_sinks_written = layer_sinks_written;
    assign lay_offset = layer_offset;

    // Gather issuer
    wire       admit_open;
    wire       issue_read;
    wire [2:0] issue_bank;
    wire [7:0] issue_row;
    wire       issue_sel;
    wire       coef_launch_valid;
    wire [2:0] coef_launch_index;
    wire       coef_launch_sel;
    wire       wrap_hazard;
    wire       gather_waiting;
    wire       gather_active;
    wire       gather_sinks_ahead;
    wire       coef_busy;
    wire [2:0] write_layer;

    kvc_gather_issue #(
        .ROTATORS (ROTATORS)
    ) u_gather_issue (
        .clk               (clk),
        .rst_n             (reset_n),
        .accept            (accept),
        .accept_layer      (req_layer),
        .accept_tag        (req_tag),
        .spacing_wide      (rewrite_busy),
        .admit_open        (admit_open),
        .enabled           (layer_enabled),
        .base              (layer_base),
        .length            (layer_length),
        .head              (layer_head),
        .count             (layer_count),
        .sinks_written     (layer_sinks_written),
        .coef_rd_valid     (coef_rd_valid),
        .coef_rd_row       (coef_rd_row),
        .coef_launch_valid (coef_launch_valid),
        .coef_launch_index (coef_launch_index),
        .coef_launch_sel   (coef_launch_sel),
        .issue_valid       (issue_valid),
        .issue_read        (issue_read),
        .issue_bank        (issue_bank),
        .issue_row         (issue_row),
        .issue_sel         (issue_sel),
        .issue_window      (issue_window),
        .issue_sink        (issue_sink),
        .issue_last        (issue_last),
        .issue_tag         (issue_tag),
        .issue_sink_row    (issue_sink_row),
        .evict_valid       (write_load & token_full),
        .evict_layer       (token_layer),
        .hazard_layer      (write_layer),
        .wrap_hazard       (wrap_hazard),
        .waiting           (gather_waiting),
        .active            (gather_active),
        .sinks_ahead       (gather_sinks_ahead),
        .coef_busy         (coef_busy)
    );

    // Write scheduler, loaded when beat 3 of a window token is released
    wire       write_load = release_last & token_window;
    wire       write_pending;
    wire       write_valid;
    wire [2:0] write_bank;
    wire [7:0] write_row;

    kvc_write_sched u_write_sched (
        .clk           (clk),
        .rst_n         (reset_n),
        .load_valid    (write_load),
        .load_slot     (token_slot),
        .load_layer    (token_layer),
        .load_evict    (token_full),
        .read_valid    (issue_read),
        .read_bank     (issue_bank),
        .wrap_hazard   (wrap_hazard),
        .pending       (write_pending),
        .pending_layer (write_layer),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_row     (write_row)
    );

    // Classify every layer a cycle ahead: its next token is a sink while fewer than S sinks are written
    reg [7:0] sink_due;
    reg       clear_settling;

    integer layer;

    always @(posedge clk) begin
        for (layer = 0; layer < 8; layer = layer + 1)
            sink_due[layer] <= layer_enabled[layer] & (layer_sinks_written[4 * layer +: 4] < layer_sinks[4 * layer +: 4]);
    end

    // Hold the layer one more cycle after a clear or disable, until its classification follows
    always @(posedge clk) begin
        if (!reset_n)
            clear_settling <= 1'b0;
        else
            clear_settling <= apply_valid | disable_valid;
    end

    // A sink commit changes the classification too, but sink_write_pending holds the next release
    wire       clear_running = (clear_state != CLEAR_IDLE);
    wire       clear_blocks = clear_running | clear_settling;
    wire       token_idle = (token_state == TOKEN_IDLE);
    wire [2:0] decide_layer = token_idle ? ntf_layer : token_layer;
    wire       decide_enabled = layer_enabled[decide_layer];
    wire [2:0] decide_written = layer_sinks_written[4 * decide_layer +: 3];
    wire       decide_sink = token_idle ? sink_due[ntf_layer] : sink_due[token_layer];
    wire       clear_holds = clear_blocks & (token_idle ? (clear_layer == ntf_layer) : (clear_layer == token_layer));

    // Release beat 0 once the previous token's write is done and no clear of the layer waits
    wire first_pending = (token_idle & ntf_first_wait) | (token_state == TOKEN_FIRST);
    wire sink_clear = ~req_ready & ~gather_sinks_ahead & ~sink_reads_pending;
    wire first_free = ~write_pending & ~sink_write_pending & ~clear_holds;
    wire release_first = first_pending & first_free & (~decide_sink | ((token_state == TOKEN_FIRST) & sink_clear));

    // Release beat 3 at once, or after the coefficient rewrite of an evicting token. The rewrite
    // can start in the cycle in which the held beat 3 is seen, and waits only for gathers of its
    // own layer still reading their coefficient rows; the gathers of other layers go on beside it.
    wire evict_needed = token_window & token_full;
    wire evict_due = ((token_state == TOKEN_BODY) & ntf_last_wait & evict_needed) | (token_state == TOKEN_EVICT_WAIT);
    wire coef_own_layer = coef_busy & (coef_rd_row[5:3] == token_layer);
    wire rewrite_request = evict_due & ~pe_busy & ~coef_own_layer;
    assign release_last = ((token_state == TOKEN_BODY) & ntf_last_wait & ~evict_needed) | ((token_state == TOKEN_EVICT_RUN) & ~pe_busy);
    wire commit = (token_state == TOKEN_LAST) & ntf_last_done;

    assign commit_window = commit & token_window;
    assign commit_sink = commit & token_sink;

    // Flag a token of a disabled layer, neither window nor sink, as it completes
    wire commit_drop = commit & ~token_window & ~token_sink;

    assign lay_dropped = {8{commit_drop}} & (8'd1 << token_layer);

    // Token sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            token_state <= TOKEN_IDLE;
        end else begin
            case (token_state)
                TOKEN_IDLE:
                    if (release_first)
                        token_state <= TOKEN_BODY;
                    else if (ntf_first_wait)
                        token_state <= TOKEN_FIRST;
                TOKEN_FIRST:
                    if (release_first)
                        token_state <= TOKEN_BODY;
                TOKEN_BODY:
                    if (release_last)
                        token_state <= TOKEN_LAST;
                    else if (rewrite_request)
                        token_state <= TOKEN_EVICT_RUN;
                    else if (ntf_last_wait)
                        token_state <= TOKEN_EVICT_WAIT;
                TOKEN_EVICT_WAIT:
                    if (rewrite_request)
                        token_state <= TOKEN_EVICT_RUN;
                TOKEN_EVICT_RUN:
                    if (release_last)
                        token_state <= TOKEN_LAST;
                TOKEN_LAST:
                    if (commit)
                        token_state <= TOKEN_IDLE;
                default:
                    token_state <= TOKEN_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if ((token_state == TOKEN_IDLE) && ntf_first_wait)
            token_layer <= ntf_layer;
        if (release_first) begin
            token_window <= decide_enabled & ~decide_sink;
            token_sink <= decide_sink;
        end
    end

    // Prepare the commit in two steps while the token's beats arrive: select the layer, then add
    reg [8:0]  token_base;
    reg [9:0]  token_length;
    reg [9:0]  token_head;
    reg [9:0]  token_count;
    reg [31:0] token_offset;
    reg [3:0]  token_written;

    always @(posedge clk) begin
        token_base <= layer_base[9 * token_layer +: 9];
        token_length <= layer_length[10 * token_layer +: 10];
        token_head <= layer_head[10 * token_layer +: 10];
        token_count <= layer_count[10 * token_layer +: 10];
        token_offset <= layer_offset[32 * token_layer +: 32];
        token_written <= layer_sinks_written[4 * token_layer +: 4];
    end

    wire [9:0] token_head_step = token_head + 10'd1;

    always @(posedge clk) begin
        token_slot <= token_base + token_head[8:0];
        token_head_next <= (token_head_step == token_length) ? 10'd0 : token_head_step;
        token_count_next <= token_count + 10'd1;
        token_offset_next <= token_offset + 32'd1;
        token_sinks_next <= token_written + 4'd1;
        token_full <= (token_count == token_length);
    end

    // Sink token: write the sink store as the beats leave the east partition
    always @(posedge clk) begin
        if (!reset_n) begin
            sink_write_pending <= 1'b0;
            sink_write_start <= 1'b0;
        end else begin
            if (release_first && decide_sink)
                sink_write_pending <= 1'b1;
            else if (sink_write_done)
                sink_write_pending <= 1'b0;
            sink_write_start <= release_first & decide_sink;
        end
    end

    always @(posedge clk) begin
        if (release_first)
            sink_write_row <= {decide_layer, decide_written};
    end

    // Clear and disable sequence
    wire layer_started = ((token_state == TOKEN_BODY) | (token_state == TOKEN_EVICT_WAIT) | (token_state == TOKEN_EVICT_RUN) | (token_state == TOKEN_LAST) | sink_write_pending) & (token_layer == clear_layer);
    wire layer_writing = write_pending & (write_layer == clear_layer);
    wire layer_quiet = ~layer_started & ~layer_writing;
    wire pe_idle = ~pe_busy & ~coef_busy & ~gather_waiting & ~req_ready;
    wire clear_request = (clear_state == CLEAR_DRAIN) & pe_idle & ~gather_active & ~sink_reads_pending & ~rewrite_request;

    assign clr_ready = (clear_state == CLEAR_IDLE);
    assign disable_valid = (clear_state == CLEAR_PEND) & layer_quiet & clear_disable;
    assign apply_valid = (clear_state == CLEAR_RUN) & ~pe_busy;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_state <= CLEAR_IDLE;
        end else begin
            case (clear_state)
                CLEAR_IDLE:
                    if (clr_valid)
                        clear_state <= CLEAR_PEND;
                CLEAR_PEND:
                    if (layer_quiet)
                        clear_state <= clear_disable ? CLEAR_IDLE : CLEAR_DRAIN;
                CLEAR_DRAIN:
                    if (clear_request)
                        clear_state <= CLEAR_RUN;
                default:
                    if (!pe_busy)
                        clear_state <= CLEAR_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (clr_valid && clr_ready) begin
            clear_layer <= clr_layer;
            clear_disable <= clr_disable;
        end
    end

    // Settings out of range act as the nearest legal value
    wire [9:0] staged_length = cfg_length[10 * clear_layer +: 10];
    wire [3:0] staged_sinks = cfg_sinks[4 * clear_layer +: 4];

    assign apply_base = cfg_base[9 * clear_layer +: 9];
    assign apply_length = (staged_length == 10'd0) ? 10'd1 : (staged_length > 10'd512) ? 10'd512 : staged_length;
    assign apply_sinks = (staged_sinks > 4'd8) ? 4'd8 : staged_sinks;

    // Phase engine operations, one at a time
    assign pe_op_valid = rewrite_request | clear_request;
    assign pe_op_clear = clear_request;
    assign pe_op_layer = rewrite_request ? token_layer : clear_layer;

    assign clear_busy = clear_running;
    assign rewrite_busy = (token_state == TOKEN_EVICT_WAIT) | (token_state == TOKEN_EVICT_RUN);

    // Gather admission: sink appends and clears hold every gather, window appends their own layer
    wire sink_hold = ((token_state == TOKEN_FIRST) & decide_sink) | (token_sink & (token_state != TOKEN_IDLE) & (token_state != TOKEN_FIRST)) | sink_write_pending;
    wire token_hold = rewrite_busy | ((token_state == TOKEN_LAST) & token_window);

    // Close admission from the cycle in which the captured notify is first seen. A gather accepted
    // in that cycle would not be known to the release or rewrite decided in it, so the arriving
    // notify lowers ready a cycle ahead, and a released beat 3 lowers it for the next cycle.
    wire notify_sink_hold = notify_first_wait & sink_due[notify_layer];
    wire notify_evict_hold = notify_last_wait & evict_needed;
    wire captured_sink_hold = first_pending & decide_sink;
    wire captured_evict_hold = (token_state == TOKEN_BODY) & ntf_last_wait & evict_needed;
    wire release_hold = release_last & token_window;

    wire hold_token_layer = token_hold | notify_evict_hold | captured_evict_hold | release_hold;

    wire [7:0] token_layer_bit = 8'd1 << token_layer;
    wire [7:0] write_layer_bit = 8'd1 << write_layer;
    wire [7:0] layer_hold = ({8{hold_token_layer}} & token_layer_bit) | ({8{write_pending}} & write_layer_bit);

    // Take the request's layer from the cycle before, so that req_ready stays a register. While no
    // layer is held any request may be accepted. While one is, a request is accepted only once it has
    // been presented for a cycle, since it then keeps its layer until it is accepted.
    wire ready_any = admit_open & ~accept & ~sink_hold & ~notify_sink_hold & ~captured_sink_hold & ~clear_busy;
    wire request_free = req_valid & ~accept & ~layer_hold[req_layer];

    // Drop ready also when the core reset arrives, a cycle before the registered reset, so that no
    // request is taken while the controller and the units behind it reset
    always @(posedge clk) begin
        if (!reset_n)
            req_ready <= 1'b0;
        else
            req_ready <= ready_any & ((layer_hold == 8'd0) | request_free) & rst_n;
    end

    // Broadcast launch register
    always @(posedge clk) begin
        if (!reset_n) begin
            broadcast_rd_valid <= 1'b0;
            broadcast_wr_valid <= 1'b0;
            broadcast_coef_valid <= 1'b0;
            broadcast_rel_first <= 1'b0;
            broadcast_rel_last <= 1'b0;
        end else begin
            broadcast_rd_valid <= issue_read;
            broadcast_wr_valid <= write_valid;
            broadcast_coef_valid <= coef_launch_valid;
            broadcast_rel_first <= release_first;
            broadcast_rel_last <= release_last;
        end
    end

    always @(posedge clk) begin
        broadcast_rd_bank <= issue_bank;
        broadcast_rd_row <= issue_row;
        broadcast_rd_coef_sel <= issue_sel;
        broadcast_wr_bank <= write_bank;
        broadcast_wr_row <= write_row;
        broadcast_coef_index <= coef_launch_index;
        broadcast_coef_sel <= coef_launch_sel;
    end

    wire coef_clk;

    kvc_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (coef_launch_valid),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always @(posedge coef_clk) begin
        broadcast_coef_data <= coef_rd_data;
    end

endmodule
