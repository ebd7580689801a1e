// Per-VC packet counters with clear on write and a registered read mux.
module spfi_counters #(
    parameter NUM_VC = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // REGISTER ACCESS
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [11:0] acc_addr,
    output wire [31:0] rdata,           // valid the cycle after acc_valid

    // EVENTS
    input  wire        tx_pkt,
    input  wire [2:0]  tx_pkt_vc,
    input  wire        rx_pkt,
    input  wire [2:0]  rx_pkt_vc,
    input  wire        rx_pkt_err,

    // TEST
    input  wire        scan_enable      // opens every clock gate
);

    // ADDRESS DECODE
    // 0x100 + 16v holds TX_PKTS, +4 RX_PKTS and +8 RX_ERR
    wire       counter_space = (acc_addr[11:7] == 5'b00010) & (acc_addr[1:0] == 2'b00);
    wire [2:0] access_vc     = acc_addr[6:4];
    wire [1:0] access_kind   = acc_addr[3:2];
    wire       clear_any     = acc_valid & acc_write & counter_space;

    // EVENT REGISTERS
    // The events arrive from far units, so they are registered here ahead of the 32-bit increment
    reg        tx_event;
    reg  [2:0] tx_event_vc;
    reg        rx_event;
    reg  [2:0] rx_event_vc;
    reg        rx_event_err;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_event     <= 1'b0;
            tx_event_vc  <= 3'd0;
            rx_event     <= 1'b0;
            rx_event_vc  <= 3'd0;
            rx_event_err <= 1'b0;
        end else begin
            tx_event     <= tx_pkt;
            tx_event_vc  <= tx_pkt_vc;
            rx_event     <= rx_pkt;
            rx_event_vc  <= rx_pkt_vc;
            rx_event_err <= rx_pkt_err;
        end
    end

    // COUNTERS
    wire [32*NUM_VC-1:0] tx_flat;
    wire [32*NUM_VC-1:0] rx_flat;
    wire [32*NUM_VC-1:0] err_flat;

    // Each kind has at most one event per cycle, so one incrementer per kind serves every VC
    wire [31:0] tx_sum  = tx_flat[32*tx_event_vc +: 32] + 32'd1;
    wire [31:0] rx_sum  = rx_flat[32*rx_event_vc +: 32] + 32'd1;
    wire [31:0] err_sum = err_flat[32*rx_event_vc +: 32] + 32'd1;

    // Each counter has its own clock gate, open for its clear and its increment. The gates also
    // open while the reset is held, because a simulation that starts in reset sees no falling
    // edge and resets these flops only on clock edges. A counter that gets an edge out of reset
    // and without its clear therefore increments.
    genvar v;
    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_vc
            reg  [31:0] tx_count;
            reg  [31:0] rx_count;
            reg  [31:0] err_count;
            wire hit     = clear_any & (access_vc == v);
            wire tx_hit  = tx_event & (tx_event_vc == v);
            wire rx_hit  = rx_event & (rx_event_vc == v);
            wire err_hit = rx_hit & rx_event_err;

            wire tx_clk;
            wire rx_clk;
            wire err_clk;

            spfi_clkgate u_tx_gate (
                .clk         (clk),
                .enable      ((hit & (access_kind == 2'd0)) | tx_hit | ~rst_n),
                .test_enable (scan_enable),
                .gclk        (tx_clk)
            );

            spfi_clkgate u_rx_gate (
                .clk         (clk),
                .enable      ((hit & (access_kind == 2'd1)) | rx_hit | ~rst_n),
                .test_enable (scan_enable),
                .gclk        (rx_clk)
            );

            spfi_clkgate u_err_gate (
                .clk         (clk),
                .enable      ((hit & (access_kind == 2'd2)) | err_hit | ~rst_n),
                .test_enable (scan_enable),
                .gclk        (err_clk)
            );

            always @(posedge tx_clk or negedge rst_n) begin
                if (!rst_n)
                    tx_count <= 32'd0;
                else if (hit && (access_kind == 2'd0))
                    tx_count <= 32'd0;
                else
                    tx_count <= tx_sum;
            end

            always @(posedge rx_clk or negedge rst_n) begin
                if (!rst_n)
                    rx_count <= 32'd0;
                else if (hit && (access_kind == 2'd1))
                    rx_count <= 32'd0;
                else
                    rx_count <= rx_sum;
            end

            always @(posedge err_clk or negedge rst_n) begin
                if (!rst_n)
                    err_count <= 32'd0;
                else if (hit && (access_kind == 2'd2))
                    err_count <= 32'd0;
                else
                    err_count <= err_sum;
            end

            assign tx_flat[32*v +: 32]  = tx_count;
            assign rx_flat[32*v +: 32]  = rx_count;
            assign err_flat[32*v +: 32] = err_count;
        end
    endgenerate

    // READ MUX
    reg [31:0] selected;
    reg [31:0] read_reg;
    integer i;

    always @(*) begin
        selected = 32'd0;
        for (i = 0; i < NUM_VC; i = i + 1) begin
            if (access_vc == i[2:0]) begin
                case (access_kind)
                    2'd0:    selected = tx_flat[32*i +: 32];
                    2'd1:    selected = rx_flat[32*i +: 32];
                    2'd2:    selected = err_flat[32*i +: 32];
                    default: selected = 32'd0;
                endcase
            end
        end
    end

    wire read_clk;

    spfi_clkgate u_read_gate (
        .clk         (clk),
        .enable      (acc_valid | ~rst_n),
        .test_enable (scan_enable),
        .gclk        (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_reg <= 32'd0;
        else
            read_reg <= selected;
    end

    assign rdata = read_reg;

endmodule
