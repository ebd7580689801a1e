// Memory test of the twelve buffer macros through their BIST ports.
module spfi_mbist (
    input  wire         clk,
    input  wire         rst_n,

    // CONTROL AND RESULT
    input  wire         start,          // pulse, CTRL.MBIST_START written 1
    input  wire         link_off,
    input  wire         tx_idle,
    input  wire         tx_empty,
    input  wire         rx_empty,
    output wire         busy,
    output wire         done,
    output wire         pass,
    output wire         refused,
    output wire [11:0]  fail,           // 5:0 transmit buffer, 11:6 receive buffer

    // BUFFERS
    output wire         hold,           // packer and receive output
    output wire         bist_hold,      // both buffers
    output wire         bist_clear,
    output wire         bist_en,
    output wire         bist_wr_en,
    output wire [7:0]   bist_wr_addr,
    output wire [31:0]  bist_wr_data,
    output wire         bist_rd_en,
    output wire [7:0]   bist_rd_addr,
    input  wire [159:0] tx_rd_data,
    input  wire [159:0] rx_rd_data,

    // TEST
    input  wire         scan_enable     // opens the clock gates of the captures
);

    // STATES
    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_QUIESCE = 3'd1;
    localparam [2:0] S_ENABLE  = 3'd2;
    localparam [2:0] S_SETTLE  = 3'd3;
    localparam [2:0] S_RUN     = 3'd4;
    localparam [2:0] S_DRAIN   = 3'd5;
    localparam [2:0] S_DISABLE = 3'd6;
    localparam [2:0] S_CLEAR   = 3'd7;

    // 0x5555 on even addresses and 0xAAAA on odd ones, or its complement
    localparam [31:0] BACKGROUND = 32'h55555555;

    // MARCH ELEMENTS (March C-), B the background and ~B its complement:
    //   0 up w(B); 1 up r(B),w(~B); 2 up r(~B),w(B); 3 down r(B),w(~B); 4 down r(~B),w(B); 5 down r(B)
    // A read and the write after it take one cycle each on the two ports, at the same address.
    localparam [2:0] E_FIRST_DOWN = 3'd3;
    localparam [2:0] E_LAST       = 3'd5;

    reg  [2:0]  test_state;
    reg  [2:0]  quiet_count;
    reg  [2:0]  element;
    reg         write_phase;            // in elements 1 to 4: the write that follows the read
    reg  [7:0]  address;
    reg         hold_reg;
    reg         bist_hold_reg;
    reg         clear_reg;
    reg         en_reg;
    reg         wr_en_reg;
    reg         rd_en_reg;
    reg         busy_reg;
    reg         done_reg;
    reg         pass_reg;
    reg         refused_reg;
    reg  [11:0] fail_reg;

    wire ready = link_off & tx_idle & tx_empty & rx_empty;
    wire accept = start & ready & (test_state == S_IDLE);
    wire read_write   = (element != 3'd0) && (element != E_LAST);
    wire down         = (element >= E_FIRST_DOWN);
    wire read_invert  = (element == 3'd2) || (element == 3'd4);
    wire write_invert = (element == 3'd1) || (element == 3'd3);
    wire last_address = down ? (address == 8'd0) : (address == 8'd255);
    wire step         = ~read_write | write_phase;      // the address moves on after this cycle
    wire [2:0] next_element = element + 3'd1;

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_state    <= S_IDLE;
            quiet_count   <= 3'd0;
            element       <= 3'd0;
            write_phase   <= 1'b0;
            address       <= 8'd0;
            hold_reg      <= 1'b0;
            bist_hold_reg <= 1'b0;
            clear_reg     <= 1'b0;
            en_reg        <= 1'b0;
            wr_en_reg     <= 1'b0;
            rd_en_reg     <= 1'b0;
            busy_reg      <= 1'b0;
            done_reg      <= 1'b0;
            pass_reg      <= 1'b0;
            refused_reg   <= 1'b0;
        end else begin
            case (test_state)
                S_IDLE: begin
                    if (accept) begin
                        done_reg    <= 1'b0;
                        pass_reg    <= 1'b0;
                        refused_reg <= 1'b0;
                        busy_reg    <= 1'b1;
                        hold_reg    <= 1'b1;
                        quiet_count <= 3'd7;
                        test_state  <= S_QUIESCE;
                    end else if (start) begin
                        refused_reg <= 1'b1;
                    end
                end

                // A beat taken in the cycle of the start still drains into the buffer, so the
                // buffers are held only after the conditions have been checked again.
                S_QUIESCE: begin
                    if (quiet_count != 3'd0) begin
                        quiet_count <= quiet_count - 3'd1;
                    end else if (ready) begin
                        bist_hold_reg <= 1'b1;
                        test_state    <= S_ENABLE;
                    end else begin
                        refused_reg <= 1'b1;
                        busy_reg    <= 1'b0;
                        hold_reg    <= 1'b0;
                        test_state  <= S_IDLE;
                    end
                end

                S_ENABLE: begin
                    en_reg     <= 1'b1;
                    test_state <= S_SETTLE;
                end

                S_SETTLE: begin
                    element     <= 3'd0;
                    write_phase <= 1'b0;
                    address     <= 8'd0;
                    wr_en_reg   <= 1'b1;
                    test_state  <= S_RUN;
                end

                // Every element after the first starts with a read
                S_RUN: begin
                    if (!step) begin
                        write_phase <= 1'b1;
                        rd_en_reg   <= 1'b0;
                        wr_en_reg   <= 1'b1;
                    end else if (!last_address) begin
                        write_phase <= 1'b0;
                        address     <= down ? address - 8'd1 : address + 8'd1;
                        rd_en_reg   <= read_write | (element == E_LAST);
                        wr_en_reg   <= ~read_write & (element == 3'd0);
                    end else if (element == E_LAST) begin
                        wr_en_reg  <= 1'b0;
                        rd_en_reg  <= 1'b0;
                        test_state <= S_DRAIN;
                    end else begin
                        element     <= next_element;
                        write_phase <= 1'b0;
                        address     <= (next_element >= E_FIRST_DOWN) ? 8'd255 : 8'd0;
                        rd_en_reg   <= 1'b1;
                        wr_en_reg   <= 1'b0;
                    end
                end

                S_DRAIN: begin
                    en_reg     <= 1'b0;
                    test_state <= S_DISABLE;
                end

                S_DISABLE: begin
                    clear_reg  <= 1'b1;
                    test_state <= S_CLEAR;
                end

                default: begin
                    clear_reg     <= 1'b0;
                    hold_reg      <= 1'b0;
                    bist_hold_reg <= 1'b0;
                    busy_reg      <= 1'b0;
                    done_reg      <= 1'b1;
                    pass_reg      <= ~|fail_reg;
                    test_state    <= S_IDLE;
                end
            endcase
        end
    end

    // COMPARE PIPELINE
    // Read data is captured with no logic in front, since the macro output arrives late in the cycle
    reg          expect_invert_1;
    reg          expect_invert_2;
    reg          compare_1;
    reg          compare_2;
    wire [159:0] tx_capture;
    wire [159:0] rx_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_invert_1 <= 1'b0;
            expect_invert_2 <= 1'b0;
            compare_1       <= 1'b0;
            compare_2       <= 1'b0;
        end else begin
            expect_invert_1 <= address[0] ^ read_invert;
            expect_invert_2 <= expect_invert_1;
            compare_1       <= rd_en_reg;
            compare_2       <= compare_1;
        end
    end

    // Only the compare reads the captures, and only those loaded while compare_1 is set, so the
    // captures of each macro are clocked through a gate that opens in just those cycles. Each macro
    // has its own gate because the captures stand beside the macros' pins, in several channels.
    // Outside the test they hold their last value.
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_capture
            localparam FIRST = (m / 3) * 80 + (m % 3) * 32;
            localparam WIDTH = (m % 3 == 2) ? 16 : 32;

            wire             tx_clk;
            wire             rx_clk;
            reg  [WIDTH-1:0] tx_word;
            reg  [WIDTH-1:0] rx_word;

            spfi_clkgate u_tx_gate (
                .clk         (clk),
                .enable      (compare_1),
                .test_enable (scan_enable),
                .gclk        (tx_clk)
            );

            spfi_clkgate u_rx_gate (
                .clk         (clk),
                .enable      (compare_1),
                .test_enable (scan_enable),
                .gclk        (rx_clk)
            );

            always @(posedge tx_clk)
                tx_word <= tx_rd_data[FIRST +: WIDTH];

            always @(posedge rx_clk)
                rx_word <= rx_rd_data[FIRST +: WIDTH];

            assign tx_capture[FIRST +: WIDTH] = tx_word;
            assign rx_capture[FIRST +: WIDTH] = rx_word;
        end
    endgenerate

    wire [31:0] expect_word = expect_invert_2 ? ~BACKGROUND : BACKGROUND;
    wire [159:0] expect_buffer = {expect_word[15:0], expect_word, expect_word,
                                  expect_word[15:0], expect_word, expect_word};
    wire [159:0] tx_diff = tx_capture ^ expect_buffer;
    wire [159:0] rx_diff = rx_capture ^ expect_buffer;

    wire [11:0] mismatch = {|rx_diff[159:144], |rx_diff[143:112], |rx_diff[111:80],
                            |rx_diff[79:64],   |rx_diff[63:32],   |rx_diff[31:0],
                            |tx_diff[159:144], |tx_diff[143:112], |tx_diff[111:80],
                            |tx_diff[79:64],   |tx_diff[63:32],   |tx_diff[31:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail_reg <= 12'd0;
        else if (accept)
            fail_reg <= 12'd0;
        else if (compare_2)
            fail_reg <= fail_reg | mismatch;
    end

    // OUTPUTS
    assign busy         = busy_reg;
    assign done         = done_reg;
    assign pass         = pass_reg;
    assign refused      = refused_reg;
    assign fail         = fail_reg;
    // The hold reaches the packer in the cycle of the start, so that its registered ready falls with busy
    assign hold         = hold_reg | accept;
    assign bist_hold    = bist_hold_reg;
    assign bist_clear   = clear_reg;
    assign bist_en      = en_reg;
    assign bist_wr_en   = wr_en_reg;
    assign bist_wr_addr = address;
    assign bist_wr_data = (address[0] ^ write_invert) ? ~BACKGROUND : BACKGROUND;
    assign bist_rd_en   = rd_en_reg;
    assign bist_rd_addr = address;

endmodule
