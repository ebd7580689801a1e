// Link domain of the port, on the switched VDD_LINK supply.
module spfi_link #(
    parameter NUM_VC = 8
) (
    input  wire         clk,            // gated core_clk
    input  wire         rst_n,          // link reset from spfi_pwrctl

    // LANES
    input  wire [63:0]  lane_rx_data,
    input  wire [7:0]   lane_rx_kflag,
    input  wire [3:0]   lane_rx_valid,
    input  wire [3:0]   lane_rx_code_err,
    output wire [63:0]  lane_tx_data,
    output wire [7:0]   lane_tx_kflag,
    output wire [3:0]   lane_tx_valid,
    input  wire [3:0]   lane_tx_ready,

    // RECEIVE WORDS AND LINK STATUS
    output wire [1:0]   rxw_valid,
    output wire [2:0]   rxw_vc,
    output wire [63:0]  rxw_data0,
    output wire [63:0]  rxw_data1,
    output wire [7:0]   rxw_flag0,
    output wire [7:0]   rxw_flag1,
    output wire         link_run,
    output wire [1:0]   link_state,
    output wire [3:0]   fct_rx_valid,
    output wire [11:0]  fct_rx_vc,      // slot s in bits 3s+2:3s
    output wire         txq_pop,
    output wire [5:0]   link_evt,       // 0 code, 1 align, 2 framing, 3 timeout, 4 INIT in RUN, 5 restart

    // TRANSMIT CYCLE DESCRIPTOR
    input  wire         txd_valid,
    input  wire         txd_vcs,
    input  wire [2:0]   txd_vc,
    input  wire [1:0]   txd_fct_valid,
    input  wire [5:0]   txd_fct_vc,     // FCT i in bits 3i+2:3i
    input  wire [3:0]   txd_fct_slot,   // FCT i in bits 2i+1:2i
    input  wire [2:0]   txd_data_pos,
    input  wire [3:0]   txd_data_len,
    input  wire [2:0]   txd_offset,
    input  wire [63:0]  txr_data0,
    input  wire [63:0]  txr_data1,
    input  wire [7:0]   txr_flag0,
    input  wire [7:0]   txr_flag1,

    // TEST
    input  wire         scan_en,
    input  wire [1:0]   scan_in,        // unused until scan insertion
    output wire [1:0]   scan_out        // tied 0 until scan insertion
);

    assign scan_out = 2'b00;

    // R1 LANE REGISTERS

    wire [63:0] r1_data;
    wire [7:0]  r1_kflag;
    wire        r1_taken;
    wire        r1_align_error;
    wire        r1_code_error;
    wire        r1_idle_limit;

    spfi_lane_rx u_lane_rx (
        .clk              (clk),
        .rst_n            (rst_n),
        .lane_rx_data     (lane_rx_data),
        .lane_rx_kflag    (lane_rx_kflag),
        .lane_rx_valid    (lane_rx_valid),
        .lane_rx_code_err (lane_rx_code_err),
        .r1_data          (r1_data),
        .r1_kflag         (r1_kflag),
        .r1_taken         (r1_taken),
        .r1_align_error   (r1_align_error),
        .r1_code_error    (r1_code_error),
        .r1_idle_limit    (r1_idle_limit)
    );

    // R2 CLASSIFICATION

    wire        run;
    wire        rx_init_seen;
    wire        rx_ready_seen;
    wire        rx_err_code;
    wire        rx_err_align;
    wire        rx_err_frame;
    wire        rx_timeout;
    wire        r2_valid;
    wire [63:0] r2_data;
    wire [7:0]  r2_head;
    wire [7:0]  r2_tail;
    wire [7:0]  r2_end;
    wire [23:0] r2_index;
    wire [3:0]  r2_head_count;
    wire [2:0]  r2_tail_count;
    wire        r2_has_end;
    wire [2:0]  r2_vc;
    wire [3:0]  r2_fct_valid;
    wire [11:0] r2_fct_vc;

    spfi_rx_classify #(
        .NUM_VC (NUM_VC)
    ) u_rx_classify (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .r1_data        (r1_data),
        .r1_kflag       (r1_kflag),
        .r1_taken       (r1_taken),
        .r1_align_error (r1_align_error),
        .r1_code_error  (r1_code_error),
        .r1_idle_limit  (r1_idle_limit),
        .rx_init_seen   (rx_init_seen),
        .rx_ready_seen  (rx_ready_seen),
        .rx_err_code    (rx_err_code),
        .rx_err_align   (rx_err_align),
        .rx_err_frame   (rx_err_frame),
        .rx_timeout     (rx_timeout),
        .r2_valid       (r2_valid),
        .r2_data        (r2_data),
        .r2_head        (r2_head),
        .r2_tail        (r2_tail),
        .r2_end         (r2_end),
        .r2_index       (r2_index),
        .r2_head_count  (r2_head_count),
        .r2_tail_count  (r2_tail_count),
        .r2_has_end     (r2_has_end),
        .r2_vc          (r2_vc),
        .r2_fct_valid   (r2_fct_valid),
        .r2_fct_vc      (r2_fct_vc)
    );

    // R3 REALIGNMENT

    spfi_rx_realign #(
        .NUM_VC (NUM_VC)
    ) u_rx_realign (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_enable   (scan_en),
        .run           (run),
        .r2_valid      (r2_valid),
        .r2_data       (r2_data),
        .r2_head       (r2_head),
        .r2_tail       (r2_tail),
        .r2_end        (r2_end),
        .r2_index      (r2_index),
        .r2_head_count (r2_head_count),
        .r2_tail_count (r2_tail_count),
        .r2_has_end    (r2_has_end),
        .r2_vc         (r2_vc),
        .r2_fct_valid  (r2_fct_valid),
        .r2_fct_vc     (r2_fct_vc),
        .rxw_valid     (rxw_valid),
        .rxw_vc        (rxw_vc),
        .rxw_data0     (rxw_data0),
        .rxw_data1     (rxw_data1),
        .rxw_flag0     (rxw_flag0),
        .rxw_flag1     (rxw_flag1),
        .link_run      (link_run),
        .fct_rx_valid  (fct_rx_valid),
        .fct_rx_vc     (fct_rx_vc)
    );

    // WORD GENERATOR

    wire        cycle_valid;
    wire        cycle_live;
    wire [63:0] cycle_data;
    wire [7:0]  cycle_kflag;

    spfi_tx_wordgen u_tx_wordgen (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_init_seen  (rx_init_seen),
        .rx_ready_seen (rx_ready_seen),
        .rx_err_code   (rx_err_code),
        .rx_err_align  (rx_err_align),
        .rx_err_frame  (rx_err_frame),
        .rx_timeout    (rx_timeout),
        .run           (run),
        .link_state    (link_state),
        .link_evt      (link_evt),
        .txd_valid     (txd_valid),
        .txd_vcs       (txd_vcs),
        .txd_vc        (txd_vc),
        .txd_fct_valid (txd_fct_valid),
        .txd_fct_vc    (txd_fct_vc),
        .txd_fct_slot  (txd_fct_slot),
        .txd_data_pos  (txd_data_pos),
        .txd_data_len  (txd_data_len),
        .txd_offset    (txd_offset),
        .txr_data0     (txr_data0),
        .txr_data1     (txr_data1),
        .txr_flag0     (txr_flag0),
        .txr_flag1     (txr_flag1),
        .cycle_valid   (cycle_valid),
        .cycle_live    (cycle_live),
        .cycle_data    (cycle_data),
        .cycle_kflag   (cycle_kflag)
    );

    // TRANSMIT QUEUE AND PINS

    spfi_lane_tx u_lane_tx (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_enable   (scan_en),
        .link_state    (link_state),
        .cycle_valid   (cycle_valid),
        .cycle_live    (cycle_live),
        .cycle_data    (cycle_data),
        .cycle_kflag   (cycle_kflag),
        .txq_pop       (txq_pop),
        .lane_tx_data  (lane_tx_data),
        .lane_tx_kflag (lane_tx_kflag),
        .lane_tx_valid (lane_tx_valid),
        .lane_tx_ready (lane_tx_ready)
    );

endmodule
