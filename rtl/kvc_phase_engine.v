// Phase engine

module kvc_phase_engine #(
    parameter ROTATORS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Operations from the ring controller
    input  wire         pe_op_valid,
    input  wire         pe_op_clear,
    input  wire [2:0]   pe_op_layer,
    output wire         pe_busy,

    // Coefficient reads for gathers
    input  wire         coef_rd_valid,
    input  wire [5:0]   coef_rd_row,
    output wire [255:0] coef_rd_data,

    // Frequency words
    output wire [4:0]   freq_index,
    input  wire [63:0]  freq_data,

    // Table access from the register file
    input  wire         tab_valid,
    input  wire         tab_write,
    input  wire [7:0]   tab_row,
    input  wire [63:0]  tab_wdata,
    output reg          tab_done,
    output reg  [63:0]  tab_rdata
);

    localparam [6:0]   REWRITE_LAST_STEP = 7'd67;
    localparam [6:0]   CLEAR_LAST_STEP   = 7'd31;
    localparam [255:0] CLEAR_ROW         = {8{32'h0000_3F80}};

    // Register the core reset next to the engine
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Operation state
    reg       op_running;
    reg       op_clear;
    reg [2:0] op_layer;
    reg [6:0] step;

    wire op_start = pe_op_valid & ~op_running;
    wire op_last  = op_clear ? (step == CLEAR_LAST_STEP) : (step == REWRITE_LAST_STEP);

    always @(posedge clk) begin
        if (!reset_n) begin
            op_running <= 1'b0;
            op_clear   <= 1'b0;
            step       <= 7'd0;
        end
        else if (op_start) begin
            op_running <= 1'b1;
            op_clear   <= pe_op_clear;
            step       <= 7'd0;
        end
        else if (op_running) begin
            op_running <= ~op_last;
            step       <= step + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (op_start)
            op_layer <= pe_op_layer;
    end

    wire rewrite_running = op_running & ~op_clear;
    wire clear_running   = op_running & op_clear;

    // Access the accumulator rows in pairs: read one, read the other, write both. With four
    // rotators the pairs are rows 2j and 2j+1. With two, coefficient row k holds pairs of the
    // accumulator rows k, 8+k, 16+k and 24+k, which are taken in that order, so that each
    // coefficient row is finished before the next one.
    wire [63:0] acc_rdata;
    reg  [63:0] sum_even;
    reg  [63:0] sum_odd;

    wire [4:0] rewrite_row = (ROTATORS == 2) ? {step[2], step[0], step[5:3]} : {step[5:2], step[0]};

    wire       acc_ce    = op_running & ~step[6];
    wire       acc_we    = op_clear | step[1];
    wire [4:0] acc_row   = op_clear ? step[4:0] : rewrite_row;
    wire [63:0] acc_wdata = op_clear ? 64'd0 : (step[0] ? sum_odd : sum_even);

    kvc_sram_256x64 u_acc_sram (
        .clk       (clk),
        .ce        (acc_ce),
        .we        (acc_we),
        .addr      ({op_layer, acc_row}),
        .wdata     (acc_wdata),
        .rdata     (acc_rdata),
        .test_mode (test_mode)
    );

    // Fetch the frequency words of the row being read
    reg [63:0] freq_word;

    assign freq_index = rewrite_row;

    always @(posedge clk) begin
        freq_word <= freq_data;
    end

    // Advance both accumulators of a row
    wire [31:0] next_low  = acc_rdata[31:0] + freq_word[31:0];
    wire [31:0] next_high = acc_rdata[63:32] + freq_word[63:32];

    always @(posedge clk) begin
        if (rewrite_running && step[1:0] == 2'd1)
            sum_even <= {next_high, next_low};
        if (rewrite_running && step[1:0] == 2'd2)
            sum_odd <= {next_high, next_low};
    end

    // Pick one angle a cycle, two cycles behind the accumulator reads
    wire [6:0] pair       = step - 7'd2;
    wire       table_read = rewrite_running & ~pair[6];

    wire [10:0] angle_even = pair[0] ? sum_even[63:53] : sum_even[31:21];
    wire [10:0] angle_odd  = pair[0] ? sum_odd[63:53] : sum_odd[31:21];
    wire [10:0] angle      = pair[1] ? angle_odd : angle_even;

    // Serve register-file table accesses only while no operation runs
    reg  table_stage;
    wire table_start = tab_valid & ~op_running & ~pe_op_valid & ~table_stage & ~tab_done;

    assign pe_busy = op_running | row_held | table_stage | tab_done;

    wire [63:0] table_rdata;

    kvc_sram_256x64 u_table_sram (
        .clk       (clk),
        .ce        (table_read | table_start),
        .we        (table_start & tab_write),
        .addr      (op_running ? angle[8:1] : tab_row),
        .wdata     (tab_wdata),
        .rdata     (table_rdata),
        .test_mode (test_mode)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            table_stage <= 1'b0;
            tab_done    <= 1'b0;
        end
        else begin
            table_stage <= table_start;
            tab_done    <= table_stage;
        end
    end

    always @(posedge clk) begin
        if (table_stage)
            tab_rdata <= table_rdata;
    end

    // Track each lookup to its table data
    reg       lookup_valid;
    reg [5:0] lookup_pair;
    reg [1:0] lookup_quadrant;
    reg       lookup_half;

    always @(posedge clk) begin
        if (!reset_n)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= table_read;
    end

    always @(posedge clk) begin
        lookup_pair     <= pair[5:0];
        lookup_quadrant <= angle[10:9];
        lookup_half     <= angle[0];
    end

    // Map the quadrant onto the quarter-wave entry, then negate the sine
    wire [31:0] table_entry = lookup_half ? table_rdata[63:32] : table_rdata[31:0];
    wire [15:0] table_sin   = table_entry[15:0];
    wire [15:0] table_cos   = table_entry[31:16];

    wire [15:0] cos_word = lookup_quadrant[0] ? table_sin : table_cos;
    wire [15:0] sin_word = lookup_quadrant[0] ? table_cos : table_sin;
    wire        cos_flip = lookup_quadrant[1] ^ lookup_quadrant[0];
    wire        sin_flip = ~lookup_quadrant[1];

    wire [31:0] coef_word = {sin_word[15] ^ sin_flip, sin_word[14:0], cos_word[15] ^ cos_flip, cos_word[14:0]};

    // Assemble a coefficient row of eight pairs
    reg [255:0] coef_row;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_position
            always @(posedge clk) begin
                if (lookup_valid && lookup_pair[2:0] == position)
                    coef_row[32*position +: 32] <= coef_word;
            end
        end
    endgenerate

    // Write the row once its last pair is in
    reg       row_write;
    reg [2:0] row_index;

    always @(posedge clk) begin
        if (!reset_n)
            row_write <= 1'b0;
        else
            row_write <= lookup_valid & (lookup_pair[2:0] == 3'd7);
    end

    always @(posedge clk) begin
        row_index <= lookup_pair[5:3];
    end

    // Keep a finished row while a gather reads the coefficient SRAM. Gathers are accepted at
    // least 10 cycles apart during a rewrite, so the row is written before the next one is finished
    // or, at the latest, in the cycle in which it is, and one buffered row is enough.
    reg         row_held;
    reg [255:0] held_row;
    reg [2:0]   held_index;

    wire row_direct = row_write & ~row_held & ~coef_rd_valid;
    wire held_write = row_held & ~coef_rd_valid;
    wire row_keep   = row_write & (row_held | coef_rd_valid);

    always @(posedge clk) begin
        if (!reset_n)
            row_held <= 1'b0;
        else if (row_keep)
            row_held <= 1'b1;
        else if (held_write)
            row_held <= 1'b0;
    end

    always @(posedge clk) begin
        if (row_keep) begin
            held_row <= coef_row;
            held_index <= row_index;
        end
    end

    // Share the coefficient SRAM, gather reads first
    wire         clear_write = clear_running & (step[4:3] == 2'd0);
    wire         coef_we     = row_direct | held_write | clear_write;
    wire [2:0]   write_index = op_clear ? step[2:0] : (held_write ? held_index : row_index);
    wire [255:0] write_row   = op_clear ? CLEAR_ROW : (held_write ? held_row : coef_row);
    wire [5:0]   coef_addr   = coef_we ? {op_layer, write_index} : coef_rd_row;

    kvc_sram_64x256 u_coef_sram (
        .clk       (clk),
        .ce        (coef_we | coef_rd_valid),
        .we        (coef_we),
        .addr      (coef_addr),
        .wdata     (write_row),
        .rdata     (coef_rd_data),
        .test_mode (test_mode)
    );

endmodule
