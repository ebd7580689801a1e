// Transmit packer from s_axis beats to buffer words.
module spfi_tx_pack #(
    parameter NUM_VC = 8
) (
    input  wire              clk,
    input  wire              rst_n,

    // TRANSMIT STREAM
    input  wire [63:0]       s_axis_tdata,
    input  wire [7:0]        s_axis_tkeep,
    input  wire              s_axis_tlast,
    input  wire [2:0]        s_axis_tdest,
    input  wire              s_axis_tuser,
    input  wire              s_axis_tvalid,
    output wire              s_axis_tready,

    // CONTROL AND EVENTS
    input  wire              hold,              // MBIST running: take nothing
    output wire              idle,              // skid empty and no packet open
    output reg               evt_tkeep_err,
    output reg               evt_tdest_chg,
    output reg               evt_tdest_drop,

    // TRANSMIT BUFFER
    input  wire [NUM_VC-1:0] room,              // region has room for two more words
    output reg               pack_valid,
    output reg  [2:0]        pack_vc,
    output reg  [63:0]       pack_word,         // bytes and end marker
    output reg  [7:0]        pack_flag,         // end-marker flag per byte
    output reg               pack_double,       // a word holding only the end marker follows
    output reg               pack_eep,          // that marker is EEP

    // TEST
    input  wire              scan_enable        // opens the clock gate of the spare entry
);

    localparam [7:0] CHAR_EOP = 8'hFD;
    localparam [7:0] CHAR_EEP = 8'hFE;

    localparam BEAT_W = 64 + 8 + 1 + 3 + 1;

    // SKID REGISTER

    // Two entries let s_axis_tready come from a register. The head is always the
    // same register, so the packer reads it without a mux.
    reg  [BEAT_W-1:0] head;
    reg  [BEAT_W-1:0] spare;
    reg  [1:0]        count;
    reg               ready;

    wire [BEAT_W-1:0] beat_in = {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tdest, s_axis_tuser};
    wire              push    = ready & s_axis_tvalid;
    wire              take;

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= {BEAT_W{1'b0}};
            count <= 2'd0;
            ready <= 1'b0;
        end else begin
            if (take)
                head <= (count == 2'd2) ? spare : beat_in;
            else if (push & (count == 2'd0))
                head <= beat_in;
            count <= count_next;
            ready <= ~hold & (count_next != 2'd2);
        end
    end

    // The spare entry fills only when the head is held, so it has its own clock gate. The gate
    // also opens while the reset is held, because a simulation that starts in reset sees no
    // falling edge and resets the entry only on clock edges. The entry loads on every other edge
    // it gets.
    wire spare_clk;

    spfi_clkgate u_spare_gate (
        .clk         (clk),
        .enable      ((push & (count_next == 2'd2)) | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (spare_clk)
    );

    always @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n)
            spare <= {BEAT_W{1'b0}};
        else
            spare <= beat_in;
    end

    assign s_axis_tready = ready;

    wire [63:0] beat_data = head[BEAT_W-1 -: 64];
    wire [7:0]  beat_keep = head[12:5];
    wire        beat_last = head[4];
    wire [2:0]  beat_dest = head[3:1];
    wire        beat_user = head[0];
    wire        beat_here = (count != 2'd0);

    // TKEEP CHECK

    // empty bytes below the first kept byte
    reg [2:0] low_empty;
    integer   i;

    always @* begin
        low_empty = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (beat_keep[i])
                low_empty = i;
    end

    wire [7:0] keep_down  = beat_keep >> low_empty;
    wire       contiguous = ((keep_down & (keep_down + 8'd1)) == 8'd0);
    wire       last_ok    = (beat_keep != 8'd0) & contiguous;
    wire       keep_ok    = beat_last ? last_ok : (beat_keep == 8'hFF);

    // PACKET STATE

    reg        open;                            // a packet has words in the buffer
    reg  [2:0] open_vc;
    reg        dropping;                        // rest of a packet is thrown away

    wire first      = ~open & ~dropping;
    wire in_range   = (beat_dest < NUM_VC);
    wire dest_moved = open & (beat_dest != open_vc);
    wire range_drop = first & ~in_range;
    wire keep_fault = ~dropping & ~range_drop & ~dest_moved & ~keep_ok;
    wire fault      = dest_moved | keep_fault;
    wire writes     = ~dropping & ~range_drop;
    wire [2:0] target_vc = open ? open_vc : beat_dest;

    // room for two words, none for a dropped beat
    reg     target_room;
    integer v;

    always @* begin
        target_room = 1'b0;
        for (v = 0; v < NUM_VC; v = v + 1)
            if (target_vc == v)
                target_room = room[v];
    end

    assign take = beat_here & ~hold & (~writes | target_room);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open     <= 1'b0;
            open_vc  <= 3'd0;
            dropping <= 1'b0;
        end else if (take) begin
            if (writes & ~fault) begin
                open    <= ~beat_last;
                open_vc <= target_vc;
            end else begin
                open    <= 1'b0;
            end
            dropping <= (~writes | fault) & ~beat_last;
        end
    end

    assign idle = ~beat_here & ~open & ~dropping & ~pack_valid;

    // COMPACTION

    wire [63:0] data_down = beat_data >> {low_empty, 3'b000};
    wire [7:0]  marker    = beat_user ? CHAR_EEP : CHAR_EOP;
    wire [7:0]  end_flag  = ~keep_down & {keep_down[6:0], 1'b1};
    wire [63:0] last_word;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_byte
            assign last_word[8*b +: 8] = keep_down[b] ? data_down[8*b +: 8] :
                                         end_flag[b]  ? marker : 8'h00;
        end
    endgenerate

    // BUFFER WORDS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_valid  <= 1'b0;
            pack_vc     <= 3'd0;
            pack_word   <= 64'd0;
            pack_flag   <= 8'd0;
            pack_double <= 1'b0;
            pack_eep    <= 1'b0;
        end else begin
            pack_valid <= take & writes;
            if (take & writes) begin
                pack_vc <= target_vc;
                if (fault) begin
                    pack_word   <= {56'd0, CHAR_EEP};
                    pack_flag   <= 8'h01;
                    pack_double <= 1'b0;
                end else if (beat_last) begin
                    pack_word   <= last_word;
                    pack_flag   <= end_flag;
                    pack_double <= keep_down[7];
                end else begin
                    pack_word   <= beat_data;
                    pack_flag   <= 8'h00;
                    pack_double <= 1'b0;
                end
                pack_eep <= beat_user;
            end
        end
    end

    // EVENTS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_tkeep_err  <= 1'b0;
            evt_tdest_chg  <= 1'b0;
            evt_tdest_drop <= 1'b0;
        end else begin
            evt_tkeep_err  <= take & keep_fault;
            evt_tdest_chg  <= take & dest_moved;
            evt_tdest_drop <= take & range_drop;
        end
    end

endmodule
