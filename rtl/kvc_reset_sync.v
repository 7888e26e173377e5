// Reset synchronizers

module kvc_reset_sync (
    input  wire clk,
    input  wire reg_clk,
    input  wire rst_n,
    input  wire reg_rst_n,
    output wire core_rst_n,
    output wire reg_rst_sync_n
);

    // Synchronize assertion and release of the core reset
    kvc_sync_cell u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    // Synchronize assertion and release of the register-port reset
    kvc_sync_cell u_reg_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_rst_sync_n)
    );

endmodule
