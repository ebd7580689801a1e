// Clamps on the link-to-core signals and gates on the core-to-link signals.
module spfi_iso #(
    parameter L2C = 1,
    parameter C2L = 1
) (
    input  wire           iso_n,        // 0: clamps on (outputs forced 0)
    input  wire [L2C-1:0] l2c_in,
    output wire [L2C-1:0] l2c_out,
    input  wire [C2L-1:0] c2l_in,
    output wire [C2L-1:0] c2l_out
);

    // LINK TO CORE
    spfi_clamp u_l2c [L2C-1:0] (
        .enable (iso_n),
        .d      (l2c_in),
        .q      (l2c_out)
    );

    // CORE TO LINK
    spfi_clamp u_c2l [C2L-1:0] (
        .enable (iso_n),
        .d      (c2l_in),
        .q      (c2l_out)
    );

endmodule
