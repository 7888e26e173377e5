// KV-cache partition

`ifdef KVC_N2
module kvc_part_n2 #(
    parameter ROTATORS = 2
) (
`else
module kvc_part #(
    parameter ROTATORS = 4
) (
`endif
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   part_id,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         append_in_valid,
    input  wire [1:0]   append_in_beat,
    input  wire [511:0] append_in_data,
    output reg          append_out_valid,
    output reg  [1:0]   append_out_beat,
    output reg  [511:0] append_out_data,

    input  wire         stream_in_valid,
    input  wire [767:0] stream_in_data,
    output reg          stream_out_valid,
    output reg  [767:0] stream_out_data,

    input  wire         notify_in_first_wait,
    input  wire         notify_in_last_wait,
    input  wire         notify_in_last_done,
    input  wire [2:0]   notify_in_layer,
    output wire         notify_out_first_wait,
    output wire         notify_out_last_wait,
    output wire         notify_out_last_done,
    output wire [2:0]   notify_out_layer,

    input  wire         broadcast_in_rd_valid,
    input  wire [2:0]   broadcast_in_rd_bank,
    input  wire [7:0]   broadcast_in_rd_row,
    input  wire         broadcast_in_rd_coef_sel,
    input  wire         broadcast_in_wr_valid,
    input  wire [2:0]   broadcast_in_wr_bank,
    input  wire [7:0]   broadcast_in_wr_row,
    input  wire         broadcast_in_coef_valid,
    input  wire [2:0]   broadcast_in_coef_index,
    input  wire         broadcast_in_coef_sel,
    input  wire [255:0] broadcast_in_coef_data,
    input  wire         broadcast_in_rel_first,
    input  wire         broadcast_in_rel_last,
    output wire         broadcast_out_rd_valid,
    output wire [2:0]   broadcast_out_rd_bank,
    output wire [7:0]   broadcast_out_rd_row,
    output wire         broadcast_out_rd_coef_sel,
    output wire         broadcast_out_wr_valid,
    output wire [2:0]   broadcast_out_wr_bank,
    output wire [7:0]   broadcast_out_wr_row,
    output wire         broadcast_out_coef_valid,
    output wire [2:0]   broadcast_out_coef_index,
    output wire         broadcast_out_coef_sel,
    output wire [255:0] broadcast_out_coef_data,
    output wire         broadcast_out_rel_first,
    output wire         broadcast_out_rel_last
);

    // Refuse rotator counts other than 2 and 4 at elaboration
    generate
        if (ROTATORS != 2 && ROTATORS != 4) begin : unsupported_rotators
            localparam [0:0] ROTATORS_MUST_BE_2_OR_4 = {(-1){1'b0}};
        end
    endgenerate

    // Scan chains are stitched in layout
    assign scan_out = 2'b00;

    // Pass notify and broadcast through
    assign notify_out_first_wait = notify_in_first_wait;
    assign notify_out_last_wait = notify_in_last_wait;
    assign notify_out_last_done = notify_in_last_done;
    assign notify_out_layer = notify_in_layer;

    assign broadcast_out_rd_valid = broadcast_in_rd_valid;
    assign broadcast_out_rd_bank = broadcast_in_rd_bank;
    assign broadcast_out_rd_row = broadcast_in_rd_row;
    assign broadcast_out_rd_coef_sel = broadcast_in_rd_coef_sel;
    assign broadcast_out_wr_valid = broadcast_in_wr_valid;
    assign broadcast_out_wr_bank = broadcast_in_wr_bank;
    assign broadcast_out_wr_row = broadcast_in_wr_row;
    assign broadcast_out_coef_valid = broadcast_in_coef_valid;
    assign broadcast_out_coef_index = broadcast_in_coef_index;
    assign broadcast_out_coef_sel = broadcast_in_coef_sel;
    assign broadcast_out_coef_data = broadcast_in_coef_data;
    assign broadcast_out_rel_first = broadcast_in_rel_first;
    assign broadcast_out_rel_last = broadcast_in_rel_last;

    // Register the reset once
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Append station. It loads every cycle, so no enable comes from the input pins, which arrive
    // late in the cycle; the beat and data count only with append_out_valid.
    always @(posedge clk) begin
        if (!reset_n) begin
            append_out_valid <= 1'b0;
        end else begin
            append_out_valid <= append_in_valid;
        end
    end

    always @(posedge clk) begin
        append_out_beat <= append_in_beat;
        append_out_data <= append_in_data;
    end

    // Write buffer takes the beat of this partition's quarter from the station register, a cycle
    // after the beat passes the input pins, so that its clock gate is enabled from registers
    wire        write_buffer_load = append_out_valid & (append_out_beat == part_id);
    wire        write_buffer_clk;
    reg [511:0] write_buffer;

    kvc_clock_gate u_write_buffer_gate (
        .clk         (clk),
        .enable      (write_buffer_load),
        .test_enable (scan_en),
        .gated_clk   (write_buffer_clk)
    );

    always @(posedge write_buffer_clk) begin
        write_buffer <= append_out_data;
    end

    // Capture register of the bank commands. Bank and row load every cycle and count only with
    // their valid bits, so no enable comes from the input pins.
    reg       capture_rd_valid;
    reg [2:0] capture_rd_bank;
    reg [7:0] capture_rd_row;
    reg       capture_rd_coef_sel;
    reg       capture_wr_valid;
    reg [2:0] capture_wr_bank;
    reg [7:0] capture_wr_row;

    always @(posedge clk) begin
        if (!reset_n) begin
            capture_rd_valid <= 1'b0;
            capture_wr_valid <= 1'b0;
        end else begin
            capture_rd_valid <= broadcast_in_rd_valid;
            capture_wr_valid <= broadcast_in_wr_valid;
        end
    end

    always @(posedge clk) begin
        capture_rd_bank <= broadcast_in_rd_bank;
        capture_rd_row <= broadcast_in_rd_row;
        capture_rd_coef_sel <= broadcast_in_rd_coef_sel;
        capture_wr_bank <= broadcast_in_wr_bank;
        capture_wr_row <= broadcast_in_wr_row;
    end

    // Banks, bank select and read mux register
    wire         read_valid;
    wire [1:0]   read_quarter;
    wire [127:0] read_data;

    kvc_bank_store u_bank_store (
        .clk              (clk),
        .reset_n          (reset_n),
        .test_mode        (test_mode),
        .test_enable      (scan_en),
        .command_rd_valid (capture_rd_valid),
        .command_rd_bank  (capture_rd_bank),
        .command_rd_row   (capture_rd_row),
        .command_wr_valid (capture_wr_valid),
        .command_wr_bank  (capture_wr_bank),
        .command_wr_row   (capture_wr_row),
        .write_buffer     (write_buffer),
        .read_valid       (read_valid),
        .read_quarter     (read_quarter),
        .read_data        (read_data)
    );

    // Decode the coefficient quarter a cycle ahead to keep stage 1 short. With two rotators each
    // quarter has two halves, and the second half's select follows the first's.
    localparam SELECTS = 32 / ROTATORS;

    wire [SELECTS-1:0] capture_coef_select;
    reg  [SELECTS-1:0] access_coef_select;
    reg  [SELECTS-1:0] read_coef_select;

    generate
        if (ROTATORS == 2) begin : half_select
            assign capture_coef_select = 16'd1 << {capture_rd_coef_sel, capture_rd_row[1:0], 1'b0};

            always @(posedge clk) begin
                access_coef_select <= capture_coef_select;
                read_coef_select <= read_valid ? {read_coef_select[14:0], 1'b0} : access_coef_select;
            end
        end else begin : row_select
            assign capture_coef_select = 8'd1 << {capture_rd_coef_sel, capture_rd_row[1:0]};

            always @(posedge clk) begin
                access_coef_select <= capture_coef_select;
                read_coef_select <= access_coef_select;
            end
        end
    endgenerate

    // Coefficient registers, loaded from the broadcast pins
    wire [32*ROTATORS-1:0] coefficients;

    kvc_coef_regs #(
        .ROTATORS     (ROTATORS)
    ) u_coef_regs (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (scan_en),
        .part_id      (part_id),
        .coef_valid   (broadcast_in_coef_valid),
        .coef_sel     (broadcast_in_coef_sel),
        .coef_data    (broadcast_in_coef_data),
        .read_select  (read_coef_select),
        .read_data    (coefficients)
    );

    // Rotator stage clocks and the row beside them
    reg        stage1_valid;
    reg        stage2_valid;
    reg [1:0]  stage1_quarter;
    reg [1:0]  stage2_quarter;
    reg [63:0] stage1_values;
    reg [63:0] stage2_values;
    wire       stage1_clk;
    wire       stage2_clk;
    wire       rotate_valid;
    wire       stage2_last;

    wire [16*ROTATORS-1:0] row_pairs;

    // Two rotators take the row's pairs 0 and 1, then pairs 2 and 3 in the next cycle
    generate
        if (ROTATORS == 2) begin : halves
            reg second_half;
            reg stage1_half;
            reg stage2_half;

            always @(posedge clk) begin
                if (!reset_n)
                    second_half <= 1'b0;
                else
                    second_half <= read_valid;
            end

            always @(posedge stage1_clk) begin
                stage1_half <= second_half;
            end

            always @(posedge stage2_clk) begin
                stage2_half <= stage1_half;
            end

            assign rotate_valid = read_valid | second_half;
            assign row_pairs = second_half ? read_data[63:32] : read_data[31:0];
            assign stage2_last = stage2_half;
        end else begin : rows
            assign rotate_valid = read_valid;
            assign row_pairs = read_data[63:0];
            assign stage2_last = 1'b1;
        end
    endgenerate

    kvc_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (rotate_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    kvc_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= rotate_valid;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge stage1_clk) begin
        stage1_quarter <= read_quarter;
        stage1_values <= read_data[127:64];
    end

    always @(posedge stage2_clk) begin
        stage2_quarter <= stage1_quarter;
        stage2_values <= stage1_values;
    end

    // Rotate the key pairs of the row
    wire [32*ROTATORS-1:0] row_keys;

    genvar pair;
    generate
        for (pair = 0; pair < ROTATORS; pair = pair + 1) begin : rotators
            kvc_rotator u_rotator (
                .stage1_clk (stage1_clk),
                .stage2_clk (stage2_clk),
                .key_pair   (row_pairs[16 * pair + 15:16 * pair]),
                .cosine     (coefficients[32 * pair + 15:32 * pair]),
                .sine       (coefficients[32 * pair + 31:32 * pair + 16]),
                .result     (row_keys[32 * pair + 31:32 * pair])
            );
        end
    endgenerate

    // Collect rows 0 to 2 of the beat
    wire [127:0] collect_keys [0:2];
    wire [63:0]  collect_values [0:2];

    genvar row;
    generate
        for (row = 0; row < 3; row = row + 1) begin : collector
            localparam [1:0] ROW = row;

            wire        load_clk;
            reg [127:0] keys;
            reg [63:0]  values;

            kvc_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage2_valid & (stage2_quarter == ROW)),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            // Two rotators fill the row's keys in two halves
            if (ROTATORS == 2) begin : halves
                always @(posedge load_clk) begin
                    keys <= {row_keys, keys[127:64]};
                end
            end else begin : whole
                always @(posedge load_clk) begin
                    keys <= row_keys;
                end
            end

            always @(posedge load_clk) begin
                values <= stage2_values;
            end

            assign collect_keys[row] = keys;
            assign collect_values[row] = values;
        end
    endgenerate

    // Keep the first half of row 3
    wire [127:0] last_keys;

    generate
        if (ROTATORS == 2) begin : last_half
            wire       load_clk;
            reg [63:0] keys;

            kvc_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage2_valid & (stage2_quarter == 2'd3) & ~stage2_last),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk) begin
                keys <= row_keys;
            end

            assign last_keys = {row_keys, keys};
        end else begin : last_row
            assign last_keys = row_keys;
        end
    endgenerate

    // Stream station: row 3 completes the own beat, else pass stream_in. It loads every cycle, so
    // no enable comes from the input pins; the data counts only with stream_out_valid.
    wire own_beat = stage2_valid & (stage2_quarter == 2'd3) & stage2_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            stream_out_valid <= 1'b0;
        end else begin
            stream_out_valid <= own_beat | stream_in_valid;
        end
    end

    always @(posedge clk) begin
        if (own_beat) begin
            stream_out_data <= {stage2_values, collect_values[2], collect_values[1], collect_values[0],
                                last_keys, collect_keys[2], collect_keys[1], collect_keys[0]};
        end else begin
            stream_out_data <= stream_in_data;
        end
    end

endmodule
