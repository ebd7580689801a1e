module SRAM_2P_behavioral_bm_bist (
    A_CLK, A_DLY, A_MEN, A_ADDR, A_DIN, A_BM, A_WEN, A_REN, A_DOUT,
    A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK,
    B_CLK, B_DLY, B_MEN, B_ADDR, B_DIN, B_BM, B_WEN, B_REN, B_DOUT,
    B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK
);

    parameter P_DATA_WIDTH = 20;
    parameter P_ADDR_WIDTH = 9;

    // FAULT
    // Kinds: 0 none, 1 cell ADDRESS bit BIT stuck at VALUE, 2 address OTHER decoded as ADDRESS, 3 address
    // bit BIT stuck at VALUE, 4 bits MASK of port B's read data inverted when it reads ADDRESS, 5 the same
    // on port A. The check writes the SPFI_FAULT_* macros in a header in front of this file.
    localparam KIND = `SPFI_FAULT_KIND;
    localparam [P_ADDR_WIDTH-1:0] ADDRESS = `SPFI_FAULT_ADDRESS;
    localparam [P_ADDR_WIDTH-1:0] OTHER = `SPFI_FAULT_OTHER;
    localparam BIT = `SPFI_FAULT_BIT;
    localparam VALUE = `SPFI_FAULT_VALUE;
    localparam [P_DATA_WIDTH-1:0] MASK = `SPFI_FAULT_MASK;

    input                     A_CLK;
    input                     A_DLY;
    input                     A_MEN;
    input  [P_ADDR_WIDTH-1:0] A_ADDR;
    input  [P_DATA_WIDTH-1:0] A_DIN;
    input  [P_DATA_WIDTH-1:0] A_BM;
    input                     A_WEN;
    input                     A_REN;
    output [P_DATA_WIDTH-1:0] A_DOUT;
    input                     A_BIST_EN;
    input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
    input  [P_DATA_WIDTH-1:0] A_BIST_DIN;
    input  [P_DATA_WIDTH-1:0] A_BIST_BM;
    input                     A_BIST_MEN;
    input                     A_BIST_WEN;
    input                     A_BIST_REN;
    input                     A_BIST_CLK;
    input                     B_CLK;
    input                     B_DLY;
    input                     B_MEN;
    input  [P_ADDR_WIDTH-1:0] B_ADDR;
    input  [P_DATA_WIDTH-1:0] B_DIN;
    input  [P_DATA_WIDTH-1:0] B_BM;
    input                     B_WEN;
    input                     B_REN;
    output [P_DATA_WIDTH-1:0] B_DOUT;
    input                     B_BIST_EN;
    input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR;
    input  [P_DATA_WIDTH-1:0] B_BIST_DIN;
    input  [P_DATA_WIDTH-1:0] B_BIST_BM;
    input                     B_BIST_MEN;
    input                     B_BIST_WEN;
    input                     B_BIST_REN;
    input                     B_BIST_CLK;

    // SELECTION
    // This module stands in for the kit's core, renamed SRAM_2P_behavioral_bm_bist_kit in a copy made at
    // run time, in every macro. Only the macro whose path ends in SPFI_FAULT_MACRO carries the fault.
    reg    faulty = 1'b0;
    string path;
    string target;

    initial begin
        path = $sformatf("%m");
        target = {".", `SPFI_FAULT_MACRO, ".u_macro.i_SRAM_2P_behavioral_bm_bist"};
        if (KIND != 0 && path.len() > target.len() &&
            path.substr(path.len() - target.len(), path.len() - 1) == target) begin
            faulty = 1'b1;
            $display("FAULT kind %0d in %s", KIND, path);
        end
    end

    // ADDRESS DECODER
    function [P_ADDR_WIDTH-1:0] decoded(input [P_ADDR_WIDTH-1:0] address);
        begin
            decoded = address;
            if (faulty && KIND == 2 && address == OTHER)
                decoded = ADDRESS;
            if (faulty && KIND == 3)
                decoded[BIT] = VALUE;
        end
    endfunction

    // STUCK CELL
    // The cell keeps its value whatever is written, which equals a write that always carries it.
    function [P_DATA_WIDTH-1:0] stored(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] data);
        begin
            stored = data;
            if (faulty && KIND == 1 && address == ADDRESS)
                stored[BIT] = VALUE;
        end
    endfunction

    wire [P_ADDR_WIDTH-1:0] a_addr      = decoded(A_ADDR);
    wire [P_ADDR_WIDTH-1:0] a_bist_addr = decoded(A_BIST_ADDR);
    wire [P_ADDR_WIDTH-1:0] b_addr      = decoded(B_ADDR);
    wire [P_ADDR_WIDTH-1:0] b_bist_addr = decoded(B_BIST_ADDR);
    wire [P_DATA_WIDTH-1:0] a_din       = stored(a_addr, A_DIN);
    wire [P_DATA_WIDTH-1:0] a_bist_din  = stored(a_bist_addr, A_BIST_DIN);
    wire [P_DATA_WIDTH-1:0] b_din       = stored(b_addr, B_DIN);
    wire [P_DATA_WIDTH-1:0] b_bist_din  = stored(b_bist_addr, B_BIST_DIN);

    // READ FLIP
    // The address of each port's last read, taken on the clock that the core's BIST mux selects
    reg  [P_ADDR_WIDTH-1:0] a_read_address;
    reg  [P_ADDR_WIDTH-1:0] b_read_address;
    wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire a_read  = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
    wire b_read  = B_BIST_EN ? (B_BIST_MEN & B_BIST_REN) : (B_MEN & B_REN);

    always @(posedge a_clock)
        if (a_read)
            a_read_address <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;

    always @(posedge b_clock)
        if (b_read)
            b_read_address <= B_BIST_EN ? B_BIST_ADDR : B_ADDR;

    // A bench that times the fault's effect defines SPFI_FAULT_READ_HOOK as a task to call at each faulty read
`ifdef SPFI_FAULT_READ_HOOK
    always @(posedge b_clock)
        if (faulty && KIND == 4 && b_read && (B_BIST_EN ? B_BIST_ADDR : B_ADDR) == ADDRESS)
            `SPFI_FAULT_READ_HOOK;
`endif

    wire [P_DATA_WIDTH-1:0] a_flip = (faulty && KIND == 5 && a_read_address === ADDRESS) ? MASK : {P_DATA_WIDTH{1'b0}};
    wire [P_DATA_WIDTH-1:0] b_flip = (faulty && KIND == 4 && b_read_address === ADDRESS) ? MASK : {P_DATA_WIDTH{1'b0}};
    wire [P_DATA_WIDTH-1:0] a_dout;
    wire [P_DATA_WIDTH-1:0] b_dout;

    assign A_DOUT = a_dout ^ a_flip;
    assign B_DOUT = b_dout ^ b_flip;

    // KIT CORE
    SRAM_2P_behavioral_bm_bist_kit #(
        .P_DATA_WIDTH (P_DATA_WIDTH),
        .P_ADDR_WIDTH (P_ADDR_WIDTH)
    ) u_kit (
        .A_CLK       (A_CLK),
        .A_DLY       (A_DLY),
        .A_MEN       (A_MEN),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_BM        (A_BM),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_DOUT      (a_dout),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (A_BIST_BM),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_CLK  (A_BIST_CLK),
        .B_CLK       (B_CLK),
        .B_DLY       (B_DLY),
        .B_MEN       (B_MEN),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_BM        (B_BM),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_DOUT      (b_dout),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (B_BIST_BM),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_CLK  (B_BIST_CLK)
    );

endmodule
