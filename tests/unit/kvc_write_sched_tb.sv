// Bank write scheduler unit test

`timescale 1ns/1ps

module kvc_write_sched_tb;

    parameter integer SEED          = 7;
    parameter integer RANDOM_CYCLES = 6000;

    // Cycle c runs from rising edge c to rising edge c+1; inputs change on the falling edge
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg       rst_n       = 1'b0;
    reg       load_valid  = 1'b0;
    reg [8:0] load_slot   = 9'd0;
    reg [2:0] load_layer  = 3'd0;
    reg       load_evict  = 1'b0;
    reg       read_valid  = 1'b0;
    reg [2:0] read_bank   = 3'd0;
    reg       wrap_hazard = 1'b0;

    wire       pending;
    wire [2:0] pending_layer;
    wire       write_valid;
    wire [2:0] write_bank;
    wire [7:0] write_row;

    kvc_write_sched dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_layer    (load_layer),
        .load_evict    (load_evict),
        .read_valid    (read_valid),
        .read_bank     (read_bank),
        .wrap_hazard   (wrap_hazard),
        .pending       (pending),
        .pending_layer (pending_layer),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_row     (write_row)
    );

    integer errors       = 0;
    integer rows_checked = 0;
    integer cycle        = 0;
    integer seed         = (SEED == 0) ? 1 : SEED;

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 40)
            $display("kvc_write_sched: ERROR in cycle %0d: %0s", cycle, what);
    endtask

    // Reference model, advanced at every rising edge
    reg       m_known = 1'b0;
    reg       m_pend  = 1'b0;
    reg [8:0] m_slot  = 9'd0;
    reg [2:0] m_layer = 3'd0;
    reg       m_evict = 1'b0;
    integer   m_row   = 0;
    integer   m_wait  = 0;

    // What the random run exercised
    integer cov_loads        = 0;
    integer cov_evict_loads  = 0;
    integer cov_read_blocks  = 0;
    integer cov_wrap_blocks  = 0;
    integer cov_wrap_ignored = 0;
    integer cov_other_bank   = 0;
    integer cov_ripen_busy   = 0;
    integer cov_pend_resets  = 0;

    function automatic bit model_issue();
        model_issue = m_pend && (m_wait == 0)
                      && !(read_valid && (read_bank == m_slot[2:0]))
                      && !(m_evict && wrap_hazard);
    endfunction

    always @(posedge clk) begin : model
        reg expect_valid;

        // Check the outputs of the cycle that this edge ends
        if (m_known) begin
            if (pending !== m_pend)
                fail($sformatf("pending is %b, expected %b", pending, m_pend));
            if (m_pend && (pending_layer !== m_layer))
                fail($sformatf("pending_layer is %0d, expected %0d", pending_layer, m_layer));
            expect_valid = model_issue();
            // In a cycle with rst_n low the state is about to clear; a write then is not judged
            if (rst_n === 1'b1 || !m_pend) begin
                if (write_valid !== expect_valid)
                    fail($sformatf("write_valid is %b, expected %b (slot %h row %0d, %0d cycles to ripen)",
                                   write_valid, expect_valid, m_slot, m_row, m_wait));
                else if (expect_valid) begin
                    rows_checked = rows_checked + 1;
                    if (write_bank !== m_slot[2:0])
                        fail($sformatf("write_bank is %0d, expected %0d", write_bank, m_slot[2:0]));
                    if (write_row !== {m_slot[8:3], m_row[1:0]})
                        fail($sformatf("write_row is %h, expected %h", write_row, {m_slot[8:3], m_row[1:0]}));
                end
            end
            // Coverage of the blocking terms
            if (m_pend && rst_n) begin
                if (m_wait == 0 && read_valid && read_bank == m_slot[2:0])
                    cov_read_blocks = cov_read_blocks + 1;
                if (m_wait == 0 && m_evict && wrap_hazard && !(read_valid && read_bank == m_slot[2:0]))
                    cov_wrap_blocks = cov_wrap_blocks + 1;
                if (m_wait == 0 && !m_evict && wrap_hazard && expect_valid)
                    cov_wrap_ignored = cov_wrap_ignored + 1;
                if (m_wait == 0 && read_valid && read_bank != m_slot[2:0] && expect_valid)
                    cov_other_bank = cov_other_bank + 1;
                if (m_wait != 0 && ((read_valid && read_bank == m_slot[2:0]) || (m_evict && wrap_hazard)))
                    cov_ripen_busy = cov_ripen_busy + 1;
            end
        end
        else
            expect_valid = 1'b0;

        // Advance the model
        if (rst_n !== 1'b1) begin
            if (m_pend && m_known)
                cov_pend_resets = cov_pend_resets + 1;
            m_known = 1'b1;
            m_pend  = 1'b0;
            m_row   = 0;
            m_wait  = 0;
        end
        else if (load_valid) begin
            if (m_pend)
                fail("bench drove load_valid while a write was pending");
            cov_loads = cov_loads + 1;
            if (load_evict)
                cov_evict_loads = cov_evict_loads + 1;
            m_pend  = 1'b1;
            m_slot  = load_slot;
            m_layer = load_layer;
            m_evict = load_evict;
            m_row   = 0;
            m_wait  = 3;
        end
        else if (m_pend) begin
            if (expect_valid) begin
                if (m_row == 3)
                    m_pend = 1'b0;
                m_row = m_row + 1;
            end
            if (m_wait > 0)
                m_wait = m_wait - 1;
        end
        cycle = cycle + 1;
    end

    // Bench's own generator (xorshift32), so every simulator draws the same numbers from SEED
    function automatic integer rnd(input integer n);
        reg [31:0] x;
        x    = seed;
        x    = x ^ (x << 13);
        x    = x ^ (x >> 17);
        x    = x ^ (x << 5);
        seed = x;
        rnd  = x % n;
    endfunction

    task automatic idle_inputs;
        load_valid  = 1'b0;
        read_valid  = 1'b0;
        read_bank   = 3'd0;
        wrap_hazard = 1'b0;
    endtask

    task automatic idle(input integer n);
        integer i;
        for (i = 0; i < n; i = i + 1) begin
            @(negedge clk);
            idle_inputs();
        end
    endtask

    task automatic reset(input integer n);
        integer i;
        for (i = 0; i < n; i = i + 1) begin
            @(negedge clk);
            idle_inputs();
            rst_n = 1'b0;
        end
        @(negedge clk);
        rst_n = 1'b1;
        #0.2;
        if (pending !== 1'b0)
            fail($sformatf("pending is %b after reset", pending));
        if (write_valid !== 1'b0)
            fail($sformatf("write_valid is %b after reset", write_valid));
    endtask

    // One directed write. Bit k of a mask applies in offset k from the load cycle (offset 0).
    // The inputs are driven for offsets 0 to span-1, the outputs sampled in each, and then in offset span.
    // Expected offsets of rows 0 to 3 are given; -1 means the row must not appear. reset_at >= 0 drops
    // rst_n for that one offset; no row may appear after it.
    task automatic directed(input string name, input [8:0] slot, input [2:0] layer, input bit evict,
                            input [31:0] read_same, input [31:0] read_other, input [31:0] wrap,
                            input integer e0, input integer e1, input integer e2, input integer e3,
                            input integer span, input integer reset_at);
        integer off;
        integer l;
        integer rows_seen;
        integer got [0:3];
        integer rise;
        integer fall;
        integer expected [0:3];
        integer r;
        integer errors_at_start;
        reg [2:0] other;
        errors_at_start      = errors;
        expected[0] = e0;
        expected[1] = e1;
        expected[2] = e2;
        expected[3] = e3;
        for (r = 0; r < 4; r = r + 1)
            got[r] = -1;
        rows_seen = 0;
        rise      = -1;
        fall      = -1;
        l         = -1;
        for (off = 0; off <= span; off = off + 1) begin
            if (off < span) begin
                @(negedge clk);
                if (off == 0)
                    l = cycle;
                idle_inputs();
                rst_n       = !(off == reset_at);
                load_valid  = (off == 0);
                load_slot   = (off == 0) ? slot : 9'(rnd(512));
                load_layer  = (off == 0) ? layer : 3'(rnd(8));
                load_evict  = (off == 0) ? evict : 1'(rnd(2));
                wrap_hazard = wrap[off];
                other       = slot[2:0] + 3'(1 + rnd(7));
                if (read_same[off]) begin
                    read_valid = 1'b1;
                    read_bank  = slot[2:0];
                end
                else if (read_other[off]) begin
                    read_valid = 1'b1;
                    read_bank  = other;
                end
                else
                    read_bank  = 3'(rnd(8));
                #0.2;
            end
            else begin
                @(posedge clk);
                #0.2;
            end
            // Sample pending, registered, and the write command, combinational
            if (off > 0 && pending === 1'b1 && rise < 0 && (reset_at < 0 || off <= reset_at))
                rise = off;
            if (off > 0 && pending !== 1'b1 && rise >= 0 && fall < 0)
                fall = off;
            if (reset_at >= 0 && off > reset_at && (pending !== 1'b0 || write_valid !== 1'b0))
                fail($sformatf("%0s: pending %b write_valid %b in offset %0d after the reset",
                               name, pending, write_valid, off));
            if (off < span && write_valid === 1'b1 && (reset_at < 0 || off < reset_at)) begin
                if (rows_seen < 4)
                    got[rows_seen] = off;
                if (write_bank !== slot[2:0] || write_row !== {slot[8:3], 2'(rows_seen)})
                    fail($sformatf("%0s: row %0d in offset %0d as bank %0d row %h, expected bank %0d row %h",
                                   name, rows_seen, off, write_bank, write_row, slot[2:0],
                                   {slot[8:3], 2'(rows_seen)}));
                rows_seen = rows_seen + 1;
            end
            else if (off < span && write_valid !== 1'b0 && (reset_at < 0 || off < reset_at))
                fail($sformatf("%0s: write_valid is %b in offset %0d", name, write_valid, off));
        end
        for (r = 0; r < 4; r = r + 1)
            if (got[r] != expected[r])
                fail($sformatf("%0s: row %0d in offset %0d, expected %0d", name, r, got[r], expected[r]));
        if (rise != 1)
            fail($sformatf("%0s: pending rose in offset %0d, expected 1", name, rise));
        if (reset_at < 0 && fall != e3 + 1)
            fail($sformatf("%0s: pending fell in offset %0d, expected %0d", name, fall, e3 + 1));
        if (reset_at >= 0 && fall != reset_at + 1)
            fail($sformatf("%0s: pending fell in offset %0d, expected %0d", name, fall, reset_at + 1));
        $display("kvc_write_sched: %0s: load in cycle %0d, rows in offsets %0d %0d %0d %0d, %0s",
                 name, l, got[0], got[1], got[2], got[3], (errors == errors_at_start) ? "ok" : "WRONG");
        idle_inputs();
        rst_n = 1'b1;
    endtask

    // Offsets as masks
    function automatic [31:0] at(input integer first, input integer last);
        integer k;
        at = 32'd0;
        for (k = first; k <= last; k = k + 1)
            at[k] = 1'b1;
    endfunction

    localparam [31:0] NONE = 32'd0;
    localparam [31:0] ALL  = 32'hFFFF_FFFF;

    integer n;
    integer k;
    integer span_left;
    integer read_pct;
    integer wrap_pct;
    integer load_pct;
    integer same_pct;
    integer wrap_hold;
    integer reset_hold;
    reg [2:0] bank_pick;

    initial begin
        $display("kvc_write_sched: seed %0d, %0d random cycles", SEED, RANDOM_CYCLES);
        idle_inputs();
        reset(3);

        // Earliest issue with nothing blocking: rows in offsets 4 to 7, pending in offsets 1 to 7
        $display("kvc_write_sched: earliest issue");
        directed("earliest, slot 000",           9'h000, 3'd0, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("earliest, slot 1ff",           9'h1FF, 3'd7, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("earliest, evicting, slot 0a5", 9'h0A5, 3'd5, 1'b1, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("earliest, slot 15a",           9'h15A, 3'd2, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        // Back to back: each load in the first cycle in which pending is low again
        directed("back to back 1",               9'h123, 3'd1, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 8, -1);
        directed("back to back 2",               9'h0DC, 3'd6, 1'b1, NONE, NONE, NONE, 4, 5, 6, 7, 8, -1);
        directed("back to back 3",               9'h1E7, 3'd3, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);

        // Same-bank reads
        $display("kvc_write_sched: same-bank reads");
        directed("same bank while ripening",     9'h04B, 3'd3, 1'b0, at(0, 3), NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("same bank on row 0",           9'h04B, 3'd3, 1'b0, at(4, 4), NONE, NONE, 5, 6, 7, 8, 13, -1);
        directed("same bank on row 1",           9'h172, 3'd4, 1'b0, at(5, 5), NONE, NONE, 4, 6, 7, 8, 13, -1);
        directed("same bank on row 2",           9'h08E, 3'd0, 1'b0, at(6, 6), NONE, NONE, 4, 5, 7, 8, 13, -1);
        directed("same bank on row 3",           9'h1B1, 3'd7, 1'b0, at(7, 7), NONE, NONE, 4, 5, 6, 8, 13, -1);
        directed("same bank on row 0, 4 cycles", 9'h0F6, 3'd2, 1'b0, at(4, 7), NONE, NONE, 8, 9, 10, 11, 15, -1);
        directed("same bank on row 2, 3 cycles", 9'h039, 3'd1, 1'b1, at(6, 8), NONE, NONE, 4, 5, 9, 10, 15, -1);
        directed("same bank on alternate cycles",9'h1C4, 3'd5, 1'b0, 32'h0000_1550, NONE, NONE,
                 5, 7, 9, 11, 15, -1);
        for (k = 0; k < 4; k = k + 1)
            directed("same bank on every row, evicting", 9'(9'h041 + 9'(k * 37)), 3'(k), 1'b1,
                     at(4 + k, 4 + k), NONE, NONE,
                     (k == 0) ? 5 : 4, (k <= 1) ? 6 : 5, (k <= 2) ? 7 : 6, 8, 13, -1);

        // Reads of other banks never block
        $display("kvc_write_sched: other-bank reads");
        directed("other bank in every cycle",    9'h0B3, 3'd6, 1'b0, NONE, ALL, NONE, 4, 5, 6, 7, 13, -1);
        directed("other bank, evicting",         9'h16C, 3'd2, 1'b1, NONE, ALL, NONE, 4, 5, 6, 7, 13, -1);
        directed("other bank then same bank",    9'h0B3, 3'd6, 1'b0, at(5, 5), ~at(5, 5), NONE, 4, 6, 7, 8, 13, -1);

        // The wrap-hazard guard on evicting writes
        $display("kvc_write_sched: wrap hazard");
        directed("wrap hazard holds row 0",      9'h0E2, 3'd4, 1'b1, NONE, NONE, at(2, 9), 10, 11, 12, 13, 17, -1);
        directed("wrap hazard from the load",    9'h117, 3'd0, 1'b1, NONE, NONE, at(0, 12), 13, 14, 15, 16, 21, -1);
        directed("wrap hazard after row 1",      9'h0E2, 3'd4, 1'b1, NONE, NONE, at(6, 10), 4, 5, 11, 12, 17, -1);
        directed("wrap hazard on row 1 and 3",   9'h1A8, 3'd1, 1'b1, NONE, NONE, at(5, 5) | at(7, 8), 4, 6, 9, 10, 15, -1);
        directed("wrap hazard on row 3",         9'h05D, 3'd3, 1'b1, NONE, NONE, at(7, 11), 4, 5, 6, 12, 17, -1);
        directed("wrap hazard while ripening",   9'h05D, 3'd3, 1'b1, NONE, NONE, at(0, 3), 4, 5, 6, 7, 13, -1);
        directed("wrap hazard and same bank",    9'h133, 3'd7, 1'b1, at(4, 4) | at(8, 8), NONE, at(5, 6),
                 7, 9, 10, 11, 15, -1);
        directed("wrap hazard, other bank reads",9'h099, 3'd2, 1'b1, NONE, ALL, at(4, 7), 8, 9, 10, 11, 15, -1);
        directed("wrap ignored, not evicting",   9'h0E2, 3'd4, 1'b0, NONE, NONE, ALL, 4, 5, 6, 7, 13, -1);
        directed("wrap ignored, same bank reads",9'h1A8, 3'd1, 1'b0, at(5, 6), NONE, ALL, 4, 7, 8, 9, 13, -1);

        // Reset in the middle of a pending write, then a clean write
        $display("kvc_write_sched: reset while pending");
        directed("reset while ripening",         9'h0C7, 3'd5, 1'b0, NONE, NONE, NONE, -1, -1, -1, -1, 13, 3);
        directed("reset after row 1",            9'h0C7, 3'd5, 1'b0, NONE, NONE, NONE, 4, 5, -1, -1, 13, 6);
        directed("write after the reset",        9'h13E, 3'd6, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("reset while wrap holds",       9'h13E, 3'd6, 1'b1, NONE, NONE, at(2, 16), -1, -1, -1, -1, 15, 8);
        directed("write after the reset 2",      9'h13E, 3'd6, 1'b1, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        directed("reset in the row 3 cycle",     9'h002, 3'd0, 1'b0, NONE, NONE, NONE, 4, 5, 6, -1, 13, 7);
        directed("write after the reset 3",      9'h002, 3'd0, 1'b0, NONE, NONE, NONE, 4, 5, 6, 7, 13, -1);
        $display("kvc_write_sched: directed cases done, %0d rows checked, %0d errors", rows_checked, errors);

        // Constrained random against the model, in phases of different traffic
        $display("kvc_write_sched: random run");
        span_left  = 0;
        wrap_hold  = 0;
        reset_hold = 0;
        read_pct   = 0;
        wrap_pct   = 0;
        load_pct   = 0;
        same_pct   = 0;
        for (n = 0; n < RANDOM_CYCLES; n = n + 1) begin
            if (span_left == 0) begin
                span_left = 100 + rnd(300);
                read_pct  = rnd(90);
                wrap_pct  = rnd(60);
                load_pct  = 10 + rnd(90);
                same_pct  = rnd(100);
            end
            span_left = span_left - 1;
            @(negedge clk);
            idle_inputs();
            if (reset_hold > 0) begin
                reset_hold = reset_hold - 1;
                rst_n = 1'b0;
            end
            else if (rnd(400) == 0) begin
                reset_hold = rnd(3);
                rst_n = 1'b0;
            end
            else
                rst_n = 1'b1;
            if (rst_n && !m_pend && rnd(100) < load_pct) begin
                load_valid = 1'b1;
                load_slot  = 9'(rnd(512));
                load_layer = 3'(rnd(8));
                load_evict = 1'(rnd(2));
            end
            else begin
                load_slot  = 9'(rnd(512));
                load_layer = 3'(rnd(8));
                load_evict = 1'(rnd(2));
            end
            if (rnd(100) < read_pct) begin
                read_valid = 1'b1;
                bank_pick  = 3'(rnd(8));
                read_bank  = (m_pend && rnd(100) < same_pct) ? m_slot[2:0] : bank_pick;
            end
            else
                read_bank = 3'(rnd(8));
            if (wrap_hold > 0) begin
                wrap_hold   = wrap_hold - 1;
                wrap_hazard = 1'b1;
            end
            else if (rnd(100) < wrap_pct) begin
                wrap_hold   = rnd(6);
                wrap_hazard = 1'b1;
            end
            if ((n + 1) % 1000 == 0)
                $display("kvc_write_sched: random cycle %0d, %0d rows checked, %0d errors",
                         n + 1, rows_checked, errors);
        end
        idle(12);

        $display("kvc_write_sched: random run covered %0d loads (%0d evicting), %0d same-bank blocks, %0d wrap blocks,",
                 cov_loads, cov_evict_loads, cov_read_blocks, cov_wrap_blocks);
        $display("kvc_write_sched:   %0d ignored wrap hazards, %0d rows beside other-bank reads, %0d busy ripening cycles, %0d resets while pending",
                 cov_wrap_ignored, cov_other_bank, cov_ripen_busy, cov_pend_resets);
        if (cov_read_blocks == 0 || cov_wrap_blocks == 0 || cov_wrap_ignored == 0 || cov_other_bank == 0
            || cov_ripen_busy == 0 || cov_pend_resets == 0 || cov_evict_loads == 0) begin
            $display("kvc_write_sched: ERROR: a case was never exercised");
            errors = errors + 1;
        end
        if (errors != 0) begin
            $display("kvc_write_sched: FAIL, %0d errors", errors);
            $fatal(1, "kvc_write_sched: FAIL");
        end
        $display("kvc_write_sched: PASS, %0d rows checked", rows_checked);
        $finish;
    end

    initial begin
        #1000000;
        $fatal(1, "kvc_write_sched: timeout");
    end

endmodule
