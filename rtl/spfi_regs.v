// Register file of the port, with sticky errors and event counts.
module spfi_regs #(
    parameter NUM_VC = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // REGISTER ACCESS
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [11:0] acc_addr,
    input  wire [31:0] acc_wdata,
    output wire        rsp_valid,
    output wire [31:0] rsp_rdata,
    output wire        rsp_error,
    input  wire [31:0] counter_rdata,

    // CONTROL
    output wire        link_on,
    output wire        mbist_start,

    // STATUS
    input  wire [1:0]  link_state,
    input  wire        link_iso,
    input  wire        link_pwr_req,
    input  wire        pwr_good,
    input  wire [2:0]  seq_state,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_pass,
    input  wire        mbist_refused,
    input  wire [11:0] mbist_fail,

    // EVENTS
    input  wire [5:0]  link_evt,        // 0 code, 1 align, 2 framing, 3 timeout, 4 INIT in RUN, 5 restart
    input  wire        rx_overflow,
    input  wire        tx_tkeep_err,
    input  wire        tx_tdest_chg,
    input  wire        tx_tdest_drop,
    input  wire        rx_parity,
    input  wire        tx_parity,

    // TEST
    input  wire        scan_enable      // opens every clock gate
);

    // READ SELECTS
    localparam [3:0] R_NONE       = 4'd0;
    localparam [3:0] R_ID         = 4'd1;
    localparam [3:0] R_CTRL       = 4'd2;
    localparam [3:0] R_STATUS     = 4'd3;
    localparam [3:0] R_ERR        = 4'd4;
    localparam [3:0] R_RESTARTS   = 4'd5;
    localparam [3:0] R_MBIST_FAIL = 4'd6;
    localparam [3:0] R_TX_DROPPED = 4'd7;
    localparam [3:0] R_TX_FMT_ERR = 4'd8;
    localparam [3:0] R_COUNTER    = 4'd9;

    localparam [3:0] VC_COUNT = NUM_VC;

    // ADDRESS DECODE
    wire       word_aligned  = (acc_addr[1:0] == 2'b00);
    wire       control_space = (acc_addr[11:5] == 7'd0) & word_aligned;
    wire       counter_space = (acc_addr[11:7] == 5'b00010) & word_aligned &
                               ({1'b0, acc_addr[6:4]} < VC_COUNT) & (acc_addr[3:2] != 2'b11);
    wire [2:0] control_index = acc_addr[4:2];
    wire       mapped        = control_space | counter_space;

    wire write_ctrl       = acc_valid & acc_write & control_space & (control_index == 3'd1);
    wire write_err        = acc_valid & acc_write & control_space & (control_index == 3'd3);
    wire write_restarts   = acc_valid & acc_write & control_space & (control_index == 3'd4);
    wire write_tx_dropped = acc_valid & acc_write & control_space & (control_index == 3'd6);
    wire write_tx_fmt_err = acc_valid & acc_write & control_space & (control_index == 3'd7);

    reg [3:0] read_select;
    reg       response;
    reg       response_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select    <= R_NONE;
            response       <= 1'b0;
            response_error <= 1'b0;
        end else begin
            response <= acc_valid;
            if (acc_valid) begin
                response_error <= ~mapped;
                if (acc_write || !mapped)
                    read_select <= R_NONE;
                else if (counter_space)
                    read_select <= R_COUNTER;
                else
                    read_select <= {1'b0, control_index} + 4'd1;
            end
        end
    end

    // CTRL
    reg link_on_reg;
    reg start_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_on_reg <= 1'b0;
            start_reg   <= 1'b0;
        end else begin
            start_reg <= write_ctrl & acc_wdata[1];
            if (write_ctrl)
                link_on_reg <= acc_wdata[0];
        end
    end

    // ERR
    // A new error is kept when software clears the same bit in the same cycle.
    // ERR and each event count have their own clock gate, open for the register's write and its
    // events. The gates also open while the reset is held, because a simulation that starts in
    // reset sees no falling edge and resets these flops only on clock edges. An event count that
    // gets an edge out of reset and without its write therefore increments.
    wire [10:0] err_set = {tx_parity, rx_parity, tx_tdest_drop, tx_tdest_chg, tx_tkeep_err,
                           rx_overflow, link_evt[4:0]};
    reg  [10:0] err_reg;
    wire        err_clk;

    spfi_clkgate u_err_gate (
        .clk         (clk),
        .enable      (write_err | (err_set != 11'd0) | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (err_clk)
    );

    always @(posedge err_clk or negedge rst_n) begin
        if (!rst_n)
            err_reg <= 11'd0;
        else if (write_err)
            err_reg <= (err_reg & ~acc_wdata[10:0]) | err_set;
        else
            err_reg <= err_reg | err_set;
    end

    // EVENT COUNTS
    reg [15:0] restarts;
    reg [31:0] tx_dropped;
    reg [31:0] tx_fmt_err;
    wire       restarts_clk;
    wire       tx_dropped_clk;
    wire       tx_fmt_err_clk;

    spfi_clkgate u_restarts_gate (
        .clk         (clk),
        .enable      (write_restarts | (link_evt[5] & (restarts != 16'hFFFF)) | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (restarts_clk)
    );

    spfi_clkgate u_tx_dropped_gate (
        .clk         (clk),
        .enable      (write_tx_dropped | tx_tdest_drop | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (tx_dropped_clk)
    );

    spfi_clkgate u_tx_fmt_err_gate (
        .clk         (clk),
        .enable      (write_tx_fmt_err | tx_tkeep_err | tx_tdest_chg | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (tx_fmt_err_clk)
    );

    always @(posedge restarts_clk or negedge rst_n) begin
        if (!rst_n)
            restarts <= 16'd0;
        else if (write_restarts)
            restarts <= 16'd0;
        else
            restarts <= restarts + 16'd1;
    end

    always @(posedge tx_dropped_clk or negedge rst_n) begin
        if (!rst_n)
            tx_dropped <= 32'd0;
        else if (write_tx_dropped)
            tx_dropped <= 32'd0;
        else
            tx_dropped <= tx_dropped + 32'd1;
    end

    always @(posedge tx_fmt_err_clk or negedge rst_n) begin
        if (!rst_n)
            tx_fmt_err <= 32'd0;
        else if (write_tx_fmt_err)
            tx_fmt_err <= 32'd0;
        else
            tx_fmt_err <= tx_fmt_err + 32'd1;
    end

    // READ MUX
    wire [31:0] id_value     = {16'h5346, 8'h01, 4'h0, VC_COUNT};
    wire [31:0] status_value = {20'd0, mbist_refused, mbist_pass, mbist_done, mbist_busy,
                                seq_state, pwr_good, link_pwr_req, link_iso, link_state};
    reg  [31:0] read_value;

    always @(*) begin
        case (read_select)
            R_ID:         read_value = id_value;
            R_CTRL:       read_value = {31'd0, link_on_reg};
            R_STATUS:     read_value = status_value;
            R_ERR:        read_value = {21'd0, err_reg};
            R_RESTARTS:   read_value = {16'd0, restarts};
            R_MBIST_FAIL: read_value = {20'd0, mbist_fail};
            R_TX_DROPPED: read_value = tx_dropped;
            R_TX_FMT_ERR: read_value = tx_fmt_err;
            R_COUNTER:    read_value = counter_rdata;
            default:      read_value = 32'd0;
        endcase
    end

    // OUTPUTS
    assign rsp_valid   = response;
    assign rsp_rdata   = read_value;
    assign rsp_error   = response_error;
    assign link_on     = link_on_reg;
    assign mbist_start = start_reg;

endmodule
