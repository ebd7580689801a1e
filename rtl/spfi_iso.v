// Clamps on the link-to-core signals and gates on the core-to-link signals, in groups with an enable each.
module spfi_iso #(
    parameter GROUPS = 1,
    parameter L2C    = 1,
    parameter C2L    = 1,
    parameter [16*GROUPS-1:0] L2C_END = L2C,    // per group g, the bit after its last in bits 16g+15:16g
    parameter [16*GROUPS-1:0] C2L_END = C2L
) (
    input  wire [GROUPS-1:0] iso_n,             // per group, 0: clamps on (outputs forced 0)
    input  wire [L2C-1:0]    l2c_in,
    output wire [L2C-1:0]    l2c_out,
    input  wire [C2L-1:0]    c2l_in,
    output wire [C2L-1:0]    c2l_out
);

    // The groups take consecutive bits of each bus, and a group may take none of one bus
    function integer group_of;
        input [16*GROUPS-1:0] ends;
        input integer         position;
        integer               g;
        begin
            group_of = GROUPS - 1;
            for (g = GROUPS - 1; g >= 0; g = g - 1)
                if (position < ends[16*g +: 16])
                    group_of = g;
        end
    endfunction

    genvar i;

    // ENABLE OF EACH CLAMP
    wire [L2C-1:0] l2c_enable;
    wire [C2L-1:0] c2l_enable;

    generate
        for (i = 0; i < L2C; i = i + 1) begin : g_l2c_enable
            assign l2c_enable[i] = iso_n[group_of(L2C_END, i)];
        end

        for (i = 0; i < C2L; i = i + 1) begin : g_c2l_enable
            assign c2l_enable[i] = iso_n[group_of(C2L_END, i)];
        end
    endgenerate

    // LINK TO CORE
    spfi_clamp u_l2c [L2C-1:0] (
        .enable (l2c_enable),
        .d      (l2c_in),
        .q      (l2c_out)
    );

    // CORE TO LINK
    spfi_clamp u_c2l [C2L-1:0] (
        .enable (c2l_enable),
        .d      (c2l_in),
        .q      (c2l_out)
    );

endmodule
