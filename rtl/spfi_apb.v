// APB slave on apb_clk with a four-phase handshake into core_clk.
module spfi_apb (
    // APB SIDE
    input  wire        apb_clk,
    input  wire        apb_rst_n,       // raw pin
    input  wire        test_mode,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst_n,      // synchronized core reset
    output wire        acc_valid,
    output wire        acc_write,
    output wire [11:0] acc_addr,
    output wire [31:0] acc_wdata,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_rdata,
    input  wire        rsp_error,

    // TEST
    input  wire        scan_enable      // opens the clock gate of the response
);

    // APB RESET
    wire apb_rst_sync_n;

    spfi_rst_sync u_apb_rst_sync (
        .clk       (apb_clk),
        .rst_n     (apb_rst_n),
        .scan_mode (test_mode),
        .rst_n_out (apb_rst_sync_n)
    );

    // CROSSINGS
    reg  request;
    reg  acknowledge;
    wire request_core;
    wire acknowledge_apb;
    wire core_running;

    spfi_sync #(.WIDTH(1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_core)
    );

    spfi_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_sync_n),
        .d     (acknowledge),
        .q     (acknowledge_apb)
    );

    // The core reset is sampled as data, so that its assertion reaches the state machine only through two stages.
    // This synchronizer has no reset of its own, so that it keeps sampling while the APB side is held in reset.
    spfi_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // APB STATE MACHINE
    localparam [1:0] A_IDLE    = 2'd0;
    localparam [1:0] A_REQUEST = 2'd1;
    localparam [1:0] A_ERROR   = 2'd2;
    localparam [1:0] A_RESPOND = 2'd3;

    reg [1:0]  apb_state;
    reg        error_wait;
    reg        request_write;
    reg [11:0] request_addr;
    reg [31:0] request_wdata;
    reg [31:0] prdata_reg;
    reg        pready_reg;
    reg        pslverr_reg;

    reg        response_error;
    reg [31:0] response_rdata;

    always @(posedge apb_clk or negedge apb_rst_sync_n) begin
        if (!apb_rst_sync_n) begin
            apb_state     <= A_IDLE;
            error_wait    <= 1'b0;
            request       <= 1'b0;
            request_write <= 1'b0;
            request_addr  <= 12'd0;
            request_wdata <= 32'd0;
            prdata_reg    <= 32'd0;
            pready_reg    <= 1'b0;
            pslverr_reg   <= 1'b0;
        end else begin
            case (apb_state)
                A_IDLE: begin
                    if (apb_psel && !acknowledge_apb) begin
                        if (core_running) begin
                            request       <= 1'b1;
                            request_write <= apb_pwrite;
                            request_addr  <= apb_paddr;
                            request_wdata <= apb_pwdata;
                            apb_state     <= A_REQUEST;
                        end else begin
                            error_wait <= 1'b1;
                            apb_state  <= A_ERROR;
                        end
                    end
                end

                A_REQUEST: begin
                    if (!core_running) begin
                        request   <= 1'b0;
                        apb_state <= A_ERROR;
                    end else if (acknowledge_apb) begin
                        request     <= 1'b0;
                        prdata_reg  <= response_rdata;
                        pslverr_reg <= response_error;
                        pready_reg  <= 1'b1;
                        apb_state   <= A_RESPOND;
                    end
                end

                // A transfer refused at once still gets two wait states, as every other transfer does
                A_ERROR: begin
                    error_wait <= 1'b0;
                    if (!error_wait) begin
                        prdata_reg  <= 32'd0;
                        pslverr_reg <= 1'b1;
                        pready_reg  <= 1'b1;
                        apb_state   <= A_RESPOND;
                    end
                end

                default: begin
                    if (apb_psel && apb_penable) begin
                        pready_reg  <= 1'b0;
                        pslverr_reg <= 1'b0;
                        apb_state   <= A_IDLE;
                    end
                end
            endcase
        end
    end

    // CORE STATE MACHINE
    localparam [1:0] C_IDLE   = 2'd0;
    localparam [1:0] C_ACCESS = 2'd1;
    localparam [1:0] C_WAIT   = 2'd2;
    localparam [1:0] C_HOLD   = 2'd3;

    reg [1:0]  core_state;
    reg        access_valid;
    reg        access_write;
    reg [11:0] access_addr;
    reg [31:0] access_wdata;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state     <= C_IDLE;
            access_valid   <= 1'b0;
            access_write   <= 1'b0;
            access_addr    <= 12'd0;
            access_wdata   <= 32'd0;
            acknowledge    <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            case (core_state)
                C_IDLE: begin
                    if (request_core) begin
                        access_write <= request_write;
                        access_addr  <= request_addr;
                        access_wdata <= request_wdata;
                        core_state   <= C_ACCESS;
                    end
                end

                C_ACCESS: begin
                    access_valid <= 1'b1;
                    core_state   <= C_WAIT;
                end

                C_WAIT: begin
                    if (rsp_valid) begin
                        acknowledge <= 1'b1;
                        core_state  <= C_HOLD;
                    end
                end

                default: begin
                    if (!request_core) begin
                        acknowledge <= 1'b0;
                        core_state  <= C_IDLE;
                    end
                end
            endcase
        end
    end

    // The response is kept through a core reset, because the APB side may still take it
    // in the two cycles before it sees the acknowledge fall.
    wire response_clk;

    spfi_clkgate u_response_gate (
        .clk         (core_clk),
        .enable      ((core_state == C_WAIT) && rsp_valid),
        .test_enable (scan_enable),
        .gclk        (response_clk)
    );

    // The gate passes an edge only for a response, so the registers load on every edge
    always @(posedge response_clk) begin
        response_rdata <= rsp_rdata;
        response_error <= rsp_error;
    end

    // OUTPUTS
    assign apb_prdata  = prdata_reg;
    assign apb_pready  = pready_reg;
    assign apb_pslverr = pslverr_reg;
    assign acc_valid   = access_valid;
    assign acc_write   = access_write;
    assign acc_addr    = access_addr;
    assign acc_wdata   = access_wdata;

endmodule
