// Bank store

module kvc_bank_store (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         test_enable,
    input  wire         command_rd_valid,
    input  wire [2:0]   command_rd_bank,
    input  wire [7:0]   command_rd_row,
    input  wire         command_wr_valid,
    input  wire [2:0]   command_wr_bank,
    input  wire [7:0]   command_wr_row,
    input  wire [511:0] write_buffer,
    output reg          read_valid,
    output reg  [1:0]   read_quarter,
    output reg  [127:0] read_data
);

    // Pick quarter r of the write buffer: keys 8r..8r+7 low, values high
    wire [1:0]   write_quarter = command_wr_row[1:0];
    wire [127:0] write_data = {write_buffer[256 + 64 * write_quarter +: 64], write_buffer[64 * write_quarter +: 64]};

    wire [127:0] bank_data [0:7];

    // Decode one bank for the read and one for the write
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            localparam [2:0] BANK = bank;

            wire read_hit = command_rd_valid & (command_rd_bank == BANK);
            wire write_hit = command_wr_valid & (command_wr_bank == BANK);

            kvc_sram_256x128 u_sram (
                .clk       (clk),
                .ce        (read_hit | write_hit),
                .we        (write_hit),
                .addr      (write_hit ? command_wr_row : command_rd_row),
                .wdata     (write_data),
                .rdata     (bank_data[bank]),
                .test_mode (test_mode)
            );
        end
    endgenerate

    // Track the read through the macro access
    reg       access_valid;
    reg [2:0] access_bank;
    reg [1:0] access_quarter;

    always @(posedge clk) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= command_rd_valid;
        end
    end

    always @(posedge clk) begin
        access_bank <= command_rd_bank;
        access_quarter <= command_rd_row[1:0];
    end

    // Register the row of the bank that was read
    wire mux_clk;

    kvc_clock_gate u_mux_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (test_enable),
        .gated_clk   (mux_clk)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= access_valid;
        end
    end

    always @(posedge mux_clk) begin
        read_quarter <= access_quarter;
        read_data <= bank_data[access_bank];
    end

endmodule
