// Reset synchronizer, asserted at once and released after two clock edges.
module spfi_rst_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan holds the reset off so that the tester controls every flop
    assign rst_n_out = stage2 | scan_mode;

endmodule
