// Register file

module kvc_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Request and acknowledge from the AXI slave
    input  wire         creq,
    input  wire         creq_write,
    input  wire [11:0]  creq_addr,
    input  wire [31:0]  creq_wdata,
    input  wire [3:0]   creq_wstrb,
    output reg          cack,
    output reg  [31:0]  cack_rdata,
    output reg  [1:0]   cack_resp,

    // Layer settings and commands to the ring controller
    output wire [71:0]  cfg_base,
    output wire [79:0]  cfg_length,
    output wire [31:0]  cfg_sinks,
    output reg          clr_valid,
    output reg          clr_disable,
    output reg  [2:0]   clr_layer,
    input  wire         clr_ready,

    // Layer status from the ring controller
    input  wire [7:0]   lay_enabled,
    input  wire [79:0]  lay_count,
    input  wire [31:0]  lay_sinks_written,
    input  wire [255:0] lay_offset,
    input  wire         clear_busy,
    input  wire         rewrite_busy,
    input  wire [7:0]   lay_dropped,

    // Frequency words and table access for the phase engine
    input  wire [4:0]   freq_index,
    output wire [63:0]  freq_data,
    output reg          tab_valid,
    output reg          tab_write,
    output wire [7:0]   tab_row,
    output wire [63:0]  tab_wdata,
    input  wire         tab_done,
    input  wire [63:0]  tab_rdata
);

    localparam [31:0] DEVICE_ID = 32'h4B56_4303;

    localparam [1:0] RESP_OKAY   = 2'd0;
    localparam [1:0] RESP_SLVERR = 2'd2;
    localparam [1:0] RESP_DECERR = 2'd3;

    localparam [2:0] S_IDLE       = 3'd0;
    localparam [2:0] S_DECODE     = 3'd1;
    localparam [2:0] S_EXECUTE    = 3'd2;
    localparam [2:0] S_WAIT_CLEAR = 3'd3;
    localparam [2:0] S_WAIT_TABLE = 3'd4;
    localparam [2:0] S_ACK        = 3'd5;

    // Replace the bytes selected by the strobes
    function [31:0] merge_bytes;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1)
                merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
        end
    endfunction

    // Register the core reset next to the registers
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg [2:0] state;
    reg       abandoned;

    // Copy the request so that an access abandoned by the slave completes unchanged
    reg        req_write;
    reg [11:0] req_addr;
    reg [31:0] req_wdata;
    reg [3:0]  req_wstrb;

    always @(posedge clk) begin
        if (state == S_IDLE && creq) begin
            req_write <= creq_write;
            req_addr  <= creq_addr;
            req_wdata <= creq_wdata;
            req_wstrb <= creq_wstrb;
        end
    end

    // Decode the address
    wire aligned     = req_addr[1:0] == 2'd0;
    wire layer_block = aligned & (req_addr[11:7] == 5'b00010);
    wire table_block = aligned & (req_addr[11:5] == 7'b0011000);

    wire decode_id         = req_addr == 12'h000;
    wire decode_status     = req_addr == 12'h004;
    wire decode_dropped    = req_addr == 12'h008;
    wire decode_base       = layer_block & (req_addr[3:2] == 2'd0);
    wire decode_length     = layer_block & (req_addr[3:2] == 2'd1);
    wire decode_sinks      = layer_block & (req_addr[3:2] == 2'd2);
    wire decode_ctrl       = layer_block & (req_addr[3:2] == 2'd3);
    wire decode_offset     = aligned & (req_addr[11:5] == 7'b0001100);
    wire decode_freq       = aligned & (req_addr[11:8] == 4'b0010);
    wire decode_table_addr = table_block & (req_addr[4:2] == 3'd0);
    wire decode_table_lo   = table_block & (req_addr[4:2] == 3'd1);
    wire decode_table_hi   = table_block & (req_addr[4:2] == 3'd2);
    wire decode_read_lo    = table_block & (req_addr[4:2] == 3'd3);
    wire decode_read_hi    = table_block & (req_addr[4:2] == 3'd4);

    wire decode_read_only = decode_id | decode_status | decode_offset | decode_read_lo | decode_read_hi;
    wire decode_writable  = decode_dropped | decode_base | decode_length | decode_sinks | decode_ctrl | decode_freq
                          | decode_table_addr | decode_table_lo | decode_table_hi;

    reg hit_id;
    reg hit_status;
    reg hit_dropped;
    reg hit_base;
    reg hit_length;
    reg hit_sinks;
    reg hit_ctrl;
    reg hit_offset;
    reg hit_freq;
    reg hit_table_addr;
    reg hit_table_lo;
    reg hit_table_hi;
    reg hit_read_lo;
    reg hit_read_hi;

    // Register the decode. A write to a read-only register selects nothing.
    wire write_error = req_write & decode_read_only;

    always @(posedge clk) begin
        if (state == S_DECODE) begin
            hit_id         <= decode_id & ~req_write;
            hit_status     <= decode_status & ~req_write;
            hit_dropped    <= decode_dropped;
            hit_base       <= decode_base;
            hit_length     <= decode_length;
            hit_sinks      <= decode_sinks;
            hit_ctrl       <= decode_ctrl;
            hit_offset     <= decode_offset & ~req_write;
            hit_freq       <= decode_freq;
            hit_table_addr <= decode_table_addr;
            hit_table_lo   <= decode_table_lo;
            hit_table_hi   <= decode_table_hi;
            hit_read_lo    <= decode_read_lo & ~req_write;
            hit_read_hi    <= decode_read_hi & ~req_write;
            if (write_error)
                cack_resp <= RESP_SLVERR;
            else if (decode_read_only | decode_writable)
                cack_resp <= RESP_OKAY;
            else
                cack_resp <= RESP_DECERR;
        end
    end

    wire [2:0]  layer        = req_addr[6:4];
    wire [9:0]  strobe_mask  = {{2{req_wstrb[1]}}, {8{req_wstrb[0]}}};
    wire        execute      = state == S_EXECUTE;
    wire        write_now    = execute & req_write;
    wire        clear_cmd    = req_wstrb[0] & (req_wdata[0] | req_wdata[1]);
    wire        start_clear  = write_now & hit_ctrl & clear_cmd;
    wire        start_table  = execute & (req_write ? hit_table_hi : (hit_read_lo | hit_read_hi));
    wire        table_finish = (state == S_WAIT_TABLE) & tab_done;
    wire        clear_finish = (state == S_WAIT_CLEAR) & clr_ready;

    // Layer settings
    reg [71:0] base_value;
    reg [79:0] length_value;
    reg [31:0] sinks_value;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_layer
            wire selected = layer == l;

            always @(posedge clk) begin
                if (!reset_n) begin
                    base_value[9*l +: 9]    <= 9'd0;
                    length_value[10*l +: 10] <= 10'd0;
                    sinks_value[4*l +: 4]   <= 4'd0;
                end
                else if (write_now && selected) begin
                    if (hit_base)
                        base_value[9*l +: 9] <= (base_value[9*l +: 9] & ~strobe_mask[8:0]) | (req_wdata[8:0] & strobe_mask[8:0]);
                    if (hit_length)
                        length_value[10*l +: 10] <= (length_value[10*l +: 10] & ~strobe_mask[9:0]) | (req_wdata[9:0] & strobe_mask[9:0]);
                    if (hit_sinks)
                        sinks_value[4*l +: 4] <= req_wstrb[0] ? req_wdata[3:0] : sinks_value[4*l +: 4];
                end
            end
        end
    endgenerate

    assign cfg_base   = base_value;
    assign cfg_length = length_value;
    assign cfg_sinks  = sinks_value;

    // Gate the clock of each frequency byte. Reset opens every gate and loads zero.
    wire [2047:0] freq_value;
    wire [31:0]   freq_load_data = req_wdata & {32{reset_n}};
    wire          freq_write     = write_now & hit_freq;

    genvar word;
    genvar lane;
    generate
        for (word = 0; word < 64; word = word + 1) begin : g_freq
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_byte
                wire      load = ~reset_n | (freq_write & (req_addr[7:2] == word) & req_wstrb[lane]);
                wire      byte_clk;
                reg [7:0] value;

                kvc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (byte_clk)
                );

                always @(posedge byte_clk) begin
                    value <= freq_load_data[8*lane +: 8];
                end

                assign freq_value[32*word + 8*lane +: 8] = value;
            end
        end
    endgenerate

    assign freq_data = freq_value[64*freq_index +: 64];

    // Table indirect registers
    reg [7:0]  table_addr;
    reg [31:0] table_lo;
    reg [31:0] table_hi;

    always @(posedge clk) begin
        if (!reset_n) begin
            table_addr <= 8'd0;
            table_lo   <= 32'd0;
            table_hi   <= 32'd0;
        end
        else begin
            if (write_now && hit_table_addr && req_wstrb[0])
                table_addr <= req_wdata[7:0];
            else if (table_finish && (req_write || hit_read_hi))
                table_addr <= table_addr + 8'd1;
            if (write_now && hit_table_lo)
                table_lo <= merge_bytes(table_lo, req_wdata, req_wstrb);
            if (write_now && hit_table_hi)
                table_hi <= merge_bytes(table_hi, req_wdata, req_wstrb);
        end
    end

    assign tab_row   = table_addr;
    assign tab_wdata = {table_hi, table_lo};

    // Record dropped tokens by layer. A drop in the cycle of a clearing write keeps its bit.
    reg  [7:0] dropped;
    wire       dropped_write = write_now & hit_dropped & req_wstrb[0];
    wire [7:0] dropped_clear = {8{dropped_write}} & req_wdata[7:0];

    always @(posedge clk) begin
        if (!reset_n)
            dropped <= 8'd0;
        else
            dropped <= lay_dropped | (dropped & ~dropped_clear);
    end

    // AGAIN: a drop of a layer whose bit already reads 1. A set in the cycle of a clearing write
    // wins, as for bits 7:0.
    reg  again;
    wire again_set   = |(lay_dropped & dropped);
    wire again_clear = write_now & hit_dropped & req_wstrb[1] & req_wdata[8];

    always @(posedge clk) begin
        if (!reset_n)
            again <= 1'b0;
        else
            again <= again_set | (again & ~again_clear);
    end

    // ANY: some bit of DROPPED[7:0] reads 1
    wire dropped_any = |dropped;

    // Remember the layer and kind of the accepted request
    reg [2:0] clear_layer;
    reg       clear_kind;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_layer <= 3'd0;
            clear_kind  <= 1'b0;
        end else if (clr_valid && clr_ready) begin
            clear_layer <= clr_layer;
            clear_kind  <= ~clr_disable;
        end
    end

    // Select the read data
    wire [31:0] ctrl_value = {12'd0, lay_sinks_written[4*layer +: 4], 2'd0, lay_count[10*layer +: 10],
                              2'd0, lay_enabled[layer], clear_busy & clear_kind & (clear_layer == layer)};

    wire [31:0] read_data = ({32{hit_id}}         & DEVICE_ID)
                          | ({32{hit_status}}     & {16'd0, lay_enabled, 5'd0, dropped_any, rewrite_busy, clear_busy})
                          | ({32{hit_dropped}}    & {23'd0, again, dropped})
                          | ({32{hit_base}}       & {23'd0, base_value[9*layer +: 9]})
                          | ({32{hit_length}}     & {22'd0, length_value[10*layer +: 10]})
                          | ({32{hit_sinks}}      & {28'd0, sinks_value[4*layer +: 4]})
                          | ({32{hit_ctrl}}       & ctrl_value)
                          | ({32{hit_offset}}     & lay_offset[32*req_addr[4:2] +: 32])
                          | ({32{hit_freq}}       & freq_value[32*req_addr[7:2] +: 32])
                          | ({32{hit_table_addr}} & {24'd0, table_addr})
                          | ({32{hit_table_lo}}   & table_lo)
                          | ({32{hit_table_hi}}   & table_hi);

    always @(posedge clk) begin
        if (execute)
            cack_rdata <= req_write ? 32'd0 : read_data;
        else if (table_finish)
            cack_rdata <= req_write ? 32'd0 : (hit_read_hi ? tab_rdata[63:32] : tab_rdata[31:0]);
    end

    // Sequence the access. An access that the slave gave up in its reset ends without an
    // acknowledge, so that the next request never takes its response.
    wire finish    = (execute & ~start_clear & ~start_table) | clear_finish | table_finish;
    wire gave_up   = abandoned | ~creq;

    always @(posedge clk) begin
        if (!reset_n) begin
            state       <= S_IDLE;
            abandoned   <= 1'b0;
            cack        <= 1'b0;
            clr_valid   <= 1'b0;
            clr_disable <= 1'b0;
            clr_layer   <= 3'd0;
            tab_valid   <= 1'b0;
            tab_write   <= 1'b0;
        end
        else begin
            case (state)
                S_IDLE: begin
                    abandoned <= 1'b0;
                    if (creq)
                        state <= S_DECODE;
                end
                S_DECODE: begin
                    abandoned <= gave_up;
                    state     <= S_EXECUTE;
                end
                S_EXECUTE, S_WAIT_CLEAR, S_WAIT_TABLE: begin
                    abandoned <= gave_up;
                    if (start_clear) begin
                        clr_valid   <= 1'b1;
                        clr_disable <= ~req_wdata[0];
                        clr_layer   <= layer;
                        state       <= S_WAIT_CLEAR;
                    end
                    else if (start_table) begin
                        tab_valid <= 1'b1;
                        tab_write <= req_write;
                        state     <= S_WAIT_TABLE;
                    end
                    else if (finish) begin
                        clr_valid <= 1'b0;
                        tab_valid <= 1'b0;
                        cack      <= ~gave_up;
                        state     <= gave_up ? S_IDLE : S_ACK;
                    end
                end
                S_ACK: begin
                    if (!creq) begin
                        cack  <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
