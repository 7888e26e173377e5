// Partition unit test

module kvc_part_tb;

    // Grade: kvc_part_n2 under KVC_N2, kvc_part otherwise
`ifdef KVC_N2
    localparam ROTATORS = 2;
    localparam CASES = "tests/cases_n2/";
`else
    localparam ROTATORS = 4;
    localparam CASES = "tests/cases/";
`endif

    // Pipeline offsets from the acceptance of a gather: the first read command, the cycles between
    // two rows and two tokens, and the edge at which the stations load their beats of token 0
    localparam READ_FIRST = (ROTATORS == 4) ? 5 : 2;
    localparam ROW_CYCLES = 4 / ROTATORS;
    localparam TOKEN_CYCLES = 16 / ROTATORS;
    localparam STATION_LOAD = (ROTATORS == 4) ? 14 : 15;

    localparam CYCLES = 3072 * 4 / ROTATORS;
    localparam MAX_TOKENS = 64;
    localparam MAX_GATHERS = 64;
    localparam MAX_BEATS = 1024;
    localparam RESET_LENGTH = 10;

    // Case data
    reg [31:0]   plan [0:1023];
    reg [2047:0] tokens [0:MAX_TOKENS - 1];
    reg [255:0]  coef_rows [0:8 * MAX_GATHERS - 1];
    reg [767:0]  beats [0:MAX_BEATS - 1];

    integer token_count;
    integer gather_count;
    integer group0_tokens;
    integer group0_gathers;
    integer slot [0:MAX_TOKENS - 1];
    integer gather_size [0:MAX_GATHERS - 1];
    integer gather_members [0:MAX_GATHERS - 1];
    integer gather_beat [0:MAX_GATHERS - 1];

    // Schedule by the cycle at whose end a launch register loads
    reg         s_rst_n [0:CYCLES - 1];
    reg         s_app_valid [0:CYCLES - 1];
    reg [1:0]   s_app_beat [0:CYCLES - 1];
    reg [511:0] s_app_data [0:CYCLES - 1];
    reg         s_rd_valid [0:CYCLES - 1];
    reg [2:0]   s_rd_bank [0:CYCLES - 1];
    reg [7:0]   s_rd_row [0:CYCLES - 1];
    reg         s_rd_sel [0:CYCLES - 1];
    reg         s_wr_valid [0:CYCLES - 1];
    reg [2:0]   s_wr_bank [0:CYCLES - 1];
    reg [7:0]   s_wr_row [0:CYCLES - 1];
    reg         s_coef_valid [0:CYCLES - 1];
    reg [2:0]   s_coef_index [0:CYCLES - 1];
    reg         s_coef_sel [0:CYCLES - 1];
    reg [255:0] s_coef_data [0:CYCLES - 1];
    reg         s_stream_valid [0:CYCLES - 1];
    reg [767:0] s_stream_data [0:CYCLES - 1];

    // Expectations by the cycle in which they hold
    integer     e_kind [0:CYCLES - 1];
    integer     e_index [0:CYCLES - 1];
    integer     e_own [0:CYCLES - 1];
    reg [3:0]   busy [0:CYCLES - 1];

    integer     reset_start;
    integer     reset_gather_start;
    integer     schedule_end;

    // Launch registers and the append and stream drivers
    reg         clk;
    reg         rst_n;
    reg         app_valid;
    reg [1:0]   app_beat;
    reg [511:0] app_data;
    reg         stream_valid;
    reg [767:0] stream_data;
    reg         notify_first_wait;
    reg         notify_last_wait;
    reg         notify_last_done;
    reg [2:0]   notify_layer;
    reg         rd_valid;
    reg [2:0]   rd_bank;
    reg [7:0]   rd_row;
    reg         rd_sel;
    reg         wr_valid;
    reg [2:0]   wr_bank;
    reg [7:0]   wr_row;
    reg         coef_valid;
    reg [2:0]   coef_index;
    reg         coef_sel;
    reg [255:0] coef_data;
    reg         rel_first;
    reg         rel_last;

    // West-to-east chain u_part3 .. u_part0, broadcast east to west
    wire         append_valid [0:4];
    wire [1:0]   append_beat [0:4];
    wire [511:0] append_data [0:4];
    wire         chain_stream_valid [0:4];
    wire [767:0] chain_stream_data [0:4];
    wire [5:0]   notify [0:4];
    wire [287:0] broadcast [0:4];
    wire [1:0]   scan_out [0:3];

    assign append_valid[4] = app_valid;
    assign append_beat[4] = app_beat;
    assign append_data[4] = app_data;
    assign chain_stream_valid[4] = stream_valid;
    assign chain_stream_data[4] = stream_data;
    assign notify[4] = {notify_first_wait, notify_last_wait, notify_last_done, notify_layer};
    assign broadcast[0] = {rd_valid, rd_bank, rd_row, rd_sel, wr_valid, wr_bank, wr_row,
                           coef_valid, coef_index, coef_sel, coef_data, rel_first, rel_last};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : parts
            localparam [1:0] PART = q;

`ifdef KVC_N2
            kvc_part_n2 u_part (
`else
            kvc_part u_part (
`endif
                .clk                       (clk),
                .rst_n                     (rst_n),
                .part_id                   (PART),
                .test_mode                 (1'b0),
                .scan_en                   (1'b0),
                .scan_in                   (2'b00),
                .scan_out                  (scan_out[q]),
                .append_in_valid           (append_valid[q + 1]),
                .append_in_beat            (append_beat[q + 1]),
                .append_in_data            (append_data[q + 1]),
                .append_out_valid          (append_valid[q]),
                .append_out_beat           (append_beat[q]),
                .append_out_data           (append_data[q]),
                .stream_in_valid           (chain_stream_valid[q + 1]),
                .stream_in_data            (chain_stream_data[q + 1]),
                .stream_out_valid          (chain_stream_valid[q]),
                .stream_out_data           (chain_stream_data[q]),
                .notify_in_first_wait      (notify[q + 1][5]),
                .notify_in_last_wait       (notify[q + 1][4]),
                .notify_in_last_done       (notify[q + 1][3]),
                .notify_in_layer           (notify[q + 1][2:0]),
                .notify_out_first_wait     (notify[q][5]),
                .notify_out_last_wait      (notify[q][4]),
                .notify_out_last_done      (notify[q][3]),
                .notify_out_layer          (notify[q][2:0]),
                .broadcast_in_rd_valid     (broadcast[q][287]),
                .broadcast_in_rd_bank      (broadcast[q][286:284]),
                .broadcast_in_rd_row       (broadcast[q][283:276]),
                .broadcast_in_rd_coef_sel  (broadcast[q][275]),
                .broadcast_in_wr_valid     (broadcast[q][274]),
                .broadcast_in_wr_bank      (broadcast[q][273:271]),
                .broadcast_in_wr_row       (broadcast[q][270:263]),
                .broadcast_in_coef_valid   (broadcast[q][262]),
                .broadcast_in_coef_index   (broadcast[q][261:259]),
                .broadcast_in_coef_sel     (broadcast[q][258]),
                .broadcast_in_coef_data    (broadcast[q][257:2]),
                .broadcast_in_rel_first    (broadcast[q][1]),
                .broadcast_in_rel_last     (broadcast[q][0]),
                .broadcast_out_rd_valid    (broadcast[q + 1][287]),
                .broadcast_out_rd_bank     (broadcast[q + 1][286:284]),
                .broadcast_out_rd_row      (broadcast[q + 1][283:276]),
                .broadcast_out_rd_coef_sel (broadcast[q + 1][275]),
                .broadcast_out_wr_valid    (broadcast[q + 1][274]),
                .broadcast_out_wr_bank     (broadcast[q + 1][273:271]),
                .broadcast_out_wr_row      (broadcast[q + 1][270:263]),
                .broadcast_out_coef_valid  (broadcast[q + 1][262]),
                .broadcast_out_coef_index  (broadcast[q + 1][261:259]),
                .broadcast_out_coef_sel    (broadcast[q + 1][258]),
                .broadcast_out_coef_data   (broadcast[q + 1][257:2]),
                .broadcast_out_rel_first   (broadcast[q + 1][1]),
                .broadcast_out_rel_last    (broadcast[q + 1][0])
            );
        end
    endgenerate

    // Random words
    function [767:0] random_bits;
        input integer unused;
        integer i;
        begin
            for (i = 0; i < 24; i = i + 1) begin
                random_bits[32 * i +: 32] = $urandom;
            end
        end
    endfunction

    function integer max;
        input integer a;
        input integer b;
        begin
            max = (a > b) ? a : b;
        end
    endfunction

    // Read the case files
    task load_cases;
        integer index;
        integer g;
        integer beat;
        begin
            $readmemh({CASES, "kvc_part_plan.hex"}, plan);
            $readmemh({CASES, "kvc_part_tokens.hex"}, tokens);
            $readmemh({CASES, "kvc_part_coefs.hex"}, coef_rows);
            $readmemh({CASES, "kvc_part_beats.hex"}, beats);
            token_count = plan[0];
            gather_count = plan[1];
            group0_tokens = plan[2];
            group0_gathers = plan[3];
            if ((token_count < 1) || (token_count > MAX_TOKENS) || (gather_count < 2) ||
                (gather_count > MAX_GATHERS) || (^tokens[token_count - 1] === 1'bx)) begin
                $fatal(1, "part: case files unreadable");
            end
            for (index = 0; index < token_count; index = index + 1) begin
                slot[index] = plan[4 + index];
            end
            index = 4 + token_count;
            beat = 0;
            for (g = 0; g < gather_count; g = g + 1) begin
                gather_size[g] = plan[index];
                gather_members[g] = index + 1;
                gather_beat[g] = beat;
                index = index + 1 + gather_size[g];
                beat = beat + 4 * gather_size[g];
            end
            if ((beat > MAX_BEATS) || (^beats[beat - 1] === 1'bx) || (^coef_rows[8 * gather_count - 1] === 1'bx)) begin
                $fatal(1, "part: beat or coefficient file too short");
            end
            $display("part: %0d tokens, %0d gathers, %0d beats", token_count, gather_count, beat);
        end
    endtask

    // Clear the schedule
    task clear_schedule;
        integer c;
        begin
            for (c = 0; c < CYCLES; c = c + 1) begin
                s_rst_n[c] = 1'b1;
                s_app_valid[c] = 1'b0;
                s_rd_valid[c] = 1'b0;
                s_wr_valid[c] = 1'b0;
                s_coef_valid[c] = 1'b0;
                s_stream_valid[c] = 1'b0;
                e_kind[c] = 0;
                e_index[c] = 0;
                e_own[c] = -1;
                busy[c] = 4'b0000;
            end
        end
    endtask

    // Gather accepted at the end of cycle a
    task schedule_gather;
        input  integer g;
        input  integer a;
        input  integer sel;
        output integer next;
        integer k;
        integer j;
        integer r;
        integer token;
        integer part;
        integer hop;
        integer order [0:7];
        integer read;
        integer own;
        begin
            // Coefficient rows in the order 0, 2, 4, 6, 1, 3, 5, 7, or 0 to 7 with two rotators
            for (k = 0; k < 8; k = k + 1) begin
                order[k] = (ROTATORS == 4) ? 2 * (k % 4) + k / 4 : k;
            end
            for (k = 0; k < 8; k = k + 1) begin
                s_coef_valid[a + 2 + k] = 1'b1;
                s_coef_index[a + 2 + k] = 3'(order[k]);
                s_coef_sel[a + 2 + k] = 1'(sel);
                s_coef_data[a + 2 + k] = coef_rows[8 * g + order[k]];
            end

            // Read commands and the beats they give
            for (j = 0; j < gather_size[g]; j = j + 1) begin
                token = plan[gather_members[g] + j];
                for (r = 0; r < 4; r = r + 1) begin
                    read = a + READ_FIRST + TOKEN_CYCLES * j + ROW_CYCLES * r;
                    s_rd_valid[read] = 1'b1;
                    s_rd_bank[read] = 3'(slot[token] % 8);
                    s_rd_row[read] = 8'(4 * (slot[token] / 8) + r);
                    s_rd_sel[read] = 1'(sel);
                end
                own = a + STATION_LOAD + 1 + TOKEN_CYCLES * j;
                e_own[own] = gather_beat[g] + 4 * j;
                for (part = 0; part < 4; part = part + 1) begin
                    e_kind[own + part] = 1;
                    e_index[own + part] = gather_beat[g] + 4 * j + part;
                    for (hop = 0; hop <= part; hop = hop + 1) begin
                        busy[own + hop][part - hop] = 1'b1;
                    end
                end
            end
            next = a + max(8, TOKEN_CYCLES * gather_size[g]);
        end
    endtask

    // Append token t from cycle start, then write its four rows
    task schedule_token;
        input  integer t;
        input  integer start;
        output integer next;
        integer b;
        integer c;
        integer r;
        integer bank;
        integer earliest;
        begin
            c = start;
            earliest = 0;
            for (b = 0; b < 4; b = b + 1) begin
                s_app_valid[c] = 1'b1;
                s_app_beat[c] = 2'(b);
                s_app_data[c] = tokens[t][512 * b +: 512];
                earliest = max(earliest, c + 4 - b);
                c = c + 1 + (($urandom % 4 == 0) ? $urandom % 3 : 0);
            end

            // Skip cycles whose read command uses the same bank
            bank = slot[t] % 8;
            c = earliest;
            for (r = 0; r < 4; r = r + 1) begin
                while (s_wr_valid[c] || (s_rd_valid[c] && (s_rd_bank[c] == 3'(bank)))) begin
                    c = c + 1;
                end
                s_wr_valid[c] = 1'b1;
                s_wr_bank[c] = 3'(bank);
                s_wr_row[c] = 8'(4 * (slot[t] / 8) + r);
                c = c + 1;
            end
            next = c + ($urandom % 3);
        end
    endtask

    // Drop everything that a core reset from cycle start cuts
    task schedule_reset;
        input integer start;
        integer c;
        begin
            for (c = start - 1; c < start + RESET_LENGTH - 1; c = c + 1) begin
                s_rst_n[c] = 1'b0;
            end
            for (c = start - 1; c < CYCLES; c = c + 1) begin
                s_app_valid[c] = 1'b0;
                s_rd_valid[c] = 1'b0;
                s_wr_valid[c] = 1'b0;
                s_coef_valid[c] = 1'b0;
            end
            for (c = start + 2; c < CYCLES; c = c + 1) begin
                e_kind[c] = 0;
                e_own[c] = -1;
                busy[c] = 4'b0000;
            end
        end
    endtask

    // Put outside beats into free stream slots
    task schedule_injections;
        input integer first;
        input integer last;
        integer c;
        integer part;
        reg free;
        begin
            for (c = first; c < last; c = c + 1) begin
                free = ($urandom % 3 == 0);
                for (part = 0; part < 4; part = part + 1) begin
                    if (busy[c + 5 - part][part]) begin
                        free = 1'b0;
                    end
                end
                if ((c + 5 >= reset_start - 1) && (c < reset_start + RESET_LENGTH + 2)) begin
                    free = 1'b0;
                end
                if (free) begin
                    s_stream_valid[c] = 1'b1;
                    s_stream_data[c] = random_bits(0);
                    e_kind[c + 5] = 2;
                    e_index[c + 5] = c;
                    for (part = 0; part < 4; part = part + 1) begin
                        busy[c + 5 - part][part] = 1'b1;
                    end
                end
            end
        end
    endtask

    // Build the whole run
    task build_schedule;
        integer c;
        integer t;
        integer g;
        integer a;
        integer next;
        integer sel;
        integer write_cycle;
        begin
            clear_schedule();
            for (c = 0; c < RESET_LENGTH; c = c + 1) begin
                s_rst_n[c] = 1'b0;
            end

            // Group 0 tokens, appends only
            c = 20;
            for (t = 0; t < group0_tokens; t = t + 1) begin
                schedule_token(t, c, c);
            end
            $display("part: group 0 writes end in cycle %0d", c);

            // Group 0 gathers, back to back or with short gaps
            a = c + 10;
            sel = 0;
            for (g = 0; g < group0_gathers; g = g + 1) begin
                schedule_gather(g, a, sel, next);
                sel = 1 - sel;
                a = next + (($urandom % 3 == 0) ? $urandom % 6 : 0);
            end

            // Group 1 tokens written while those gathers read
            write_cycle = c + 12;
            for (t = group0_tokens; t < token_count; t = t + 1) begin
                schedule_token(t, write_cycle, write_cycle);
            end
            $display("part: group 0 gathers end in cycle %0d, group 1 writes in %0d", a + 20, write_cycle);

            // Gather cut by a core reset; gathers alternate banks again afterwards
            reset_gather_start = max(a, write_cycle) + 24;
            schedule_gather(group0_gathers, reset_gather_start, sel, next);
            reset_start = reset_gather_start + 17;
            schedule_reset(reset_start);

            a = reset_start + RESET_LENGTH + 6;
            sel = 0;
            for (g = group0_gathers; g < gather_count; g = g + 1) begin
                schedule_gather(g, a, sel, next);
                sel = 1 - sel;
                a = next + (($urandom % 3 == 0) ? $urandom % 6 : 0);
            end
            schedule_end = a + 40;
            if (schedule_end >= CYCLES - 16) begin
                $fatal(1, "part: schedule of %0d cycles too long", schedule_end);
            end

            schedule_injections(RESET_LENGTH + 4, schedule_end - 8);
            $display("part: reset at cycle %0d, schedule ends in cycle %0d", reset_start, schedule_end);
        end
    endtask

    // Clock
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Launch registers follow the schedule
    integer cycle;
    integer errors;
    integer checked_beats;
    integer checked_own;
    integer checked_injected;
    reg     running;
    reg [767:0] noise;

    initial begin
        cycle = 0;
        running = 1'b0;
        rst_n = 1'b0;
        app_valid = 1'b0;
        stream_valid = 1'b0;
        rd_valid = 1'b0;
        wr_valid = 1'b0;
        coef_valid = 1'b0;
    end

    always @(posedge clk) begin
        if (running) begin
            rst_n <= s_rst_n[cycle];
            app_valid <= s_app_valid[cycle];
            noise = random_bits(0);
            app_beat <= s_app_valid[cycle] ? s_app_beat[cycle] : noise[1:0];
            app_data <= s_app_valid[cycle] ? s_app_data[cycle] : noise[767:256];
            stream_valid <= s_stream_valid[cycle];
            stream_data <= s_stream_valid[cycle] ? s_stream_data[cycle] : random_bits(0);
            rd_valid <= s_rd_valid[cycle];
            rd_bank <= s_rd_valid[cycle] ? s_rd_bank[cycle] : noise[4:2];
            rd_row <= s_rd_valid[cycle] ? s_rd_row[cycle] : noise[12:5];
            rd_sel <= s_rd_valid[cycle] ? s_rd_sel[cycle] : noise[13];
            wr_valid <= s_wr_valid[cycle];
            wr_bank <= s_wr_valid[cycle] ? s_wr_bank[cycle] : noise[16:14];
            wr_row <= s_wr_valid[cycle] ? s_wr_row[cycle] : noise[24:17];
            coef_valid <= s_coef_valid[cycle];
            coef_index <= s_coef_valid[cycle] ? s_coef_index[cycle] : noise[27:25];
            coef_sel <= s_coef_valid[cycle] ? s_coef_sel[cycle] : noise[28];
            coef_data <= s_coef_valid[cycle] ? s_coef_data[cycle] : noise[255:0];
            rel_first <= noise[29];
            rel_last <= noise[30];
            notify_first_wait <= noise[31];
            notify_last_wait <= noise[32];
            notify_last_done <= noise[33];
            notify_layer <= noise[36:34];
            cycle <= cycle + 1;
        end
    end

    // Append bus as seen at u_part3's input, by cycle
    reg         h_app_valid [0:CYCLES - 1];
    reg [1:0]   h_app_beat [0:CYCLES - 1];
    reg [511:0] h_app_data [0:CYCLES - 1];

    // Check every cycle just before its closing edge
    task report;
        input [8 * 64 - 1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("part: cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    always @(negedge clk) begin
        if (running) begin
            check_cycle();
        end
    end

    task check_cycle;
        integer part;
        integer source;
        reg [767:0] expected;
        begin
            h_app_valid[cycle] = app_valid;
            h_app_beat[cycle] = app_beat;
            h_app_data[cycle] = app_data;

            if (cycle >= 2) begin
                // Feedthroughs and tied outputs
                if (broadcast[4] !== broadcast[0]) begin
                    report("broadcast feedthrough differs");
                end
                if (notify[0] !== notify[4]) begin
                    report("notify feedthrough differs");
                end
                for (part = 0; part < 4; part = part + 1) begin
                    if (scan_out[part] !== 2'b00) begin
                        report("scan_out not 0");
                    end
                end

                // Append stations: u_partQ gives in cycle X what u_part3 took in X-4+Q
                for (part = 0; part < 4; part = part + 1) begin
                    source = cycle - 4 + part;
                    if (source < 1) begin
                        if (append_valid[part] !== 1'b0) begin
                            report("append_out_valid not 0 after reset");
                        end
                    end else if (append_valid[part] !== h_app_valid[source]) begin
                        report("append_out_valid wrong");
                    end else if (append_valid[part] &&
                                 ((append_beat[part] !== h_app_beat[source]) || (append_data[part] !== h_app_data[source]))) begin
                        report("append_out beat or data wrong");
                    end
                end

                // Stream out of u_part0
                if (chain_stream_valid[0] !== (e_kind[cycle] != 0)) begin
                    report("stream_out_valid of u_part0 wrong");
                end else if (e_kind[cycle] == 1) begin
                    checked_beats = checked_beats + 1;
                    if (chain_stream_data[0] !== beats[e_index[cycle]]) begin
                        report("stream beat differs");
                        show_beat(chain_stream_data[0], beats[e_index[cycle]]);
                    end
                end else if (e_kind[cycle] == 2) begin
                    checked_injected = checked_injected + 1;
                    if (chain_stream_data[0] !== s_stream_data[e_index[cycle]]) begin
                        report("passed stream_in beat differs");
                    end
                end

                // Every station takes its own beat of token j at the same edge
                if (e_own[cycle] >= 0) begin
                    checked_own = checked_own + 1;
                    for (part = 0; part < 4; part = part + 1) begin
                        expected = beats[e_own[cycle] + part];
                        if ((chain_stream_valid[part] !== 1'b1) || (chain_stream_data[part] !== expected)) begin
                            report("own beat missing from a station");
                        end
                    end
                end
            end
        end
    endtask

    task show_beat;
        input [767:0] got;
        input [767:0] expected;
        integer lane;
        begin
            if (errors <= 30) begin
                for (lane = 0; lane < 32; lane = lane + 1) begin
                    if (got[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
                        $display("part:   key lane %0d: got %h expected %h", lane, got[16 * lane +: 16], expected[16 * lane +: 16]);
                    end
                    if (got[512 + 8 * lane +: 8] !== expected[512 + 8 * lane +: 8]) begin
                        $display("part:   value lane %0d: got %h expected %h", lane, got[512 + 8 * lane +: 8], expected[512 + 8 * lane +: 8]);
                    end
                end
            end
        end
    endtask

    // Run
    initial begin
        errors = 0;
        checked_beats = 0;
        checked_own = 0;
        checked_injected = 0;
        load_cases();
        build_schedule();
        running = 1'b1;
        while (cycle < schedule_end) begin
            @(posedge clk);
            if ((cycle % 250) == 0) begin
                $display("part: cycle %0d, %0d beats and %0d passed beats checked, %0d errors",
                         cycle, checked_beats, checked_injected, errors);
            end
        end
        if ((checked_beats == 0) || (checked_own == 0) || (checked_injected == 0)) begin
            report("nothing checked");
        end
        if (errors != 0) begin
            $fatal(1, "part: FAIL, %0d errors", errors);
        end
        $display("part: PASS, %0d beats, %0d own-station checks, %0d passed beats", checked_beats, checked_own, checked_injected);
        $finish;
    end

endmodule
