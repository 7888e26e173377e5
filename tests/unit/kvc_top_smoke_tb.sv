// Top-level smoke test

`timescale 1ns/1ps

module kvc_top_smoke_tb;

    parameter integer SEED = 1;
    parameter integer RANDOM_TOKENS = 240;
    parameter integer RANDOM_GATHERS = 160;

    // Grade: kvc_top_n2 under KVC_N2, kvc_top otherwise. Beat q of token j of a gather accepted in
    // cycle a comes in a + FIRST_BEAT + TOKEN_CYCLES * j + q.
`ifdef KVC_N2
    localparam integer ROTATORS = 2;
    localparam integer FIRST_BEAT = 17;
`else
    localparam integer ROTATORS = 4;
    localparam integer FIRST_BEAT = 16;
`endif
    localparam integer TOKEN_CYCLES = 16 / ROTATORS;

    // Clocks with coinciding rising edges, reg_clk at half rate
    reg clk = 1'b0;
    reg reg_clk = 1'b0;

    initial begin
        #0.5;
        forever begin
            clk = 1'b1;
            #0.5;
            clk = 1'b0;
            #0.5;
        end
    end

    initial begin
        #0.5;
        forever begin
            reg_clk = 1'b1;
            #1.0;
            reg_clk = 1'b0;
            #1.0;
        end
    end

    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          app_valid = 1'b0;
    wire         app_ready;
    reg          app_first = 1'b0;
    reg  [2:0]   app_layer = 3'd0;
    reg  [511:0] app_data = 512'd0;
    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [2:0]   req_layer = 3'd0;
    reg  [7:0]   req_tag = 8'd0;
    wire         str_valid;
    wire [767:0] str_data;
    wire [7:0]   str_tag;
    wire         str_last;
    wire         str_empty;
    reg          axi_awvalid = 1'b0;
    wire         axi_awready;
    reg  [11:0]  axi_awaddr = 12'd0;
    reg          axi_wvalid = 1'b0;
    wire         axi_wready;
    reg  [31:0]  axi_wdata = 32'd0;
    reg  [3:0]   axi_wstrb = 4'd0;
    wire         axi_bvalid;
    reg          axi_bready = 1'b0;
    wire [1:0]   axi_bresp;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    reg  [11:0]  axi_araddr = 12'd0;
    wire         axi_rvalid;
    reg          axi_rready = 1'b0;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire [11:0]  scan_out;

`ifdef KVC_N2
    kvc_top_n2 dut (
`else
    kvc_top dut (
`endif
        .clk         (clk),
        .reg_clk     (reg_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .app_valid   (app_valid),
        .app_ready   (app_ready),
        .app_first   (app_first),
        .app_layer   (app_layer),
        .app_data    (app_data),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_layer   (req_layer),
        .req_tag     (req_tag),
        .str_valid   (str_valid),
        .str_data    (str_data),
        .str_tag     (str_tag),
        .str_last    (str_last),
        .str_empty   (str_empty),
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
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    integer cycle = 0;
    integer errors = 0;
    integer beats_checked = 0;
    integer gathers_checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reference model: tokens, layer settings, windows
    byte unsigned token_key [0:1023][0:127];
    byte unsigned token_value [0:1023][0:127];
    integer tokens_made = 0;

    integer layer_enabled [0:7];
    integer layer_length [0:7];
    integer layer_sink_limit [0:7];
    integer layer_offset [0:7];
    integer layer_sink_count [0:7];
    integer layer_sink_ids [0:7][0:7];
    integer layer_window [0:7][$];
    integer freq_quarters [0:63];
    reg [7:0] dropped = 8'd0;
    reg again = 1'b0;

    task automatic model_clear(input integer layer, input integer length, input integer sinks);
        layer_enabled[layer] = 1;
        layer_length[layer] = length;
        layer_sink_limit[layer] = sinks;
        layer_offset[layer] = 0;
        layer_sink_count[layer] = 0;
        layer_window[layer].delete();
    endtask

    task automatic model_commit(input integer layer, input integer id);
        if (layer_enabled[layer] == 0) begin
            again = again | dropped[layer];
            dropped[layer] = 1'b1;
        end else if (layer_sink_count[layer] < layer_sink_limit[layer]) begin
            layer_sink_ids[layer][layer_sink_count[layer]] = id;
            layer_sink_count[layer] = layer_sink_count[layer] + 1;
        end else begin
            layer_window[layer].push_back(id);
            if (layer_window[layer].size() > layer_length[layer]) begin
                void'(layer_window[layer].pop_front());
                layer_offset[layer] = layer_offset[layer] + 1;
            end
        end
    endtask

    // Number formats
    function automatic bit fp8_nan(input [7:0] key);
        fp8_nan = (key[6:0] == 7'h7F);
    endfunction

    function automatic [15:0] fp8_to_bf16(input [7:0] key, input bit signed_zero);
        if (fp8_nan(key))
            fp8_to_bf16 = 16'h7FC0;
        else if (key[6:0] == 7'd0)
            fp8_to_bf16 = signed_zero ? {key[7], 15'd0} : 16'h0000;
        else if (key[6:3] != 4'd0)
            fp8_to_bf16 = {key[7], 8'd120 + {4'd0, key[6:3]}, key[2:0], 4'd0};
        else if (key[2])
            fp8_to_bf16 = {key[7], 8'd120, key[1:0], 5'd0};
        else if (key[1])
            fp8_to_bf16 = {key[7], 8'd119, key[0], 6'd0};
        else
            fp8_to_bf16 = {key[7], 8'd118, 7'd0};
    endfunction

    function automatic [15:0] negate(input [15:0] value);
        negate = (value == 16'h0000) ? 16'h0000 : {~value[15], value[14:0]};
    endfunction

    // Rotation by a multiple of a quarter turn is exact in BF16
    function automatic [31:0] rotate_pair(input [7:0] k0, input [7:0] k1, input integer quarters);
        reg [15:0] a;
        reg [15:0] b;
        if (fp8_nan(k0) || fp8_nan(k1)) begin
            rotate_pair = {16'h7FC0, 16'h7FC0};
        end else begin
            a = fp8_to_bf16(k0, 1'b0);
            b = fp8_to_bf16(k1, 1'b0);
            case (quarters)
                0: rotate_pair = {b, a};
                1: rotate_pair = {negate(a), b};
                2: rotate_pair = {negate(b), negate(a)};
                default: rotate_pair = {a, negate(b)};
            endcase
        end
    endfunction

    function automatic [767:0] window_beat(input integer id, input integer quarter, input integer offset);
        reg [767:0] beat;
        integer i;
        integer pair;
        beat = 768'd0;
        for (i = 0; i < 16; i = i + 1) begin
            pair = 16 * quarter + i;
            beat[32 * i +: 32] = rotate_pair(token_key[id][2 * pair], token_key[id][2 * pair + 1], (offset * freq_quarters[pair]) % 4);
        end
        for (i = 0; i < 32; i = i + 1)
            beat[512 + 8 * i +: 8] = token_value[id][32 * quarter + i];
        window_beat = beat;
    endfunction

    function automatic [767:0] sink_beat(input integer id, input integer quarter);
        reg [767:0] beat;
        integer i;
        for (i = 0; i < 32; i = i + 1) begin
            beat[16 * i +: 16] = fp8_to_bf16(token_key[id][32 * quarter + i], 1'b1);
            beat[512 + 8 * i +: 8] = token_value[id][32 * quarter + i];
        end
        sink_beat = beat;
    endfunction

    // Expected stream
    integer      expect_cycle [$];
    reg [767:0]  expect_data [$];
    reg [7:0]    expect_tag [$];
    reg          expect_last [$];
    reg          expect_empty [$];
    integer      last_accept = -1000;
    integer      last_beats = 0;
    integer      accept_count = 0;
    integer      accept_cycles [$];
    integer      accept_beats [$];
    integer      beat3_cycle = -1;

    // Cycles that a gather holds the stream, and the earliest spacing of the next acceptance
    function automatic integer stream_cycles(input integer beats);
        stream_cycles = TOKEN_CYCLES * ((beats < 4) ? 1 : beats / 4);
    endfunction

    function automatic integer spacing(input integer beats);
        spacing = (stream_cycles(beats) > 8) ? stream_cycles(beats) : 8;
    endfunction

    task automatic push_beat(input integer at, input [767:0] data, input [7:0] tag, input bit last, input bit empty);
        expect_cycle.push_back(at);
        expect_data.push_back(data);
        expect_tag.push_back(tag);
        expect_last.push_back(last);
        expect_empty.push_back(empty);
    endtask

    // Record a gather at its acceptance and check the admission rules
    always @(posedge clk) begin
        integer layer;
        integer tokens;
        integer sinks;
        integer beats;
        integer x;
        integer j;
        integer q;
        if (rst_n && req_valid && req_ready) begin
            layer = req_layer;
            tokens = layer_enabled[layer] ? layer_window[layer].size() : 0;
            sinks = layer_enabled[layer] ? layer_sink_count[layer] : 0;
            beats = (tokens + sinks == 0) ? 1 : 4 * (tokens + sinks);
            if (cycle - last_accept < spacing(last_beats)) begin
                $error("gather accepted in cycle %0d, %0d cycles after the previous one of %0d beats", cycle, cycle - last_accept, last_beats);
                errors = errors + 1;
            end
            if (beat3_cycle == cycle) begin
                $error("gather accepted in the cycle of a beat 3 acceptance (%0d)", cycle);
                errors = errors + 1;
            end
            x = 0;
            if (beats == 1) begin
                push_beat(cycle + FIRST_BEAT, 768'd0, req_tag, 1'b1, 1'b1);
            end else begin
                for (j = 0; j < tokens; j = j + 1) begin
                    for (q = 0; q < 4; q = q + 1) begin
                        push_beat(cycle + FIRST_BEAT + TOKEN_CYCLES * (x / 4) + q,
                                  window_beat(layer_window[layer][j], q, layer_offset[layer]), req_tag, x == beats - 1, 1'b0);
                        x = x + 1;
                    end
                end
                for (j = 0; j < sinks; j = j + 1) begin
                    for (q = 0; q < 4; q = q + 1) begin
                        push_beat(cycle + FIRST_BEAT + TOKEN_CYCLES * (x / 4) + q,
                                  sink_beat(layer_sink_ids[layer][j], q), req_tag, x == beats - 1, 1'b0);
                        x = x + 1;
                    end
                end
            end
            accept_cycles.push_back(cycle);
            accept_beats.push_back(beats);
            last_accept = cycle;
            last_beats = beats;
            accept_count = accept_count + 1;
        end
    end

    // Compare every cycle of the stream port; a core reset cuts the stream after its synchronizer
    integer ignore_until = 6;

    always @(posedge clk) begin
        if (cycle < ignore_until) begin
        end else begin
            check_stream();
            if (^{app_ready, req_ready} === 1'bx) begin
                $error("cycle %0d: ready unknown (app_ready %b, req_ready %b)", cycle, app_ready, req_ready);
                errors = errors + 1;
            end
        end
    end

    task automatic check_stream;
        integer i;
        if (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
            $error("beat due in cycle %0d missing", expect_cycle[0]);
            errors = errors + 1;
            void'(expect_cycle.pop_front());
            void'(expect_data.pop_front());
            void'(expect_tag.pop_front());
            void'(expect_last.pop_front());
            void'(expect_empty.pop_front());
        end
        if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
            if (str_valid !== 1'b1 || str_tag !== expect_tag[0] || str_last !== expect_last[0] || str_empty !== expect_empty[0] || str_data !== expect_data[0]) begin
                errors = errors + 1;
                $error("cycle %0d: beat valid %b tag %h last %b empty %b, expected tag %h last %b empty %b", cycle, str_valid, str_tag, str_last, str_empty, expect_tag[0], expect_last[0], expect_empty[0]);
                for (i = 0; i < 48; i = i + 1) begin
                    if (str_data[16 * i +: 16] !== expect_data[0][16 * i +: 16])
                        $display("  data word %0d: %h expected %h", i, str_data[16 * i +: 16], expect_data[0][16 * i +: 16]);
                end
            end
            if (expect_last[0])
                gathers_checked = gathers_checked + 1;
            beats_checked = beats_checked + 1;
            void'(expect_cycle.pop_front());
            void'(expect_data.pop_front());
            void'(expect_tag.pop_front());
            void'(expect_last.pop_front());
            void'(expect_empty.pop_front());
        end else begin
            if (str_valid !== 1'b0 || str_tag !== 8'd0 || str_last !== 1'b0 || str_empty !== 1'b0 || str_data !== 768'd0) begin
                errors = errors + 1;
                $error("cycle %0d: unexpected stream output (valid %b)", cycle, str_valid);
            end
        end
    endtask

    // Coefficient reads never meet a row write of the phase engine
    always @(posedge clk) begin
        if (dut.coef_rd_valid === 1'b1 && dut.u_phase_engine.coef_we !== 1'b0) begin
            $error("cycle %0d: coefficient read in a cycle with a coefficient row write", cycle);
            errors = errors + 1;
        end
    end

    // Drive between clock edges, so that monitors at the rising edge see stable inputs; a driver samples
    // a ready before the edge that completes its transfer
    task automatic step;
        @(negedge clk);
    endtask

    task automatic reg_step;
        do @(negedge clk); while (reg_clk !== 1'b0);
    endtask

    // Register port
    task automatic axi_write(input [11:0] address, input [31:0] data, output [1:0] response);
        reg done;
        reg_step();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        do begin
            done = axi_awready & axi_wready;
            reg_step();
        end while (!done);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        do begin
            done = axi_bvalid;
            response = axi_bresp;
            reg_step();
        end while (!done);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
        reg done;
        reg_step();
        axi_arvalid = 1'b1;
        axi_araddr = address;
        do begin
            done = axi_arready;
            reg_step();
        end while (!done);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        do begin
            done = axi_rvalid;
            data = axi_rdata;
            response = axi_rresp;
            reg_step();
        end while (!done);
        axi_rready = 1'b0;
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        reg [1:0] response;
        axi_write(address, data, response);
        if (response !== 2'd0) begin
            $error("write of %h to %h answered %0d", data, address, response);
            errors = errors + 1;
        end
    endtask

    task automatic expect_register(input [11:0] address, input [31:0] expected, input [31:0] mask);
        reg [31:0] data;
        reg [1:0] response;
        axi_read(address, data, response);
        if (response !== 2'd0 || (data & mask) !== (expected & mask)) begin
            $error("read of %h gave %h (response %0d), expected %h under mask %h", address, data, response, expected, mask);
            errors = errors + 1;
        end
    endtask

    // DROPPED with AGAIN, and ANY in STATUS
    task automatic expect_dropped;
        expect_register(12'h008, {23'd0, again, dropped}, 32'hFFFFFFFF);
        expect_register(12'h004, {29'd0, |dropped, 2'd0}, 32'h0000_0004);
    endtask

    // Configure and clear a layer; the clear is accepted before the write response
    task automatic start_clear(input integer layer, input integer base, input integer length, input integer sinks);
        write_register(12'h100 + 16 * layer, base);
        write_register(12'h104 + 16 * layer, length);
        write_register(12'h108 + 16 * layer, sinks);
        write_register(12'h10C + 16 * layer, 32'd1);
        model_clear(layer, (length == 0) ? 1 : (length > 512) ? 512 : length, (sinks > 8) ? 8 : sinks);
    endtask

    task automatic clear_layer(input integer layer, input integer base, input integer length, input integer sinks);
        reg [31:0] data;
        reg [1:0] response;
        start_clear(layer, base, length, sinks);
        do axi_read(12'h10C + 16 * layer, data, response); while (data[0]);
    endtask

    // Hold the presented beat until it is accepted
    integer accept_cycle;

    task automatic wait_append;
        reg done;
        do begin
            done = app_ready;
            accept_cycle = cycle;
            step();
        end while (!done);
    endtask

    // Append driver: one token, beats held until accepted
    task automatic append_token(input integer layer, input integer gap);
        integer id;
        integer b;
        integer i;
        id = tokens_made;
        tokens_made = tokens_made + 1;
        for (i = 0; i < 128; i = i + 1) begin
            token_key[id][i] = $urandom;
            token_value[id][i] = $urandom;
        end
        for (b = 0; b < 4; b = b + 1) begin
            app_valid = 1'b1;
            app_first = (b == 0);
            app_layer = layer;
            for (i = 0; i < 32; i = i + 1) begin
                app_data[8 * i +: 8] = token_key[id][32 * b + i];
                app_data[256 + 8 * i +: 8] = token_value[id][32 * b + i];
            end
            wait_append();
            if (gap > 0) begin
                app_valid = 1'b0;
                repeat ($urandom_range(gap, 0)) step();
            end
        end
        app_valid = 1'b0;
        app_first = 1'b0;
        beat3_cycle = accept_cycle;
        model_commit(layer, id);
    endtask

    // Gather driver: request held until accepted
    task automatic gather(input integer layer);
        reg done;
        req_valid = 1'b1;
        req_layer = layer;
        req_tag = $urandom;
        do begin
            done = req_ready;
            step();
        end while (!done);
        req_valid = 1'b0;
    endtask

    task automatic drain_stream;
        while (expect_cycle.size() != 0)
            step();
        repeat (4) step();
    endtask

    integer m;
    integer k;

    initial begin
        void'($urandom(SEED));
        for (m = 0; m < 8; m = m + 1) begin
            layer_enabled[m] = 0;
            layer_offset[m] = 0;
            layer_sink_count[m] = 0;
        end
        for (m = 0; m < 64; m = m + 1)
            freq_quarters[m] = m % 4;

        $display("smoke: reset");
        repeat (10) step();
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) step();

        $display("smoke: identification, table row 0, frequency words");
        expect_register(12'h000, 32'h4B564303, 32'hFFFFFFFF);
        expect_dropped();
        write_register(12'h300, 32'd0);
        write_register(12'h304, 32'h3F80_0000);
        write_register(12'h308, 32'd0);
        for (m = 0; m < 64; m = m + 1)
            write_register(12'h200 + 4 * m, freq_quarters[m] << 30);

        $display("smoke: empty gathers before any clear");
        for (m = 0; m < 8; m = m + 1)
            gather(m);
        drain_stream();

        $display("smoke: configure layers 0, 1, 3 and 4");
        clear_layer(0, 8, 5, 2);
        clear_layer(1, 100, 9, 0);
        clear_layer(3, 508, 6, 0);
        clear_layer(4, 200, 1, 8);
        for (m = 0; m < 8; m = m + 1)
            gather(m);
        drain_stream();

        $display("smoke: first tokens, gathers after each");
        for (m = 0; m < 12; m = m + 1) begin
            append_token(0, 0);
            gather(0);
        end
        drain_stream();

        $display("smoke: random appends and gathers");
        fork
            begin
                for (k = 0; k < RANDOM_TOKENS; k = k + 1) begin
                    append_token($urandom_range(4, 0), ($urandom_range(3, 0) == 0) ? 3 : 0);
                    repeat ($urandom_range(6, 0)) step();
                    if (k % 60 == 59)
                        $display("smoke: %0d tokens appended, %0d gathers checked", k + 1, gathers_checked);
                end
            end
            begin
                integer g;
                for (g = 0; g < RANDOM_GATHERS; g = g + 1) begin
                    gather($urandom_range(4, 0));
                    repeat ($urandom_range(20, 0)) step();
                end
            end
        join
        drain_stream();

        $display("smoke: back-to-back gathers, spacing");
        accept_cycles.delete();
        accept_beats.delete();
        for (m = 0; m < 16; m = m + 1)
            gather(m % 5);
        drain_stream();
        for (m = 1; m < accept_cycles.size(); m = m + 1) begin
            k = spacing(accept_beats[m - 1]);
            if (accept_cycles[m] - accept_cycles[m - 1] != k) begin
                $error("gather %0d accepted %0d cycles after the previous one (%0d beats)", m, accept_cycles[m] - accept_cycles[m - 1], accept_beats[m - 1]);
                errors = errors + 1;
            end
        end

        $display("smoke: layer status registers");
        for (m = 0; m < 5; m = m + 1) begin
            expect_register(12'h10C + 16 * m, (layer_enabled[m] << 1) | ((layer_enabled[m] ? layer_window[m].size() : 0) << 4) | ((layer_enabled[m] ? layer_sink_count[m] : 0) << 16), 32'h000F3FF3);
            if (layer_enabled[m])
                expect_register(12'h180 + 4 * m, layer_offset[m], 32'hFFFFFFFF);
        end
        expect_dropped();

        $display("smoke: clear layer 0 again with a token of layer 0 arriving during the clear, then refill");
        start_clear(0, 8, 5, 2);
        append_token(0, 0);
        gather(0);
        for (m = 0; m < 9; m = m + 1) begin
            append_token(0, 0);
            gather(0);
        end
        drain_stream();

        $display("smoke: disable layer 1");
        write_register(12'h10C + 16 * 1, 32'd2);
        layer_enabled[1] = 0;
        repeat (20) step();
        gather(1);
        append_token(1, 0);
        gather(1);
        drain_stream();

        $display("smoke: dropped tokens of layers 1 and 2, AGAIN after a repeat drop");
        expect_dropped();
        write_register(12'h008, 32'h0000_01FF);
        dropped = 8'd0;
        again = 1'b0;
        expect_dropped();
        append_token(1, 0);
        expect_dropped();
        append_token(2, 0);
        append_token(1, 0);
        expect_dropped();

        // Evict while a gather of the layer streams its 512 tokens. Each token goes into the slot of
        // the oldest, which the gather has read first, and the gather returns the old window. Layer 6
        // covers every slot, so layer 0 is refilled before its next gather.
        $display("smoke: evictions while a 512-token window streams");
        clear_layer(6, 0, 512, 0);
        for (m = 0; m < 514; m = m + 1)
            append_token(6, 0);
        fork
            gather(6);
            begin
                repeat (2) step();
                for (m = 0; m < 4; m = m + 1)
                    append_token(6, 0);
            end
        join
        gather(6);
        drain_stream();
        expect_register(12'h10C + 16 * 6, 32'h0000_2002, 32'h000F3FF3);
        expect_register(12'h180 + 4 * 6, layer_offset[6], 32'hFFFFFFFF);
        if (layer_offset[6] != 6) begin
            $error("layer 6 evicted %0d tokens, expected 6", layer_offset[6]);
            errors = errors + 1;
        end
        clear_layer(0, 8, 5, 2);
        for (m = 0; m < 7; m = m + 1)
            append_token(0, 0);

        $display("smoke: core reset during a gather and a held beat 3, then resynchronisation");
        gather(0);
        repeat (18) step();
        app_valid = 1'b1;
        app_first = 1'b1;
        app_layer = 3'd0;
        app_data = {16{32'h1234_5678}};
        wait_append();
        app_first = 1'b0;
        repeat (2) wait_append();
        repeat (2) step();
        rst_n = 1'b0;
        ignore_until = cycle + 5;
        expect_cycle.delete();
        expect_data.delete();
        expect_tag.delete();
        expect_last.delete();
        expect_empty.delete();
        for (m = 0; m < 8; m = m + 1)
            layer_enabled[m] = 0;
        dropped = 8'd0;
        again = 1'b0;
        last_accept = -1000;
        repeat (8) step();
        rst_n = 1'b1;
        wait_append();
        app_data = {16{32'h9ABC_DEF0}};
        wait_append();
        app_valid = 1'b0;
        expect_register(12'h200 + 4 * 7, 32'd0, 32'hFFFFFFFF);
        expect_dropped();
        for (m = 0; m < 64; m = m + 1)
            write_register(12'h200 + 4 * m, freq_quarters[m] << 30);
        gather(0);
        clear_layer(0, 8, 5, 2);
        for (m = 0; m < 8; m = m + 1) begin
            append_token(0, 0);
            gather(0);
        end
        drain_stream();

        if (errors == 0)
            $display("smoke: PASS, %0d rotators, %0d gathers and %0d beats checked, %0d tokens appended", ROTATORS, gathers_checked, beats_checked, tokens_made);
        else
            $display("smoke: FAIL, %0d errors, %0d gathers and %0d beats checked", errors, gathers_checked, beats_checked);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2000000;
        $error("smoke: timeout");
        $finish;
    end

endmodule
