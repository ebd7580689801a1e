// Receive output: round robin over VCs at packet boundaries onto m_axis.
module spfi_rx_out #(
    parameter NUM_VC = 8
) (
    input  wire              clk,
    input  wire              rst_n,

    // RECEIVE STREAM
    output wire [63:0]       m_axis_tdata,
    output wire [7:0]        m_axis_tkeep,
    output wire              m_axis_tlast,
    output wire [2:0]        m_axis_tdest,
    output wire              m_axis_tuser,
    output wire              m_axis_tvalid,
    input  wire              m_axis_tready,

    input  wire              hold,              // MBIST running: issue no read

    // EVENTS
    output wire              evt_rx_pkt,
    output wire [2:0]        evt_rx_pkt_vc,
    output wire              evt_rx_pkt_err,
    output wire              evt_rx_parity,

    // RECEIVE BUFFER
    output wire [2:0]        read_vc,
    output wire [1:0]        read_advance,
    output wire              read_word,
    output wire              read_pair,
    output wire              output_busy,
    input  wire [NUM_VC-1:0] head_one,
    input  wire [NUM_VC-1:0] head_two,
    input  wire [NUM_VC-1:0] head_end,
    input  wire [NUM_VC-1:0] head_first,
    input  wire [NUM_VC-1:0] head_next_first,
    input  wire              serve_next_one,
    input  wire              serve_next_two,
    input  wire              serve_next_end,
    input  wire [63:0]       read_data0,
    input  wire [7:0]        read_flag0,
    input  wire [7:0]        read_parity0,
    input  wire [7:0]        read_byte1,        // byte 0 of word n+1
    input  wire              read_flag1,
    input  wire              read_parity1,

    // TEST
    input  wire              scan_enable        // opens every clock gate
);

    // A beat issued in cycle t can be taken at the edge ending cycle t+4, and its slot
    // is free again in cycle t+5. Five slots keep one beat per cycle with no stall.
    localparam [2:0] SLOTS = 3'd5;

    localparam [7:0] EOP = 8'hFD;

    localparam [2:0] LAST_VC = NUM_VC - 1;

    genvar v;
    genvar j;
    integer i;

    reg        serve_valid;
    reg  [2:0] serve_vc;
    reg        in_packet;
    reg  [2:0] pending;                         // beats issued and not yet taken

    // HEAD OF THE SERVED VC

    wire [NUM_VC-1:0] serve_hit;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_serve_hit
            assign serve_hit[v] = (serve_vc == v);
        end
    endgenerate

    wire one        = |(serve_hit & head_one);
    wire two        = |(serve_hit & head_two);
    wire word_end   = |(serve_hit & head_end);
    wire word_first = |(serve_hit & head_first);
    wire next_first = |(serve_hit & head_next_first);

    // ISSUE
    // A word without an end marker is read only once the word after it is stored, so
    // the lookahead always knows whether the next word holds only the end marker.

    wire active    = serve_valid & ~hold;
    wire room      = (pending < SLOTS);
    wire empty_pkt = active & ~in_packet & one & word_first;
    wire last_one  = active & room & one & word_end & (in_packet | ~word_first);
    wire last_two  = active & room & one & ~word_end & two & next_first;
    wire middle    = active & room & one & ~word_end & two & ~next_first;
    wire packet_done = empty_pkt | last_one | last_two;

    assign read_vc      = serve_vc;
    assign read_word    = last_one | last_two | middle;
    assign read_pair    = last_two;
    assign read_advance = {last_two, empty_pkt | last_one | middle};

    // ROUND ROBIN
    // Other VCs are judged from their registered heads. The served VC comes last and is
    // judged from its head after this cycle's advance.

    wire [NUM_VC-1:0] ready_vc = head_one & (head_end | head_two);
    wire serve_ready      = one & (word_end | two);
    wire serve_ready_next = serve_next_one & (serve_next_end | serve_next_two);
    wire [NUM_VC-1:0] above;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_above
            if (v == 0) begin : g_first
                assign above[v] = 1'b0;
            end else begin : g_later
                assign above[v] = (serve_vc < v);
            end
        end
    endgenerate

    wire [NUM_VC-1:0] others    = ready_vc & ~serve_hit;
    wire [NUM_VC-1:0] candidate = (|(others & above)) ? (others & above) : others;
    reg  [2:0]        pick_vc;

    always @* begin
        pick_vc = 3'd0;
        for (i = NUM_VC - 1; i >= 0; i = i - 1)
            if (candidate[i])
                pick_vc = i[2:0];
    end

    wire repick   = ~serve_valid | packet_done | (~in_packet & ~serve_ready);
    wire pick_any = (|others) | serve_ready_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serve_valid <= 1'b0;
            serve_vc    <= LAST_VC;
            in_packet   <= 1'b0;
        end else if (repick) begin
            serve_valid <= pick_any;
            if (|others)
                serve_vc <= pick_vc;
            in_packet   <= 1'b0;
        end else if (read_word) begin
            in_packet   <= 1'b1;
        end
    end

    // READS IN FLIGHT
    // Pin register, macro edge, capture register.

    reg [2:0] flight_valid;
    reg [2:0] flight_last;
    reg [2:0] flight_pair;
    reg [8:0] flight_vc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 3'd0;
            flight_last  <= 3'd0;
            flight_pair  <= 3'd0;
            flight_vc    <= 9'd0;
        end else begin
            flight_valid <= {flight_valid[1:0], read_word};
            flight_last  <= {flight_last[1:0], last_one | last_two};
            flight_pair  <= {flight_pair[1:0], last_two};
            flight_vc    <= {flight_vc[5:0], serve_vc};
        end
    end

    wire       beat_valid = flight_valid[2];
    wire       beat_last  = flight_last[2];
    wire       beat_pair  = flight_pair[2];
    wire [2:0] beat_vc    = flight_vc[8:6];

    // BEAT FORMAT
    // A byte is kept while no end marker stands at or below it, which also gives 0xFF
    // for a word that carries none.

    wire [7:0]  beat_keep;
    wire [63:0] beat_data;
    wire [63:0] marker_terms;
    wire [7:0]  parity_error0;
    reg  [7:0]  marker;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_byte
            assign beat_keep[j]           = ~|read_flag0[j:0];
            assign beat_data[8*j +: 8]    = {8{beat_keep[j]}} & read_data0[8*j +: 8];
            assign marker_terms[8*j +: 8] = {8{read_flag0[j]}} & read_data0[8*j +: 8];
            assign parity_error0[j]       = read_parity0[j] ^ (^{read_flag0[j], read_data0[8*j +: 8]});
        end
    endgenerate

    always @* begin
        marker = 8'd0;
        for (i = 0; i < 8; i = i + 1)
            marker = marker | marker_terms[8*i +: 8];
    end

    wire [7:0] end_byte      = beat_pair ? read_byte1 : marker;
    wire       beat_user     = beat_last & (end_byte != EOP);
    wire       parity_error1 = read_parity1 ^ (^{read_flag1, read_byte1});
    wire       parity_bad    = beat_valid & ((|parity_error0) | (beat_pair & parity_error1));

    wire [76:0] beat = {beat_vc, beat_user, beat_last, beat_keep, beat_data};

    // OUTPUT QUEUE
    // Four entries behind the output register hold every beat in flight while
    // m_axis_tready is low.

    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    reg  [76:0] out_beat;
    reg         out_valid;
    reg  [76:0] queue_head;
    wire [307:0] queue_flat;

    wire taken       = out_valid & m_axis_tready;
    wire out_free    = ~out_valid | m_axis_tready;
    wire queue_any   = (queue_count != 3'd0);
    wire from_queue  = out_free & queue_any;
    wire bypass      = out_free & ~queue_any & beat_valid;
    wire queue_push  = beat_valid & ~bypass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (from_queue)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + queue_push - from_queue;
        end
    end

    // Every beat is written at the tail. The tail only advances when the beat does not
    // go straight to the output register, which keeps m_axis_tready off the entries.
    // Each entry has its own clock gate. The gates also open while the reset is held,
    // because a simulation that starts in reset sees no falling edge and resets the
    // entries only on clock edges. An entry loads on every other edge it gets.
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_queue
            reg [76:0] entry;
            wire       entry_clk;

            spfi_clkgate u_gate (
                .clk         (clk),
                .enable      ((beat_valid && (queue_write == j)) | ~rst_n),
                .test_enable (scan_enable),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= 77'd0;
                else
                    entry <= beat;
            end

            assign queue_flat[77*j +: 77] = entry;
        end
    endgenerate

    always @* begin
        queue_head = 77'd0;
        for (i = 0; i < 4; i = i + 1)
            if (queue_read == i[1:0])
                queue_head = queue_flat[77*i +: 77];
    end

    // m_axis_tready arrives late, so it only picks between two prepared values. The
    // register loads only real beats, so it never copies unread macro output.
    wire [76:0] next_beat  = queue_any ? queue_head : beat;
    wire        next_valid = queue_any | beat_valid;
    wire [76:0] ready_beat = next_valid ? next_beat : out_beat;
    wire [76:0] stay_beat  = (~out_valid & next_valid) ? next_beat : out_beat;
    wire        stay_valid = out_valid | next_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_beat  <= 77'd0;
            out_valid <= 1'b0;
        end else begin
            out_beat  <= m_axis_tready ? ready_beat : stay_beat;
            out_valid <= m_axis_tready ? next_valid : stay_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 3'd0;
        else
            pending <= pending + read_word - taken;
    end

    assign output_busy = (pending != 3'd0);

    assign m_axis_tdata  = out_beat[63:0];
    assign m_axis_tkeep  = out_beat[71:64];
    assign m_axis_tlast  = out_beat[72];
    assign m_axis_tuser  = out_beat[73];
    assign m_axis_tdest  = out_beat[76:74];
    assign m_axis_tvalid = out_valid;

    // EVENTS

    reg       packet_q;
    reg [2:0] packet_vc_q;
    reg       packet_err_q;
    reg       parity_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_q     <= 1'b0;
            packet_vc_q  <= 3'd0;
            packet_err_q <= 1'b0;
            parity_q     <= 1'b0;
        end else begin
            packet_q     <= taken & m_axis_tlast;
            packet_vc_q  <= m_axis_tdest;
            packet_err_q <= m_axis_tuser;
            parity_q     <= parity_bad;
        end
    end

    assign evt_rx_pkt     = packet_q;
    assign evt_rx_pkt_vc  = packet_vc_q;
    assign evt_rx_pkt_err = packet_err_q;
    assign evt_rx_parity  = parity_q;

endmodule
