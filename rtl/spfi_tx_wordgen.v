// Link restart state machine and rendering of each transmit lane cycle.
module spfi_tx_wordgen #(
    parameter INIT_HOLD = 1024          // at most 1024
) (
    input  wire         clk,
    input  wire         rst_n,

    // RECEIVE SIDE
    input  wire         rx_init_seen,
    input  wire         rx_ready_seen,
    input  wire         rx_err_code,
    input  wire         rx_err_align,
    input  wire         rx_err_frame,
    input  wire         rx_timeout,
    output reg          run,
    output reg  [1:0]   link_state,
    output reg  [5:0]   link_evt,       // 0 code, 1 align, 2 framing, 3 timeout, 4 INIT in RUN, 5 restart

    // CYCLE DESCRIPTOR
    input  wire         txd_valid,
    input  wire         txd_vcs,
    input  wire [2:0]   txd_vc,
    input  wire [1:0]   txd_fct_valid,
    input  wire [5:0]   txd_fct_vc,
    input  wire [3:0]   txd_fct_slot,
    input  wire [2:0]   txd_data_pos,
    input  wire [3:0]   txd_data_len,
    input  wire [2:0]   txd_offset,
    input  wire [63:0]  txr_data0,
    input  wire [63:0]  txr_data1,
    input  wire [7:0]   txr_flag0,
    input  wire [7:0]   txr_flag1,

    // RENDERED CYCLE
    output reg          cycle_valid,
    output reg          cycle_live,     // rendered in RUN
    output reg  [63:0]  cycle_data,
    output reg  [7:0]   cycle_kflag
);

    localparam [1:0] STATE_OFF   = 2'd0;
    localparam [1:0] STATE_INIT  = 2'd1;
    localparam [1:0] STATE_READY = 2'd2;
    localparam [1:0] STATE_RUN   = 2'd3;

    localparam [7:0] CHAR_FILL = 8'h7C;
    localparam [7:0] CHAR_VCS  = 8'h1C;
    localparam [7:0] CHAR_FCT  = 8'h5C;

    // RESTART STATE MACHINE

    // A restart from OFF, READY or RUN holds INIT for INIT_HOLD cycles and drops
    // INIT and READY meanwhile. The hold outlasts descriptors of the old run that
    // are still on their way from the core and the far end's answers to our old
    // run. An error during the hold restarts in INIT without starting it again.
    wire       rx_error    = rx_err_code | rx_err_align | rx_err_frame | rx_timeout;
    wire       init_in_run = rx_init_seen & (link_state == STATE_RUN);
    wire       restart     = rx_error | init_in_run | (link_state == STATE_OFF);
    reg  [9:0] hold_count;
    wire       holding     = (hold_count != 10'd0);
    reg  [1:0] state_next;

    always @* begin
        state_next = link_state;
        case (link_state)
            STATE_OFF:   state_next = STATE_INIT;
            STATE_INIT:  if (~holding & (rx_init_seen | rx_ready_seen)) state_next = STATE_READY;
            STATE_READY: if (rx_ready_seen) state_next = STATE_RUN;
            default:     if (rx_init_seen) state_next = STATE_INIT;
        endcase
        if (rx_error)
            state_next = STATE_INIT;
    end

    wire enter_init = (state_next == STATE_INIT) & (link_state != STATE_INIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state <= STATE_OFF;
            run        <= 1'b0;
            link_evt   <= 6'd0;
            hold_count <= 10'd0;
        end else begin
            link_state <= state_next;
            run        <= (state_next == STATE_RUN);
            link_evt   <= {restart, init_in_run, rx_timeout, rx_err_frame, rx_err_align, rx_err_code};
            if (enter_init)
                hold_count <= INIT_HOLD - 1;
            else if (holding)
                hold_count <= hold_count - 10'd1;
        end
    end

    // DATA ROTATION

    // Offset and position are both even, so the 16 bytes of words n and n+1 rotate
    // by one of eight amounts and bit 0 of both fields is left out of the select.
    wire [127:0] window_bytes = {txr_data1, txr_data0};
    wire [15:0]  window_flags = {txr_flag1, txr_flag0};
    wire [2:0]   rotate       = {1'b0, txd_offset[2:1]} - {1'b0, txd_data_pos[2:1]};
    wire [3:0]   data_end     = {1'b0, txd_data_pos} + txd_data_len;
    wire [7:0]   rotate_hot;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_rotate
            assign rotate_hot[r] = (rotate == r);
        end
    endgenerate

    // CHARACTERS

    wire [63:0] rendered_data;
    wire [7:0]  rendered_kflag;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_char
            // rotation mux
            wire [71:0] candidates;
            reg  [8:0]  data_char;
            integer     k;

            for (r = 0; r < 8; r = r + 1) begin : g_pick
                localparam integer SOURCE = (c + 2 * r) % 16;
                assign candidates[9*r +: 9] = {9{rotate_hot[r]}} & {window_flags[SOURCE], window_bytes[8*SOURCE +: 8]};
            end

            always @* begin
                data_char = 9'd0;
                for (k = 0; k < 8; k = k + 1)
                    data_char = data_char | candidates[9*k +: 9];
            end

            // character kind
            localparam [1:0] SLOT = c / 2;

            wire in_vcs  = txd_vcs & (SLOT == 2'd0);
            wire in_fct0 = txd_fct_valid[0] & (txd_fct_slot[1:0] == SLOT);
            wire in_fct1 = txd_fct_valid[1] & (txd_fct_slot[3:2] == SLOT);
            wire in_data = (txd_data_pos <= c) & (data_end > c);
            wire [8:0] vcs_char;
            wire [8:0] fct0_char;
            wire [8:0] fct1_char;
            reg  [8:0] descriptor_char;

            if (c % 2 == 1) begin : g_parameter
                assign vcs_char  = {1'b0, 5'd0, txd_vc};
                assign fct0_char = {1'b0, 5'd0, txd_fct_vc[2:0]};
                assign fct1_char = {1'b0, 5'd0, txd_fct_vc[5:3]};
            end else begin : g_code
                assign vcs_char  = {1'b1, CHAR_VCS};
                assign fct0_char = {1'b1, CHAR_FCT};
                assign fct1_char = {1'b1, CHAR_FCT};
            end

            always @* begin
                if (in_vcs)
                    descriptor_char = vcs_char;
                else if (in_fct0)
                    descriptor_char = fct0_char;
                else if (in_fct1)
                    descriptor_char = fct1_char;
                else if (in_data)
                    descriptor_char = data_char;
                else
                    descriptor_char = {1'b1, CHAR_FILL};
            end

            assign {rendered_kflag[c], rendered_data[8*c +: 8]} = descriptor_char;
        end
    endgenerate

    // RENDER REGISTER

    // Every descriptor takes a queue entry, since the core counts one credit for
    // each. Outside RUN the entry is marked dead and the lane queue sends the
    // handshake cycle in its place.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_valid <= 1'b0;
            cycle_live  <= 1'b0;
            cycle_data  <= 64'd0;
            cycle_kflag <= 8'd0;
        end else begin
            cycle_valid <= txd_valid & (link_state != STATE_OFF);
            cycle_live  <= (link_state == STATE_RUN);
            cycle_data  <= rendered_data;
            cycle_kflag <= rendered_kflag;
        end
    end

endmodule
