// One port of the SpaceFibre virtual-channel interface.
module spfi_port #(
    parameter NUM_VC = 4
) (
    // CLOCKS AND RESETS
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,

    // LANES
    input  wire [63:0]  lane_rx_data,
    input  wire [7:0]   lane_rx_kflag,
    input  wire [3:0]   lane_rx_valid,
    input  wire [3:0]   lane_rx_code_err,
    output wire [63:0]  lane_tx_data,
    output wire [7:0]   lane_tx_kflag,
    output wire [3:0]   lane_tx_valid,
    input  wire [3:0]   lane_tx_ready,

    // TRANSMIT STREAM
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [2:0]   s_axis_tdest,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // RECEIVE STREAM
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [2:0]   m_axis_tdest,
    output wire         m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // POWER
    output wire         link_iso,
    output wire         link_pwr_req,
    input  wire         link_pwr_good,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESETS
    wire core_rst_sync_n;

    spfi_rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    // POWER CONTROL
    // Clamp groups: 0 receive words to the low data and flag macros, 1 receive words to the high data
    // macros with their valid bits and VC, 2 transmit read data, 3 the rest
    localparam ISO_GROUPS = 4;

    wire                  link_on;
    wire                  mbist_start;
    wire                  mbist_busy;
    wire [ISO_GROUPS-1:0] iso_n;
    wire                  link_up;
    wire                  link_clk_en;
    wire                  link_rst_n;
    wire                  pwr_good;
    wire                  link_off;
    wire [2:0]            seq_state;

    // A start that the memory test may still accept holds the sequencer in OFF for that cycle
    wire power_block = mbist_busy | mbist_start;

    spfi_pwrctl #(
        .GROUPS (ISO_GROUPS)
    ) u_pwrctl (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .test_mode     (test_mode),
        .link_on       (link_on),
        .block         (power_block),
        .link_pwr_good (link_pwr_good),
        .link_pwr_req  (link_pwr_req),
        .link_iso      (link_iso),
        .iso_n         (iso_n),
        .link_up       (link_up),
        .link_clk_en   (link_clk_en),
        .link_rst_n    (link_rst_n),
        .pwr_good      (pwr_good),
        .link_off      (link_off),
        .state         (seq_state)
    );

    // LINK CLOCK
    wire link_clk;

    spfi_clkgate u_link_clkgate (
        .clk         (core_clk),
        .enable      (link_clk_en),
        .test_enable (test_mode),
        .gclk        (link_clk)
    );

    // LINK OUTPUTS BEFORE THE CLAMPS
    wire [1:0]  link_rxw_valid;
    wire [2:0]  link_rxw_vc;
    wire [63:0] link_rxw_data0;
    wire [63:0] link_rxw_data1;
    wire [7:0]  link_rxw_flag0;
    wire [7:0]  link_rxw_flag1;
    wire        link_link_run;
    wire [1:0]  link_link_state;
    wire [3:0]  link_fct_rx_valid;
    wire [11:0] link_fct_rx_vc;
    wire        link_txq_pop;
    wire [5:0]  link_link_evt;
    wire [1:0]  link_scan_out;

    // LINK INPUTS AFTER THE GATES
    wire        link_txd_valid;
    wire        link_txd_vcs;
    wire [2:0]  link_txd_vc;
    wire [1:0]  link_txd_fct_valid;
    wire [5:0]  link_txd_fct_vc;
    wire [3:0]  link_txd_fct_slot;
    wire [2:0]  link_txd_data_pos;
    wire [3:0]  link_txd_data_len;
    wire [2:0]  link_txd_offset;
    wire [63:0] link_txr_data0;
    wire [63:0] link_txr_data1;
    wire [7:0]  link_txr_flag0;
    wire [7:0]  link_txr_flag1;
    wire        link_scan_en;
    wire [1:0]  link_scan_in;

    // LINK
    // The link clock and reset come straight from u_link_clkgate and u_pwrctl, since the reset
    // is released while the clamps are still on. Both are held low while the link is off.
    spfi_link #(
        .NUM_VC (NUM_VC)
    ) u_link (
        .clk              (link_clk),
        .rst_n            (link_rst_n),
        .lane_rx_data     (lane_rx_data),
        .lane_rx_kflag    (lane_rx_kflag),
        .lane_rx_valid    (lane_rx_valid),
        .lane_rx_code_err (lane_rx_code_err),
        .lane_tx_data     (lane_tx_data),
        .lane_tx_kflag    (lane_tx_kflag),
        .lane_tx_valid    (lane_tx_valid),
        .lane_tx_ready    (lane_tx_ready),
        .rxw_valid        (link_rxw_valid),
        .rxw_vc           (link_rxw_vc),
        .rxw_data0        (link_rxw_data0),
        .rxw_data1        (link_rxw_data1),
        .rxw_flag0        (link_rxw_flag0),
        .rxw_flag1        (link_rxw_flag1),
        .link_run         (link_link_run),
        .link_state       (link_link_state),
        .fct_rx_valid     (link_fct_rx_valid),
        .fct_rx_vc        (link_fct_rx_vc),
        .txq_pop          (link_txq_pop),
        .link_evt         (link_link_evt),
        .txd_valid        (link_txd_valid),
        .txd_vcs          (link_txd_vcs),
        .txd_vc           (link_txd_vc),
        .txd_fct_valid    (link_txd_fct_valid),
        .txd_fct_vc       (link_txd_fct_vc),
        .txd_fct_slot     (link_txd_fct_slot),
        .txd_data_pos     (link_txd_data_pos),
        .txd_data_len     (link_txd_data_len),
        .txd_offset       (link_txd_offset),
        .txr_data0        (link_txr_data0),
        .txr_data1        (link_txr_data1),
        .txr_flag0        (link_txr_flag0),
        .txr_flag1        (link_txr_flag1),
        .scan_en          (link_scan_en),
        .scan_in          (link_scan_in),
        .scan_out         (link_scan_out)
    );

    // ISOLATION
    // Each bus is ordered by clamp group, lowest group from bit 0
    localparam L2C_RX_LOW  = 32 + 32 + 8 + 8;
    localparam L2C_RX_HIGH = 32 + 32 + 2 + 3;
    localparam L2C_REST    = 1 + 2 + 4 + 12 + 1 + 6 + 2;
    localparam C2L_TX_READ = 64 + 64 + 8 + 8;
    localparam C2L_REST    = 1 + 1 + 3 + 2 + 6 + 4 + 3 + 4 + 3 + 1 + 2;
    localparam L2C_WIDTH   = L2C_RX_LOW + L2C_RX_HIGH + L2C_REST;
    localparam C2L_WIDTH   = C2L_TX_READ + C2L_REST;

    localparam [15:0] L2C_END0 = L2C_RX_LOW;
    localparam [15:0] L2C_END1 = L2C_RX_LOW + L2C_RX_HIGH;
    localparam [15:0] L2C_END3 = L2C_WIDTH;
    localparam [15:0] C2L_END2 = C2L_TX_READ;
    localparam [15:0] C2L_END3 = C2L_WIDTH;

    wire [1:0]  rxw_valid;
    wire [2:0]  rxw_vc;
    wire [63:0] rxw_data0;
    wire [63:0] rxw_data1;
    wire [7:0]  rxw_flag0;
    wire [7:0]  rxw_flag1;
    wire        link_run;
    wire [1:0]  link_state;
    wire [3:0]  fct_rx_valid;
    wire [11:0] fct_rx_vc;
    wire        txq_pop;
    wire [5:0]  link_evt;
    wire [1:0]  link_chain_out;

    wire        txd_valid;
    wire        txd_vcs;
    wire [2:0]  txd_vc;
    wire [1:0]  txd_fct_valid;
    wire [5:0]  txd_fct_vc;
    wire [3:0]  txd_fct_slot;
    wire [2:0]  txd_data_pos;
    wire [3:0]  txd_data_len;
    wire [2:0]  txd_offset;
    wire [63:0] txr_data0;
    wire [63:0] txr_data1;
    wire [7:0]  txr_flag0;
    wire [7:0]  txr_flag1;

    wire [L2C_WIDTH-1:0] l2c_link = {link_scan_out, link_link_evt, link_txq_pop, link_fct_rx_vc,
                                     link_fct_rx_valid, link_link_state, link_link_run,
                                     link_rxw_vc, link_rxw_valid,
                                     link_rxw_data1[63:32], link_rxw_data0[63:32],
                                     link_rxw_flag1, link_rxw_flag0,
                                     link_rxw_data1[31:0], link_rxw_data0[31:0]};
    wire [L2C_WIDTH-1:0] l2c_core;
    wire [C2L_WIDTH-1:0] c2l_core = {scan_in[7:6], scan_en, txd_offset, txd_data_len, txd_data_pos,
                                     txd_fct_slot, txd_fct_vc, txd_fct_valid, txd_vc, txd_vcs, txd_valid,
                                     txr_flag1, txr_flag0, txr_data1, txr_data0};
    wire [C2L_WIDTH-1:0] c2l_link;

    // Group 2 takes no link output, and groups 0 and 1 take no link input
    spfi_iso #(
        .GROUPS  (ISO_GROUPS),
        .L2C     (L2C_WIDTH),
        .C2L     (C2L_WIDTH),
        .L2C_END ({L2C_END3, L2C_END1, L2C_END1, L2C_END0}),
        .C2L_END ({C2L_END3, C2L_END2, 16'd0, 16'd0})
    ) u_iso (
        .iso_n   (iso_n),
        .l2c_in  (l2c_link),
        .l2c_out (l2c_core),
        .c2l_in  (c2l_core),
        .c2l_out (c2l_link)
    );

    assign {link_chain_out, link_evt, txq_pop, fct_rx_vc, fct_rx_valid, link_state, link_run,
            rxw_vc, rxw_valid, rxw_data1[63:32], rxw_data0[63:32],
            rxw_flag1, rxw_flag0, rxw_data1[31:0], rxw_data0[31:0]} = l2c_core;
    assign {link_scan_in, link_scan_en, link_txd_offset, link_txd_data_len, link_txd_data_pos,
            link_txd_fct_slot, link_txd_fct_vc, link_txd_fct_valid, link_txd_vc, link_txd_vcs, link_txd_valid,
            link_txr_flag1, link_txr_flag0, link_txr_data1, link_txr_data0} = c2l_link;

    // MEMORY TEST SIGNALS
    wire         mbist_hold;
    wire         bist_hold;
    wire         bist_clear;
    wire         bist_en;
    wire         bist_wr_en;
    wire [7:0]   bist_wr_addr;
    wire [31:0]  bist_wr_data;
    wire         bist_rd_en;
    wire [7:0]   bist_rd_addr;
    wire [159:0] tx_bist_rd_data;
    wire [159:0] rx_bist_rd_data;

    // TRANSMIT PACKER
    wire              tx_idle;
    wire              evt_tkeep_err;
    wire              evt_tdest_chg;
    wire              evt_tdest_drop;
    wire [NUM_VC-1:0] tx_room;
    wire              pack_valid;
    wire [2:0]        pack_vc;
    wire [63:0]       pack_word;
    wire [7:0]        pack_flag;
    wire              pack_double;
    wire              pack_eep;

    spfi_tx_pack #(
        .NUM_VC (NUM_VC)
    ) u_txpack (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tdest   (s_axis_tdest),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .hold           (mbist_hold),
        .idle           (tx_idle),
        .evt_tkeep_err  (evt_tkeep_err),
        .evt_tdest_chg  (evt_tdest_chg),
        .evt_tdest_drop (evt_tdest_drop),
        .room           (tx_room),
        .pack_valid     (pack_valid),
        .pack_vc        (pack_vc),
        .pack_word      (pack_word),
        .pack_flag      (pack_flag),
        .pack_double    (pack_double),
        .pack_eep       (pack_eep),
        .scan_enable    (scan_en)
    );

    // TRANSMIT BUFFER
    wire [NUM_VC-1:0] fct_req;
    wire              fct_urgent;
    wire [1:0]        fct_ack_valid;
    wire [2:0]        fct_ack_vc0;
    wire [2:0]        fct_ack_vc1;
    wire              evt_tx_pkt;
    wire [2:0]        evt_tx_pkt_vc;
    wire              evt_tx_parity;
    wire              tx_empty;

    spfi_txbuf #(
        .NUM_VC (NUM_VC)
    ) u_txbuf (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .pack_valid    (pack_valid),
        .pack_vc       (pack_vc),
        .pack_word     (pack_word),
        .pack_flag     (pack_flag),
        .pack_double   (pack_double),
        .pack_eep      (pack_eep),
        .room          (tx_room),
        .link_up       (link_up),
        .link_run      (link_run),
        .fct_rx_valid  (fct_rx_valid),
        .fct_rx_vc     (fct_rx_vc),
        .txq_pop       (txq_pop),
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
        .fct_req       (fct_req),
        .fct_urgent    (fct_urgent),
        .fct_ack_valid (fct_ack_valid),
        .fct_ack_vc0   (fct_ack_vc0),
        .fct_ack_vc1   (fct_ack_vc1),
        .evt_tx_pkt    (evt_tx_pkt),
        .evt_tx_pkt_vc (evt_tx_pkt_vc),
        .evt_tx_parity (evt_tx_parity),
        .empty         (tx_empty),
        .bist_hold     (bist_hold),
        .bist_clear    (bist_clear),
        .bist_en       (bist_en),
        .bist_wr_en    (bist_wr_en),
        .bist_wr_addr  (bist_wr_addr),
        .bist_wr_data  (bist_wr_data),
        .bist_rd_en    (bist_rd_en),
        .bist_rd_addr  (bist_rd_addr),
        .bist_rd_data  (tx_bist_rd_data),
        .scan_enable   (scan_en)
    );

    // RECEIVE BUFFER
    wire [2:0]          read_vc;
    wire [1:0]          read_advance;
    wire                read_word;
    wire                read_pair;
    wire                output_busy;
    wire [NUM_VC-1:0]   head_one;
    wire [NUM_VC-1:0]   head_two;
    wire [NUM_VC-1:0]   head_end;
    wire [NUM_VC-1:0]   head_first;
    wire [NUM_VC-1:0]   head_next_first;
    wire                serve_next_one;
    wire                serve_next_two;
    wire                serve_next_end;
    wire [63:0]         read_data0;
    wire [7:0]          read_flag0;
    wire [7:0]          read_parity0;
    wire [7:0]          read_byte1;
    wire                read_flag1;
    wire                read_parity1;
    wire [8*NUM_VC-1:0] stored_words;
    wire [1:0]          received_words;
    wire [2:0]          received_vc;
    wire                closing;
    wire                rx_empty;
    wire                evt_rx_overflow;

    spfi_rxbuf #(
        .NUM_VC (NUM_VC)
    ) u_rxbuf (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .rxw_valid       (rxw_valid),
        .rxw_vc          (rxw_vc),
        .rxw_data0       (rxw_data0),
        .rxw_data1       (rxw_data1),
        .rxw_flag0       (rxw_flag0),
        .rxw_flag1       (rxw_flag1),
        .link_run        (link_run),
        .read_vc         (read_vc),
        .read_advance    (read_advance),
        .read_word       (read_word),
        .read_pair       (read_pair),
        .output_busy     (output_busy),
        .head_one        (head_one),
        .head_two        (head_two),
        .head_end        (head_end),
        .head_first      (head_first),
        .head_next_first (head_next_first),
        .serve_next_one  (serve_next_one),
        .serve_next_two  (serve_next_two),
        .serve_next_end  (serve_next_end),
        .read_data0      (read_data0),
        .read_flag0      (read_flag0),
        .read_parity0    (read_parity0),
        .read_byte1      (read_byte1),
        .read_flag1      (read_flag1),
        .read_parity1    (read_parity1),
        .stored_words    (stored_words),
        .received_words  (received_words),
        .received_vc     (received_vc),
        .closing         (closing),
        .empty           (rx_empty),
        .evt_rx_overflow (evt_rx_overflow),
        .bist_hold       (bist_hold),
        .bist_clear      (bist_clear),
        .bist_en         (bist_en),
        .bist_wr_en      (bist_wr_en),
        .bist_wr_addr    (bist_wr_addr),
        .bist_wr_data    (bist_wr_data),
        .bist_rd_en      (bist_rd_en),
        .bist_rd_addr    (bist_rd_addr),
        .bist_rd_data    (rx_bist_rd_data),
        .scan_enable     (scan_en)
    );

    // RECEIVE OUTPUT
    wire       evt_rx_pkt;
    wire [2:0] evt_rx_pkt_vc;
    wire       evt_rx_pkt_err;
    wire       evt_rx_parity;

    spfi_rx_out #(
        .NUM_VC (NUM_VC)
    ) u_rxout (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .hold            (mbist_hold),
        .evt_rx_pkt      (evt_rx_pkt),
        .evt_rx_pkt_vc   (evt_rx_pkt_vc),
        .evt_rx_pkt_err  (evt_rx_pkt_err),
        .evt_rx_parity   (evt_rx_parity),
        .read_vc         (read_vc),
        .read_advance    (read_advance),
        .read_word       (read_word),
        .read_pair       (read_pair),
        .output_busy     (output_busy),
        .head_one        (head_one),
        .head_two        (head_two),
        .head_end        (head_end),
        .head_first      (head_first),
        .head_next_first (head_next_first),
        .serve_next_one  (serve_next_one),
        .serve_next_two  (serve_next_two),
        .serve_next_end  (serve_next_end),
        .read_data0      (read_data0),
        .read_flag0      (read_flag0),
        .read_parity0    (read_parity0),
        .read_byte1      (read_byte1),
        .read_flag1      (read_flag1),
        .read_parity1    (read_parity1),
        .scan_enable     (scan_en)
    );

    // CREDIT
    spfi_credit #(
        .NUM_VC (NUM_VC)
    ) u_credit (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .link_run       (link_run),
        .stored_words   (stored_words),
        .received_words (received_words),
        .received_vc    (received_vc),
        .closing        (closing),
        .fct_req        (fct_req),
        .fct_urgent     (fct_urgent),
        .fct_ack_valid  (fct_ack_valid),
        .fct_ack_vc0    (fct_ack_vc0),
        .fct_ack_vc1    (fct_ack_vc1)
    );

    // APB BRIDGE
    wire        acc_valid;
    wire        acc_write;
    wire [11:0] acc_addr;
    wire [31:0] acc_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;
    wire        rsp_error;

    spfi_apb u_apb (
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .test_mode   (test_mode),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_sync_n),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_rdata   (rsp_rdata),
        .rsp_error   (rsp_error),
        .scan_enable (scan_en)
    );

    // COUNTERS
    wire [31:0] counter_rdata;

    spfi_counters #(
        .NUM_VC (NUM_VC)
    ) u_counters (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .rdata       (counter_rdata),
        .tx_pkt      (evt_tx_pkt),
        .tx_pkt_vc   (evt_tx_pkt_vc),
        .rx_pkt      (evt_rx_pkt),
        .rx_pkt_vc   (evt_rx_pkt_vc),
        .rx_pkt_err  (evt_rx_pkt_err),
        .scan_enable (scan_en)
    );

    // REGISTERS
    wire        mbist_done;
    wire        mbist_pass;
    wire        mbist_refused;
    wire [11:0] mbist_fail;

    spfi_regs #(
        .NUM_VC (NUM_VC)
    ) u_regs (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata),
        .rsp_error     (rsp_error),
        .counter_rdata (counter_rdata),
        .link_on       (link_on),
        .mbist_start   (mbist_start),
        .link_state    (link_state),
        .link_iso      (link_iso),
        .link_pwr_req  (link_pwr_req),
        .pwr_good      (pwr_good),
        .seq_state     (seq_state),
        .mbist_busy    (mbist_busy),
        .mbist_done    (mbist_done),
        .mbist_pass    (mbist_pass),
        .mbist_refused (mbist_refused),
        .mbist_fail    (mbist_fail),
        .link_evt      (link_evt),
        .rx_overflow   (evt_rx_overflow),
        .tx_tkeep_err  (evt_tkeep_err),
        .tx_tdest_chg  (evt_tdest_chg),
        .tx_tdest_drop (evt_tdest_drop),
        .rx_parity     (evt_rx_parity),
        .tx_parity     (evt_tx_parity),
        .scan_enable   (scan_en)
    );

    // MEMORY TEST
    spfi_mbist u_mbist (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .start        (mbist_start),
        .link_off     (link_off),
        .tx_idle      (tx_idle),
        .tx_empty     (tx_empty),
        .rx_empty     (rx_empty),
        .busy         (mbist_busy),
        .done         (mbist_done),
        .pass         (mbist_pass),
        .refused      (mbist_refused),
        .fail         (mbist_fail),
        .hold         (mbist_hold),
        .bist_hold    (bist_hold),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr),
        .tx_rd_data   (tx_bist_rd_data),
        .rx_rd_data   (rx_bist_rd_data),
        .scan_enable  (scan_en)
    );

    // SCAN
    assign scan_out = {link_chain_out, 6'd0};

endmodule
