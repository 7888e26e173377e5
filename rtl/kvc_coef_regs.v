// Coefficient registers

module kvc_coef_regs (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [1:0]   part_id,
    input  wire         coef_valid,
    input  wire [2:0]   coef_index,
    input  wire         coef_sel,
    input  wire [255:0] coef_data,
    input  wire [7:0]   read_select,
    output wire [127:0] read_data
);

    wire [255:0] half_data [0:3];

    // Load rows 2Q and 2Q+1 straight from the broadcast
    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (half = 0; half < 2; half = half + 1) begin : halves
                localparam [0:0] BANK = bank;
                localparam [0:0] HALF = half;

                wire load = coef_valid & (coef_index == {part_id, HALF}) & (coef_sel == BANK);
                wire load_clk;
                reg [255:0] coefficients;

                kvc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (test_enable),
                    .gated_clk   (load_clk)
                );

                always @(posedge load_clk) begin
                    coefficients <= coef_data;
                end

                assign half_data[2 * bank + half] = coefficients;
            end
        end
    endgenerate

    // Select pairs 4r to 4r+3 of the gather's bank by a one-hot select
    wire [127:0] quarter_data [0:7];

    genvar quarter;
    generate
        for (quarter = 0; quarter < 8; quarter = quarter + 1) begin : quarters
            wire [127:0] selected = {128{read_select[quarter]}} & half_data[quarter / 2][128 * (quarter % 2) +: 128];

            if (quarter == 0) begin : first
                assign quarter_data[quarter] = selected;
            end else begin : others
                assign quarter_data[quarter] = quarter_data[quarter - 1] | selected;
            end
        end
    endgenerate

    assign read_data = quarter_data[7];

endmodule
