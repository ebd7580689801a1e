// Transmit output queue and the lane pin registers.
module spfi_lane_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire [1:0]   link_state,

    // RENDERED CYCLE
    input  wire         cycle_valid,
    input  wire         cycle_live,
    input  wire [63:0]  cycle_data,
    input  wire [7:0]   cycle_kflag,
    output reg          txq_pop,

    // LANE PINS
    output reg  [63:0]  lane_tx_data,
    output reg  [7:0]   lane_tx_kflag,
    output reg  [3:0]   lane_tx_valid,
    input  wire [3:0]   lane_tx_ready
);

    localparam [1:0] STATE_OFF  = 2'd0;
    localparam [1:0] STATE_INIT = 2'd1;
    localparam [1:0] STATE_RUN  = 2'd3;

    localparam [7:0] CHAR_FILL  = 8'h7C;
    localparam [7:0] CHAR_INIT  = 8'h9C;
    localparam [7:0] CHAR_READY = 8'hDC;

    wire in_run = (link_state == STATE_RUN);

    // QUEUE

    // The core holds one credit per entry and never writes without one, so the
    // queue needs no full check.
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    wire [575:0] entries;
    wire [7:0]   live;
    wire         empty = (write_pointer == read_pointer);

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       write = cycle_valid & (write_pointer[2:0] == i);
            wire       entry_clk;
            reg [71:0] stored;
            reg        stored_live;

            // ENTRY CLOCK GATE
            spfi_clkgate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_enable),
                .gclk        (entry_clk)
            );

            // The gate passes an edge only with a write, so the entry loads on every edge
            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    stored <= 72'd0;
                else
                    stored <= {cycle_kflag, cycle_data};
            end

            // An entry stays live only while the RUN it was rendered in lasts. The bit
            // stays on the ungated clock because it is also cleared outside RUN.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stored_live <= 1'b0;
                else if (!in_run)
                    stored_live <= 1'b0;
                else if (write)
                    stored_live <= cycle_live;
            end

            assign entries[72*i +: 72] = stored;
            assign live[i]             = stored_live;
        end
    endgenerate

    wire [71:0] head      = entries[72*read_pointer[2:0] +: 72];
    wire        head_live = live[read_pointer[2:0]];

    // NEXT PIN CYCLE

    // In INIT and READY the pins carry the handshake in every cycle and the
    // entries that leave meanwhile are dropped. The first cycle of RUN stays
    // READY if no READY cycle reached the pins in READY, so that the far end
    // always sees READY before data.
    reg         ready_loaded;
    wire        handshake  = ~in_run | ~ready_loaded;
    wire [7:0]  slot0_code = (link_state == STATE_INIT) ? CHAR_INIT : CHAR_READY;
    wire [71:0] handshake_cycle = {8'b1111_1101, {6{CHAR_FILL}}, 8'h00, slot0_code};
    wire [71:0] fill_cycle      = {8'hFF, {8{CHAR_FILL}}};
    wire        send_head  = ~handshake & ~empty & head_live;
    wire [71:0] next_cycle = handshake ? handshake_cycle : (send_head ? head : fill_cycle);
    wire        next_pops  = ~empty & (~in_run | ready_loaded);

    // PIN REGISTERS

    // lane_tx_ready arrives 3.0 ns into the cycle, so it only selects between the
    // held value and a next cycle that is prepared from registers.
    wire load = ~lane_tx_valid[0] | (&lane_tx_ready);
    wire pop  = load & next_pops;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_tx_data  <= 64'd0;
            lane_tx_kflag <= 8'd0;
            lane_tx_valid <= 4'd0;
        end else if (load) begin
            lane_tx_data  <= next_cycle[63:0];
            lane_tx_kflag <= next_cycle[71:64];
            lane_tx_valid <= {4{link_state != STATE_OFF}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_loaded <= 1'b0;
        else if ((link_state == STATE_OFF) | (link_state == STATE_INIT))
            ready_loaded <= 1'b0;
        else if (load)
            ready_loaded <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            txq_pop       <= 1'b0;
        end else begin
            if (cycle_valid)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            txq_pop <= pop;
        end
    end

endmodule
