// Phase engine unit testbench

`timescale 1ns/1ps

module kvc_phase_engine_tb;

    parameter  integer OPS           = 64;
    parameter  integer REWRITE_LIMIT = 80;
    localparam integer CLEAR_LIMIT   = 40;

    // Grade: coefficient row layout and rewrite order of two rotators under KVC_N2
`ifdef KVC_N2
    parameter  integer ROTATORS      = 2;
    localparam         CASES         = "tests/cases_n2";
`else
    parameter  integer ROTATORS      = 4;
    localparam         CASES         = "tests/cases";
`endif

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg          pe_op_valid   = 1'b0;
    reg          pe_op_clear   = 1'b0;
    reg  [2:0]   pe_op_layer   = 3'd0;
    wire         pe_busy;
    reg          coef_rd_valid = 1'b0;
    reg  [5:0]   coef_rd_row   = 6'd0;
    wire [255:0] coef_rd_data;
    wire [4:0]   freq_index;
    wire [63:0]  freq_data;
    reg          tab_valid     = 1'b0;
    reg          tab_write     = 1'b0;
    reg  [7:0]   tab_row       = 8'd0;
    reg  [63:0]  tab_wdata     = 64'd0;
    wire         tab_done;
    wire [63:0]  tab_rdata;

    kvc_phase_engine #(
        .ROTATORS      (ROTATORS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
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

    // Stimulus and expected rows from the generator
    reg [63:0]  table_rows  [0:255];
    reg [7:0]   ops         [0:OPS-1];
    reg [31:0]  freq_words  [0:64*OPS-1];
    reg [255:0] expect_rows [0:8*OPS-1];
    reg [255:0] final_rows  [0:63];

    integer freq_set = 0;

    assign freq_data = {freq_words[64*freq_set + 2*freq_index + 1], freq_words[64*freq_set + 2*freq_index]};

    integer errors        = 0;
    integer checks        = 0;
    integer worst_rewrite = 0;
    integer worst_clear   = 0;
    integer read_rewrites = 0;
    integer worst_read_rewrite = 0;
    reg     op_active     = 1'b0;
    reg     reads_beside  = 1'b0;

    // Rows of every layer as the last operation left them
    reg [255:0] current_rows [0:63];

    // Accumulator row of a layer that a rewrite takes in place `position`: rows 0 to 31 in order, or
    // with two rotators k, 8+k, 16+k and 24+k for coefficient row k
    function automatic integer rewrite_row(input integer position);
        if (ROTATORS == 4)
            rewrite_row = position;
        else
            rewrite_row = position / 4 + 8 * (position % 4);
    endfunction

    // Flag a table access that completes while an operation runs
    always @(negedge clk) begin
        if (op_active && tab_done === 1'b1) begin
            $display("ERROR: table access completed during an operation at %0t", $time);
            errors = errors + 1;
        end
    end

    // Hold a table request until tab_done, as the register file does
    task automatic table_access(input bit write, input [7:0] row, input [63:0] data, output [63:0] result);
        tab_valid = 1'b1;
        tab_write = write;
        tab_row   = row;
        tab_wdata = data;
        @(negedge clk);
        while (tab_done !== 1'b1)
            @(negedge clk);
        result = tab_rdata;
        @(negedge clk);
        tab_valid = 1'b0;
        tab_write = $urandom;
        tab_row   = $urandom;
    endtask

    task automatic read_row(input [5:0] row, output [255:0] data);
        coef_rd_valid = 1'b1;
        coef_rd_row   = row;
        @(negedge clk);
        coef_rd_valid = 1'b0;
        coef_rd_row   = $urandom;
        data = coef_rd_data;
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic check_row(input [5:0] row, input [255:0] expected, input [8*32-1:0] label);
        reg [255:0] actual;
        read_row(row, actual);
        checks = checks + 1;
        if (actual !== expected) begin
            $display("ERROR: %0s row %0d: got %h expected %h", label, row, actual, expected);
            errors = errors + 1;
        end
    endtask

    // Run one operation and measure the cycles from pe_op_valid to pe_busy low. A rewrite must take
    // the accumulator rows in the order of the grade, seen at freq_index.
    task automatic run_op(input integer k);
        reg      clear;
        reg [2:0] layer;
        integer  cycles;
        integer  taken;
        reg [31:0] seen;
        clear    = ops[k][4];
        layer    = ops[k][2:0];
        freq_set = k;
        pe_op_valid = 1'b1;
        pe_op_clear = clear;
        pe_op_layer = layer;
        @(negedge clk);
        pe_op_valid = 1'b0;
        pe_op_clear = $urandom;
        pe_op_layer = $urandom;
        op_active   = 1'b1;
        cycles      = 1;
        taken       = 0;
        seen        = 32'd0;
        if (pe_busy !== 1'b1) begin
            $display("ERROR: op %0d: pe_busy low in the cycle after pe_op_valid", k);
            errors = errors + 1;
        end
        while (pe_busy === 1'b1 && cycles < 200) begin
            if (!clear && !seen[freq_index]) begin
                if (taken < 32 && freq_index !== 5'(rewrite_row(taken))) begin
                    $display("ERROR: op %0d: rewrite takes accumulator row %0d in place %0d, expected row %0d",
                             k, freq_index, taken, rewrite_row(taken));
                    errors = errors + 1;
                end
                seen[freq_index] = 1'b1;
                taken = taken + 1;
            end
            @(negedge clk);
            cycles = cycles + 1;
        end
        op_active = 1'b0;
        checks = checks + 1;
        if (!clear && taken != 32) begin
            $display("ERROR: op %0d: rewrite took %0d accumulator rows, expected 32", k, taken);
            errors = errors + 1;
        end
        if (!clear && reads_beside) begin
            read_rewrites = read_rewrites + 1;
            if (cycles > worst_read_rewrite)
                worst_read_rewrite = cycles;
        end
        if (clear) begin
            if (cycles > worst_clear)
                worst_clear = cycles;
            if (cycles > CLEAR_LIMIT) begin
                $display("ERROR: op %0d: clear took %0d cycles", k, cycles);
                errors = errors + 1;
            end
        end
        else begin
            if (cycles > worst_rewrite)
                worst_rewrite = cycles;
            if (cycles > REWRITE_LIMIT) begin
                $display("ERROR: op %0d: rewrite took %0d cycles", k, cycles);
                errors = errors + 1;
            end
        end
    endtask

    // Read another layer's rows as gathers do during a rewrite: eight rows in a row, then at least
    // two free cycles, since acceptances are 10 cycles apart while a rewrite runs. The reads go
    // first, and the rewrite must still end within its limit with no row lost.
    task automatic gather_reads(input integer k);
        integer other;
        integer position;
        integer burst;
        reg [255:0] data;
        other = (ops[k][2:0] + 1 + $urandom_range(0, 6)) % 8;
        reads_beside = 1'b1;
        idle($urandom_range(0, 9));
        for (burst = 0; burst < 10 && (burst == 0 || op_active); burst = burst + 1) begin
            for (position = 0; position < 8; position = position + 1) begin
                read_row({other[2:0], position[2:0]}, data);
                checks = checks + 1;
                if (data !== current_rows[8 * other + position]) begin
                    $display("ERROR: op %0d: row %0d of layer %0d read during the rewrite: got %h expected %h",
                             k, position, other, data, current_rows[8 * other + position]);
                    errors = errors + 1;
                end
            end
            idle(2 + $urandom_range(0, 2));
        end
        reads_beside = 1'b0;
    endtask

    // Issue a table read that must wait for the operation
    task automatic table_read_behind_op(input integer delay);
        reg [7:0]  row;
        reg [63:0] result;
        row = $urandom;
        idle(delay);
        table_access(1'b0, row, 64'd0, result);
        checks = checks + 1;
        if (result !== table_rows[row]) begin
            $display("ERROR: table row %0d read behind an operation: got %h expected %h", row, result, table_rows[row]);
            errors = errors + 1;
        end
    endtask

    string  cases;
    integer k;
    integer r;
    integer position;
    integer seed;
    reg [63:0] result;

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = CASES;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $readmemh({cases, "/phase_table.hex"}, table_rows);
        $readmemh({cases, "/phase_ops.hex"}, ops);
        $readmemh({cases, "/phase_freq.hex"}, freq_words);
        $readmemh({cases, "/phase_expect.hex"}, expect_rows);
        $readmemh({cases, "/phase_final.hex"}, final_rows);

        // Reset
        $display("phase engine: reset");
        idle(8);
        rst_n = 1'b1;
        @(negedge clk);
        if (pe_busy !== 1'b0 || tab_done !== 1'b0) begin
            $display("ERROR: pe_busy %b tab_done %b after reset", pe_busy, tab_done);
            errors = errors + 1;
        end

        // Load the table and read part of it back
        $display("phase engine: loading the table");
        for (r = 0; r < 256; r = r + 1) begin
            table_access(1'b1, r[7:0], table_rows[r], result);
            idle($urandom_range(0, 2));
        end
        for (r = 0; r < 32; r = r + 1) begin
            k = $urandom_range(0, 255);
            table_access(1'b0, k[7:0], 64'd0, result);
            checks = checks + 1;
            if (result !== table_rows[k]) begin
                $display("ERROR: table row %0d: got %h expected %h", k, result, table_rows[k]);
                errors = errors + 1;
            end
        end

        // Run every operation and check the rows of its layer
        $display("phase engine: %0d operations", OPS);
        for (k = 0; k < OPS; k = k + 1) begin
            idle($urandom_range(0, 3));
            case ($urandom_range(0, 3))
                0: fork
                    run_op(k);
                    table_read_behind_op(0);
                join
                1: fork
                    run_op(k);
                    table_read_behind_op($urandom_range(1, 70));
                join
                2: if (k >= 8 && !ops[k][4])
                    fork
                        run_op(k);
                        gather_reads(k);
                    join
                else
                    run_op(k);
                default: run_op(k);
            endcase
            for (r = 0; r < 8; r = r + 1) begin
                check_row({ops[k][2:0], r[2:0]}, expect_rows[8*k + r], "operation");
                current_rows[8 * ops[k][2:0] + r] = expect_rows[8*k + r];
            end
            if (k % 16 == 15)
                $display("phase engine: %0d operations done, %0d errors", k + 1, errors);
        end

        // Check every row at the end
        for (r = 0; r < 64; r = r + 1)
            check_row(r[5:0], final_rows[r], "final");

        // Reset in the middle of an operation, then clear the layer in the first cycle after the
        // engine's reset, which it registers once
        $display("phase engine: resets during operations");
        for (r = 0; r < 24; r = r + 1) begin
            k = $urandom_range(0, 7);
            pe_op_valid = 1'b1;
            pe_op_clear = r[0];
            pe_op_layer = k[2:0];
            tab_valid   = r[1];
            tab_write   = 1'b0;
            tab_row     = $urandom;
            @(negedge clk);
            pe_op_valid = 1'b0;
            idle($urandom_range(0, 70));
            rst_n = 1'b0;
            idle(8);
            rst_n     = 1'b1;
            tab_valid = 1'b0;
            @(negedge clk);
            checks = checks + 1;
            if (pe_busy !== 1'b0 || tab_done !== 1'b0) begin
                $display("ERROR: pe_busy %b tab_done %b in the first cycle after reset", pe_busy, tab_done);
                errors = errors + 1;
            end
            pe_op_valid = 1'b1;
            pe_op_clear = 1'b1;
            pe_op_layer = k[2:0];
            @(negedge clk);
            pe_op_valid = 1'b0;
            while (pe_busy === 1'b1)
                @(negedge clk);
            for (position = 0; position < 8; position = position + 1) begin
                final_rows[8 * k + position] = {8{32'h0000_3F80}};
                check_row({k[2:0], position[2:0]}, final_rows[8 * k + position], "after reset");
            end
        end
        for (r = 0; r < 64; r = r + 1)
            check_row(r[5:0], final_rows[r], "final after resets");

        $display("phase engine: %0d rotators; longest rewrite %0d cycles (limit %0d), longest clear %0d cycles; %0d rewrites beside coefficient reads, longest %0d cycles",
                 ROTATORS, worst_rewrite, REWRITE_LIMIT, worst_clear, read_rewrites, worst_read_rewrite);
        if (read_rewrites == 0) begin
            $display("ERROR: no rewrite ran beside coefficient reads");
            errors = errors + 1;
        end
        $display("phase engine: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $fatal(1, "phase engine: FAIL");
        $display("phase engine: PASS");
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "phase engine: timeout");
    end

endmodule
