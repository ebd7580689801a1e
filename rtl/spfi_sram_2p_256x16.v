// Two-port 256x16 SRAM with its BIST port, port A writes and port B reads.
module spfi_sram_2p_256x16 (
    input  wire          clk,
    input  wire          wr_en,
    input  wire [7:0]    wr_addr,
    input  wire [15:0]   wr_data,
    input  wire          rd_en,
    input  wire [7:0]    rd_addr,
    output wire [15:0]   rd_data,
    input  wire          bist_en,
    input  wire          bist_wr_en,
    input  wire [7:0]    bist_wr_addr,
    input  wire [15:0]   bist_wr_data,
    input  wire          bist_rd_en,
    input  wire [7:0]    bist_rd_addr
);

    // Whole words are always written, so the bit masks are tied high. A_DLY and B_DLY must be 1.
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK        (clk),
        .A_MEN        (wr_en),
        .A_WEN        (wr_en),
        .A_REN        (1'b0),
        .A_ADDR       (wr_addr),
        .A_DIN        (wr_data),
        .A_DLY        (1'b1),
        .A_DOUT       (),
        .A_BM         ({16{1'b1}}),
        .A_BIST_CLK   (clk),
        .A_BIST_EN    (bist_en),
        .A_BIST_MEN   (bist_wr_en),
        .A_BIST_WEN   (bist_wr_en),
        .A_BIST_REN   (1'b0),
        .A_BIST_ADDR  (bist_wr_addr),
        .A_BIST_DIN   (bist_wr_data),
        .A_BIST_BM    ({16{1'b1}}),
        .B_CLK        (clk),
        .B_MEN        (rd_en),
        .B_WEN        (1'b0),
        .B_REN        (rd_en),
        .B_ADDR       (rd_addr),
        .B_DIN        ({16{1'b0}}),
        .B_DLY        (1'b1),
        .B_DOUT       (rd_data),
        .B_BM         ({16{1'b1}}),
        .B_BIST_CLK   (clk),
        .B_BIST_EN    (bist_en),
        .B_BIST_MEN   (bist_rd_en),
        .B_BIST_WEN   (1'b0),
        .B_BIST_REN   (bist_rd_en),
        .B_BIST_ADDR  (bist_rd_addr),
        .B_BIST_DIN   ({16{1'b0}}),
        .B_BIST_BM    ({16{1'b1}})
    );

endmodule
