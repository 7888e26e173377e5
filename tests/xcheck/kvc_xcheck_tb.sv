// Diphda-KVC control outputs after reset, four-state
`timescale 1ns / 1ps

module kvc_xcheck_tb;

  localparam int QUIET_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 4000;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic app_valid;
  wire app_ready;
  logic app_first;
  logic [2:0] app_layer;
  logic [511:0] app_data;
  logic req_valid;
  wire req_ready;
  logic [2:0] req_layer;
  logic [7:0] req_tag;
  wire str_valid;
  wire [767:0] str_data;
  wire [7:0] str_tag;
  wire str_last;
  wire str_empty;
  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [11:0] scan_out;

`ifdef KVC_N2
  kvc_top_n2 dut (
`else
  kvc_top dut (
`endif
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .app_valid(app_valid),
    .app_ready(app_ready),
    .app_first(app_first),
    .app_layer(app_layer),
    .app_data(app_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_layer(req_layer),
    .req_tag(req_tag),
    .str_valid(str_valid),
    .str_data(str_data),
    .str_tag(str_tag),
    .str_last(str_last),
    .str_empty(str_empty),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out)
  );

  int core_reset_cycles;
  int reg_reset_cycles;
  int cycle;
  int unknown_cycles;
  bit checking;
  bit beat_seen;
  bit empty_seen;

  // Clocks: reg_clk rises on every second clk rising edge
  initial begin
    clk = 0;
    reg_clk = 0;
    forever begin
      #0.5;
      clk = 1;
      reg_clk = !reg_clk;
      #0.5;
      clk = 0;
    end
  end

  // Control outputs must be known once the resets have acted
  always @(negedge clk) begin
    if (checking && $isunknown({app_ready, req_ready, str_valid, str_last, str_empty, axi_awready, axi_wready,
                                axi_arready, axi_bvalid, axi_rvalid})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("UNKNOWN [cycle %0d] app_ready %b req_ready %b str_valid %b str_last %b str_empty %b awready %b wready %b arready %b bvalid %b rvalid %b",
                 cycle, app_ready, req_ready, str_valid, str_last, str_empty, axi_awready, axi_wready,
                 axi_arready, axi_bvalid, axi_rvalid);
    end
    if (str_valid === 1'b1) begin
      beat_seen = 1;
      if (str_empty === 1'b1) empty_seen = 1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Register port transfers
  task automatic wait_reg_edges(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    int waited;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1;
    axi_wvalid <= 1;
    axi_bready <= 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < TIMEOUT_CYCLES);
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES);
    axi_bready <= 0;
    if (waited >= TIMEOUT_CYCLES) $display("NOTE: write to 0x%03h got no response", address);
  endtask

  task automatic register_read(logic [11:0] address);
    int waited;
    axi_araddr <= address;
    axi_arvalid <= 1;
    axi_rready <= 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    axi_arvalid <= 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES);
    axi_rready <= 0;
    $display("kvc_xcheck_tb: read 0x%03h = 0x%08h", address, axi_rdata);
  endtask

  task automatic append_token(logic [2:0] layer);
    int waited;
    for (int beat = 0; beat < 4; beat++) begin
      app_valid <= 1;
      app_first <= beat == 0;
      app_layer <= layer;
      app_data <= {16{32'h3840_38C0 + beat}};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (app_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    end
    app_valid <= 0;
  endtask

  task automatic gather(logic [2:0] layer, logic [7:0] tag);
    int waited;
    req_valid <= 1;
    req_layer <= layer;
    req_tag <= tag;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    req_valid <= 0;
    repeat (40) @(posedge clk);
  endtask

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    app_valid = 0;
    app_first = 0;
    app_layer = 0;
    app_data = '0;
    req_valid = 0;
    req_layer = 0;
    req_tag = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    cycle = 0;
    unknown_cycles = 0;
    checking = 0;
    beat_seen = 0;
    empty_seen = 0;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 8;
    if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles)) reg_reset_cycles = 4;
    $display("kvc_xcheck_tb: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles",
             core_reset_cycles, reg_reset_cycles);

    // Apply both resets from time 0, each for its own length
    fork
      begin
        if (core_reset_cycles > 0) repeat (core_reset_cycles) @(posedge clk);
        rst_n <= 1;
      end
      begin
        if (reg_reset_cycles > 0) repeat (reg_reset_cycles) @(posedge reg_clk);
        reg_rst_n <= 1;
      end
    join
    @(posedge reg_clk);
    checking = 1;
    $display("kvc_xcheck_tb: resets released, checking control outputs from cycle %0d", cycle);

    // Idle, then a short sequence through every port
    repeat (QUIET_CYCLES) @(posedge clk);
    register_read(12'h000);
    register_write(12'h100, 32'd4);
    register_write(12'h104, 32'd2);
    register_write(12'h108, 32'd1);
    register_write(12'h10C, 32'd1);
    gather(3'd1, 8'h11);
    gather(3'd0, 8'h12);
    append_token(3'd0);
    append_token(3'd0);
    append_token(3'd0);
    gather(3'd0, 8'h13);
    register_read(12'h10C);
    repeat (QUIET_CYCLES) @(posedge clk);

    // Verdict
    if (!beat_seen || !empty_seen) $display("NOTE: the gathers returned no stream beat or no empty beat");
    if (unknown_cycles == 0 && beat_seen && empty_seen) begin
      $display("kvc_xcheck_tb: no control output unknown in %0d cycles after the resets", cycle);
      $display("XCHECK PASS");
    end else begin
      $display("kvc_xcheck_tb: %0d cycles with an unknown control output", unknown_cycles);
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
