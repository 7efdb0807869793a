// SEC-DED syndrome

module secded_syndrome (
    input  logic [55:0] word,
    output logic [5:0]  syndrome,
    output logic        parity_error
);

    // Only the check bits of the clean word are compared
    /* verilator lint_off UNUSEDSIGNAL */
    logic [55:0] clean_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // Recompute the check bits from the stored data
    secded_encode u_encode (
        .data (word[48:0]),
        .word (clean_word)
    );

    assign syndrome = word[54:49] ^ clean_word[54:49];
    assign parity_error = ^word;

endmodule
