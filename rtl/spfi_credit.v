// FCT requests from the free space of each receive region.
module spfi_credit #(
    parameter NUM_VC = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                link_run,        // through u_iso

    // RECEIVE BUFFER
    input  wire [8*NUM_VC-1:0] stored_words,
    input  wire [1:0]          received_words,  // data words written this cycle
    input  wire [2:0]          received_vc,
    input  wire                closing,         // error end markers still to be written

    // TRANSMIT SCHEDULER
    output wire [NUM_VC-1:0]   fct_req,
    output wire                fct_urgent,
    input  wire [1:0]          fct_ack_valid,
    input  wire [2:0]          fct_ack_vc0,
    input  wire [2:0]          fct_ack_vc1
);

    localparam REGION = 2 * (256 / NUM_VC);

    // A request is made while region - 1 - stored - outstanding >= 8
    localparam [8:0] REQUEST_LIMIT = REGION - 9;

    localparam [4:0] URGENT_AGE = 5'd16;

    genvar v;

    // Both counts stay zero until the error end markers of a restart are written, so
    // the first FCTs of a run see those words as stored and never advertise the
    // reserved word.
    wire active = link_run & ~closing;

    wire [NUM_VC-1:0] request_flat;
    wire [NUM_VC-1:0] urgent_flat;

    generate
        for (v = 0; v < NUM_VC; v = v + 1) begin : g_vc
            reg  [7:0] outstanding;             // advertised or queued, not yet received
            reg  [3:0] queued;                  // FCTs requested, not yet placed
            reg  [4:0] age;                     // cycles the oldest queued FCT has waited
            reg        pending;

            wire [7:0] stored   = stored_words[8*v +: 8];
            wire [8:0] in_use   = {1'b0, stored} + {1'b0, outstanding};
            wire       request  = active & (in_use <= REQUEST_LIMIT);
            wire       acked    = (fct_ack_valid[0] & (fct_ack_vc0 == v)) |
                                  (fct_ack_valid[1] & (fct_ack_vc1 == v));
            wire       taken    = acked & (queued != 4'd0);
            wire [8:0] arrived  = (received_vc == v) ? {7'd0, received_words} : 9'd0;
            wire [8:0] granted  = {1'b0, outstanding} + {5'd0, request, 3'd0};
            wire [8:0] left     = (granted > arrived) ? granted - arrived : 9'd0;
            wire [3:0] queued_new = queued + {3'd0, request} - {3'd0, taken};

            // A VC's later requests count as old as its first, so urgency can come early
            // for a VC with several queued FCTs but never late.
            wire [4:0] age_new  = ((queued == 4'd0) | (queued_new == 4'd0)) ? 5'd0 :
                                  (age == URGENT_AGE) ? age : age + 5'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    outstanding <= 8'd0;
                    queued      <= 4'd0;
                    age         <= 5'd0;
                    pending     <= 1'b0;
                end else if (!active) begin
                    outstanding <= 8'd0;
                    queued      <= 4'd0;
                    age         <= 5'd0;
                    pending     <= 1'b0;
                end else begin
                    outstanding <= left[7:0];
                    queued      <= queued_new;
                    age         <= age_new;
                    pending     <= (queued_new != 4'd0);
                end
            end

            assign request_flat[v] = pending;
            assign urgent_flat[v]  = (age == URGENT_AGE);
        end
    endgenerate

    assign fct_req    = request_flat;
    assign fct_urgent = |urgent_flat;

endmodule
