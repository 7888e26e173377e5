// Coefficient registers

module kvc_coef_regs #(
    parameter ROTATORS = 4
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire [1:0]   part_id,
    input  wire         coef_valid,
    input  wire         coef_sel,
    input  wire [255:0] coef_data,
    input  wire [32/ROTATORS-1:0]  read_select,
    output wire [32*ROTATORS-1:0]  read_data
);

    // The gates take their enables from registers, a cycle ahead of the pins. Each gate's clock
    // arrives before its registers' clock, which leaves too little of the cycle for an enable
    // decoded from the broadcast pins.

    // Register the part number, a static pin that the constraints time as a north input
    reg [1:0] part;

    always @(posedge clk) begin
        part <= part_id;
    end

    // Take the previous cycle's row valid and bank at the pins
    reg last_valid;
    reg last_sel;

    always @(posedge clk) begin
        if (!reset_n)
            last_valid <= 1'b0;
        else
            last_valid <= coef_valid;
    end

    always @(posedge clk) begin
        last_sel <= coef_sel;
    end

    // Step to the row due now. Rows come on consecutive cycles, and a gather's bank comes with its
    // first row. With four rotators they come in the order 0, 2, 4, 6, 1, 3, 5, 7, so step k brings
    // row {k[1:0], k[2]}; with two, step k brings row k, which holds pairs 2k and 2k+1.
    reg [2:0] last_step;
    reg       last_bank;

    wire [2:0] due_step = last_valid ? last_step + 3'd1 : 3'd0;
    wire       due_bank = ~last_valid ? last_bank :
                          (last_step == 3'd0) ? last_sel :
                          (last_step == 3'd7) ? ~last_bank : last_bank;

    always @(posedge clk) begin
        if (!reset_n) begin
            last_step <= 3'd0;
            last_bank <= 1'b0;
        end else begin
            last_step <= due_step;
            last_bank <= due_bank;
        end
    end

    // A bank holds two halves of 256 bits with four rotators, and eight rows of 64 bits with two
    localparam PARTS = (ROTATORS == 2) ? 8 : 2;
    localparam PART_BITS = 512 / PARTS;
    localparam SELECT_BITS = 32 * ROTATORS;
    localparam SELECTS = 32 / ROTATORS;

    wire [PART_BITS-1:0] half_data [0:2*PARTS-1];

    // Load the partition's rows straight from the broadcast: rows 2Q and 2Q+1 whole, or the
    // partition's 64 bits of every row. Between gathers the gate of row 0 stays open on the bank
    // of the next gather: gathers alternate banks from reset and the gather before the last has
    // finished with that bank, so it may take the idle pins until row 0 comes.
    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (half = 0; half < PARTS; half = half + 1) begin : halves
                localparam [0:0] BANK = bank;
                localparam [2:0] HALF = half;

                wire load;
                wire load_clk;
                reg [PART_BITS-1:0] coefficients;

                kvc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (test_enable),
                    .gated_clk   (load_clk)
                );

                if (ROTATORS == 2) begin : pair_rows
                    assign load = (due_bank == BANK) & (due_step == HALF);

                    always @(posedge load_clk) begin
                        coefficients <= coef_data[64 * part +: 64];
                    end
                end else begin : whole_rows
                    assign load = (due_bank == BANK) & (due_step[2] == HALF[0]) & (due_step[1:0] == part);

                    always @(posedge load_clk) begin
                        coefficients <= coef_data;
                    end
                end

                assign half_data[PARTS * bank + half] = coefficients;
            end
        end
    endgenerate

    // Select the pairs of the rotators by a one-hot select
    wire [SELECT_BITS-1:0] quarter_data [0:SELECTS-1];

    genvar quarter;
    generate
        for (quarter = 0; quarter < SELECTS; quarter = quarter + 1) begin : quarters
            localparam WORDS = PART_BITS / SELECT_BITS;

            wire [SELECT_BITS-1:0] selected = {SELECT_BITS{read_select[quarter]}} &
                                              half_data[quarter / WORDS][SELECT_BITS * (quarter % WORDS) +: SELECT_BITS];

            if (quarter == 0) begin : first
                assign quarter_data[quarter] = selected;
            end else begin : others
                assign quarter_data[quarter] = quarter_data[quarter - 1] | selected;
            end
        end
    endgenerate

    assign read_data = quarter_data[SELECTS-1];

endmodule
