// Receive lane pin registers with the valid, alignment and code-error checks.
module spfi_lane_rx (
    input  wire         clk,
    input  wire         rst_n,

    // LANE PINS
    input  wire [63:0]  lane_rx_data,
    input  wire [7:0]   lane_rx_kflag,
    input  wire [3:0]   lane_rx_valid,
    input  wire [3:0]   lane_rx_code_err,

    // TO SPFI_RX_CLASSIFY
    output reg  [63:0]  r1_data,
    output reg  [7:0]   r1_kflag,
    output wire         r1_taken,       // all four lanes valid
    output wire         r1_align_error, // lanes disagree on valid
    output wire         r1_code_error,  // code error in a taken cycle
    output wire         r1_idle_limit   // 64th cycle in a row with no lane valid
);

    reg [3:0] valid_q;
    reg [3:0] code_err_q;
    reg [5:0] idle_count;               // idle cycles before this one, modulo 64

    // PIN REGISTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_data    <= 64'd0;
            r1_kflag   <= 8'd0;
            valid_q    <= 4'd0;
            code_err_q <= 4'd0;
        end else begin
            r1_data    <= lane_rx_data;
            r1_kflag   <= lane_rx_kflag;
            valid_q    <= lane_rx_valid;
            code_err_q <= lane_rx_code_err;
        end
    end

    // LANE CHECKS

    wire idle = ~|valid_q;

    assign r1_taken       = &valid_q;
    assign r1_align_error = ~idle & ~r1_taken;
    assign r1_code_error  = r1_taken & |code_err_q;

    // VALID TIME-OUT

    // The count wraps after the 64th idle cycle, so a long idle period gives a pulse
    // every 64 cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_count <= 6'd0;
        else if (!idle)
            idle_count <= 6'd0;
        else
            idle_count <= idle_count + 6'd1;
    end

    assign r1_idle_limit = idle & (&idle_count);

endmodule
