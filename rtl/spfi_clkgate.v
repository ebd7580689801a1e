// Clock gate built on the kit's latch-based gating cell.
module spfi_clkgate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (gclk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
