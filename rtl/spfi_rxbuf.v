// Receive buffer with its write stage, end-word map, per-VC pointers and read stage.
module spfi_rxbuf #(
    parameter NUM_VC = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // LINK, THROUGH U_ISO
    input  wire [1:0]           rxw_valid,
    input  wire [2:0]           rxw_vc,
    input  wire [63:0]          rxw_data0,
    input  wire [63:0]          rxw_data1,
    input  wire [7:0]           rxw_flag0,
    input  wire [7:0]           rxw_flag1,
    input  wire                 link_run,

    // RECEIVE OUTPUT
    input  wire [2:0]           read_vc,            // registered in spfi_rx_out
    input  wire [1:0]           read_advance,       // words consumed this cycle
    input  wire                 read_word,          // read word n
    input  wire                 read_pair,          // read word n+1 as well
    input  wire                 output_busy,        // beats issued and not yet taken
    output wire [NUM_VC-1:0]    head_one,           // word n is stored
    output wire [NUM_VC-1:0]    head_two,           // word n+1 is stored
    output wire [NUM_VC-1:0]    head_end,           // word n holds an end marker
    output wire [NUM_VC-1:0]    head_first,         // word n holds an end marker at byte 0
    output wire [NUM_VC-1:0]    head_next_first,    // word n+1 holds an end marker at byte 0
    output wire                 serve_next_one,     // head of read_vc after this cycle's advance
    output wire                 serve_next_two,
    output wire                 serve_next_end,
    output wire [63:0]          read_data0,         // word n, three cycles after the read
    output wire [7:0]           read_flag0,
    output wire [7:0]           read_parity0,
    output wire [7:0]           read_byte1,         // byte 0 of word n+1
    output wire                 read_flag1,
    output wire                 read_parity1,

    // CREDIT UNIT
    output wire [8*NUM_VC-1:0]  stored_words,
    output wire [1:0]           received_words,     // data words written this cycle
    output wire [2:0]           received_vc,
    output wire                 closing,            // error end markers still to be written

    output wire                 empty,
    output wire                 evt_rx_overflow,

    // MEMORY TEST
    input  wire                 bist_hold,
    input  wire                 bist_clear,
    input  wire                 bist_en,
    input  wire                 bist_wr_en,
    input  wire [7:0]           bist_wr_addr,
    input  wire [31:0]          bist_wr_data,
    input  wire                 bist_rd_en,
    input  wire [7:0]           bist_rd_addr,
    output wire [159:0]         bist_rd_data,

    // TEST
    input  wire                 scan_enable         // opens every clock gate
);

    function integer bits_for;
        input integer value;
        integer k;
        begin
            bits_for = 1;
            for (k = 1; k < 31; k = k + 1)
                if ((value >> k) != 0)
                    bits_for = k + 1;
        end
    endfunction

    localparam HALF    = 256 / NUM_VC;          // rows per VC in each bank
    localparam REGION  = 2 * HALF;              // words per VC
    localparam ROWS    = NUM_VC * HALF;         // rows in use in each bank
    localparam INDEX_W = bits_for(REGION - 1);
    localparam COUNT_W = 8;
    localparam GROUPS  = (HALF + 15) / 16;      // map rows of a VC and bank under one clock gate

    localparam [INDEX_W-1:0] LAST_INDEX = REGION - 1;
    localparam [INDEX_W:0]   REGION_SUM = REGION;
    localparam [7:0]         HALF_ROWS  = HALF;
    localparam [7:0]         ROOM_ONE   = REGION - 2;
    localparam [7:0]         ROOM_TWO   = REGION - 3;

    localparam [7:0] EEP = 8'hFE;

    genvar v;
    genvar j;
    genvar g;
    integer i;

    wire [INDEX_W*NUM_VC-1:0] write_index_flat;
    wire [INDEX_W*NUM_VC-1:0] read_index_flat;
    wire [COUNT_W*NUM_VC-1:0] stored_flat;
    wire [NUM_VC-1:0]         open_flat;        // last written word holds no end marker
    wire [NUM_VC-1:0]         stored_zero_next;
    wire [NUM_VC-1:0]         open_next;
    wire [NUM_VC-1:0]         room_one;         // one more data word leaves the reserved word free
    wire [NUM_VC-1:0]         room_two;

    // ERROR END MARKERS
    // From the cycle after link_run falls, every VC with an open packet gets a word
    // holding only EEP, lowest VC first, one per cycle. Data cannot arrive meanwhile,
    // because no credit is advertised until the last of these words is written.

    reg  link_run_q;
    reg  closing_q;
    reg  [2:0] eep_vc;

    wire link_run_fall = link_run_q & ~link_run;
    wire eep_write     = closing_q & ~bist_hold;

    always @* begin
        eep_vc = 3'd0;
        for (i = NUM_VC - 1; i >= 0; i = i - 1)
            if (open_flat[i])
                eep_vc = i[2:0];
    end

    // DATA ACCEPTANCE

    wire [NUM_VC-1:0] rx_vc_hit;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_rx_vc
            assign rx_vc_hit[v] = (rxw_vc == v);
        end
    endgenerate

    wire fits        = |(rx_vc_hit & (rxw_valid[1] ? room_two : room_one));
    wire data_accept = rxw_valid[0] & fits & ~closing_q & ~bist_hold;
    wire overflow    = rxw_valid[0] & ~data_accept;

    assign received_words = {2{data_accept}} & {rxw_valid[1], ~rxw_valid[1]};
    assign received_vc    = rxw_vc;

    // WORDS OF THE CYCLE

    wire [2:0]  write_vc    = eep_write ? eep_vc : rxw_vc;
    wire        word0_valid = eep_write | data_accept;
    wire        word1_valid = data_accept & rxw_valid[1];
    wire [63:0] word0_data  = eep_write ? {56'd0, EEP} : rxw_data0;
    wire [7:0]  word0_flag  = eep_write ? 8'h01 : rxw_flag0;
    wire [63:0] word1_data  = rxw_data1;
    wire [7:0]  word1_flag  = rxw_flag1;
    wire [7:0]  word0_parity;
    wire [7:0]  word1_parity;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_parity
            assign word0_parity[j] = ^{word0_flag[j], word0_data[8*j +: 8]};
            assign word1_parity[j] = ^{word1_flag[j], word1_data[8*j +: 8]};
        end
    endgenerate

    // WRITE ADDRESS
    // Word n sits in bank n[0]. Bank 1 always takes row n/2 and bank 0 row (n+1)/2,
    // whichever of words n and n+1 each bank holds.

    wire [NUM_VC-1:0] write_hit;
    reg  [INDEX_W-1:0] write_at;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_write_vc
            assign write_hit[v] = (write_vc == v);
        end
    endgenerate

    always @* begin
        write_at = {INDEX_W{1'b0}};
        for (i = 0; i < NUM_VC; i = i + 1)
            write_at = write_at | ({INDEX_W{write_hit[i]}} & write_index_flat[INDEX_W*i +: INDEX_W]);
    end

    wire [INDEX_W-1:0] write_after = (write_at == LAST_INDEX) ? {INDEX_W{1'b0}} : write_at + 1'b1;
    wire [7:0]         write_base  = write_vc * HALF_ROWS;
    wire [7:0]         write_row0  = write_base + {{(9-INDEX_W){1'b0}}, write_after[INDEX_W-1:1]};
    wire [7:0]         write_row1  = write_base + {{(9-INDEX_W){1'b0}}, write_at[INDEX_W-1:1]};
    wire               write_swap  = write_at[0];
    wire [1:0]         write_count = {word1_valid, word0_valid & ~word1_valid};
    wire               end0        = |word0_flag;
    wire               end1        = |word1_flag;
    wire               last_end    = word1_valid ? end1 : end0;

    wire        bank0_word   = write_swap ? word1_valid : word0_valid;
    wire [63:0] bank0_data   = write_swap ? word1_data : word0_data;
    wire [7:0]  bank0_flags  = write_swap ? word1_flag : word0_flag;
    wire [7:0]  bank0_parity = write_swap ? word1_parity : word0_parity;
    wire        bank1_word   = write_swap ? word0_valid : word1_valid;
    wire [63:0] bank1_data   = write_swap ? word0_data : word1_data;
    wire [7:0]  bank1_flags  = write_swap ? word0_flag : word1_flag;
    wire [7:0]  bank1_parity = write_swap ? word0_parity : word1_parity;

    // WRITE STAGE REGISTERS (R4)

    reg         bank0_wr_en;
    reg  [7:0]  bank0_wr_row;
    reg  [63:0] bank0_wr_data;
    reg  [15:0] bank0_wr_flag;
    reg         bank1_wr_en;
    reg  [7:0]  bank1_wr_row;
    reg  [63:0] bank1_wr_data;
    reg  [15:0] bank1_wr_flag;
    reg         overflow_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_wr_en   <= 1'b0;
            bank0_wr_row  <= 8'd0;
            bank0_wr_data <= 64'd0;
            bank0_wr_flag <= 16'd0;
            bank1_wr_en   <= 1'b0;
            bank1_wr_row  <= 8'd0;
            bank1_wr_data <= 64'd0;
            bank1_wr_flag <= 16'd0;
            overflow_q    <= 1'b0;
        end else begin
            bank0_wr_en   <= bank0_word;
            bank0_wr_row  <= write_row0;
            bank0_wr_data <= bank0_data;
            bank0_wr_flag <= {bank0_parity, bank0_flags};
            bank1_wr_en   <= bank1_word;
            bank1_wr_row  <= write_row1;
            bank1_wr_data <= bank1_data;
            bank1_wr_flag <= {bank1_parity, bank1_flags};
            overflow_q    <= overflow;
        end
    end

    assign evt_rx_overflow = overflow_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_run_q <= 1'b0;
            closing_q  <= 1'b0;
        end else begin
            link_run_q <= link_run;
            closing_q  <= (closing_q | link_run_fall) & (|open_next) & ~bist_clear;
        end
    end

    assign closing = closing_q;

    // END-WORD MAP
    // Two bits per word, kept per bank and row like the macros, so that each bit has a
    // single write port. Only stored words are looked up, so emptying the regions also
    // empties the map.

    wire [ROWS-1:0] map0_end;
    wire [ROWS-1:0] map0_first;
    wire [ROWS-1:0] map1_end;
    wire [ROWS-1:0] map1_first;

    wire [HALF-1:0] row0_hot;
    wire [HALF-1:0] row1_hot;
    wire [INDEX_W-6:0] group0 = write_after[INDEX_W-1:5];
    wire [INDEX_W-6:0] group1 = write_at[INDEX_W-1:5];

    // Each VC has one clock gate per bank and group of 16 rows, open in the cycles that write
    // the group, error end markers included. The gates also open while the reset is held,
    // because a simulation that starts in reset sees no falling edge and resets these flops
    // only on clock edges.
    generate
        for (j = 0; j < HALF; j = j + 1) begin : g_row_hot
            assign row0_hot[j] = ((write_after >> 1) == j);
            assign row1_hot[j] = ((write_at >> 1) == j);
        end

        for (v = 0; v < NUM_VC; v = v + 1) begin : g_map_vc
            wire [HALF-1:0] hit0 = {HALF{bank0_word & write_hit[v]}} & row0_hot;
            wire [HALF-1:0] hit1 = {HALF{bank1_word & write_hit[v]}} & row1_hot;

            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                localparam FIRST = 16 * g;
                localparam SIZE  = (HALF - FIRST < 16) ? HALF - FIRST : 16;
                localparam [INDEX_W-6:0] GROUP = g;

                wire bank0_load = bank0_word & write_hit[v] & (group0 == GROUP);
                wire bank1_load = bank1_word & write_hit[v] & (group1 == GROUP);
                wire bank0_clk;
                wire bank1_clk;

                spfi_clkgate u_bank0_gate (
                    .clk         (clk),
                    .enable      (bank0_load | ~rst_n),
                    .test_enable (scan_enable),
                    .gclk        (bank0_clk)
                );

                spfi_clkgate u_bank1_gate (
                    .clk         (clk),
                    .enable      (bank1_load | ~rst_n),
                    .test_enable (scan_enable),
                    .gclk        (bank1_clk)
                );

                reg [SIZE-1:0] end_bank0;
                reg [SIZE-1:0] first_bank0;
                reg [SIZE-1:0] end_bank1;
                reg [SIZE-1:0] first_bank1;
                integer k0;
                integer k1;

                always @(posedge bank0_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        end_bank0   <= {SIZE{1'b0}};
                        first_bank0 <= {SIZE{1'b0}};
                    end else begin
                        for (k0 = 0; k0 < SIZE; k0 = k0 + 1) begin
                            if (hit0[FIRST + k0]) begin
                                end_bank0[k0]   <= |bank0_flags;
                                first_bank0[k0] <= bank0_flags[0];
                            end
                        end
                    end
                end

                always @(posedge bank1_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        end_bank1   <= {SIZE{1'b0}};
                        first_bank1 <= {SIZE{1'b0}};
                    end else begin
                        for (k1 = 0; k1 < SIZE; k1 = k1 + 1) begin
                            if (hit1[FIRST + k1]) begin
                                end_bank1[k1]   <= |bank1_flags;
                                first_bank1[k1] <= bank1_flags[0];
                            end
                        end
                    end
                end

                assign map0_end[HALF*v + FIRST +: SIZE]   = end_bank0;
                assign map0_first[HALF*v + FIRST +: SIZE] = first_bank0;
                assign map1_end[HALF*v + FIRST +: SIZE]   = end_bank1;
                assign map1_first[HALF*v + FIRST +: SIZE] = first_bank1;
            end
        end
    endgenerate

    // READ WINDOW OF THE SERVED VC
    // When the served VC advances, its new head is looked up one to three words past
    // the read pointer. Words written in the same cycle are merged in below.

    wire [NUM_VC-1:0] read_hit;
    wire [REGION*NUM_VC-1:0] word_end_flat;
    wire [REGION*NUM_VC-1:0] word_first_flat;
    reg  [INDEX_W-1:0] serve_index;
    reg  [COUNT_W-1:0] serve_stored;
    reg  [REGION-1:0]  serve_row_end;
    reg  [REGION-1:0]  serve_row_first;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_read_vc
            assign read_hit[v] = (read_vc == v);
            for (j = 0; j < HALF; j = j + 1) begin : g_word
                assign word_end_flat[REGION*v + 2*j]       = map0_end[HALF*v + j];
                assign word_end_flat[REGION*v + 2*j + 1]   = map1_end[HALF*v + j];
                assign word_first_flat[REGION*v + 2*j]     = map0_first[HALF*v + j];
                assign word_first_flat[REGION*v + 2*j + 1] = map1_first[HALF*v + j];
            end
        end
    endgenerate

    always @* begin
        serve_index     = {INDEX_W{1'b0}};
        serve_stored    = {COUNT_W{1'b0}};
        serve_row_end   = {REGION{1'b0}};
        serve_row_first = {REGION{1'b0}};
        for (i = 0; i < NUM_VC; i = i + 1) begin
            serve_index     = serve_index | ({INDEX_W{read_hit[i]}} & read_index_flat[INDEX_W*i +: INDEX_W]);
            serve_stored    = serve_stored | ({COUNT_W{read_hit[i]}} & stored_flat[COUNT_W*i +: COUNT_W]);
            serve_row_end   = serve_row_end | ({REGION{read_hit[i]}} & word_end_flat[REGION*i +: REGION]);
            serve_row_first = serve_row_first | ({REGION{read_hit[i]}} & word_first_flat[REGION*i +: REGION]);
        end
    end

    wire [REGION-1:0] serve_end_1   = {serve_row_end[0], serve_row_end[REGION-1:1]};
    wire [REGION-1:0] serve_end_2   = {serve_row_end[1:0], serve_row_end[REGION-1:2]};
    wire [REGION-1:0] serve_first_1 = {serve_row_first[0], serve_row_first[REGION-1:1]};
    wire [REGION-1:0] serve_first_2 = {serve_row_first[1:0], serve_row_first[REGION-1:2]};
    wire [REGION-1:0] serve_first_3 = {serve_row_first[2:0], serve_row_first[REGION-1:3]};

    wire [2:0] window = read_advance[1] ?
                        {serve_end_2[serve_index], serve_first_2[serve_index], serve_first_3[serve_index]} :
                        {serve_end_1[serve_index], serve_first_1[serve_index], serve_first_2[serve_index]};

    // Head of the served VC after this cycle's advance, without this cycle's writes
    wire [COUNT_W-1:0] serve_left = serve_stored - {6'd0, read_advance};

    assign serve_next_one = (serve_left != 0);
    assign serve_next_two = (serve_left >= 2);
    assign serve_next_end = (read_advance != 2'd0) ? window[2] : |(read_hit & head_end);

    // PER-VC POINTERS, COUNTS AND HEADS
    // A word written this cycle lands on the new head when the stored count less this
    // cycle's advance is 0, and one past it when that count is 1.

    wire [1:0] write_advance = word1_valid ? 2'd2 : 2'd1;
    wire       first0 = word0_flag[0];
    wire       first1 = word1_flag[0];

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_vc
            reg  [INDEX_W-1:0] write_index;
            reg  [INDEX_W-1:0] read_index;
            reg  [COUNT_W-1:0] stored;
            reg                open;
            reg                end_now;         // word n holds an end marker
            reg                first_now;       // word n holds an end marker at byte 0
            reg                next_first;      // word n+1 holds an end marker at byte 0

            wire               write_this = word0_valid & write_hit[v];
            wire               read_this  = read_hit[v];
            wire [1:0]         advance    = read_this ? read_advance : 2'd0;
            wire [INDEX_W:0]   write_sum  = {1'b0, write_index} + {{(INDEX_W-1){1'b0}}, write_advance};
            wire [INDEX_W:0]   read_sum   = {1'b0, read_index} + {{(INDEX_W-1){1'b0}}, advance};
            wire [INDEX_W:0]   write_fold = (write_sum >= REGION_SUM) ? write_sum - REGION_SUM : write_sum;
            wire [INDEX_W:0]   read_fold  = (read_sum >= REGION_SUM) ? read_sum - REGION_SUM : read_sum;
            wire [INDEX_W-1:0] write_wrap = write_fold[INDEX_W-1:0];
            wire [INDEX_W-1:0] read_wrap  = read_fold[INDEX_W-1:0];
            wire [COUNT_W-1:0] left       = stored - {6'd0, advance};
            wire [COUNT_W-1:0] stored_new = write_this ? left + {6'd0, write_count} : left;
            wire               open_new   = write_this ? ~eep_write & ~last_end : open;
            wire               moved      = (advance != 2'd0);
            wire [2:0]         base       = moved ? window : {end_now, first_now, next_first};
            wire               land_head  = write_this & (left == 0);
            wire               land_next  = write_this & (left == 1);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_index <= {INDEX_W{1'b0}};
                    read_index  <= {INDEX_W{1'b0}};
                    stored      <= {COUNT_W{1'b0}};
                    open        <= 1'b0;
                    end_now     <= 1'b0;
                    first_now   <= 1'b0;
                    next_first  <= 1'b0;
                end else if (bist_clear) begin
                    write_index <= {INDEX_W{1'b0}};
                    read_index  <= {INDEX_W{1'b0}};
                    stored      <= {COUNT_W{1'b0}};
                    open        <= 1'b0;
                    end_now     <= 1'b0;
                    first_now   <= 1'b0;
                    next_first  <= 1'b0;
                end else begin
                    if (write_this)
                        write_index <= write_wrap;
                    if (moved)
                        read_index <= read_wrap;
                    stored    <= stored_new;
                    open      <= open_new;
                    end_now   <= land_head ? end0 : base[2];
                    first_now <= land_head ? first0 : base[1];
                    if (land_head & word1_valid)
                        next_first <= first1;
                    else if (land_next)
                        next_first <= first0;
                    else
                        next_first <= base[0];
                end
            end

            assign write_index_flat[INDEX_W*v +: INDEX_W] = write_index;
            assign read_index_flat[INDEX_W*v +: INDEX_W]  = read_index;
            assign stored_flat[COUNT_W*v +: COUNT_W]      = stored;
            assign open_flat[v]        = open;
            assign open_next[v]        = open_new;
            assign stored_zero_next[v] = (stored_new == 0);
            assign room_one[v]         = (stored <= ROOM_ONE);
            assign room_two[v]         = (stored <= ROOM_TWO);
            assign stored_words[8*v +: 8] = stored;

            assign head_one[v]        = (stored != 0);
            assign head_two[v]        = (stored >= 2);
            assign head_end[v]        = end_now;
            assign head_first[v]      = first_now;
            assign head_next_first[v] = next_first;
        end
    endgenerate

    // EMPTY

    reg regions_empty_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            regions_empty_q <= 1'b1;
        else
            regions_empty_q <= bist_clear | (&stored_zero_next);
    end

    assign empty = regions_empty_q & ~closing_q & ~output_busy;

    // READ STAGE REGISTERS
    // Word n+1 is read only for its byte 0, so its high data macro stays idle.

    wire [INDEX_W-1:0] serve_after = (serve_index == LAST_INDEX) ? {INDEX_W{1'b0}} : serve_index + 1'b1;
    wire [7:0]         read_base   = read_vc * HALF_ROWS;
    wire               read_swap   = serve_index[0];

    reg        bank0_rd_low;
    reg        bank0_rd_high;
    reg  [7:0] bank0_rd_row;
    reg        bank1_rd_low;
    reg        bank1_rd_high;
    reg  [7:0] bank1_rd_row;
    reg        swap_macro;
    reg        swap_capture;
    reg        swap_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_rd_low  <= 1'b0;
            bank0_rd_high <= 1'b0;
            bank0_rd_row  <= 8'd0;
            bank1_rd_low  <= 1'b0;
            bank1_rd_high <= 1'b0;
            bank1_rd_row  <= 8'd0;
            swap_macro    <= 1'b0;
            swap_capture  <= 1'b0;
            swap_out      <= 1'b0;
        end else begin
            bank0_rd_low  <= read_swap ? read_pair : read_word;
            bank0_rd_high <= ~read_swap & read_word;
            bank0_rd_row  <= read_base + {{(9-INDEX_W){1'b0}}, serve_after[INDEX_W-1:1]};
            bank1_rd_low  <= read_swap ? read_word : read_pair;
            bank1_rd_high <= read_swap & read_word;
            bank1_rd_row  <= read_base + {{(9-INDEX_W){1'b0}}, serve_index[INDEX_W-1:1]};
            swap_macro    <= read_swap;
            swap_capture  <= swap_macro;
            swap_out      <= swap_capture;
        end
    end

    // MACROS

    wire [31:0] b0_lo_out;
    wire [31:0] b0_hi_out;
    wire [15:0] b0_flag_out;
    wire [31:0] b1_lo_out;
    wire [31:0] b1_hi_out;
    wire [15:0] b1_flag_out;

    spfi_sram_2p_256x32 u_ram_b0_lo (
        .clk          (clk),
        .wr_en        (bank0_wr_en),
        .wr_addr      (bank0_wr_row),
        .wr_data      (bank0_wr_data[31:0]),
        .rd_en        (bank0_rd_low),
        .rd_addr      (bank0_rd_row),
        .rd_data      (b0_lo_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b0_hi (
        .clk          (clk),
        .wr_en        (bank0_wr_en),
        .wr_addr      (bank0_wr_row),
        .wr_data      (bank0_wr_data[63:32]),
        .rd_en        (bank0_rd_high),
        .rd_addr      (bank0_rd_row),
        .rd_data      (b0_hi_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x16 u_ram_b0_flag (
        .clk          (clk),
        .wr_en        (bank0_wr_en),
        .wr_addr      (bank0_wr_row),
        .wr_data      (bank0_wr_flag),
        .rd_en        (bank0_rd_low),
        .rd_addr      (bank0_rd_row),
        .rd_data      (b0_flag_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data[15:0]),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b1_lo (
        .clk          (clk),
        .wr_en        (bank1_wr_en),
        .wr_addr      (bank1_wr_row),
        .wr_data      (bank1_wr_data[31:0]),
        .rd_en        (bank1_rd_low),
        .rd_addr      (bank1_rd_row),
        .rd_data      (b1_lo_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x32 u_ram_b1_hi (
        .clk          (clk),
        .wr_en        (bank1_wr_en),
        .wr_addr      (bank1_wr_row),
        .wr_data      (bank1_wr_data[63:32]),
        .rd_en        (bank1_rd_high),
        .rd_addr      (bank1_rd_row),
        .rd_data      (b1_hi_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    spfi_sram_2p_256x16 u_ram_b1_flag (
        .clk          (clk),
        .wr_en        (bank1_wr_en),
        .wr_addr      (bank1_wr_row),
        .wr_data      (bank1_wr_flag),
        .rd_en        (bank1_rd_low),
        .rd_addr      (bank1_rd_row),
        .rd_data      (b1_flag_out),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data[15:0]),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr)
    );

    // The memory test captures these itself, one cycle after the read edge
    assign bist_rd_data = {b1_flag_out, b1_hi_out, b1_lo_out, b0_flag_out, b0_hi_out, b0_lo_out};

    // READ CAPTURE
    // The macro output arrives 5.25 ns after the edge, so it goes straight into these
    // registers and the bank swap follows them.

    reg [159:0] capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture <= 160'd0;
        else
            capture <= bist_rd_data;
    end

    wire [63:0] captured0_data  = capture[63:0];
    wire [15:0] captured0_flags = capture[79:64];
    wire [63:0] captured1_data  = capture[143:80];
    wire [15:0] captured1_flags = capture[159:144];

    assign read_data0   = swap_out ? captured1_data : captured0_data;
    assign read_flag0   = swap_out ? captured1_flags[7:0] : captured0_flags[7:0];
    assign read_parity0 = swap_out ? captured1_flags[15:8] : captured0_flags[15:8];
    assign read_byte1   = swap_out ? captured0_data[7:0] : captured1_data[7:0];
    assign read_flag1   = swap_out ? captured0_flags[0] : captured1_flags[0];
    assign read_parity1 = swap_out ? captured0_flags[8] : captured1_flags[8];

endmodule
