// AXI4-Lite register slave

module kvc_axi_slave (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        core_rst_n,

    // Write address and data
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,

    // Write response
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,

    // Read address and data
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [11:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    // Request and acknowledge to the register file
    output reg         creq,
    output reg         creq_write,
    output reg  [11:0] creq_addr,
    output reg  [31:0] creq_wdata,
    output reg  [3:0]  creq_wstrb,
    input  wire        cack,
    input  wire [31:0] cack_rdata,
    input  wire [1:0]  cack_resp
);

    localparam [1:0] RESP_SLVERR = 2'd2;

    localparam [2:0] S_IDLE         = 3'd0;
    localparam [2:0] S_WRITE_ACCEPT = 3'd1;
    localparam [2:0] S_READ_ACCEPT  = 3'd2;
    localparam [2:0] S_REQUEST      = 3'd3;
    localparam [2:0] S_RESPONSE     = 3'd4;

    reg [2:0] state;
    reg       write_ready;
    reg [1:0] response;

    assign axi_awready = write_ready;
    assign axi_wready  = write_ready;
    assign axi_bresp   = response;
    assign axi_rresp   = response;

    wire write_pending = axi_awvalid & axi_wvalid;
    wire response_done = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);

    // Capture the transfer on its handshake
    always @(posedge reg_clk) begin
        if (state == S_WRITE_ACCEPT) begin
            creq_write <= 1'b1;
            creq_addr  <= axi_awaddr;
            creq_wdata <= axi_wdata;
            creq_wstrb <= axi_wstrb;
        end
        else if (state == S_READ_ACCEPT) begin
            creq_write <= 1'b0;
            creq_addr  <= axi_araddr;
        end
    end

    // Answer with SLVERR when the core is in reset, else with the core's response
    always @(posedge reg_clk) begin
        if (state == S_WRITE_ACCEPT || state == S_READ_ACCEPT || state == S_REQUEST) begin
            axi_rdata <= (core_rst_n & cack) ? cack_rdata : 32'd0;
        end
    end

    // Accept one transfer at a time, the write first
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            state       <= S_IDLE;
            write_ready <= 1'b0;
            axi_arready <= 1'b0;
            axi_bvalid  <= 1'b0;
            axi_rvalid  <= 1'b0;
            response    <= 2'd0;
            creq        <= 1'b0;
        end
        else begin
            case (state)
                S_IDLE: begin
                    if (core_rst_n && !cack) begin
                        if (write_pending) begin
                            write_ready <= 1'b1;
                            state       <= S_WRITE_ACCEPT;
                        end
                        else if (axi_arvalid) begin
                            axi_arready <= 1'b1;
                            state       <= S_READ_ACCEPT;
                        end
                    end
                end
                S_WRITE_ACCEPT, S_READ_ACCEPT: begin
                    write_ready <= 1'b0;
                    axi_arready <= 1'b0;
                    if (core_rst_n) begin
                        creq  <= 1'b1;
                        state <= S_REQUEST;
                    end
                    else begin
                        response   <= RESP_SLVERR;
                        axi_bvalid <= state == S_WRITE_ACCEPT;
                        axi_rvalid <= state == S_READ_ACCEPT;
                        state      <= S_RESPONSE;
                    end
                end
                S_REQUEST: begin
                    if (!core_rst_n || cack) begin
                        creq       <= 1'b0;
                        response   <= core_rst_n ? cack_resp : RESP_SLVERR;
                        axi_bvalid <= creq_write;
                        axi_rvalid <= ~creq_write;
                        state      <= S_RESPONSE;
                    end
                end
                S_RESPONSE: begin
                    if (response_done) begin
                        axi_bvalid <= 1'b0;
                        axi_rvalid <= 1'b0;
                        state      <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
