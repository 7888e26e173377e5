diff -ruN a/rtl/kvc_regfile.v b/rtl/kvc_regfile.v
--- a/rtl/kvc_regfile.v
+++ b/rtl/kvc_regfile.v
@@ -31,6 +31,7 @@
     input  wire [255:0] lay_offset,
     input  wire         clear_busy,
     input  wire         rewrite_busy,
+    input  wire [7:0]   lay_dropped,
 
     // Frequency words and table access for the phase engine
     input  wire [4:0]   freq_index,
@@ -43,7 +44,7 @@
     input  wire [63:0]  tab_rdata
 );
 
-    localparam [31:0] DEVICE_ID = 32'h4B56_4301;
+    localparam [31:0] DEVICE_ID = 32'h4B56_4302;
 
     localparam [1:0] RESP_OKAY   = 2'd0;
     localparam [1:0] RESP_SLVERR = 2'd2;
@@ -100,6 +101,7 @@
 
     wire decode_id         = req_addr == 12'h000;
     wire decode_status     = req_addr == 12'h004;
+    wire decode_dropped    = req_addr == 12'h008;
     wire decode_base       = layer_block & (req_addr[3:2] == 2'd0);
     wire decode_length     = layer_block & (req_addr[3:2] == 2'd1);
     wire decode_sinks      = layer_block & (req_addr[3:2] == 2'd2);
@@ -113,11 +115,12 @@
     wire decode_read_hi    = table_block & (req_addr[4:2] == 3'd4);
 
     wire decode_read_only = decode_id | decode_status | decode_offset | decode_read_lo | decode_read_hi;
-    wire decode_writable  = decode_base | decode_length | decode_sinks | decode_ctrl | decode_freq
+    wire decode_writable  = decode_dropped | decode_base | decode_length | decode_sinks | decode_ctrl | decode_freq
                           | decode_table_addr | decode_table_lo | decode_table_hi;
 
     reg hit_id;
     reg hit_status;
+    reg hit_dropped;
     reg hit_base;
     reg hit_length;
     reg hit_sinks;
@@ -137,6 +140,7 @@
         if (state == S_DECODE) begin
             hit_id         <= decode_id & ~req_write;
             hit_status     <= decode_status & ~req_write;
+            hit_dropped    <= decode_dropped;
             hit_base       <= decode_base;
             hit_length     <= decode_length;
             hit_sinks      <= decode_sinks;
@@ -257,6 +261,18 @@
     assign tab_row   = table_addr;
     assign tab_wdata = {table_hi, table_lo};
 
+    // Record dropped tokens by layer. A drop in the cycle of a clearing write keeps its bit.
+    reg  [7:0] dropped;
+    wire       dropped_write = write_now & hit_dropped & req_wstrb[0];
+    wire [7:0] dropped_clear = {8{dropped_write}} & req_wdata[7:0];
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            dropped <= 8'd0;
+        else
+            dropped <= lay_dropped | (dropped & ~dropped_clear);
+    end
+
     // Remember the layer and kind of the accepted request
     reg [2:0] clear_layer;
     reg       clear_kind;
@@ -277,6 +293,7 @@
 
     wire [31:0] read_data = ({32{hit_id}}         & DEVICE_ID)
                           | ({32{hit_status}}     & {16'd0, lay_enabled, 6'd0, rewrite_busy, clear_busy})
+                          | ({32{hit_dropped}}    & {24'd0, dropped})
                           | ({32{hit_base}}       & {23'd0, base_value[9*layer +: 9]})
                           | ({32{hit_length}}     & {22'd0, length_value[10*layer +: 10]})
                           | ({32{hit_sinks}}      & {28'd0, sinks_value[4*layer +: 4]})
diff -ruN a/rtl/kvc_ring_ctrl.v b/rtl/kvc_ring_ctrl.v
--- a/rtl/kvc_ring_ctrl.v
+++ b/rtl/kvc_ring_ctrl.v
@@ -56,6 +56,7 @@
     output wire [255:0] lay_offset,
     output wire         clear_busy,
     output wire         rewrite_busy,
+    output wire [7:0]   lay_dropped,
 
     // Beat descriptors to the output
     output wire         issue_valid,
@@ -312,6 +313,11 @@
     assign commit_window = commit & token_window;
     assign commit_sink = commit & token_sink;
 
+    // Flag a token of a disabled layer, neither window nor sink, as it completes
+    wire commit_drop = commit & ~token_window & ~token_sink;
+
+    assign lay_dropped = {8{commit_drop}} & (8'd1 << token_layer);
+
     // Token sequence
     always @(posedge clk) begin
         if (!reset_n) begin
diff -ruN a/rtl/kvc_top.v b/rtl/kvc_top.v
--- a/rtl/kvc_top.v
+++ b/rtl/kvc_top.v
@@ -465,6 +465,7 @@
     wire [255:0] lay_offset;
     wire         clear_busy;
     wire         rewrite_busy;
+    wire [7:0]   lay_dropped;
     wire [4:0]   freq_index;
     wire [63:0]  freq_data;
     wire         tab_valid;
@@ -499,6 +500,7 @@
         .lay_offset        (lay_offset),
         .clear_busy        (clear_busy),
         .rewrite_busy      (rewrite_busy),
+        .lay_dropped       (lay_dropped),
         .freq_index        (freq_index),
         .freq_data         (freq_data),
         .tab_valid         (tab_valid),
@@ -598,6 +600,7 @@
         .lay_offset            (lay_offset),
         .clear_busy            (clear_busy),
         .rewrite_busy          (rewrite_busy),
+        .lay_dropped           (lay_dropped),
         .issue_valid           (issue_valid),
         .issue_window          (issue_window),
         .issue_sink            (issue_sink),
