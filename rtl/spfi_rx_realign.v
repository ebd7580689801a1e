// Per-VC hold and one-hot rotation that starts every received packet on byte 0.
module spfi_rx_realign #(
    parameter NUM_VC = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         run,            // from spfi_tx_wordgen

    // FROM SPFI_RX_CLASSIFY
    input  wire         r2_valid,       // taken, error-free, no INIT
    input  wire [63:0]  r2_data,
    input  wire [7:0]   r2_head,        // data before the end marker, and the end marker
    input  wire [7:0]   r2_tail,        // data after the end marker
    input  wire [7:0]   r2_end,
    input  wire [23:0]  r2_index,       // byte of each character within head or tail
    input  wire [3:0]   r2_head_count,  // data characters in the head
    input  wire [2:0]   r2_tail_count,
    input  wire         r2_has_end,
    input  wire [2:0]   r2_vc,
    input  wire [3:0]   r2_fct_valid,
    input  wire [11:0]  r2_fct_vc,

    // TO THE CORE
    output reg  [1:0]   rxw_valid,
    output reg  [2:0]   rxw_vc,
    output reg  [63:0]  rxw_data0,
    output reg  [63:0]  rxw_data1,
    output reg  [7:0]   rxw_flag0,
    output reg  [7:0]   rxw_flag1,
    output reg          link_run,
    output reg  [3:0]   fct_rx_valid,
    output reg  [11:0]  fct_rx_vc
);

    genvar v;
    genvar j;
    genvar p;
    integer i;

    // VC SELECT

    wire [3*NUM_VC-1:0]  residual_q;    // bytes held per VC
    wire [56*NUM_VC-1:0] hold_q;        // held bytes per VC, byte 0 first
    wire [NUM_VC-1:0]    vc_hit;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_vc_hit
            assign vc_hit[v] = (r2_vc == v);
        end
    endgenerate

    // RESIDUAL AND HOLD OF THE CYCLE'S VC

    reg [2:0]  residual;
    reg [55:0] held;

    always @* begin
        residual = 3'd0;
        held     = 56'd0;
        for (i = 0; i < NUM_VC; i = i + 1) begin
            residual = residual | ({3{vc_hit[i]}} & residual_q[3*i +: 3]);
            held     = held | ({56{vc_hit[i]}} & hold_q[56*i +: 56]);
        end
    end

    wire [7:0] residual_hot;            // residual == k
    wire [7:0] below;                   // byte j < residual, taken from the hold

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_residual_decode
            assign residual_hot[j] = (residual == j);
            assign below[j]        = (residual > j);
        end
    endgenerate

    // HEAD AND TAIL COMPACTION

    // Only R2 registers feed this, so it settles while the residual is selected.
    wire [71:0] head_bytes;             // 9 bits per byte, the flag on top
    wire [55:0] tail_bytes;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_head
            wire [71:0] head_terms;
            for (p = 0; p < 8; p = p + 1) begin : g_source
                if (p >= j) begin : g_term
                    wire pick = r2_head[p] & (r2_index[3*p +: 3] == j);
                    assign head_terms[9*p +: 9] = {9{pick}} & {r2_end[p], r2_data[8*p +: 8]};
                end else begin : g_none
                    assign head_terms[9*p +: 9] = 9'd0;
                end
            end
            reg [8:0] head_byte;
            integer   k;
            always @* begin
                head_byte = 9'd0;
                for (k = 0; k < 8; k = k + 1)
                    head_byte = head_byte | head_terms[9*k +: 9];
            end
            assign head_bytes[9*j +: 9] = head_byte;
        end

        for (j = 0; j < 7; j = j + 1) begin : g_tail
            wire [63:0] tail_terms;
            for (p = 0; p < 8; p = p + 1) begin : g_source
                if (p > j) begin : g_term
                    wire pick = r2_tail[p] & (r2_index[3*p +: 3] == j);
                    assign tail_terms[8*p +: 8] = {8{pick}} & r2_data[8*p +: 8];
                end else begin : g_none
                    assign tail_terms[8*p +: 8] = 8'd0;
                end
            end
            reg [7:0] tail_byte;
            integer   k;
            always @* begin
                tail_byte = 8'd0;
                for (k = 0; k < 8; k = k + 1)
                    tail_byte = tail_byte | tail_terms[8*k +: 8];
            end
            assign tail_bytes[8*j +: 8] = tail_byte;
        end
    endgenerate

    // ROTATION BY THE RESIDUAL

    // Byte j of the rotated head is head byte (j - residual) mod 8. Bytes below the
    // residual belong to word 1 when the cycle runs past the end of word 0.
    wire [71:0] rotated;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_rotate
            wire [71:0] rotate_terms;
            for (p = 0; p < 8; p = p + 1) begin : g_amount
                assign rotate_terms[9*p +: 9] = {9{residual_hot[p]}} & head_bytes[9*((j - p + 8) % 8) +: 9];
            end
            reg [8:0] rotated_byte;
            integer   k;
            always @* begin
                rotated_byte = 9'd0;
                for (k = 0; k < 8; k = k + 1)
                    rotated_byte = rotated_byte | rotate_terms[9*k +: 9];
            end
            assign rotated[9*j +: 9] = rotated_byte;
        end
    endgenerate

    // WORDS OF THE CYCLE

    wire [63:0] word0_data;
    wire [7:0]  word0_flag;
    wire [63:0] word1_data;
    wire [7:0]  word1_flag;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_word
            if (j < 7) begin : g_held
                assign word0_data[8*j +: 8] = below[j] ? held[8*j +: 8] : rotated[9*j +: 8];
            end else begin : g_rotated
                assign word0_data[8*j +: 8] = rotated[9*j +: 8];
            end
            assign word0_flag[j]        = ~below[j] & rotated[9*j+8];
            assign word1_data[8*j +: 8] = {8{below[j]}} & rotated[9*j +: 8];
            assign word1_flag[j]        = below[j] & rotated[9*j+8];
        end
    endgenerate

    // RESIDUAL LOOP

    wire [3:0] filled       = {1'b0, residual} + r2_head_count;
    wire       carry        = filled[3];
    wire       write        = run & r2_valid;
    wire [2:0] residual_new = r2_has_end ? r2_tail_count : filled[2:0];

    // PER-VC REGISTERS

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_hold
            wire        update = write & vc_hit[v];
            wire        hold_clk;
            reg  [2:0]  count;
            reg  [55:0] bytes;
            integer     k;

            // The count stays on the ungated clock because it is also cleared outside RUN.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 3'd0;
                else if (!run)
                    count <= 3'd0;
                else if (update)
                    count <= residual_new;
            end

            // The hold's gate opens on every update of the VC. The per-byte condition
            // below depends on the residual loop, too late for the gate's enable.
            spfi_clkgate u_gate (
                .clk         (clk),
                .enable      (update),
                .test_enable (scan_enable),
                .gclk        (hold_clk)
            );

            // A byte below the residual keeps its value unless the cycle ends the
            // packet or completes a word.
            always @(posedge hold_clk or negedge rst_n) begin
                if (!rst_n)
                    bytes <= 56'd0;
                else
                    for (k = 0; k < 7; k = k + 1)
                        if (r2_has_end | carry | ~below[k])
                            bytes[8*k +: 8] <= r2_has_end ? tail_bytes[8*k +: 8] : rotated[9*k +: 8];
            end

            assign residual_q[3*v +: 3] = count;
            assign hold_q[56*v +: 56]   = bytes;
        end
    endgenerate

    // OUTPUT REGISTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxw_valid    <= 2'd0;
            rxw_vc       <= 3'd0;
            rxw_data0    <= 64'd0;
            rxw_data1    <= 64'd0;
            rxw_flag0    <= 8'd0;
            rxw_flag1    <= 8'd0;
            link_run     <= 1'b0;
            fct_rx_valid <= 4'd0;
            fct_rx_vc    <= 12'd0;
        end else begin
            rxw_valid    <= {write & r2_has_end & carry, write & (r2_has_end | carry)};
            rxw_vc       <= r2_vc;
            rxw_data0    <= word0_data;
            rxw_data1    <= word1_data;
            rxw_flag0    <= word0_flag;
            rxw_flag1    <= word1_flag;
            link_run     <= run;
            fct_rx_valid <= {4{write}} & r2_fct_valid;
            fct_rx_vc    <= r2_fct_vc;
        end
    end

endmodule
