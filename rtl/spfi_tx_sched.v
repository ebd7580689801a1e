// Transmit scheduler: VC arbitration, credit, FCT placement and the cycle descriptor.
module spfi_tx_sched #(
    parameter NUM_VC = 8
) (
    input  wire                clk,
    input  wire                rst_n,

    // BUFFER STATE
    input  wire [NUM_VC-1:0]   stored_one,      // word n written
    input  wire [NUM_VC-1:0]   stored_two,      // words n and n+1 written
    input  wire [NUM_VC-1:0]   end_here,        // word n holds an end marker
    input  wire [2*NUM_VC-1:0] pair_here,       // its byte pair
    input  wire [NUM_VC-1:0]   end_next,        // word n+1 holds an end marker
    input  wire [2*NUM_VC-1:0] pair_next,
    input  wire [NUM_VC-1:0]   read_odd,        // word n lies in bank 1
    output wire [2*NUM_VC-1:0] advance,         // read pointer steps this cycle
    output wire [NUM_VC-1:0]   read_grant,      // one-hot VC read this cycle
    output wire                read_word0,
    output wire                read_word1,
    input  wire [7:0]          capture_flag0,   // bank 0 flags at the capture register
    input  wire [7:0]          capture_flag1,   // bank 1 flags at the capture register

    // LINK
    input  wire                link_up,
    input  wire                link_run,
    input  wire [3:0]          fct_rx_valid,
    input  wire [11:0]         fct_rx_vc,
    input  wire                txq_pop,
    output reg                 txd_valid,
    output reg                 txd_vcs,
    output reg  [2:0]          txd_vc,
    output reg  [1:0]          txd_fct_valid,
    output reg  [5:0]          txd_fct_vc,
    output reg  [3:0]          txd_fct_slot,
    output reg  [2:0]          txd_data_pos,
    output wire [3:0]          txd_data_len,
    output reg  [2:0]          txd_offset,

    // CREDIT UNIT
    input  wire [NUM_VC-1:0]   fct_req,
    input  wire                fct_urgent,
    output reg  [1:0]          fct_ack_valid,
    output reg  [2:0]          fct_ack_vc0,
    output reg  [2:0]          fct_ack_vc1,

    // EVENTS AND MEMORY TEST
    output reg                 evt_tx_pkt,
    output reg  [2:0]          evt_tx_pkt_vc,
    input  wire                bist_hold,
    input  wire                bist_clear
);

    genvar v;
    integer i;

    // ROUND ROBIN

    // first request after last, one-hot
    function [NUM_VC-1:0] round_robin;
        input [NUM_VC-1:0] request;
        input [2:0]        last;
        reg   [NUM_VC-1:0] above;
        reg   [NUM_VC-1:0] pool;
        integer k;
        begin
            for (k = 0; k < NUM_VC; k = k + 1)
                above[k] = (k > last);
            pool = ((request & above) != {NUM_VC{1'b0}}) ? (request & above) : request;
            round_robin = pool & (~pool + {{(NUM_VC-1){1'b0}}, 1'b1});
        end
    endfunction

    function [2:0] encode;
        input [NUM_VC-1:0] hot;
        integer k;
        begin
            encode = 3'd0;
            for (k = 0; k < NUM_VC; k = k + 1)
                if (hot[k])
                    encode = encode | k[2:0];
        end
    endfunction

    // CYCLE PLAN

    // What one cycle of a VC sends, from its byte offset and the map bits of words
    // n and n+1, all counted in byte pairs. space is the pairs that the cycle has
    // for data (4 less VCS and an urgent FCT). Result, low bit first: ends, needs
    // word n+1, starts a word, read pointer step (2), next offset (2), length (3),
    // end marker in word n+1.
    function [10:0] plan;
        input [1:0] offset;
        input [2:0] space;
        input       end0;
        input [1:0] pair0;
        input       end1;
        input [1:0] pair1;
        reg   [2:0] left;
        reg   [2:0] tail;
        reg   [2:0] spill;
        reg   [2:0] moved;
        begin
            left  = 3'd4 - {1'b0, offset};
            tail  = {1'b0, pair0} + 3'd1 - {1'b0, offset};
            spill = space - left;
            moved = {1'b0, offset} + space;
            if (end0 & (tail <= space))
                plan = {1'b0, tail, 2'd0, 2'd1, offset == 2'd0, 1'b0, 1'b1};
            else if (end0 | (space < left))
                plan = {1'b0, space, moved[1:0], 2'd0, offset == 2'd0, 1'b0, 1'b0};
            else if (space == left)
                plan = {1'b0, space, 2'd0, 2'd1, offset == 2'd0, 1'b0, 1'b0};
            else if (end1 & ({1'b0, pair1} < spill))
                plan = {1'b1, left + {1'b0, pair1} + 3'd1, 2'd0, 2'd2, 1'b1, 1'b1, 1'b1};
            else
                plan = {1'b0, space, spill[1:0], 2'd1, 1'b1, 1'b1, 1'b0};
        end
    endfunction

    // STATE

    wire [2*NUM_VC-1:0] offset;                 // byte pair of word n to send next
    wire [NUM_VC-1:0] funded;                   // credit above zero
    wire [NUM_VC-1:0] open;                     // a packet is partly issued
    wire [NUM_VC-1:0] discard;                  // skipping the rest of a packet after a restart
    reg  [NUM_VC-1:0] eligible;                 // may start a cycle with VCS, registered
    reg  [2:0]        current;                  // VC of the last data cycle
    reg               current_known;            // cleared by a restart, so the next data cycle has VCS
    reg  [3:0]        queue_credit;
    reg  [2:0]        fct_last;

    wire [NUM_VC-1:0] current_hot;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_current
            assign current_hot[v] = current_known & (current == v);
        end
    endgenerate

    wire can_issue = link_up & link_run & ~bist_hold & (queue_credit != 4'd0);

    wire [3:0] queue_after_pop = queue_credit + {3'd0, txq_pop};

    // FCT CHOICE

    // The credit unit drops an acknowledged request one cycle after the
    // acknowledge, so the VCs acknowledged in this cycle are masked.
    reg [NUM_VC-1:0] acked;

    // Requests that have waited 15 cycles go first, so that the urgent slot
    // serves the old request and not the next one round robin.
    wire [NUM_VC-1:0] fct_old;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_age
            reg [3:0] waited;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    waited <= 4'd0;
                else if (~fct_req[v])
                    waited <= 4'd0;
                else if (waited != 4'd15)
                    waited <= waited + 4'd1;
            end

            assign fct_old[v] = (waited == 4'd15);
        end
    endgenerate

    wire [NUM_VC-1:0] fct_pool   = fct_req & ~acked;
    wire [NUM_VC-1:0] fct_aged   = fct_pool & fct_old;
    wire [NUM_VC-1:0] fct_first  = round_robin((fct_aged != {NUM_VC{1'b0}}) ? fct_aged : fct_pool, fct_last);
    wire [NUM_VC-1:0] fct_second = round_robin(fct_pool & ~fct_first, fct_last);
    wire              fct_have0  = (fct_pool != {NUM_VC{1'b0}});
    wire              fct_have1  = (fct_second != {NUM_VC{1'b0}});
    wire              urgent     = fct_urgent & fct_have0;

    // PER-VC PLANS

    // Each VC plans its own cycle in full, so that only a one-hot select follows
    // the arbitration.
    localparam CAND_W = 22;

    wire [NUM_VC-1:0] issue_ok;                 // the cycle can go now, at its own position
    wire [NUM_VC-1:0] start_ok;                 // a packet may start (or resume) now
    wire [NUM_VC-1:0] eligible_next;
    wire [NUM_VC-1:0] walk_done;
    wire [2*NUM_VC-1:0] walk_step;
    wire [11*NUM_VC-1:0] plans;
    wire [CAND_W*NUM_VC-1:0] candidates;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_plan
            wire [1:0] pair0   = pair_here[2*v +: 2];
            wire [1:0] pair1   = pair_next[2*v +: 2];
            wire       vcs     = ~current_hot[v];

            // plans with and without an urgent FCT
            wire [10:0] plain  = plan(offset[2*v +: 2], 3'd4 - {2'b00, vcs}, end_here[v], pair0, end_next[v], pair1);
            wire [10:0] pushed = plan(offset[2*v +: 2], 3'd3 - {2'b00, vcs}, end_here[v], pair0, end_next[v], pair1);
            wire [10:0] result = urgent ? pushed : plain;
            wire       ends    = result[0];
            wire       needs1  = result[1];
            wire [2:0] length  = result[9:7];
            wire       in1     = result[10];

            wire       plain_ok  = (plain[1] ? stored_two[v] : stored_one[v]) & (~plain[2] | funded[v]);
            wire       pushed_ok = (pushed[1] ? stored_two[v] : stored_one[v]) & (~pushed[2] | funded[v]);

            // A new VC is judged with VCS and no urgent FCT. An urgent FCT only
            // shortens the cycle, which never adds a word to it.
            wire       starts_vcs = (offset[2*v +: 2] == 2'd0) | (~end_here[v] & offset[2*v+1]);
            wire       words_ok   = stored_two[v] | (stored_one[v] & end_here[v]);

            // eligibility
            assign plans[11*v +: 11] = result;
            assign issue_ok[v]      = ~discard[v] & (urgent ? pushed_ok : plain_ok);
            assign start_ok[v]      = ~discard[v] & words_ok & (~(urgent ? pushed[2] : plain[2]) | funded[v]);
            assign eligible_next[v] = link_run & ~discard[v] & words_ok & (~starts_vcs | funded[v]);

            // discard walk to the word after the end marker
            assign walk_done[v]        = (stored_one[v] & end_here[v]) | (stored_two[v] & end_next[v]);
            assign walk_step[2*v +: 2] = (stored_one[v] & end_here[v]) ? 2'd1 :
                                         stored_two[v] ? 2'd2 :
                                         stored_one[v] ? 2'd1 : 2'd0;

            // FCT slots
            wire [1:0] data_start = {1'b0, vcs} + {1'b0, urgent};
            wire [2:0] free_slot  = {1'b0, data_start} + length;
            wire       one_free   = ends & (free_slot <= 3'd3);
            wire       two_free   = ends & (free_slot <= 3'd2);
            wire       fct0       = urgent | (fct_have0 & one_free);
            wire       fct1       = urgent ? (fct_have1 & one_free) : (fct_have1 & two_free);
            wire [1:0] slot0      = urgent ? {1'b0, vcs} : free_slot[1:0];
            wire [1:0] slot1      = urgent ? free_slot[1:0] : free_slot[1:0] + 2'd1;

            // bank and pair of the end marker
            wire       end_bank   = read_odd[v] ^ in1;
            wire [1:0] end_pair   = in1 ? pair1 : pair0;

            localparam [2:0] VC_ID = v;

            assign candidates[CAND_W*v +: CAND_W] = {vcs, data_start, length, offset[2*v +: 2], ends, end_bank, end_pair,
                                                     fct1, fct0, slot1, slot0, needs1, VC_ID};
        end
    endgenerate

    // ARBITRATION

    // The current VC continues its packet when it can. Otherwise the next VC is
    // taken round robin from the eligibility registered a cycle earlier. Only the
    // current VC has changed since then, so its bit is masked and the VC is judged
    // from its own state instead. Writes and FCTs only add, so the other bits
    // can be late but never wrong.
    wire              carry_on  = ((current_hot & open & issue_ok) != {NUM_VC{1'b0}});
    wire [NUM_VC-1:0] others    = eligible & ~current_hot;
    wire [NUM_VC-1:0] next_hot  = round_robin(others, current);
    wire              again     = ((current_hot & ~open & start_ok) != {NUM_VC{1'b0}});
    wire              switch_vc = (others != {NUM_VC{1'b0}});

    wire [NUM_VC-1:0] grant = ~can_issue ? {NUM_VC{1'b0}} :
                              carry_on   ? current_hot :
                              switch_vc  ? next_hot :
                              again      ? current_hot : {NUM_VC{1'b0}};
    wire              data  = (grant != {NUM_VC{1'b0}});

    // granted plan
    reg [CAND_W-1:0] granted;

    always @* begin
        granted = {CAND_W{1'b0}};
        for (i = 0; i < NUM_VC; i = i + 1)
            granted = granted | ({CAND_W{grant[i]}} & candidates[CAND_W*i +: CAND_W]);
    end

    wire [2:0] granted_vc = granted[2:0];

    // read request and pointer steps
    assign read_grant = grant;
    assign read_word0 = data;
    assign read_word1 = granted[3];

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_advance
            assign advance[2*v +: 2] = grant[v] ? plans[11*v + 3 +: 2] :
                                       (discard[v] & ~bist_hold) ? walk_step[2*v +: 2] : 2'd0;
        end
    endgenerate

    // FCTs of a cycle without data in slots 0 and 1
    wire       fct0_valid = data ? granted[8] : (can_issue & fct_have0);
    wire       fct1_valid = data ? granted[9] : (can_issue & fct_have1);
    wire [3:0] fct_slots  = data ? granted[7:4] : 4'b0100;

    // A descriptor goes out in every cycle with queue credit, with no data or
    // FCT if there is nothing to send.
    wire issue = can_issue;

    // VC STATE

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_state
            wire [10:0] result = plans[11*v +: 11];
            reg  [1:0]  offset_q;
            reg  [6:0]  credit_q;
            reg         open_q;
            reg         discard_q;
            reg  [2:0]  arrived;
            integer     k;

            always @* begin
                arrived = 3'd0;
                for (k = 0; k < 4; k = k + 1)
                    if (fct_rx_valid[k] & (fct_rx_vc[3*k +: 3] == v))
                        arrived = arrived + 3'd1;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    offset_q  <= 2'd0;
                    open_q    <= 1'b0;
                    discard_q <= 1'b0;
                end else if (bist_clear) begin
                    offset_q  <= 2'd0;
                    open_q    <= 1'b0;
                    discard_q <= 1'b0;
                end else if (grant[v]) begin
                    offset_q  <= result[6:5];
                    open_q    <= ~result[0];
                end else if (discard_q & walk_done[v] & ~bist_hold) begin
                    offset_q  <= 2'd0;
                    open_q    <= 1'b0;
                    discard_q <= 1'b0;
                end else if (~link_run & open_q) begin
                    discard_q <= 1'b1;
                end
            end

            // credit, spent at arbitration
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    credit_q <= 7'd0;
                else if (~link_run)
                    credit_q <= 7'd0;
                else
                    credit_q <= credit_q + {1'b0, arrived, 3'b000} - {6'd0, grant[v] & result[2]};
            end

            assign offset[2*v +: 2] = offset_q;
            assign funded[v]        = (credit_q != 7'd0);
            assign open[v]          = open_q;
            assign discard[v]       = discard_q;
        end
    endgenerate

    // ARBITRATION STATE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eligible      <= {NUM_VC{1'b0}};
            current       <= 3'd0;
            current_known <= 1'b0;
            queue_credit  <= 4'd8;
            fct_last      <= 3'd0;
        end else begin
            eligible <= eligible_next;
            if (data)
                current <= granted_vc;
            if (~link_run)
                current_known <= 1'b0;
            else if (data)
                current_known <= 1'b1;
            if (~link_up)
                queue_credit <= 4'd8;
            else if (issue)
                queue_credit <= queue_after_pop - 4'd1;
            else
                queue_credit <= queue_after_pop;
            if (fct1_valid)
                fct_last <= encode(fct_second);
            else if (fct0_valid)
                fct_last <= encode(fct_first);
        end
    end

    // ACKNOWLEDGE TO THE CREDIT UNIT

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fct_ack_valid <= 2'd0;
            fct_ack_vc0   <= 3'd0;
            fct_ack_vc1   <= 3'd0;
            acked         <= {NUM_VC{1'b0}};
        end else begin
            fct_ack_valid <= {fct1_valid, fct0_valid};
            fct_ack_vc0   <= encode(fct_first);
            fct_ack_vc1   <= encode(fct_second);
            acked         <= ({NUM_VC{fct0_valid}} & fct_first) | ({NUM_VC{fct1_valid}} & fct_second);
        end
    end

    // DESCRIPTOR PIPELINE

    // decision, macro read, capture
    localparam DESC_W = 28;

    wire [DESC_W-1:0] decided = {issue,
                                 granted[21],
                                 granted_vc,
                                 fct1_valid, fct0_valid,
                                 encode(fct_second), encode(fct_first),
                                 fct_slots,
                                 granted[20:10]};

    reg [DESC_W-1:0] read_desc;
    reg [DESC_W-1:0] capture_desc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_desc    <= {DESC_W{1'b0}};
            capture_desc <= {DESC_W{1'b0}};
        end else begin
            read_desc    <= decided;
            capture_desc <= read_desc;
        end
    end

    wire       late_valid  = capture_desc[27];
    wire       late_vcs    = capture_desc[26];
    wire [2:0] late_vc     = capture_desc[25:23];
    wire [1:0] late_fct    = capture_desc[22:21];
    wire [5:0] late_fct_vc = capture_desc[20:15];
    wire [3:0] late_slot   = capture_desc[14:11];
    wire [1:0] late_start  = capture_desc[10:9];
    wire [2:0] late_len    = capture_desc[8:6];
    wire [1:0] late_offset = capture_desc[5:4];
    wire       late_ends   = capture_desc[3];
    wire [2:0] late_end    = capture_desc[2:0];     // bank and pair

    // OUTPUT REGISTERS

    reg  [2:0] len_pairs;
    reg  [2:0] len_pairs_less;
    reg  [7:0] end_select;                      // bank 1 pairs 3:0, bank 0 pairs 3:0

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txd_valid      <= 1'b0;
            txd_vcs        <= 1'b0;
            txd_vc         <= 3'd0;
            txd_fct_valid  <= 2'd0;
            txd_fct_vc     <= 6'd0;
            txd_fct_slot   <= 4'd0;
            txd_data_pos   <= 3'd0;
            txd_offset     <= 3'd0;
            len_pairs      <= 3'd0;
            len_pairs_less <= 3'd0;
            end_select     <= 8'd0;
            evt_tx_pkt     <= 1'b0;
            evt_tx_pkt_vc  <= 3'd0;
        end else begin
            txd_valid      <= late_valid;
            txd_vcs        <= late_vcs;
            txd_vc         <= late_vc;
            txd_fct_valid  <= late_fct;
            txd_fct_vc     <= late_fct_vc;
            txd_fct_slot   <= late_slot;
            txd_data_pos   <= {late_start, 1'b0};
            txd_offset     <= {late_offset, 1'b0};
            len_pairs      <= late_len;
            len_pairs_less <= late_len - 3'd1;
            end_select     <= {8{late_ends}} & (8'd1 << late_end);
            evt_tx_pkt     <= late_valid & late_ends;
            evt_tx_pkt_vc  <= late_vc;
        end
    end

    // An end marker in the even byte of its pair is one character shorter than
    // the pair. The map holds only the pair, so the flag at the capture register
    // decides. This is one AND-OR and a mux after the registers.
    wire [7:0] even_flags = {capture_flag1[6], capture_flag1[4], capture_flag1[2], capture_flag1[0],
                             capture_flag0[6], capture_flag0[4], capture_flag0[2], capture_flag0[0]};
    wire       end_even   = ((end_select & even_flags) != 8'd0);

    assign txd_data_len = {end_even ? len_pairs_less : len_pairs, end_even};

endmodule
