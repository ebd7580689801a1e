// Classes, control-word decode, framing checks and packing counts of a received cycle.
module spfi_rx_classify #(
    parameter NUM_VC = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,            // from spfi_tx_wordgen

    // FROM SPFI_LANE_RX
    input  wire [63:0]  r1_data,
    input  wire [7:0]   r1_kflag,
    input  wire         r1_taken,
    input  wire         r1_align_error,
    input  wire         r1_code_error,
    input  wire         r1_idle_limit,

    // TO SPFI_TX_WORDGEN
    output reg          rx_init_seen,
    output reg          rx_ready_seen,
    output reg          rx_err_code,
    output reg          rx_err_align,
    output reg          rx_err_frame,
    output reg          rx_timeout,

    // TO SPFI_RX_REALIGN
    output reg          r2_valid,       // taken, error-free, no INIT
    output reg  [63:0]  r2_data,
    output reg  [7:0]   r2_head,        // data before the end marker, and the end marker
    output reg  [7:0]   r2_tail,        // data after the end marker
    output reg  [7:0]   r2_end,
    output reg  [23:0]  r2_index,       // byte of each character within head or tail
    output reg  [3:0]   r2_head_count,  // data characters in the head
    output reg  [2:0]   r2_tail_count,
    output reg          r2_has_end,
    output reg  [2:0]   r2_vc,          // from VCS, else the previous taken cycle's
    output reg  [3:0]   r2_fct_valid,   // FCT in slot s
    output reg  [11:0]  r2_fct_vc       // slot s in bits 3s+2:3s
);

    localparam [7:0] CHAR_VCS   = 8'h1C;
    localparam [7:0] CHAR_FCT   = 8'h5C;
    localparam [7:0] CHAR_FILL  = 8'h7C;
    localparam [7:0] CHAR_INIT  = 8'h9C;
    localparam [7:0] CHAR_READY = 8'hDC;
    localparam [7:0] CHAR_EOP   = 8'hFD;
    localparam [7:0] CHAR_EEP   = 8'hFE;

    genvar c;
    genvar s;
    integer i;

    // CHARACTER DECODE

    wire [7:0] is_end;
    wire [7:0] is_control;              // VCS, FCT, INIT or READY code
    wire [7:0] is_unknown;              // K character of no known code

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_char
            wire [7:0] code = r1_data[8*c +: 8];
            wire       k    = r1_kflag[c];
            wire       eop  = (code == CHAR_EOP);
            wire       eep  = (code == CHAR_EEP);
            wire       fill = (code == CHAR_FILL);
            wire       word = (code == CHAR_VCS) | (code == CHAR_FCT) | (code == CHAR_INIT) | (code == CHAR_READY);

            assign is_end[c]     = k & (eop | eep);
            assign is_control[c] = k & word;
            assign is_unknown[c] = k & ~(eop | eep | fill | word);
        end
    endgenerate

    // CONTROL WORDS

    wire [3:0]  slot_vcs;
    wire [3:0]  slot_fct;
    wire [3:0]  slot_init;
    wire [3:0]  slot_ready;
    wire [3:0]  slot_error;
    wire [11:0] slot_vc;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire [7:0] code           = r1_data[16*s +: 8];
            wire [7:0] parameter_byte = r1_data[16*s+8 +: 8];
            wire       vc_ok          = (parameter_byte[7:3] == 5'd0) & ({1'b0, parameter_byte[2:0]} < NUM_VC);
            wire       zero_ok        = (parameter_byte == 8'd0);

            assign slot_vcs[s]       = is_control[2*s] & (code == CHAR_VCS);
            assign slot_fct[s]       = is_control[2*s] & (code == CHAR_FCT);
            assign slot_init[s]      = is_control[2*s] & (code == CHAR_INIT);
            assign slot_ready[s]     = is_control[2*s] & (code == CHAR_READY);
            assign slot_vc[3*s +: 3] = parameter_byte[2:0];

            // The parameter must carry K flag 0, and a code never stands at an odd position.
            if (s == 0) begin : g_vcs_allowed
                assign slot_error[s] = (is_control[2*s] & r1_kflag[2*s+1])
                                     | is_control[2*s+1]
                                     | ((slot_vcs[s] | slot_fct[s]) & ~vc_ok)
                                     | ((slot_init[s] | slot_ready[s]) & ~zero_ok);
            end else begin : g_vcs_misplaced
                assign slot_error[s] = (is_control[2*s] & r1_kflag[2*s+1])
                                     | is_control[2*s+1]
                                     | slot_vcs[s]
                                     | (slot_fct[s] & ~vc_ok)
                                     | ((slot_init[s] | slot_ready[s]) & ~zero_ok);
            end
        end
    endgenerate

    // DATA AND END MARKER

    wire [7:0] is_data;
    wire [7:0] end_before;              // an end marker stands at a lower position
    wire [7:0] head_data;
    wire [7:0] tail_data;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_data
            if (c % 2 == 0) begin : g_even
                assign is_data[c] = ~r1_kflag[c];
            end else begin : g_odd
                assign is_data[c] = ~r1_kflag[c] & ~is_control[c-1];
            end
            if (c == 0) begin : g_first
                assign end_before[c] = 1'b0;
            end else begin : g_later
                assign end_before[c] = |is_end[c-1:0];
            end
            assign head_data[c] = is_data[c] & ~end_before[c];
            assign tail_data[c] = is_data[c] & end_before[c];
        end
    endgenerate

    // PACKING COUNTS

    reg [23:0] index;
    reg [3:0]  head_count;
    reg [2:0]  tail_count;

    always @* begin
        head_count = 4'd0;
        tail_count = 3'd0;
        index      = 24'd0;
        for (i = 0; i < 8; i = i + 1) begin
            index[3*i +: 3] = end_before[i] ? tail_count : head_count[2:0];
            head_count      = head_count + {3'd0, head_data[i]};
            tail_count      = tail_count + {2'd0, tail_data[i]};
        end
    end

    // FRAMING CHECKS

    reg  vc_known;                      // a VCS has set the VC since the last restart

    // A cycle judged here reaches R3 one edge later, by which time run has answered the
    // pulses of the cycle before. The VCS rule uses that later value: high after READY,
    // low after a restart pulse. READY seen in INIT also counts as high, which can only
    // flag a far end that breaks the rule anyway.
    wire restart_seen = rx_err_code | rx_err_align | rx_err_frame | rx_timeout | rx_init_seen;
    wire in_run       = run ? ~restart_seen : rx_ready_seen;
    wire payload      = |is_data | |is_end;
    wire second_end   = |(is_end & end_before);
    wire vcs_missing  = in_run & payload & ~slot_vcs[0] & ~vc_known;
    wire frame_error  = |is_unknown | |slot_error | second_end | vcs_missing;
    wire clean        = r1_taken & ~r1_code_error & ~frame_error;

    // A cycle with a code error reports only the code error, since its characters
    // cannot be trusted.
    wire frame_report = r1_taken & ~r1_code_error & frame_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            vc_known <= 1'b0;
        else if (clean & in_run & slot_vcs[0] & payload)
            vc_known <= 1'b1;
        else if (!run)
            vc_known <= 1'b0;
    end

    // R2 REGISTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_init_seen  <= 1'b0;
            rx_ready_seen <= 1'b0;
            rx_err_code   <= 1'b0;
            rx_err_align  <= 1'b0;
            rx_err_frame  <= 1'b0;
            rx_timeout    <= 1'b0;
            r2_valid      <= 1'b0;
            r2_data       <= 64'd0;
            r2_head       <= 8'd0;
            r2_tail       <= 8'd0;
            r2_end        <= 8'd0;
            r2_index      <= 24'd0;
            r2_head_count <= 4'd0;
            r2_tail_count <= 3'd0;
            r2_has_end    <= 1'b0;
            r2_fct_valid  <= 4'd0;
            r2_fct_vc     <= 12'd0;
        end else begin
            rx_init_seen  <= clean & |slot_init;
            rx_ready_seen <= clean & |slot_ready;
            rx_err_code   <= r1_code_error;
            rx_err_align  <= r1_align_error;
            rx_err_frame  <= frame_report;
            rx_timeout    <= r1_idle_limit;
            r2_valid      <= clean & ~|slot_init;
            r2_data       <= r1_data;
            r2_head       <= head_data | is_end;
            r2_tail       <= tail_data;
            r2_end        <= is_end;
            r2_index      <= index;
            r2_head_count <= head_count;
            r2_tail_count <= tail_count;
            r2_has_end    <= |is_end;
            r2_fct_valid  <= slot_fct;
            r2_fct_vc     <= slot_vc;
        end
    end

    // CYCLE VC

    // Only a clean VCS moves it, so it is always below NUM_VC.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            r2_vc <= 3'd0;
        else if (clean & slot_vcs[0])
            r2_vc <= slot_vc[2:0];
    end

endmodule
