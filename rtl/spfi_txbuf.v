// Transmit buffer: write stage, end-word map, read pointers, read stage and six macros.
module spfi_txbuf #(
    parameter NUM_VC = 8
) (
    input  wire              clk,
    input  wire              rst_n,

    // PACKER
    input  wire              pack_valid,
    input  wire [2:0]        pack_vc,
    input  wire [63:0]       pack_word,
    input  wire [7:0]        pack_flag,
    input  wire              pack_double,
    input  wire              pack_eep,
    output wire [NUM_VC-1:0] room,              // region has room for two more words

    // LINK
    input  wire              link_up,
    input  wire              link_run,
    input  wire [3:0]        fct_rx_valid,
    input  wire [11:0]       fct_rx_vc,
    input  wire              txq_pop,
    output wire              txd_valid,
    output wire              txd_vcs,
    output wire [2:0]        txd_vc,
    output wire [1:0]        txd_fct_valid,
    output wire [5:0]        txd_fct_vc,
    output wire [3:0]        txd_fct_slot,
    output wire [2:0]        txd_data_pos,
    output wire [3:0]        txd_data_len,
    output wire [2:0]        txd_offset,
    output wire [63:0]       txr_data0,
    output wire [63:0]       txr_data1,
    output wire [7:0]        txr_flag0,
    output wire [7:0]        txr_flag1,

    // CREDIT UNIT
    input  wire [NUM_VC-1:0] fct_req,
    input  wire              fct_urgent,
    output wire [1:0]        fct_ack_valid,
    output wire [2:0]        fct_ack_vc0,
    output wire [2:0]        fct_ack_vc1,

    // EVENTS
    output wire              evt_tx_pkt,
    output wire [2:0]        evt_tx_pkt_vc,
    output reg               evt_tx_parity,
    output reg               empty,

    // MEMORY TEST
    input  wire              bist_hold,
    input  wire              bist_clear,
    input  wire              bist_en,
    input  wire              bist_wr_en,
    input  wire [7:0]        bist_wr_addr,
    input  wire [31:0]       bist_wr_data,
    input  wire              bist_rd_en,
    input  wire [7:0]        bist_rd_addr,
    output wire [159:0]      bist_rd_data,

    // TEST
    input  wire              scan_enable        // opens every clock gate
);

    localparam REGION  = 2 * (256 / NUM_VC);
    localparam HALF    = REGION / 2;
    localparam INDEX_W = (REGION > 64) ? 7 : 6;
    localparam ROW_W   = INDEX_W - 1;
    localparam ROWS    = NUM_VC * HALF;
    localparam GROUPS  = (HALF + 15) / 16;      // map rows of a VC and bank under one clock gate

    localparam [INDEX_W-1:0] LAST_INDEX = REGION - 1;

    localparam [7:0] CHAR_EOP = 8'hFD;
    localparam [7:0] CHAR_EEP = 8'hFE;

    genvar v;
    genvar r;
    genvar g;
    integer i;

    // Pointers are a word index within the region. The stored count is kept in
    // a counter beside them.
    function [INDEX_W-1:0] step;
        input [INDEX_W-1:0] pointer;
        begin
            if (pointer == LAST_INDEX)
                step = {INDEX_W{1'b0}};
            else
                step = pointer + {{(INDEX_W-1){1'b0}}, 1'b1};
        end
    endfunction

    // WRITE STAGE SELECTION

    wire        write_go = pack_valid & ~bist_hold;
    wire [7:0]  pack_hot = 8'd1 << pack_vc;

    wire [NUM_VC-1:0]  write_odd;               // next word lies in bank 1
    wire [8*NUM_VC-1:0] write_row0;             // bank 0 address of the word pair
    wire [8*NUM_VC-1:0] write_row1;             // bank 1 address of the word pair
    wire [ROW_W*NUM_VC-1:0] write_local0;       // bank 0 row within the region
    wire [ROW_W*NUM_VC-1:0] write_local1;

    reg        sel_odd;
    reg  [7:0] sel_row0;
    reg  [7:0] sel_row1;
    reg  [ROW_W-1:0] sel_local0;
    reg  [ROW_W-1:0] sel_local1;

    always @* begin
        sel_odd    = 1'b0;
        sel_row0   = 8'd0;
        sel_row1   = 8'd0;
        sel_local0 = {ROW_W{1'b0}};
        sel_local1 = {ROW_W{1'b0}};
        for (i = 0; i < NUM_VC; i = i + 1) begin
            sel_odd    = sel_odd | (pack_hot[i] & write_odd[i]);
            sel_row0   = sel_row0 | ({8{pack_hot[i]}} & write_row0[8*i +: 8]);
            sel_row1   = sel_row1 | ({8{pack_hot[i]}} & write_row1[8*i +: 8]);
            sel_local0 = sel_local0 | ({ROW_W{pack_hot[i]}} & write_local0[ROW_W*i +: ROW_W]);
            sel_local1 = sel_local1 | ({ROW_W{pack_hot[i]}} & write_local1[ROW_W*i +: ROW_W]);
        end
    end

    // BANK STEERING AND PARITY

    // The first word goes to the bank of the write pointer. A second word holds
    // only the end marker at byte 0, whose parity with its flag is always zero.
    wire [63:0] marker_word = {56'd0, pack_eep ? CHAR_EEP : CHAR_EOP};
    wire [7:0]  parity;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_parity
            assign parity[r] = ^{pack_word[8*r +: 8], pack_flag[r]};
        end
    endgenerate

    wire [15:0] first_flags  = {parity, pack_flag};
    wire [15:0] marker_flags = 16'h0001;
    wire [2:0]  first_entry  = {pack_flag != 8'd0, |pack_flag[7:4], |{pack_flag[7:6], pack_flag[3:2]}};
    wire [2:0]  marker_entry = 3'b100;

    wire        bank0_write = write_go & (~sel_odd | pack_double);
    wire        bank1_write = write_go & (sel_odd | pack_double);
    wire [63:0] bank0_word  = sel_odd ? marker_word : pack_word;
    wire [63:0] bank1_word  = sel_odd ? pack_word : marker_word;
    wire [15:0] bank0_flags = sel_odd ? marker_flags : first_flags;
    wire [15:0] bank1_flags = sel_odd ? first_flags : marker_flags;
    wire [2:0]  bank0_entry = sel_odd ? marker_entry : first_entry;
    wire [2:0]  bank1_entry = sel_odd ? first_entry : marker_entry;

    // WRITE PIN REGISTERS

    reg         wr_en0;
    reg         wr_en1;
    reg  [7:0]  wr_addr0;
    reg  [7:0]  wr_addr1;
    reg  [63:0] wr_data0;
    reg  [63:0] wr_data1;
    reg  [15:0] wr_flag0;
    reg  [15:0] wr_flag1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en0   <= 1'b0;
            wr_en1   <= 1'b0;
            wr_addr0 <= 8'd0;
            wr_addr1 <= 8'd0;
            wr_data0 <= 64'd0;
            wr_data1 <= 64'd0;
            wr_flag0 <= 16'd0;
            wr_flag1 <= 16'd0;
        end else begin
            wr_en0   <= bank0_write;
            wr_en1   <= bank1_write;
            wr_addr0 <= sel_row0;
            wr_addr1 <= sel_row1;
            wr_data0 <= bank0_word;
            wr_data1 <= bank1_word;
            wr_flag0 <= bank0_flags;
            wr_flag1 <= bank1_flags;
        end
    end

    // END-WORD MAP

    // Three bits a word: end marker present, and its byte pair. The map is
    // written at the same edge as the pin registers and the write pointer. Its
    // bits are read only for stored words, so emptying the regions clears it.
    wire [HALF-1:0]   local_hot0;
    wire [HALF-1:0]   local_hot1;
    wire [3*ROWS-1:0] map0;
    wire [3*ROWS-1:0] map1;

    // Each VC has one clock gate per bank and group of 16 rows, open in the cycles that write
    // the group. The gates also open while the reset is held, because a simulation that starts
    // in reset sees no falling edge and resets these flops only on clock edges.
    generate
        for (r = 0; r < HALF; r = r + 1) begin : g_row_hot
            assign local_hot0[r] = (sel_local0 == r);
            assign local_hot1[r] = (sel_local1 == r);
        end

        for (v = 0; v < NUM_VC; v = v + 1) begin : g_map_vc
            wire [GROUPS-1:0] bank0_clk;
            wire [GROUPS-1:0] bank1_clk;

            for (g = 0; g < GROUPS; g = g + 1) begin : g_gate
                localparam [ROW_W-5:0] GROUP = g;

                wire bank0_load = bank0_write & pack_hot[v] & (sel_local0[ROW_W-1:4] == GROUP);
                wire bank1_load = bank1_write & pack_hot[v] & (sel_local1[ROW_W-1:4] == GROUP);

                spfi_clkgate u_bank0_gate (
                    .clk         (clk),
                    .enable      (bank0_load | ~rst_n),
                    .test_enable (scan_enable),
                    .gclk        (bank0_clk[g])
                );

                spfi_clkgate u_bank1_gate (
                    .clk         (clk),
                    .enable      (bank1_load | ~rst_n),
                    .test_enable (scan_enable),
                    .gclk        (bank1_clk[g])
                );
            end

            for (r = 0; r < HALF; r = r + 1) begin : g_map_row
                reg [2:0] entry0;
                reg [2:0] entry1;

                always @(posedge bank0_clk[r / 16] or negedge rst_n) begin
                    if (!rst_n)
                        entry0 <= 3'd0;
                    else if (bank0_write & pack_hot[v] & local_hot0[r])
                        entry0 <= bank0_entry;
                end

                always @(posedge bank1_clk[r / 16] or negedge rst_n) begin
                    if (!rst_n)
                        entry1 <= 3'd0;
                    else if (bank1_write & pack_hot[v] & local_hot1[r])
                        entry1 <= bank1_entry;
                end

                assign map0[3*(v*HALF + r) +: 3] = entry0;
                assign map1[3*(v*HALF + r) +: 3] = entry1;
            end
        end
    endgenerate

    // SCHEDULER

    wire [NUM_VC-1:0]   stored_one;
    wire [NUM_VC-1:0]   stored_two;
    wire [NUM_VC-1:0]   end_here;
    wire [2*NUM_VC-1:0] pair_here;
    wire [NUM_VC-1:0]   end_next;
    wire [2*NUM_VC-1:0] pair_next;
    wire [NUM_VC-1:0]   read_odd;
    wire [2*NUM_VC-1:0] advance;
    wire [NUM_VC-1:0]   read_grant;
    wire                read_word0;
    wire                read_word1;
    reg  [15:0]         capture_flag0;
    reg  [15:0]         capture_flag1;

    spfi_tx_sched #(
        .NUM_VC (NUM_VC)
    ) u_sched (
        .clk            (clk),
        .rst_n          (rst_n),
        .stored_one     (stored_one),
        .stored_two     (stored_two),
        .end_here       (end_here),
        .pair_here      (pair_here),
        .end_next       (end_next),
        .pair_next      (pair_next),
        .read_odd       (read_odd),
        .advance        (advance),
        .read_grant     (read_grant),
        .read_word0     (read_word0),
        .read_word1     (read_word1),
        .capture_flag0  (capture_flag0[7:0]),
        .capture_flag1  (capture_flag1[7:0]),
        .link_up        (link_up),
        .link_run       (link_run),
        .fct_rx_valid   (fct_rx_valid),
        .fct_rx_vc      (fct_rx_vc),
        .txq_pop        (txq_pop),
        .txd_valid      (txd_valid),
        .txd_vcs        (txd_vcs),
        .txd_vc         (txd_vc),
        .txd_fct_valid  (txd_fct_valid),
        .txd_fct_vc     (txd_fct_vc),
        .txd_fct_slot   (txd_fct_slot),
        .txd_data_pos   (txd_data_pos),
        .txd_data_len   (txd_data_len),
        .txd_offset     (txd_offset),
        .fct_req        (fct_req),
        .fct_urgent     (fct_urgent),
        .fct_ack_valid  (fct_ack_valid),
        .fct_ack_vc0    (fct_ack_vc0),
        .fct_ack_vc1    (fct_ack_vc1),
        .evt_tx_pkt     (evt_tx_pkt),
        .evt_tx_pkt_vc  (evt_tx_pkt_vc),
        .bist_hold      (bist_hold),
        .bist_clear     (bist_clear)
    );

    // POINTERS

    wire [8*NUM_VC-1:0] read_row0;
    wire [8*NUM_VC-1:0] read_row1;
    wire [NUM_VC-1:0]   region_empty;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_vc
            localparam [7:0] BASE = v * HALF;

            reg  [INDEX_W-1:0] write_ptr;
            reg  [INDEX_W-1:0] read_ptr;
            reg  [INDEX_W-1:0] read_ptr1;       // always read_ptr + 1

            wire [INDEX_W-1:0] write_ptr1 = step(write_ptr);
            wire [INDEX_W-1:0] write_ptr2 = step(write_ptr1);
            wire [INDEX_W-1:0] read_ptr2  = step(read_ptr1);
            wire [INDEX_W-1:0] read_ptr3  = step(read_ptr2);
            wire               written    = write_go & pack_hot[v];
            wire [1:0]         stride     = advance[2*v +: 2];

            // pointer steps
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= {INDEX_W{1'b0}};
                    read_ptr  <= {INDEX_W{1'b0}};
                    read_ptr1 <= {{(INDEX_W-1){1'b0}}, 1'b1};
                end else if (bist_clear) begin
                    write_ptr <= {INDEX_W{1'b0}};
                    read_ptr  <= {INDEX_W{1'b0}};
                    read_ptr1 <= {{(INDEX_W-1){1'b0}}, 1'b1};
                end else begin
                    if (written)
                        write_ptr <= pack_double ? write_ptr2 : write_ptr1;
                    if (stride == 2'd1) begin
                        read_ptr  <= read_ptr1;
                        read_ptr1 <= read_ptr2;
                    end else if (stride == 2'd2) begin
                        read_ptr  <= read_ptr2;
                        read_ptr1 <= read_ptr3;
                    end
                end
            end

            // write side rows
            wire [ROW_W-1:0] write_local_b0 = write_ptr1[INDEX_W-1:1];
            wire [ROW_W-1:0] write_local_b1 = write_ptr[INDEX_W-1:1];

            assign write_odd[v]                     = write_ptr[0];
            assign write_local0[ROW_W*v +: ROW_W]   = write_local_b0;
            assign write_local1[ROW_W*v +: ROW_W]   = write_local_b1;
            assign write_row0[8*v +: 8]             = BASE + write_local_b0;
            assign write_row1[8*v +: 8]             = BASE + write_local_b1;

            // Free words are counted in a register, so that room comes from a short
            // compare. The packer word in flight is the one that enters this cycle.
            reg  [INDEX_W:0] free;
            wire [1:0]       entering  = written ? (pack_double ? 2'd2 : 2'd1) : 2'd0;
            wire [INDEX_W:0] free_left = free - {{(INDEX_W-1){1'b0}}, entering};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    free <= REGION;
                else if (bist_clear)
                    free <= REGION;
                else
                    free <= free_left + {{(INDEX_W-1){1'b0}}, stride};
            end

            assign room[v]         = (free_left >= 2);
            assign region_empty[v] = (free == REGION);

            // stored words after each step, from the count before this cycle's write
            wire beyond0 = (free <= REGION - 1);
            wire beyond1 = (free <= REGION - 2);
            wire beyond2 = (free <= REGION - 3);
            wire beyond3 = (free <= REGION - 4);

            // map lookup of words n to n+3, two rows of each bank
            wire [ROW_W-1:0]  read_local_b0 = read_ptr1[INDEX_W-1:1];
            wire [ROW_W-1:0]  read_local_b1 = read_ptr[INDEX_W-1:1];
            wire [3*HALF-1:0] region0 = map0[3*v*HALF +: 3*HALF];
            wire [3*HALF-1:0] region1 = map1[3*v*HALF +: 3*HALF];
            wire [3*HALF-1:0] ahead0  = {region0[2:0], region0[3*HALF-1:3]};
            wire [3*HALF-1:0] ahead1  = {region1[2:0], region1[3*HALF-1:3]};
            wire [2:0] look0      = region0[3*read_local_b0 +: 3];
            wire [2:0] look1      = region1[3*read_local_b1 +: 3];
            wire [2:0] look0_next = ahead0[3*read_local_b0 +: 3];
            wire [2:0] look1_next = ahead1[3*read_local_b1 +: 3];
            wire       odd        = read_ptr[0];
            wire [2:0] word0      = odd ? look1 : look0;
            wire [2:0] word1      = odd ? look0 : look1;
            wire [2:0] word2      = odd ? look1_next : look0_next;
            wire [2:0] word3      = odd ? look0_next : look1_next;

            // The scheduler sees the words n and n+1 after this cycle's step from
            // registers. The view is one cycle behind the write stage, and the map
            // bits and the stored count lag together.
            reg  [5:0] window;
            reg        view_one;
            reg        view_two;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    window   <= 6'd0;
                    view_one <= 1'b0;
                    view_two <= 1'b0;
                end else if (bist_clear) begin
                    window   <= 6'd0;
                    view_one <= 1'b0;
                    view_two <= 1'b0;
                end else if (stride == 2'd1) begin
                    window   <= {word2, word1};
                    view_one <= beyond1;
                    view_two <= beyond2;
                end else if (stride == 2'd2) begin
                    window   <= {word3, word2};
                    view_one <= beyond2;
                    view_two <= beyond3;
                end else begin
                    window   <= {word1, word0};
                    view_one <= beyond0;
                    view_two <= beyond1;
                end
            end

            assign stored_one[v]        = view_one;
            assign stored_two[v]        = view_two;
            assign end_here[v]          = window[2];
            assign pair_here[2*v +: 2]  = window[1:0];
            assign end_next[v]          = window[5];
            assign pair_next[2*v +: 2]  = window[4:3];
            assign read_odd[v]          = read_ptr[0];
            assign read_row0[8*v +: 8]  = BASE + read_local_b0;
            assign read_row1[8*v +: 8]  = BASE + read_local_b1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            empty <= 1'b1;
        else
            empty <= &region_empty;
    end

    // READ STAGE

    reg        pick_odd;
    reg  [7:0] pick_row0;
    reg  [7:0] pick_row1;

    always @* begin
        pick_odd  = 1'b0;
        pick_row0 = 8'd0;
        pick_row1 = 8'd0;
        for (i = 0; i < NUM_VC; i = i + 1) begin
            pick_odd  = pick_odd | (read_grant[i] & read_odd[i]);
            pick_row0 = pick_row0 | ({8{read_grant[i]}} & read_row0[8*i +: 8]);
            pick_row1 = pick_row1 | ({8{read_grant[i]}} & read_row1[8*i +: 8]);
        end
    end

    // read pin registers and the select of the read data
    reg        rd_en0;
    reg        rd_en1;
    reg  [7:0] rd_addr0;
    reg  [7:0] rd_addr1;
    reg        read_swap;
    reg        macro_swap;
    reg        capture_swap;
    reg        macro_en0;
    reg        macro_en1;
    reg        capture_en0;
    reg        capture_en1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en0       <= 1'b0;
            rd_en1       <= 1'b0;
            rd_addr0     <= 8'd0;
            rd_addr1     <= 8'd0;
            read_swap    <= 1'b0;
            macro_swap   <= 1'b0;
            capture_swap <= 1'b0;
            macro_en0    <= 1'b0;
            macro_en1    <= 1'b0;
            capture_en0  <= 1'b0;
            capture_en1  <= 1'b0;
        end else begin
            rd_en0       <= pick_odd ? read_word1 : read_word0;
            rd_en1       <= pick_odd ? read_word0 : read_word1;
            rd_addr0     <= pick_row0;
            rd_addr1     <= pick_row1;
            read_swap    <= pick_odd;
            macro_swap   <= read_swap;
            capture_swap <= macro_swap;
            macro_en0    <= rd_en0;
            macro_en1    <= rd_en1;
            capture_en0  <= macro_en0;
            capture_en1  <= macro_en1;
        end
    end

    // MACROS

    wire [31:0] rd_lo0;
    wire [31:0] rd_hi0;
    wire [15:0] rd_flag0;
    wire [31:0] rd_lo1;
    wire [31:0] rd_hi1;
    wire [15:0] rd_flag1;

    spfi_sram_2p_256x32 u_ram_b0_lo (
        .clk          (clk),
        .wr_en        (wr_en0),
        .wr_addr      (wr_addr0),
        .wr_data      (wr_data0[31:0]),
        .rd_en        (rd_en0),
        .rd_addr      (rd_addr0),
        .rd_data      (rd_lo0),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b0_hi (
        .clk          (clk),
        .wr_en        (wr_en0),
        .wr_addr      (wr_addr0),
        .wr_data      (wr_data0[63:32]),
        .rd_en        (rd_en0),
        .rd_addr      (rd_addr0),
        .rd_data      (rd_hi0),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x16 u_ram_b0_flag (
        .clk          (clk),
        .wr_en        (wr_en0),
        .wr_addr      (wr_addr0),
        .wr_data      (wr_flag0),
        .rd_en        (rd_en0),
        .rd_addr      (rd_addr0),
        .rd_data      (rd_flag0),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data[15:0]),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b1_lo (
        .clk          (clk),
        .wr_en        (wr_en1),
        .wr_addr      (wr_addr1),
        .wr_data      (wr_data1[31:0]),
        .rd_en        (rd_en1),
        .rd_addr      (rd_addr1),
        .rd_data      (rd_lo1),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b1_hi (
        .clk          (clk),
        .wr_en        (wr_en1),
        .wr_addr      (wr_addr1),
        .wr_data      (wr_data1[63:32]),
        .rd_en        (rd_en1),
        .rd_addr      (rd_addr1),
        .rd_data      (rd_hi1),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x16 u_ram_b1_flag (
        .clk          (clk),
        .wr_en        (wr_en1),
        .wr_addr      (wr_addr1),
        .wr_data      (wr_flag1),
        .rd_en        (rd_en1),
        .rd_addr      (rd_addr1),
        .rd_data      (rd_flag1),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data[15:0]),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    assign bist_rd_data = {rd_flag1, rd_hi1, rd_lo1, rd_flag0, rd_hi0, rd_lo0};

    // READ CAPTURE

    // The macro output settles 5.25 ns after the edge at the slow corner, so it
    // goes straight into these registers. Words n and n+1 are put in order after
    // them, on a registered select.
    reg [63:0] capture_data0;
    reg [63:0] capture_data1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_data0 <= 64'd0;
            capture_data1 <= 64'd0;
            capture_flag0 <= 16'd0;
            capture_flag1 <= 16'd0;
        end else begin
            capture_data0 <= {rd_hi0, rd_lo0};
            capture_data1 <= {rd_hi1, rd_lo1};
            capture_flag0 <= rd_flag0;
            capture_flag1 <= rd_flag1;
        end
    end

    assign txr_data0 = capture_swap ? capture_data1 : capture_data0;
    assign txr_data1 = capture_swap ? capture_data0 : capture_data1;
    assign txr_flag0 = capture_swap ? capture_flag1[7:0] : capture_flag0[7:0];
    assign txr_flag1 = capture_swap ? capture_flag0[7:0] : capture_flag1[7:0];

    // PARITY CHECK
    // The byte compares are registered beside the capture registers, and the event follows a cycle
    // later. One cone from all 160 captured bits to the event register missed setup at the slow corner.
    wire [7:0] mismatch0;
    wire [7:0] mismatch1;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_check
            assign mismatch0[r] = ^{capture_data0[8*r +: 8], capture_flag0[r], capture_flag0[8+r]};
            assign mismatch1[r] = ^{capture_data1[8*r +: 8], capture_flag1[r], capture_flag1[8+r]};
        end
    endgenerate

    reg [7:0] byte_error0;                      // parity failed, per byte of the captured word
    reg [7:0] byte_error1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_error0   <= 8'd0;
            byte_error1   <= 8'd0;
            evt_tx_parity <= 1'b0;
        end else begin
            byte_error0   <= {8{capture_en0}} & mismatch0;
            byte_error1   <= {8{capture_en1}} & mismatch1;
            evt_tx_parity <= (byte_error0 != 8'd0) | (byte_error1 != 8'd0);
        end
    end

endmodule
