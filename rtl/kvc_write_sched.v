// Bank write scheduler

module kvc_write_sched (
    input  wire       clk,
    input  wire       rst_n,

    // Window token whose beat 3 is released
    input  wire       load_valid,
    input  wire [8:0] load_slot,
    input  wire [2:0] load_layer,
    input  wire       load_evict,

    // Read command launched in the same cycle
    input  wire       read_valid,
    input  wire [2:0] read_bank,

    // Slot still unread by a gather of the layer
    input  wire       wrap_hazard,

    // Pending write
    output reg        pending,
    output reg  [2:0] pending_layer,

    // Row write command
    output wire       write_valid,
    output wire [2:0] write_bank,
    output wire [7:0] write_row
);

    reg [8:0] slot;
    reg [1:0] row;
    reg       evict;
    reg [1:0] ripen;

    // Hold the rows for 3 cycles after the release of beat 3 is launched. Beat 3 is accepted 3 cycles
    // after that launch, u_part3 loads it into its write buffer from its station register a cycle
    // later, and a row launched then reaches the banks after that load.
    always @(posedge clk) begin
        if (load_valid)
            ripen <= 2'd3;
        else if (ripen != 2'd0)
            ripen <= ripen - 2'd1;
    end

    // Issue a row when its bank is not read in the same cycle
    wire bank_busy = read_valid & (read_bank == slot[2:0]);

    assign write_valid = pending & (ripen == 2'd0) & ~bank_busy & ~(evict & wrap_hazard);
    assign write_bank = slot[2:0];
    assign write_row = {slot[8:3], row};

    always @(posedge clk) begin
        if (!rst_n)
            pending <= 1'b0;
        else if (load_valid)
            pending <= 1'b1;
        else if (write_valid && row == 2'd3)
            pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (load_valid) begin
            slot <= load_slot;
            row <= 2'd0;
            evict <= load_evict;
            pending_layer <= load_layer;
        end else if (write_valid) begin
            row <= row + 2'd1;
        end
    end

endmodule
