// Power sequencer of the link domain with the always-on clamp registers.
module spfi_pwrctl #(
    parameter GROUPS = 1                        // clamp groups, each with a copy of the clamp register
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_mode,
    input  wire              link_on,           // CTRL.LINK_ON
    input  wire              block,             // memory test running
    input  wire              link_pwr_good,     // asynchronous
    output wire              link_pwr_req,
    output wire              link_iso,
    output wire [GROUPS-1:0] iso_n,             // to u_iso, one per clamp group, 0: clamps on
    output wire              link_up,           // clamps open
    output wire              link_clk_en,
    output wire              link_rst_n,
    output wire              pwr_good,          // synchronized
    output wire              link_off,          // sequencer idle with the link off
    output wire [2:0]        state
);

    // SEQUENCER STATES
    localparam [2:0] S_OFF      = 3'd0;
    localparam [2:0] S_POWER_UP = 3'd1;
    localparam [2:0] S_RESET    = 3'd2;
    localparam [2:0] S_RELEASE  = 3'd3;
    localparam [2:0] S_ON       = 3'd4;
    localparam [2:0] S_ISOLATE  = 3'd5;
    localparam [2:0] S_HALT     = 3'd6;
    localparam [2:0] S_DOWN     = 3'd7;

    // POWER GOOD
    spfi_sync #(.WIDTH(1)) u_pwr_good_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (link_pwr_good),
        .q     (pwr_good)
    );

    // SEQUENCER
    reg [2:0] seq_state;
    reg [3:0] wait_count;
    reg       pwr_req;
    reg       clk_en;
    reg       rst_release;

    wire wait_done = (wait_count == 4'd0);

    // Scan would toggle the sequencer through the scanned CTRL register, so it takes no step in test mode
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state   <= S_OFF;
            wait_count  <= 4'd0;
            pwr_req     <= 1'b0;
            clk_en      <= 1'b0;
            rst_release <= 1'b0;
        end else if (!test_mode) begin
            if (!wait_done)
                wait_count <= wait_count - 4'd1;
            case (seq_state)
                S_OFF: begin
                    if (link_on && !block) begin
                        pwr_req   <= 1'b1;
                        seq_state <= S_POWER_UP;
                    end
                end
                // Nothing has been switched yet, so an off request ends the wait for power good
                S_POWER_UP: begin
                    if (pwr_good) begin
                        clk_en     <= 1'b1;
                        wait_count <= 4'd15;
                        seq_state  <= S_RESET;
                    end else if (!link_on) begin
                        pwr_req   <= 1'b0;
                        seq_state <= S_OFF;
                    end
                end
                S_RESET: begin
                    if (!pwr_good) begin
                        wait_count <= 4'd1;
                        seq_state  <= S_ISOLATE;
                    end else if (wait_done) begin
                        rst_release <= 1'b1;
                        wait_count  <= 4'd3;
                        seq_state   <= S_RELEASE;
                    end
                end
                S_RELEASE: begin
                    if (!pwr_good) begin
                        wait_count <= 4'd1;
                        seq_state  <= S_ISOLATE;
                    end else if (wait_done) begin
                        seq_state <= S_ON;
                    end
                end
                S_ON: begin
                    if (!link_on || !pwr_good) begin
                        wait_count <= 4'd1;
                        seq_state  <= S_ISOLATE;
                    end
                end
                S_ISOLATE: begin
                    if (wait_done) begin
                        rst_release <= 1'b0;
                        wait_count  <= 4'd1;
                        seq_state   <= S_HALT;
                    end
                end
                S_HALT: begin
                    if (wait_done) begin
                        clk_en    <= 1'b0;
                        seq_state <= S_DOWN;
                    end
                end
                default: begin
                    pwr_req   <= 1'b0;
                    seq_state <= S_OFF;
                end
            endcase
        end
    end

    // CLAMP REGISTERS
    // One copy per clamp group, so that each copy can stand beside its group in the clamp strip. Every
    // copy is loaded under the same condition and holds the same value in every cycle. Synthesis would
    // merge the equal registers into one, so each copy is kept.
    wire clamp_open  = (seq_state == S_RELEASE) & pwr_good & wait_done;
    wire clamp_close = (seq_state == S_ON) & (~link_on | ~pwr_good);

    reg [GROUPS-1:0] clamp_on;                  // always-on, 1: clamps on

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_clamp
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    clamp_on[g] <= 1'b1;
                else if (!test_mode && (clamp_open || clamp_close))
                    clamp_on[g] <= clamp_close;
            end
        end
    endgenerate

    // TEST MODE
    // Test mode opens the link clock gate at once, but releases a link reset that the sequencer holds,
    // and opens the clamps, only after 16 cycles, so that the link registers are reset on a running
    // clock as in RESET. The core reset is held off in test mode, so the register fills with ones from
    // any start value.
    reg [15:0] test_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            test_hold <= 16'd0;
        else if (!test_mode)
            test_hold <= 16'd0;
        else
            test_hold <= {test_hold[14:0], 1'b1};
    end

    wire test_release = test_mode & test_hold[15];

    // OUTPUTS
    // The copy of the last group also gives link_iso and link_up
    assign link_pwr_req = pwr_req;
    assign link_iso     = clamp_on[GROUPS-1] & ~test_mode;
    assign iso_n        = ~clamp_on | {GROUPS{test_release}};
    assign link_up      = ~clamp_on[GROUPS-1];
    assign link_clk_en  = clk_en;
    assign link_rst_n   = rst_release | test_release;
    assign link_off     = (seq_state == S_OFF);
    assign state        = seq_state;

endmodule
