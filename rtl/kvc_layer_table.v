// Per-layer window state

module kvc_layer_table (
    input  wire         clk,
    input  wire         rst_n,

    // Clear: staged settings take effect, pointers restart
    input  wire         apply_valid,
    input  wire [2:0]   apply_layer,
    input  wire [8:0]   apply_base,
    input  wire [9:0]   apply_length,
    input  wire [3:0]   apply_sinks,

    // Disable without clearing
    input  wire         disable_valid,
    input  wire [2:0]   disable_layer,

    // Commit of a window token or a sink token
    input  wire         commit_window,
    input  wire         commit_sink,
    input  wire [2:0]   commit_layer,
    input  wire         commit_evict,
    input  wire [9:0]   commit_head,
    input  wire [9:0]   commit_count,
    input  wire [31:0]  commit_offset,
    input  wire [3:0]   commit_sinks_written,

    // State of every layer
    output wire [7:0]   enabled,
    output wire [71:0]  base,
    output wire [79:0]  length,
    output wire [31:0]  sinks,
    output wire [79:0]  head,
    output wire [79:0]  count,
    output wire [31:0]  sinks_written,
    output wire [255:0] offset
);

    genvar layer;
    generate
        for (layer = 0; layer < 8; layer = layer + 1) begin : g_layer
            localparam [2:0] LAYER = layer;

            wire apply_here = apply_valid & (apply_layer == LAYER);
            wire disable_here = disable_valid & (disable_layer == LAYER);
            wire window_here = commit_window & (commit_layer == LAYER);
            wire sink_here = commit_sink & (commit_layer == LAYER);

            reg        layer_enabled;
            reg [8:0]  layer_base;
            reg [9:0]  layer_length;
            reg [3:0]  layer_sinks;
            reg [9:0]  layer_head;
            reg [9:0]  layer_count;
            reg [3:0]  layer_sinks_written;
            reg [31:0] layer_offset;

            // Enable, pointers and counters
            always @(posedge clk) begin
                if (!rst_n) begin
                    layer_enabled <= 1'b0;
                    layer_head <= 10'd0;
                    layer_count <= 10'd0;
                    layer_sinks_written <= 4'd0;
                    layer_offset <= 32'd0;
                end else if (apply_here) begin
                    layer_enabled <= 1'b1;
                    layer_head <= 10'd0;
                    layer_count <= 10'd0;
                    layer_sinks_written <= 4'd0;
                    layer_offset <= 32'd0;
                end else begin
                    if (disable_here)
                        layer_enabled <= 1'b0;
                    if (window_here)
                        layer_head <= commit_head;
                    if (window_here && !commit_evict)
                        layer_count <= commit_count;
                    if (window_here && commit_evict)
                        layer_offset <= commit_offset;
                    if (sink_here)
                        layer_sinks_written <= commit_sinks_written;
                end
            end

            // Settings
            always @(posedge clk) begin
                if (apply_here) begin
                    layer_base <= apply_base;
                    layer_length <= apply_length;
                    layer_sinks <= apply_sinks;
                end
            end

            assign enabled[layer] = layer_enabled;
            assign base[9 * layer +: 9] = layer_base;
            assign length[10 * layer +: 10] = layer_length;
            assign sinks[4 * layer +: 4] = layer_sinks;
            assign head[10 * layer +: 10] = layer_head;
            assign count[10 * layer +: 10] = layer_count;
            assign sinks_written[4 * layer +: 4] = layer_sinks_written;
            assign offset[32 * layer +: 32] = layer_offset;
        end
    endgenerate

endmodule
