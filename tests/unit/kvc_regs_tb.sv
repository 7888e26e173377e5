// Register port unit testbench

`timescale 1ns/1ps

module kvc_regs_tb;

    parameter integer RANDOM_TRANSFERS = 3000;

    localparam [31:0] DEVICE_ID   = 32'h4B56_4303;
    localparam [1:0]  RESP_OKAY   = 2'd0;
    localparam [1:0]  RESP_SLVERR = 2'd2;
    localparam [1:0]  RESP_DECERR = 2'd3;

    // Clocks: reg_clk rises on every second clk rising edge
    reg clk     = 1'b0;
    reg reg_clk = 1'b0;

    always begin
        #0.5;
        clk     = 1'b1;
        reg_clk = ~reg_clk;
        #0.5;
        clk     = 1'b0;
    end

    reg rst_n     = 1'b0;
    reg reg_rst_n = 1'b0;

    // AXI master signals
    reg         axi_awvalid = 1'b0;
    wire        axi_awready;
    reg  [11:0] axi_awaddr  = 12'd0;
    reg         axi_wvalid  = 1'b0;
    wire        axi_wready;
    reg  [31:0] axi_wdata   = 32'd0;
    reg  [3:0]  axi_wstrb   = 4'd0;
    wire        axi_bvalid;
    reg         axi_bready  = 1'b0;
    wire [1:0]  axi_bresp;
    reg         axi_arvalid = 1'b0;
    wire        axi_arready;
    reg  [11:0] axi_araddr  = 12'd0;
    wire        axi_rvalid;
    reg         axi_rready  = 1'b0;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;

    wire        core_rst_n;
    wire        reg_rst_sync_n;
    wire        creq;
    wire        creq_write;
    wire [11:0] creq_addr;
    wire [31:0] creq_wdata;
    wire [3:0]  creq_wstrb;
    wire        cack;
    wire [31:0] cack_rdata;
    wire [1:0]  cack_resp;

    wire [71:0]  cfg_base;
    wire [79:0]  cfg_length;
    wire [31:0]  cfg_sinks;
    wire         clr_valid;
    wire         clr_disable;
    wire [2:0]   clr_layer;
    reg          clr_ready = 1'b0;
    reg  [7:0]   lay_enabled = 8'd0;
    reg  [79:0]  lay_count = 80'd0;
    reg  [31:0]  lay_sinks_written = 32'd0;
    reg  [255:0] lay_offset = 256'd0;
    reg          clear_busy = 1'b0;
    reg          rewrite_busy = 1'b0;
    reg  [7:0]   lay_dropped = 8'd0;
    reg  [4:0]   freq_index = 5'd0;
    wire [63:0]  freq_data;
    wire         tab_valid;
    wire         tab_write;
    wire [7:0]   tab_row;
    wire [63:0]  tab_wdata;
    reg          tab_done = 1'b0;
    reg  [63:0]  tab_rdata = 64'd0;

    kvc_reset_sync u_reset_sync (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (rst_n),
        .reg_rst_n      (reg_rst_n),
        .core_rst_n     (core_rst_n),
        .reg_rst_sync_n (reg_rst_sync_n)
    );

    kvc_axi_slave u_slave (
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

    kvc_regfile u_regfile (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (1'b0),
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
        .lay_dropped       (lay_dropped),
        .clear_busy        (clear_busy),
        .rewrite_busy      (rewrite_busy),
        .freq_index        (freq_index),
        .freq_data         (freq_data),
        .tab_valid         (tab_valid),
        .tab_write         (tab_write),
        .tab_row           (tab_row),
        .tab_wdata         (tab_wdata),
        .tab_done          (tab_done),
        .tab_rdata         (tab_rdata)
    );

    integer errors = 0;
    integer checks = 0;

    task automatic fail(input [8*64-1:0] what);
        $display("ERROR at %0t: %0s", $time, what);
        errors = errors + 1;
    endtask

    // The stand-ins register the core reset once, as the ring controller and the phase engine do
    reg unit_rst_n;

    always @(posedge clk) begin
        unit_rst_n <= core_rst_n;
    end

    // Ring controller stand-in: accepts clear commands after a random delay
    integer clr_delay_max = 4;
    integer clr_wait      = -1;
    integer clr_accepted  = 0;
    reg     last_clr_disable;
    reg [2:0] last_clr_layer;

    always @(posedge clk) begin
        if (unit_rst_n !== 1'b1) begin
            clr_ready <= 1'b0;
            clr_wait  <= -1;
        end
        else begin
            if (clr_valid && clr_ready) begin
                clr_accepted     <= clr_accepted + 1;
                last_clr_disable <= clr_disable;
                last_clr_layer   <= clr_layer;
            end
            if (clr_valid && !clr_ready && clr_wait < 0)
                clr_wait <= $urandom_range(0, clr_delay_max);
            else if (clr_wait > 0)
                clr_wait <= clr_wait - 1;
            clr_ready <= clr_valid && !clr_ready && clr_wait == 0;
            if (clr_ready)
                clr_wait <= -1;
        end
    end

    // Phase engine stand-in: serves table accesses after a random delay
    integer     tab_delay_max = 4;
    integer     tab_state     = 0;
    integer     tab_wait      = 0;
    integer     tab_writes    = 0;
    reg         tab_held_write;
    reg [7:0]   tab_held_row;
    reg [63:0]  tab_held_wdata;
    reg [63:0]  stub_table [0:255];

    always @(posedge clk) begin
        if (unit_rst_n !== 1'b1) begin
            tab_state <= 0;
            tab_done  <= 1'b0;
        end
        else begin
            tab_done <= 1'b0;
            case (tab_state)
                0: begin
                    if (tab_valid) begin
                        tab_held_write <= tab_write;
                        tab_held_row   <= tab_row;
                        tab_held_wdata <= tab_wdata;
                        tab_wait       <= $urandom_range(0, tab_delay_max);
                        tab_state      <= 1;
                    end
                end
                1: begin
                    if (!tab_valid || tab_write !== tab_held_write || tab_row !== tab_held_row
                        || (tab_write && tab_wdata !== tab_held_wdata))
                        fail("table request changed before tab_done");
                    if (tab_wait == 0) begin
                        tab_done  <= 1'b1;
                        tab_rdata <= stub_table[tab_held_row];
                        if (tab_held_write) begin
                            stub_table[tab_held_row] <= tab_held_wdata;
                            tab_writes <= tab_writes + 1;
                        end
                        tab_state <= 2;
                    end
                    else
                        tab_wait <= tab_wait - 1;
                end
                2: begin
                    tab_state <= 3;
                end
                default: begin
                    if (tab_valid)
                        fail("tab_valid still high in the cycle after tab_done");
                    tab_state <= 0;
                end
            endcase
        end
    end

    // Reference model of the registers
    reg [8:0]  model_base   [0:7];
    reg [9:0]  model_length [0:7];
    reg [3:0]  model_sinks  [0:7];
    reg [31:0] model_freq   [0:63];
    reg [7:0]  model_table_addr;
    reg [31:0] model_table_lo;
    reg [31:0] model_table_hi;
    reg [63:0] model_table  [0:255];
    reg [2:0]  model_clear_layer;
    reg        model_clear_kind;
    reg [7:0]  model_dropped;
    reg        model_again;

    task automatic model_reset;
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            model_base[i]   = 9'd0;
            model_length[i] = 10'd0;
            model_sinks[i]  = 4'd0;
        end
        for (i = 0; i < 64; i = i + 1)
            model_freq[i] = 32'd0;
        model_table_addr  = 8'd0;
        model_table_lo    = 32'd0;
        model_table_hi    = 32'd0;
        model_clear_layer = 3'd0;
        model_clear_kind = 1'b0;
        model_dropped = 8'd0;
        model_again = 1'b0;
    endtask

    function automatic [31:0] merge(input [31:0] old_value, input [31:0] new_value, input [3:0] strobe);
        integer b;
        merge = old_value;
        for (b = 0; b < 4; b = b + 1)
            if (strobe[b])
                merge[8*b +: 8] = new_value[8*b +: 8];
    endfunction

    function automatic [1:0] classify(input [11:0] a, input bit write);
        reg mapped;
        reg read_only;
        mapped    = 1'b0;
        read_only = 1'b0;
        if (a[1:0] == 2'd0) begin
            if (a == 12'h000 || a == 12'h004) begin
                mapped = 1'b1;
                read_only = 1'b1;
            end
            if (a == 12'h008)
                mapped = 1'b1;
            if (a >= 12'h100 && a < 12'h180)
                mapped = 1'b1;
            if (a >= 12'h180 && a < 12'h1A0) begin
                mapped = 1'b1;
                read_only = 1'b1;
            end
            if (a >= 12'h200 && a < 12'h300)
                mapped = 1'b1;
            if (a == 12'h300 || a == 12'h304 || a == 12'h308)
                mapped = 1'b1;
            if (a == 12'h30C || a == 12'h310) begin
                mapped = 1'b1;
                read_only = 1'b1;
            end
        end
        if (!mapped)
            classify = RESP_DECERR;
        else if (write && read_only)
            classify = RESP_SLVERR;
        else
            classify = RESP_OKAY;
    endfunction

    // Expected read data; table data reads advance the model as the hardware does
    task automatic model_read(input [11:0] a, output [1:0] resp, output [31:0] data);
        integer layer;
        layer = a[6:4];
        resp  = classify(a, 1'b0);
        data  = 32'd0;
        if (resp == RESP_OKAY) begin
            if (a == 12'h000)
                data = DEVICE_ID;
            else if (a == 12'h004)
                data = {16'd0, lay_enabled, 5'd0, |model_dropped, rewrite_busy, clear_busy};
            else if (a == 12'h008)
                data = {23'd0, model_again, model_dropped};
            else if (a < 12'h180) begin
                case (a[3:2])
                    2'd0: data = {23'd0, model_base[layer]};
                    2'd1: data = {22'd0, model_length[layer]};
                    2'd2: data = {28'd0, model_sinks[layer]};
                    default: data = {12'd0, lay_sinks_written[4*layer +: 4], 2'd0, lay_count[10*layer +: 10], 2'd0,
                                     lay_enabled[layer], clear_busy && model_clear_kind && model_clear_layer == layer};
                endcase
            end
            else if (a < 12'h1A0)
                data = lay_offset[32*a[4:2] +: 32];
            else if (a < 12'h300)
                data = model_freq[a[7:2]];
            else if (a == 12'h300)
                data = {24'd0, model_table_addr};
            else if (a == 12'h304)
                data = model_table_lo;
            else if (a == 12'h308)
                data = model_table_hi;
            else if (a == 12'h30C)
                data = model_table[model_table_addr][31:0];
            else begin
                data = model_table[model_table_addr][63:32];
                model_table_addr = model_table_addr + 8'd1;
            end
        end
    endtask

    // DROPPED: a drop sets the bit of its layer, and AGAIN when that bit is set already
    task automatic model_drop(input [7:0] bits);
        if (|(bits & model_dropped))
            model_again = 1'b1;
        model_dropped = model_dropped | bits;
    endtask

    task automatic model_clear_dropped(input [31:0] d, input [3:0] s);
        if (s[0])
            model_dropped = model_dropped & ~d[7:0];
        if (s[1] && d[8])
            model_again = 1'b0;
    endtask

    // Apply a completed write to the model and return the clear command it should raise
    task automatic model_write(input [11:0] a, input [31:0] d, input [3:0] s, output [1:0] resp,
                               output bit command, output bit disable_only);
        integer layer;
        reg [31:0] merged;
        layer        = a[6:4];
        resp         = classify(a, 1'b1);
        command      = 1'b0;
        disable_only = 1'b0;
        if (resp == RESP_OKAY && a == 12'h008)
            model_clear_dropped(d, s);
        else if (resp == RESP_OKAY) begin
            if (a < 12'h180) begin
                case (a[3:2])
                    2'd0: begin
                        merged = merge({23'd0, model_base[layer]}, d, s);
                        model_base[layer] = merged[8:0];
                    end
                    2'd1: begin
                        merged = merge({22'd0, model_length[layer]}, d, s);
                        model_length[layer] = merged[9:0];
                    end
                    2'd2: begin
                        merged = merge({28'd0, model_sinks[layer]}, d, s);
                        model_sinks[layer] = merged[3:0];
                    end
                    default: begin
                        command      = s[0] && (d[0] || d[1]);
                        disable_only = !d[0];
                    end
                endcase
            end
            else if (a < 12'h300)
                model_freq[a[7:2]] = merge(model_freq[a[7:2]], d, s);
            else if (a == 12'h300)
                model_table_addr = s[0] ? d[7:0] : model_table_addr;
            else if (a == 12'h304)
                model_table_lo = merge(model_table_lo, d, s);
            else begin
                model_table_hi = merge(model_table_hi, d, s);
                model_table[model_table_addr] = {model_table_hi, model_table_lo};
                model_table_addr = model_table_addr + 8'd1;
            end
        end
    endtask

    // Master side. The master is reset with reg_rst_n and then drops its transfer.
    reg master_abort = 1'b0;

    always @(negedge reg_rst_n) begin
        master_abort = 1'b1;
        axi_awvalid  = 1'b0;
        axi_wvalid   = 1'b0;
        axi_arvalid  = 1'b0;
        axi_bready   = 1'b0;
        axi_rready   = 1'b0;
    end

    task automatic reg_cycles(input integer n);
        repeat (n) @(negedge reg_clk);
    endtask

    // Present one write; returns 0 when the transfer was dropped by a register-port reset
    task automatic axi_write(input [11:0] a, input [31:0] d, input [3:0] s, input integer aw_delay,
                             input integer w_delay, input integer b_delay, output [1:0] resp, output bit done);
        done = 1'b0;
        resp = 2'bxx;
        fork
            begin
                reg_cycles(aw_delay);
                if (!master_abort) begin
                    axi_awvalid = 1'b1;
                    axi_awaddr  = a;
                    while (!master_abort && axi_awready !== 1'b1)
                        @(negedge reg_clk);
                    @(negedge reg_clk);
                    axi_awvalid = 1'b0;
                    axi_awaddr  = $urandom;
                end
            end
            begin
                reg_cycles(w_delay);
                if (!master_abort) begin
                    axi_wvalid = 1'b1;
                    axi_wdata  = d;
                    axi_wstrb  = s;
                    while (!master_abort && axi_wready !== 1'b1)
                        @(negedge reg_clk);
                    @(negedge reg_clk);
                    axi_wvalid = 1'b0;
                    axi_wdata  = $urandom;
                    axi_wstrb  = $urandom;
                end
            end
        join
        if (b_delay < 0)
            axi_bready = !master_abort;
        while (!master_abort && axi_bvalid !== 1'b1)
            @(negedge reg_clk);
        if (b_delay > 0)
            reg_cycles(b_delay);
        if (!master_abort) begin
            axi_bready = 1'b1;
            resp = axi_bresp;
            done = 1'b1;
            @(negedge reg_clk);
            axi_bready = 1'b0;
        end
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
    endtask

    task automatic axi_read(input [11:0] a, input integer ar_delay, input integer r_delay,
                            output [1:0] resp, output [31:0] data, output bit done);
        done = 1'b0;
        resp = 2'bxx;
        data = 32'hxxxxxxxx;
        reg_cycles(ar_delay);
        if (!master_abort) begin
            axi_arvalid = 1'b1;
            axi_araddr  = a;
            while (!master_abort && axi_arready !== 1'b1)
                @(negedge reg_clk);
            @(negedge reg_clk);
            axi_arvalid = 1'b0;
            axi_araddr  = $urandom;
        end
        if (r_delay < 0)
            axi_rready = !master_abort;
        while (!master_abort && axi_rvalid !== 1'b1)
            @(negedge reg_clk);
        if (r_delay > 0)
            reg_cycles(r_delay);
        if (!master_abort) begin
            axi_rready = 1'b1;
            resp = axi_rresp;
            data = axi_rdata;
            done = 1'b1;
            @(negedge reg_clk);
            axi_rready = 1'b0;
        end
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
    endtask

    function automatic integer small_delay();
        integer pick;
        pick = $urandom_range(0, 9);
        if (pick < 5)
            small_delay = 0;
        else if (pick < 9)
            small_delay = $urandom_range(1, 3);
        else
            small_delay = $urandom_range(4, 12);
    endfunction

    function automatic integer response_delay();
        integer pick;
        pick = $urandom_range(0, 9);
        if (pick < 3)
            response_delay = -1;
        else if (pick < 7)
            response_delay = 0;
        else
            response_delay = $urandom_range(1, 6);
    endfunction

    // Compare the continuous outputs with the model
    task automatic check_outputs;
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            if (cfg_base[9*i +: 9] !== model_base[i] || cfg_length[10*i +: 10] !== model_length[i]
                || cfg_sinks[4*i +: 4] !== model_sinks[i])
                fail("layer settings on cfg_* differ from the model");
        end
        for (i = 0; i < 32; i = i + 1) begin
            @(negedge clk);
            freq_index = i;
            #0.1;
            if (freq_data !== {model_freq[2*i+1], model_freq[2*i]})
                fail("freq_data differs from the model");
        end
        checks = checks + 1;
    endtask

    // Checked transfers
    task automatic write_check(input [11:0] a, input [31:0] d, input [3:0] s);
        reg [1:0] resp;
        reg [1:0] expected;
        bit       done;
        bit       command;
        bit       disable_only;
        integer   accepted_before;
        accepted_before = clr_accepted;
        axi_write(a, d, s, small_delay(), small_delay(), response_delay(), resp, done);
        model_write(a, d, s, expected, command, disable_only);
        checks = checks + 1;
        if (resp !== expected) begin
            $display("ERROR: write %h data %h strobe %b: response %0d expected %0d", a, d, s, resp, expected);
            errors = errors + 1;
        end
        if (clr_accepted != accepted_before + (command ? 1 : 0)) begin
            $display("ERROR: write %h data %h: %0d clear commands accepted, expected %0d",
                     a, d, clr_accepted - accepted_before, command);
            errors = errors + 1;
        end
        else if (command && (last_clr_layer !== a[6:4] || last_clr_disable !== disable_only)) begin
            $display("ERROR: write %h data %h: clear command layer %0d disable %b", a, d, last_clr_layer, last_clr_disable);
            errors = errors + 1;
        end
        if (command) begin
            model_clear_layer = a[6:4];
            model_clear_kind = !disable_only;
        end
    endtask

    task automatic read_check(input [11:0] a);
        reg [1:0]  resp;
        reg [31:0] data;
        reg [1:0]  expected_resp;
        reg [31:0] expected_data;
        bit        done;
        axi_read(a, small_delay(), response_delay(), resp, data, done);
        model_read(a, expected_resp, expected_data);
        checks = checks + 1;
        if (resp !== expected_resp || data !== expected_data) begin
            $display("ERROR: read %h: response %0d data %h, expected %0d %h", a, resp, data, expected_resp, expected_data);
            errors = errors + 1;
        end
    endtask

    function automatic [11:0] random_address();
        integer pick;
        pick = $urandom_range(0, 20);
        case (pick)
            0, 1:         random_address = 12'h000 + 4 * $urandom_range(0, 1);
            2, 3, 4, 5:   random_address = 12'h100 + 4 * $urandom_range(0, 31);
            6:            random_address = 12'h180 + 4 * $urandom_range(0, 7);
            7, 8, 9, 10:  random_address = 12'h200 + 4 * $urandom_range(0, 63);
            11, 12, 13:   random_address = 12'h300 + 4 * $urandom_range(0, 4);
            14:           random_address = 12'h300 + 4 * $urandom_range(5, 7);
            15:           random_address = 12'h1A0 + 4 * $urandom_range(0, 23);
            16:           random_address = {$urandom} & 12'hFFC;
            17:           random_address = 12'h100 + $urandom_range(0, 127);
            18:           random_address = 12'h008;
            default:      random_address = $urandom;
        endcase
    endfunction

    // Change the ring controller status between transfers
    task automatic shuffle_status;
        lay_enabled       = $urandom;
        lay_count         = {$urandom, $urandom, $urandom};
        lay_sinks_written = $urandom;
        lay_offset        = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        clear_busy        = $urandom;
        rewrite_busy      = $urandom;
    endtask

    // Bus monitors
    reg     core_rst_seen;
    reg     reg_reset_seen;
    reg     reg_reset_applied = 1'b0;
    integer handshakes_in_reset = 0;
    integer early_aborts        = 0;

    always @(posedge reg_clk) begin
        core_rst_seen <= core_rst_n;
        if (reg_rst_n && reg_rst_sync_n) begin
            if (axi_awready !== axi_wready)
                fail("awready and wready differ");
            if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
                fail("awready raised without both write valids");
            if ((axi_awready === 1'b1 || axi_arready === 1'b1) && core_rst_seen === 1'b0)
                fail("transfer accepted while the core was in reset");
            if ((axi_awvalid && axi_awready === 1'b1 || axi_arvalid && axi_arready === 1'b1) && core_rst_n === 1'b0)
                handshakes_in_reset <= handshakes_in_reset + 1;
        end
        if (reg_rst_sync_n === 1'b0)
            reg_reset_applied <= 1'b1;
        if (reg_rst_sync_n === 1'b1 && reg_reset_applied) begin
            if (^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 1'bx)
                fail("AXI handshake output unknown after reset");
            if (axi_bvalid === 1'b1 && ^axi_bresp === 1'bx)
                fail("bresp unknown while bvalid");
            if (axi_rvalid === 1'b1 && (^axi_rresp === 1'bx || ^axi_rdata === 1'bx))
                fail("rresp or rdata unknown while rvalid");
        end
        if (reg_rst_sync_n === 1'b0 && reg_reset_seen === 1'b0 && (axi_bvalid || axi_rvalid || axi_awready || axi_arready))
            fail("AXI slave output active during reset");
        reg_reset_seen <= reg_rst_sync_n;
    end

    // Hold the response steady until it is taken
    reg [1:0]  held_bresp;
    reg [1:0]  held_rresp;
    reg [31:0] held_rdata;
    reg        held_b = 1'b0;
    reg        held_r = 1'b0;

    always @(posedge reg_clk) begin
        if (held_b && reg_rst_sync_n && axi_bvalid !== 1'b1)
            fail("bvalid dropped before bready");
        if (held_b && axi_bvalid === 1'b1 && axi_bresp !== held_bresp)
            fail("bresp changed while bvalid");
        if (held_r && reg_rst_sync_n && axi_rvalid !== 1'b1)
            fail("rvalid dropped before rready");
        if (held_r && axi_rvalid === 1'b1 && (axi_rresp !== held_rresp || axi_rdata !== held_rdata))
            fail("read response changed while rvalid");
        held_b     <= axi_bvalid === 1'b1 && axi_bready !== 1'b1 && reg_rst_sync_n;
        held_r     <= axi_rvalid === 1'b1 && axi_rready !== 1'b1 && reg_rst_sync_n;
        held_bresp <= axi_bresp;
        held_rresp <= axi_rresp;
        held_rdata <= axi_rdata;
    end

    // Apply resets of the minimum length
    task automatic core_reset_pulse(input integer clk_cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (clk_cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic reg_reset_pulse(input integer reg_cycles_low);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (reg_cycles_low) @(negedge reg_clk);
        reg_rst_n    = 1'b1;
        master_abort = 1'b0;
    endtask

    // Read every register back and compare with the model
    task automatic sweep_registers;
        integer i;
        read_check(12'h000);
        read_check(12'h004);
        read_check(12'h008);
        for (i = 0; i < 32; i = i + 1)
            read_check(12'h100 + 4 * i);
        for (i = 0; i < 8; i = i + 1)
            read_check(12'h180 + 4 * i);
        for (i = 0; i < 64; i = i + 1)
            read_check(12'h200 + 4 * i);
        read_check(12'h300);
        read_check(12'h304);
        read_check(12'h308);
    endtask

    // A write and a read pending together: the write goes first
    task automatic check_write_first;
        reg [1:0]  write_resp;
        reg [1:0]  read_resp;
        reg [31:0] read_data;
        reg [1:0]  expected_resp;
        reg [31:0] expected_data;
        bit        write_done;
        bit        read_done;
        bit        command;
        bit        disable_only;
        integer    write_time;
        integer    read_time;
        reg [11:0] a;
        reg [31:0] d;
        a = 12'h104 + 16 * $urandom_range(0, 7);
        d = $urandom;
        write_time = -1;
        read_time  = -1;
        fork
            axi_write(a, d, 4'hF, 0, 0, 0, write_resp, write_done);
            axi_read(a, 0, 0, read_resp, read_data, read_done);
            begin
                while (write_time < 0 || read_time < 0) begin
                    @(posedge reg_clk);
                    if (axi_awvalid && axi_awready === 1'b1 && write_time < 0)
                        write_time = $time;
                    if (axi_arvalid && axi_arready === 1'b1 && read_time < 0)
                        read_time = $time;
                end
            end
        join
        model_write(a, d, 4'hF, expected_resp, command, disable_only);
        model_read(a, expected_resp, expected_data);
        checks = checks + 1;
        if (!(write_time < read_time))
            fail("read accepted before a pending write");
        if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== expected_data)
            fail("write-first pair returned wrong data");
    endtask

    // AW or W alone must not be accepted; the monitor flags an early awready
    task automatic check_write_pairing;
        reg [1:0] resp;
        bit       done;
        bit       command;
        bit       disable_only;
        reg [1:0] expected;
        axi_write(12'h108, 32'h5, 4'h1, 0, 6, 0, resp, done);
        model_write(12'h108, 32'h5, 4'h1, expected, command, disable_only);
        checks = checks + 1;
        if (resp !== expected)
            fail("write with W late answered wrongly");
        axi_write(12'h118, 32'h6, 4'h1, 7, 0, 0, resp, done);
        model_write(12'h118, 32'h6, 4'h1, expected, command, disable_only);
        checks = checks + 1;
        if (resp !== expected)
            fail("write with AW late answered wrongly");
    endtask

    // Clock cycles, counted at each rising edge of clk
    integer clk_count = 0;

    always @(posedge clk) begin
        clk_count <= clk_count + 1;
    end

    // Drive lay_dropped in cycle c, the cycle that the rising edge of clk with clk_count at c ends
    task automatic drop_in_cycle(input integer c, input [7:0] bits);
        if (clk_count > c)
            fail("drop pulse asked for a cycle that has passed");
        while (clk_count < c)
            @(negedge clk);
        lay_dropped = bits;
        @(negedge clk);
        lay_dropped = 8'd0;
    endtask

    task automatic drop_pulse(input [7:0] bits);
        @(negedge clk);
        drop_in_cycle(clk_count, bits);
        model_drop(bits);
    endtask

    // Wait for the handshake of a write (address and data) or of a read address
    task automatic wait_accept(input bit write, output integer accepted);
        do
            @(posedge reg_clk);
        while (!(write ? (axi_awvalid && axi_awready === 1'b1) : (axi_arvalid && axi_arready === 1'b1)));
        accepted = clk_count;
    endtask

    // A write to DROPPED accepted in cycle a is performed in a+3. Drive a drop in a+3+offset: the
    // drop and the write take effect in their order, and in the same cycle the drop looks at the
    // bits before the write and its set wins.
    task automatic drop_write_trial(input integer offset, input [31:0] d, input [3:0] s, input [7:0] bits);
        reg [1:0] resp;
        bit       done;
        integer   accepted;
        reg       again_set;
        fork
            axi_write(12'h008, d, s, 0, 0, 0, resp, done);
            begin
                wait_accept(1'b1, accepted);
                drop_in_cycle(accepted + 3 + offset, bits);
            end
        join
        checks = checks + 1;
        if (resp !== RESP_OKAY)
            fail("write to DROPPED met by a drop answered wrongly");
        if (offset < 0) begin
            model_drop(bits);
            model_clear_dropped(d, s);
        end
        else if (offset > 0) begin
            model_clear_dropped(d, s);
            model_drop(bits);
        end
        else begin
            again_set = |(bits & model_dropped);
            model_clear_dropped(d, s);
            model_dropped = model_dropped | bits;
            model_again = model_again | again_set;
        end
        read_check(12'h008);
        read_check(12'h004);
    endtask

    // A read accepted in cycle a returns DROPPED or STATUS as it is in a+3, so it sees a drop
    // driven in a+2 or earlier
    task automatic drop_read_trial(input integer offset, input [11:0] a, input [7:0] bits);
        reg [1:0]  resp;
        reg [31:0] data;
        reg [1:0]  expected_resp;
        reg [31:0] unseen;
        reg [31:0] seen;
        bit        done;
        integer    accepted;
        fork
            axi_read(a, 0, 0, resp, data, done);
            begin
                wait_accept(1'b0, accepted);
                drop_in_cycle(accepted + 3 + offset, bits);
            end
        join
        model_read(a, expected_resp, unseen);
        model_drop(bits);
        model_read(a, expected_resp, seen);
        checks = checks + 1;
        if (resp !== RESP_OKAY || data !== (offset <= -1 ? seen : unseen)) begin
            $display("ERROR: read %h with a drop of 0x%02h %0d cycles after a+3: data %h, expected %h", a, bits, offset,
                     data, offset <= -1 ? seen : unseen);
            errors = errors + 1;
        end
    endtask

    // Core reset at a given offset into a transfer
    task automatic core_reset_trial(input integer offset, input integer kind);
        reg [1:0]  resp;
        reg [31:0] data;
        reg [1:0]  expected_resp;
        reg [31:0] expected_data;
        bit        done;
        reg [11:0] a;
        reg [11:0] read_address;
        a = 12'h100 + 16 * $urandom_range(0, 7);
        read_address = (kind == 1) ? 12'h200 + 4 * $urandom_range(0, 63) : 12'h310;
        drop_pulse(8'd1 << offset % 8);
        drop_pulse(8'd1 << offset % 8);
        model_read(read_address, expected_resp, expected_data);
        clr_delay_max = 30;
        tab_delay_max = 30;
        fork
            begin
                case (kind)
                    0: axi_write(a, $urandom, 4'hF, 0, 1, 0, resp, done);
                    2: axi_write(12'h308, $urandom, 4'hF, 0, 0, 0, resp, done);
                    3: axi_write(a + 12'hC, 32'h1, 4'h1, 0, 0, 0, resp, done);
                    default: axi_read(read_address, 0, 0, resp, data, done);
                endcase
            end
            begin
                repeat (offset) @(negedge clk);
                core_reset_pulse(8);
            end
        join
        model_reset();
        sync_table_model();
        checks = checks + 1;
        if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
            fail("transfer across a core reset ended without OKAY or SLVERR");
        if ((kind == 1 || kind == 4) && resp === RESP_SLVERR && data !== 32'd0)
            fail("aborted read returned data");
        if ((kind == 1 || kind == 4) && resp === RESP_OKAY && data !== expected_data)
            fail("read completed before a core reset returned wrong data");
        // Present a transfer in the first cycle after the reset ends
        axi_read(a, 0, 0, resp, data, done);
        checks = checks + 1;
        if (resp !== RESP_OKAY || data !== 32'd0)
            fail("first read after a core reset returned wrong data");
        read_check(12'h000);
        read_check(12'h008);
        read_check(12'h004);
        clr_delay_max = 4;
        tab_delay_max = 4;
    endtask

    // A transfer presented during a core reset waits for its end
    task automatic transfer_held_through_reset(input integer offset);
        reg [1:0]  resp;
        reg [31:0] data;
        bit        done;
        fork
            core_reset_pulse(8);
            begin
                repeat (offset) @(negedge clk);
                axi_read(12'h000, 0, 0, resp, data, done);
            end
        join
        // The reset reaches the slave through the synchronizer, so a read presented in the
        // first two clk cycles of rst_n may still be accepted and is then answered SLVERR
        checks = checks + 1;
        if (offset < 2 && resp === RESP_SLVERR && data === 32'd0)
            early_aborts = early_aborts + 1;
        else if (resp !== RESP_OKAY || data !== DEVICE_ID) begin
            $display("ERROR: read presented %0d cycles into a core reset: response %0d data %h", offset, resp, data);
            errors = errors + 1;
        end
        model_reset();
        sync_table_model();
    endtask

    // Register-port reset at a given offset into a transfer; the core finishes on its own
    task automatic reg_reset_trial(input integer offset, input integer kind, input bit with_core);
        reg [1:0]  resp;
        reg [31:0] data;
        reg [31:0] d;
        reg [31:0] readback;
        bit        done;
        reg [11:0] a;
        integer    i;
        integer    clears_before;
        a = 12'h100 + 16 * $urandom_range(0, 7);
        d = $urandom;
        clears_before = clr_accepted;
        drop_pulse(8'd1 << $urandom_range(0, 7));
        clr_delay_max = 40;
        tab_delay_max = 40;
        fork
            begin
                case (kind)
                    0: axi_write(a, d, 4'hF, 0, 0, 0, resp, done);
                    1: axi_read(12'h004, 0, 0, resp, data, done);
                    2: axi_write(12'h308, d, 4'hF, 0, 0, 0, resp, done);
                    3: axi_write(a + 12'hC, 32'h1, 4'h1, 0, 0, 0, resp, done);
                    default: axi_read(12'h310, 0, 0, resp, data, done);
                endcase
            end
            begin
                repeat (offset) @(negedge clk);
                fork
                    reg_reset_pulse(4);
                    if (with_core) begin
                        repeat ($urandom_range(0, 12)) @(negedge clk);
                        core_reset_pulse(8);
                    end
                join
            end
        join
        // Present transfers in the first cycle after the resets end
        checks = checks + 1;
        if (with_core)
            model_reset();
        if (!done) begin
            // The abandoned access may or may not have reached the core; take what it left
            axi_read(12'h000, 0, 0, resp, data, done);
            if (resp !== RESP_OKAY || data !== DEVICE_ID)
                fail("first read after a register-port reset returned wrong data");
            axi_read(12'h300, 0, 0, resp, data, done);
            model_table_addr = data[7:0];
            axi_read(12'h308, 0, 0, resp, data, done);
            model_table_hi = data;
            for (i = 0; i < 8; i = i + 1) begin
                axi_read(12'h100 + 16 * i, 0, 0, resp, readback, done);
                model_base[i] = readback[8:0];
            end
            if (kind == 3 && !with_core && clr_accepted != clears_before) begin
                model_clear_layer = last_clr_layer;
                model_clear_kind = !last_clr_disable;
            end
        end
        else begin
            if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
                fail("transfer before a register-port reset ended without OKAY or SLVERR");
            if (resp === RESP_OKAY && !with_core) begin
                case (kind)
                    0: model_base[a[6:4]] = d[8:0];
                    2: begin
                        model_table_hi = d;
                        model_table[model_table_addr] = {d, model_table_lo};
                        model_table_addr = model_table_addr + 8'd1;
                    end
                    3: begin
                        model_clear_layer = a[6:4];
                        model_clear_kind = 1'b1;
                    end
                    4: model_table_addr = model_table_addr + 8'd1;
                    default: ;
                endcase
            end
            read_check(12'h000);
        end
        sync_table_model();
        sweep_registers();
        clr_delay_max = 4;
        tab_delay_max = 4;
    endtask

    // Keep the table model aligned with the stand-in memory it drives
    task automatic sync_table_model;
        integer i;
        for (i = 0; i < 256; i = i + 1)
            model_table[i] = stub_table[i];
    endtask

    integer    n;
    integer    k;
    integer    seed;
    reg [11:0] address;
    reg [31:0] value;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (n = 0; n < 256; n = n + 1)
            stub_table[n] = {$urandom, $urandom};
        sync_table_model();
        model_reset();

        // Both resets, overlapping
        $display("registers: reset");
        fork
            reg_reset_pulse(4);
            core_reset_pulse(8);
        join
        master_abort = 1'b0;
        wait (core_rst_n === 1'b1 && reg_rst_sync_n === 1'b1);
        shuffle_status();

        // Reset values
        $display("registers: reset values");
        sweep_registers();
        check_outputs();

        // Directed cases
        $display("registers: directed cases");
        for (n = 0; n < 8; n = n + 1)
            check_write_first();
        check_write_pairing();
        read_check(12'h008);
        read_check(12'h0FC);
        read_check(12'h1A0);
        read_check(12'h1FC);
        read_check(12'h314);
        read_check(12'h400);
        read_check(12'hFFC);
        read_check(12'h101);
        read_check(12'h202);
        write_check(12'h008, 32'hFFFFFFFF, 4'hF);
        write_check(12'h314, 32'hFFFFFFFF, 4'hF);
        write_check(12'h000, 32'hFFFFFFFF, 4'hF);
        write_check(12'h004, 32'hFFFFFFFF, 4'hF);
        write_check(12'h184, 32'hFFFFFFFF, 4'hF);
        write_check(12'h30C, 32'hFFFFFFFF, 4'hF);
        write_check(12'h310, 32'hFFFFFFFF, 4'hF);
        write_check(12'h103, 32'hFFFFFFFF, 4'hF);
        for (n = 0; n < 8; n = n + 1) begin
            write_check(12'h100 + 16 * n, $urandom, $urandom);
            write_check(12'h104 + 16 * n, $urandom, $urandom);
            write_check(12'h108 + 16 * n, $urandom, $urandom);
            write_check(12'h10C + 16 * n, 32'h3, 4'h1);
            write_check(12'h10C + 16 * n, 32'h2, 4'h1);
            write_check(12'h10C + 16 * n, 32'h1, 4'h1);
            write_check(12'h10C + 16 * n, 32'h3, 4'hE);
            write_check(12'h10C + 16 * n, 32'h0, 4'hF);
        end
        sweep_registers();

        // Table indirect access
        $display("registers: table access");
        write_check(12'h300, 32'h0000_00FE, 4'h1);
        for (n = 0; n < 4; n = n + 1) begin
            write_check(12'h304, $urandom, 4'hF);
            write_check(12'h308, $urandom, $urandom);
        end
        write_check(12'h300, 32'h0000_00FE, 4'h1);
        for (n = 0; n < 4; n = n + 1) begin
            read_check(12'h30C);
            read_check(12'h310);
        end
        read_check(12'h300);

        // DROPPED and ANY by drops and writes
        $display("registers: dropped tokens");
        write_check(12'h008, 32'h0000_01FF, 4'h3);
        read_check(12'h008);
        read_check(12'h004);
        drop_pulse(8'h08);
        read_check(12'h008);
        read_check(12'h004);
        drop_pulse(8'h40);
        drop_pulse(8'h01);
        read_check(12'h008);
        drop_pulse(8'h02);
        drop_pulse(8'h02);
        read_check(12'h008);
        read_check(12'h004);
        write_check(12'h008, 32'h0000_0100, 4'h1);
        write_check(12'h008, 32'h0000_0100, 4'hD);
        write_check(12'h008, 32'hFFFF_FE00, 4'hF);
        read_check(12'h008);
        write_check(12'h008, 32'h0000_0048, 4'h1);
        read_check(12'h008);
        read_check(12'h004);
        write_check(12'h008, 32'h0000_01FF, 4'h2);
        read_check(12'h008);
        write_check(12'h008, 32'h0000_0003, 4'h3);
        read_check(12'h008);
        read_check(12'h004);

        // Drops from two cycles before to two after the cycle in which an access is performed
        $display("registers: drops against DROPPED accesses");
        for (n = -2; n <= 2; n = n + 1) begin
            write_check(12'h008, 32'h0000_01FF, 4'h3);
            drop_read_trial(n, 12'h004, 8'h20);
            drop_read_trial(n, 12'h008, 8'h20);
            drop_write_trial(n, 32'h0000_0100, 4'h2, 8'h20);
            drop_write_trial(n, 32'h0000_0100, 4'hF, 8'h20);
            write_check(12'h008, 32'h0000_0100, 4'h2);
            drop_write_trial(n, 32'h0000_0020, 4'h1, 8'h20);
            drop_pulse(8'h20);
            drop_write_trial(n, 32'h0000_0120, 4'h3, 8'h20);
            drop_pulse(8'h20);
            drop_write_trial(n, 32'h0000_0120, 4'h1, 8'h20);
            drop_write_trial(n, 32'h0000_00DF, 4'h3, 8'h20);
        end

        // Random transfers
        $display("registers: %0d random transfers", RANDOM_TRANSFERS);
        for (n = 0; n < RANDOM_TRANSFERS; n = n + 1) begin
            address = random_address();
            value   = $urandom;
            if ($urandom_range(0, 1))
                write_check(address, value, $urandom);
            else
                read_check(address);
            if ($urandom_range(0, 15) == 0)
                shuffle_status();
            if ($urandom_range(0, 7) == 0)
                drop_pulse(8'd1 << $urandom_range(0, 7));
            if ($urandom_range(0, 31) == 0)
                check_outputs();
            if (n % 1000 == 999)
                $display("registers: %0d random transfers done, %0d errors", n + 1, errors);
        end
        check_outputs();

        // Core reset in every cycle of a transfer
        $display("registers: core reset sweeps");
        for (k = 0; k < 5; k = k + 1)
            for (n = 0; n < 40; n = n + 1)
                core_reset_trial(n, k);
        check_outputs();
        for (n = 0; n < 12; n = n + 1)
            transfer_held_through_reset(n);
        $display("registers: core reset sweeps done, %0d errors", errors);

        // Register-port reset in every cycle of a transfer, alone and with a core reset
        $display("registers: register-port reset sweeps");
        for (k = 0; k < 5; k = k + 1)
            for (n = 0; n < 40; n = n + 1)
                reg_reset_trial(n, k, 1'b0);
        $display("registers: register-port reset sweeps done, %0d errors", errors);
        $display("registers: overlapping reset sweeps");
        for (k = 0; k < 5; k = k + 1)
            for (n = 0; n < 40; n = n + 1)
                reg_reset_trial(n, k, 1'b1);
        check_outputs();
        $display("registers: overlapping reset sweeps done, %0d errors", errors);

        $display("registers: %0d transfers accepted while the core reset was taking effect, %0d of them presented after rst_n fell",
                 handshakes_in_reset, early_aborts);
        $display("registers: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $fatal(1, "registers: FAIL");
        $display("registers: PASS");
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "registers: timeout");
    end

endmodule
