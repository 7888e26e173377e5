// Diphda-KVC top level

`ifdef KVC_N2
`define KVC_PARTITION kvc_part_n2
module kvc_top_n2 (
`else
`define KVC_PARTITION kvc_part
module kvc_top (
`endif
    input  wire         clk,
    input  wire         reg_clk,
    input  wire         rst_n,
    input  wire         reg_rst_n,

    // Append port, west
    input  wire         app_valid,
    output wire         app_ready,
    input  wire         app_first,
    input  wire [2:0]   app_layer,
    input  wire [511:0] app_data,

    // Gather request and stream, east
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [2:0]   req_layer,
    input  wire [7:0]   req_tag,
    output wire         str_valid,
    output wire [767:0] str_data,
    output wire [7:0]   str_tag,
    output wire         str_last,
    output wire         str_empty,

    // Register port, north
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [11:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // Rotators of each partition, chosen with the module names
`ifdef KVC_N2
    localparam ROTATORS = 2;
`else
    localparam ROTATORS = 4;
`endif

    // Resets
    wire core_rst_n;
    wire reg_rst_sync_n;

    kvc_reset_sync u_reset_sync (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (rst_n),
        .reg_rst_n      (reg_rst_n),
        .core_rst_n     (core_rst_n),
        .reg_rst_sync_n (reg_rst_sync_n)
    );

    // The top's own chains are stitched in layout
    assign scan_out[11:8] = 4'd0;

    // Bus links, named by their driver
    wire          ingress_append_valid;
    wire [1:0]    ingress_append_beat;
    wire [511:0]  ingress_append_data;
    wire          part3_append_valid;
    wire [1:0]    part3_append_beat;
    wire [511:0]  part3_append_data;
    wire          part2_append_valid;
    wire [1:0]    part2_append_beat;
    wire [511:0]  part2_append_data;
    wire          part1_append_valid;
    wire [1:0]    part1_append_beat;
    wire [511:0]  part1_append_data;
    wire          part0_append_valid;
    wire [1:0]    part0_append_beat;
    wire [511:0]  part0_append_data;

    wire          part3_stream_valid;
    wire [767:0]  part3_stream_data;
    wire          part2_stream_valid;
    wire [767:0]  part2_stream_data;
    wire          part1_stream_valid;
    wire [767:0]  part1_stream_data;
    wire [767:0]  part0_stream_data;

    wire          ingress_notify_first_wait;
    wire          ingress_notify_last_wait;
    wire          ingress_notify_last_done;
    wire [2:0]    ingress_notify_layer;
    wire          part3_notify_first_wait;
    wire          part3_notify_last_wait;
    wire          part3_notify_last_done;
    wire [2:0]    part3_notify_layer;
    wire          part2_notify_first_wait;
    wire          part2_notify_last_wait;
    wire          part2_notify_last_done;
    wire [2:0]    part2_notify_layer;
    wire          part1_notify_first_wait;
    wire          part1_notify_last_wait;
    wire          part1_notify_last_done;
    wire [2:0]    part1_notify_layer;
    wire          part0_notify_first_wait;
    wire          part0_notify_last_wait;
    wire          part0_notify_last_done;
    wire [2:0]    part0_notify_layer;

    wire          launch_broadcast_rd_valid;
    wire [2:0]    launch_broadcast_rd_bank;
    wire [7:0]    launch_broadcast_rd_row;
    wire          launch_broadcast_rd_coef_sel;
    wire          launch_broadcast_wr_valid;
    wire [2:0]    launch_broadcast_wr_bank;
    wire [7:0]    launch_broadcast_wr_row;
    wire          launch_broadcast_coef_valid;
    wire [2:0]    launch_broadcast_coef_index;
    wire          launch_broadcast_coef_sel;
    wire [255:0]  launch_broadcast_coef_data;
    wire          launch_broadcast_rel_first;
    wire          launch_broadcast_rel_last;
    wire          part0_broadcast_rd_valid;
    wire [2:0]    part0_broadcast_rd_bank;
    wire [7:0]    part0_broadcast_rd_row;
    wire          part0_broadcast_rd_coef_sel;
    wire          part0_broadcast_wr_valid;
    wire [2:0]    part0_broadcast_wr_bank;
    wire [7:0]    part0_broadcast_wr_row;
    wire          part0_broadcast_coef_valid;
    wire [2:0]    part0_broadcast_coef_index;
    wire          part0_broadcast_coef_sel;
    wire [255:0]  part0_broadcast_coef_data;
    wire          part0_broadcast_rel_first;
    wire          part0_broadcast_rel_last;
    wire          part1_broadcast_rd_valid;
    wire [2:0]    part1_broadcast_rd_bank;
    wire [7:0]    part1_broadcast_rd_row;
    wire          part1_broadcast_rd_coef_sel;
    wire          part1_broadcast_wr_valid;
    wire [2:0]    part1_broadcast_wr_bank;
    wire [7:0]    part1_broadcast_wr_row;
    wire          part1_broadcast_coef_valid;
    wire [2:0]    part1_broadcast_coef_index;
    wire          part1_broadcast_coef_sel;
    wire [255:0]  part1_broadcast_coef_data;
    wire          part1_broadcast_rel_first;
    wire          part1_broadcast_rel_last;
    wire          part2_broadcast_rd_valid;
    wire [2:0]    part2_broadcast_rd_bank;
    wire [7:0]    part2_broadcast_rd_row;
    wire          part2_broadcast_rd_coef_sel;
    wire          part2_broadcast_wr_valid;
    wire [2:0]    part2_broadcast_wr_bank;
    wire [7:0]    part2_broadcast_wr_row;
    wire          part2_broadcast_coef_valid;
    wire [2:0]    part2_broadcast_coef_index;
    wire          part2_broadcast_coef_sel;
    wire [255:0]  part2_broadcast_coef_data;
    wire          part2_broadcast_rel_first;
    wire          part2_broadcast_rel_last;
    wire          part3_broadcast_rel_first;
    wire          part3_broadcast_rel_last;

    // Partition 3, reset by the ingress's register beside it
    wire west_rst_n;

    `KVC_PARTITION u_part3 (
        .clk                       (clk),
        .rst_n                     (west_rst_n),
        .part_id                   (2'd3),
        .test_mode                 (test_mode),
        .scan_en                   (scan_en),
        .scan_in                   (scan_in[7:6]),
        .scan_out                  (scan_out[7:6]),
        .append_in_valid           (ingress_append_valid),
        .append_in_beat            (ingress_append_beat),
        .append_in_data            (ingress_append_data),
        .append_out_valid          (part3_append_valid),
        .append_out_beat           (part3_append_beat),
        .append_out_data           (part3_append_data),
        .stream_in_valid           (1'b0),
        .stream_in_data            (768'd0),
        .stream_out_valid          (part3_stream_valid),
        .stream_out_data           (part3_stream_data),
        .notify_in_first_wait      (ingress_notify_first_wait),
        .notify_in_last_wait       (ingress_notify_last_wait),
        .notify_in_last_done       (ingress_notify_last_done),
        .notify_in_layer           (ingress_notify_layer),
        .notify_out_first_wait     (part3_notify_first_wait),
        .notify_out_last_wait      (part3_notify_last_wait),
        .notify_out_last_done      (part3_notify_last_done),
        .notify_out_layer          (part3_notify_layer),
        .broadcast_in_rd_valid     (part2_broadcast_rd_valid),
        .broadcast_in_rd_bank      (part2_broadcast_rd_bank),
        .broadcast_in_rd_row       (part2_broadcast_rd_row),
        .broadcast_in_rd_coef_sel  (part2_broadcast_rd_coef_sel),
        .broadcast_in_wr_valid     (part2_broadcast_wr_valid),
        .broadcast_in_wr_bank      (part2_broadcast_wr_bank),
        .broadcast_in_wr_row       (part2_broadcast_wr_row),
        .broadcast_in_coef_valid   (part2_broadcast_coef_valid),
        .broadcast_in_coef_index   (part2_broadcast_coef_index),
        .broadcast_in_coef_sel     (part2_broadcast_coef_sel),
        .broadcast_in_coef_data    (part2_broadcast_coef_data),
        .broadcast_in_rel_first    (part2_broadcast_rel_first),
        .broadcast_in_rel_last     (part2_broadcast_rel_last),
        .broadcast_out_rd_valid    (),
        .broadcast_out_rd_bank     (),
        .broadcast_out_rd_row      (),
        .broadcast_out_rd_coef_sel (),
        .broadcast_out_wr_valid    (),
        .broadcast_out_wr_bank     (),
        .broadcast_out_wr_row      (),
        .broadcast_out_coef_valid  (),
        .broadcast_out_coef_index  (),
        .broadcast_out_coef_sel    (),
        .broadcast_out_coef_data   (),
        .broadcast_out_rel_first   (part3_broadcast_rel_first),
        .broadcast_out_rel_last    (part3_broadcast_rel_last)
    );

    // Partition 2
    `KVC_PARTITION u_part2 (
        .clk                       (clk),
        .rst_n                     (core_rst_n),
        .part_id                   (2'd2),
        .test_mode                 (test_mode),
        .scan_en                   (scan_en),
        .scan_in                   (scan_in[5:4]),
        .scan_out                  (scan_out[5:4]),
        .append_in_valid           (part3_append_valid),
        .append_in_beat            (part3_append_beat),
        .append_in_data            (part3_append_data),
        .append_out_valid          (part2_append_valid),
        .append_out_beat           (part2_append_beat),
        .append_out_data           (part2_append_data),
        .stream_in_valid           (part3_stream_valid),
        .stream_in_data            (part3_stream_data),
        .stream_out_valid          (part2_stream_valid),
        .stream_out_data           (part2_stream_data),
        .notify_in_first_wait      (part3_notify_first_wait),
        .notify_in_last_wait       (part3_notify_last_wait),
        .notify_in_last_done       (part3_notify_last_done),
        .notify_in_layer           (part3_notify_layer),
        .notify_out_first_wait     (part2_notify_first_wait),
        .notify_out_last_wait      (part2_notify_last_wait),
        .notify_out_last_done      (part2_notify_last_done),
        .notify_out_layer          (part2_notify_layer),
        .broadcast_in_rd_valid     (part1_broadcast_rd_valid),
        .broadcast_in_rd_bank      (part1_broadcast_rd_bank),
        .broadcast_in_rd_row       (part1_broadcast_rd_row),
        .broadcast_in_rd_coef_sel  (part1_broadcast_rd_coef_sel),
        .broadcast_in_wr_valid     (part1_broadcast_wr_valid),
        .broadcast_in_wr_bank      (part1_broadcast_wr_bank),
        .broadcast_in_wr_row       (part1_broadcast_wr_row),
        .broadcast_in_coef_valid   (part1_broadcast_coef_valid),
        .broadcast_in_coef_index   (part1_broadcast_coef_index),
        .broadcast_in_coef_sel     (part1_broadcast_coef_sel),
        .broadcast_in_coef_data    (part1_broadcast_coef_data),
        .broadcast_in_rel_first    (part1_broadcast_rel_first),
        .broadcast_in_rel_last     (part1_broadcast_rel_last),
        .broadcast_out_rd_valid    (part2_broadcast_rd_valid),
        .broadcast_out_rd_bank     (part2_broadcast_rd_bank),
        .broadcast_out_rd_row      (part2_broadcast_rd_row),
        .broadcast_out_rd_coef_sel (part2_broadcast_rd_coef_sel),
        .broadcast_out_wr_valid    (part2_broadcast_wr_valid),
        .broadcast_out_wr_bank     (part2_broadcast_wr_bank),
        .broadcast_out_wr_row      (part2_broadcast_wr_row),
        .broadcast_out_coef_valid  (part2_broadcast_coef_valid),
        .broadcast_out_coef_index  (part2_broadcast_coef_index),
        .broadcast_out_coef_sel    (part2_broadcast_coef_sel),
        .broadcast_out_coef_data   (part2_broadcast_coef_data),
        .broadcast_out_rel_first   (part2_broadcast_rel_first),
        .broadcast_out_rel_last    (part2_broadcast_rel_last)
    );

    // Partition 1
    `KVC_PARTITION u_part1 (
        .clk                       (clk),
        .rst_n                     (core_rst_n),
        .part_id                   (2'd1),
        .test_mode                 (test_mode),
        .scan_en                   (scan_en),
        .scan_in                   (scan_in[3:2]),
        .scan_out                  (scan_out[3:2]),
        .append_in_valid           (part2_append_valid),
        .append_in_beat            (part2_append_beat),
        .append_in_data            (part2_append_data),
        .append_out_valid          (part1_append_valid),
        .append_out_beat           (part1_append_beat),
        .append_out_data           (part1_append_data),
        .stream_in_valid           (part2_stream_valid),
        .stream_in_data            (part2_stream_data),
        .stream_out_valid          (part1_stream_valid),
        .stream_out_data           (part1_stream_data),
        .notify_in_first_wait      (part2_notify_first_wait),
        .notify_in_last_wait       (part2_notify_last_wait),
        .notify_in_last_done       (part2_notify_last_done),
        .notify_in_layer           (part2_notify_layer),
        .notify_out_first_wait     (part1_notify_first_wait),
        .notify_out_last_wait      (part1_notify_last_wait),
        .notify_out_last_done      (part1_notify_last_done),
        .notify_out_layer          (part1_notify_layer),
        .broadcast_in_rd_valid     (part0_broadcast_rd_valid),
        .broadcast_in_rd_bank      (part0_broadcast_rd_bank),
        .broadcast_in_rd_row       (part0_broadcast_rd_row),
        .broadcast_in_rd_coef_sel  (part0_broadcast_rd_coef_sel),
        .broadcast_in_wr_valid     (part0_broadcast_wr_valid),
        .broadcast_in_wr_bank      (part0_broadcast_wr_bank),
        .broadcast_in_wr_row       (part0_broadcast_wr_row),
        .broadcast_in_coef_valid   (part0_broadcast_coef_valid),
        .broadcast_in_coef_index   (part0_broadcast_coef_index),
        .broadcast_in_coef_sel     (part0_broadcast_coef_sel),
        .broadcast_in_coef_data    (part0_broadcast_coef_data),
        .broadcast_in_rel_first    (part0_broadcast_rel_first),
        .broadcast_in_rel_last     (part0_broadcast_rel_last),
        .broadcast_out_rd_valid    (part1_broadcast_rd_valid),
        .broadcast_out_rd_bank     (part1_broadcast_rd_bank),
        .broadcast_out_rd_row      (part1_broadcast_rd_row),
        .broadcast_out_rd_coef_sel (part1_broadcast_rd_coef_sel),
        .broadcast_out_wr_valid    (part1_broadcast_wr_valid),
        .broadcast_out_wr_bank     (part1_broadcast_wr_bank),
        .broadcast_out_wr_row      (part1_broadcast_wr_row),
        .broadcast_out_coef_valid  (part1_broadcast_coef_valid),
        .broadcast_out_coef_index  (part1_broadcast_coef_index),
        .broadcast_out_coef_sel    (part1_broadcast_coef_sel),
        .broadcast_out_coef_data   (part1_broadcast_coef_data),
        .broadcast_out_rel_first   (part1_broadcast_rel_first),
        .broadcast_out_rel_last    (part1_broadcast_rel_last)
    );

    // Partition 0
    `KVC_PARTITION u_part0 (
        .clk                       (clk),
        .rst_n                     (core_rst_n),
        .part_id                   (2'd0),
        .test_mode                 (test_mode),
        .scan_en                   (scan_en),
        .scan_in                   (scan_in[1:0]),
        .scan_out                  (scan_out[1:0]),
        .append_in_valid           (part1_append_valid),
        .append_in_beat            (part1_append_beat),
        .append_in_data            (part1_append_data),
        .append_out_valid          (part0_append_valid),
        .append_out_beat           (part0_append_beat),
        .append_out_data           (part0_append_data),
        .stream_in_valid           (part1_stream_valid),
        .stream_in_data            (part1_stream_data),
        .stream_out_valid          (),
        .stream_out_data           (part0_stream_data),
        .notify_in_first_wait      (part1_notify_first_wait),
        .notify_in_last_wait       (part1_notify_last_wait),
        .notify_in_last_done       (part1_notify_last_done),
        .notify_in_layer           (part1_notify_layer),
        .notify_out_first_wait     (part0_notify_first_wait),
        .notify_out_last_wait      (part0_notify_last_wait),
        .notify_out_last_done      (part0_notify_last_done),
        .notify_out_layer          (part0_notify_layer),
        .broadcast_in_rd_valid     (launch_broadcast_rd_valid),
        .broadcast_in_rd_bank      (launch_broadcast_rd_bank),
        .broadcast_in_rd_row       (launch_broadcast_rd_row),
        .broadcast_in_rd_coef_sel  (launch_broadcast_rd_coef_sel),
        .broadcast_in_wr_valid     (launch_broadcast_wr_valid),
        .broadcast_in_wr_bank      (launch_broadcast_wr_bank),
        .broadcast_in_wr_row       (launch_broadcast_wr_row),
        .broadcast_in_coef_valid   (launch_broadcast_coef_valid),
        .broadcast_in_coef_index   (launch_broadcast_coef_index),
        .broadcast_in_coef_sel     (launch_broadcast_coef_sel),
        .broadcast_in_coef_data    (launch_broadcast_coef_data),
        .broadcast_in_rel_first    (launch_broadcast_rel_first),
        .broadcast_in_rel_last     (launch_broadcast_rel_last),
        .broadcast_out_rd_valid    (part0_broadcast_rd_valid),
        .broadcast_out_rd_bank     (part0_broadcast_rd_bank),
        .broadcast_out_rd_row      (part0_broadcast_rd_row),
        .broadcast_out_rd_coef_sel (part0_broadcast_rd_coef_sel),
        .broadcast_out_wr_valid    (part0_broadcast_wr_valid),
        .broadcast_out_wr_bank     (part0_broadcast_wr_bank),
        .broadcast_out_wr_row      (part0_broadcast_wr_row),
        .broadcast_out_coef_valid  (part0_broadcast_coef_valid),
        .broadcast_out_coef_index  (part0_broadcast_coef_index),
        .broadcast_out_coef_sel    (part0_broadcast_coef_sel),
        .broadcast_out_coef_data   (part0_broadcast_coef_data),
        .broadcast_out_rel_first   (part0_broadcast_rel_first),
        .broadcast_out_rel_last    (part0_broadcast_rel_last)
    );
    // Append ingress, west region
    kvc_ingress u_ingress (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .part_rst_n          (west_rst_n),
        .app_valid           (app_valid),
        .app_ready           (app_ready),
        .app_first           (app_first),
        .app_layer           (app_layer),
        .app_data            (app_data),
        .broadcast_rel_first (part3_broadcast_rel_first),
        .broadcast_rel_last  (part3_broadcast_rel_last),
        .append_valid        (ingress_append_valid),
        .append_beat         (ingress_append_beat),
        .append_data         (ingress_append_data),
        .notify_first_wait   (ingress_notify_first_wait),
        .notify_last_wait    (ingress_notify_last_wait),
        .notify_last_done    (ingress_notify_last_done),
        .notify_layer        (ingress_notify_layer)
    );

    // Register port
    wire        creq;
    wire        creq_write;
    wire [11:0] creq_addr;
    wire [31:0] creq_wdata;
    wire [3:0]  creq_wstrb;
    wire        cack;
    wire [31:0] cack_rdata;
    wire [1:0]  cack_resp;

    kvc_axi_slave u_axi_slave (
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_sync_n),
        .core_rst_n  (core_rst_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .creq        (creq),
        .creq_write  (creq_write),
        .creq_addr   (creq_addr),
        .creq_wdata  (creq_wdata),
        .creq_wstrb  (creq_wstrb),
        .cack        (cack),
        .cack_rdata  (cack_rdata),
        .cack_resp   (cack_resp)
    );

    // Register file
    wire [71:0]  cfg_base;
    wire [79:0]  cfg_length;
    wire [31:0]  cfg_sinks;
    wire         clr_valid;
    wire         clr_disable;
    wire [2:0]   clr_layer;
    wire         clr_ready;
    wire [7:0]   lay_enabled;
    wire [79:0]  lay_count;
    wire [31:0]  lay_sinks_written;
    wire [255:0] lay_offset;
    wire         clear_busy;
    wire         rewrite_busy;
    wire [7:0]   lay_dropped;
    wire [4:0]   freq_index;
    wire [63:0]  freq_data;
    wire         tab_valid;
    wire         tab_write;
    wire [7:0]   tab_row;
    wire [63:0]  tab_wdata;
    wire         tab_done;
    wire [63:0]  tab_rdata;

    kvc_regfile u_regfile (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .creq              (creq),
        .creq_write        (creq_write),
        .creq_addr         (creq_addr),
        .creq_wdata        (creq_wdata),
        .creq_wstrb        (creq_wstrb),
        .cack              (cack),
        .cack_rdata        (cack_rdata),
        .cack_resp         (cack_resp),
        .cfg_base          (cfg_base),
        .cfg_length        (cfg_length),
        .cfg_sinks         (cfg_sinks),
        .clr_valid         (clr_valid),
        .clr_disable       (clr_disable),
        .clr_layer         (clr_layer),
        .clr_ready         (clr_ready),
        .lay_enabled       (lay_enabled),
        .lay_count         (lay_count),
        .lay_sinks_written (lay_sinks_written),
        .lay_offset        (lay_offset),
        .clear_busy        (clear_busy),
        .rewrite_busy      (rewrite_busy),
        .lay_dropped       (lay_dropped),
        .freq_index        (freq_index),
        .freq_data         (freq_data),
        .tab_valid         (tab_valid),
        .tab_write         (tab_write),
        .tab_row           (tab_row),
        .tab_wdata         (tab_wdata),
        .tab_done          (tab_done),
        .tab_rdata         (tab_rdata)
    );

    // Phase engine
    wire         pe_op_valid;
    wire         pe_op_clear;
    wire [2:0]   pe_op_layer;
    wire         pe_busy;
    wire         coef_rd_valid;
    wire [5:0]   coef_rd_row;
    wire [255:0] coef_rd_data;

    kvc_phase_engine #(
        .ROTATORS (ROTATORS)
    ) u_phase_engine (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .pe_op_valid   (pe_op_valid),
        .pe_op_clear   (pe_op_clear),
        .pe_op_layer   (pe_op_layer),
        .pe_busy       (pe_busy),
        .coef_rd_valid (coef_rd_valid),
        .coef_rd_row   (coef_rd_row),
        .coef_rd_data  (coef_rd_data),
        .freq_index    (freq_index),
        .freq_data     (freq_data),
        .tab_valid     (tab_valid),
        .tab_write     (tab_write),
        .tab_row       (tab_row),
        .tab_wdata     (tab_wdata),
        .tab_done      (tab_done),
        .tab_rdata     (tab_rdata)
    );

    // Ring controller and broadcast launch register, east region
    wire       issue_valid;
    wire       issue_window;
    wire       issue_sink;
    wire       issue_last;
    wire [7:0] issue_tag;
    wire [7:0] issue_sink_row;
    wire       sink_reads_pending;
    wire       sink_write_start;
    wire [5:0] sink_write_row;
    wire       sink_write_done;
    wire       store_rst_n;

    kvc_ring_ctrl #(
        .ROTATORS (ROTATORS)
    ) u_ring_ctrl (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .store_rst_n           (store_rst_n),
        .req_valid             (req_valid),
        .req_ready             (req_ready),
        .req_layer             (req_layer),
        .req_tag               (req_tag),
        .notify_first_wait     (part0_notify_first_wait),
        .notify_last_wait      (part0_notify_last_wait),
        .notify_last_done      (part0_notify_last_done),
        .notify_layer          (part0_notify_layer),
        .broadcast_rd_valid    (launch_broadcast_rd_valid),
        .broadcast_rd_bank     (launch_broadcast_rd_bank),
        .broadcast_rd_row      (launch_broadcast_rd_row),
        .broadcast_rd_coef_sel (launch_broadcast_rd_coef_sel),
        .broadcast_wr_valid    (launch_broadcast_wr_valid),
        .broadcast_wr_bank     (launch_broadcast_wr_bank),
        .broadcast_wr_row      (launch_broadcast_wr_row),
        .broadcast_coef_valid  (launch_broadcast_coef_valid),
        .broadcast_coef_index  (launch_broadcast_coef_index),
        .broadcast_coef_sel    (launch_broadcast_coef_sel),
        .broadcast_coef_data   (launch_broadcast_coef_data),
        .broadcast_rel_first   (launch_broadcast_rel_first),
        .broadcast_rel_last    (launch_broadcast_rel_last),
        .pe_op_valid           (pe_op_valid),
        .pe_op_clear           (pe_op_clear),
        .pe_op_layer           (pe_op_layer),
        .pe_busy               (pe_busy),
        .coef_rd_valid         (coef_rd_valid),
        .coef_rd_row           (coef_rd_row),
        .coef_rd_data          (coef_rd_data),
        .cfg_base              (cfg_base),
        .cfg_length            (cfg_length),
        .cfg_sinks             (cfg_sinks),
        .clr_valid             (clr_valid),
        .clr_disable           (clr_disable),
        .clr_layer             (clr_layer),
        .clr_ready             (clr_ready),
        .lay_enabled           (lay_enabled),
        .lay_count             (lay_count),
        .lay_sinks_written     (lay_sinks_written),
        .lay_offset            (lay_offset),
        .clear_busy            (clear_busy),
        .rewrite_busy          (rewrite_busy),
        .lay_dropped           (lay_dropped),
        .issue_valid           (issue_valid),
        .issue_window          (issue_window),
        .issue_sink            (issue_sink),
        .issue_last            (issue_last),
        .issue_tag             (issue_tag),
        .issue_sink_row        (issue_sink_row),
        .sink_reads_pending    (sink_reads_pending),
        .sink_write_start      (sink_write_start),
        .sink_write_row        (sink_write_row),
        .sink_write_done       (sink_write_done)
    );

    // Sink store
    wire         sink_read_valid;
    wire [7:0]   sink_read_row;
    wire [255:0] sink_key_data;
    wire [255:0] sink_value_data;

    kvc_sink_store u_sink_store (
        .clk          (clk),
        .rst_n        (store_rst_n),
        .test_mode    (test_mode),
        .append_valid (part0_append_valid),
        .append_beat  (part0_append_beat),
        .append_data  (part0_append_data),
        .write_start  (sink_write_start),
        .write_row    (sink_write_row),
        .write_done   (sink_write_done),
        .read_valid   (sink_read_valid),
        .read_row     (sink_read_row),
        .key_data     (sink_key_data),
        .value_data   (sink_value_data)
    );

    // Output register, east edge
    kvc_output #(
        .ROTATORS (ROTATORS)
    ) u_output (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .issue_valid        (issue_valid),
        .issue_window       (issue_window),
        .issue_sink         (issue_sink),
        .issue_last         (issue_last),
        .issue_tag          (issue_tag),
        .issue_sink_row     (issue_sink_row),
        .sink_read_valid    (sink_read_valid),
        .sink_read_row      (sink_read_row),
        .sink_reads_pending (sink_reads_pending),
        .stream_data        (part0_stream_data),
        .sink_key_data      (sink_key_data),
        .sink_value_data    (sink_value_data),
        .str_valid          (str_valid),
        .str_data           (str_data),
        .str_tag            (str_tag),
        .str_last           (str_last),
        .str_empty          (str_empty)
    );

endmodule
