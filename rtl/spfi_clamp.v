// Isolation clamp of one bit, a kit AND cell that forces 0 while enable is low.
module spfi_clamp (
    input  wire enable,
    input  wire d,
    output wire q
);

    sg13g2_and2_1 u_cell (
        .X (q),
        .A (d),
        .B (enable)
    );

endmodule
