// SEC-DED correction

module secded_correct (
    input  logic [55:0] word,
    input  logic [5:0]  syndrome,
    input  logic        parity_error,
    output logic [55:0] corrected_word,
    output logic        corrected,
    output logic        uncorrectable
);

    // Give the codeword position of each word bit
    // Data bits 0 to 48 take the positions that are not powers of two, check bit i takes 2^i, and
    // the overall parity bit is given position 0, which an odd syndrome of zero points at.
    function automatic logic [5:0] bit_position(int word_bit);
        int index;
        logic [5:0] found;
        index = 0;
        found = 6'd0;
        for (int position = 1; position < 56; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (index == word_bit) begin
                    found = 6'(position);
                end
                index++;
            end
        end
        if (word_bit >= 49 && word_bit <= 54) begin
            found = 6'(1 << (word_bit - 49));
        end
        if (word_bit == 55) begin
            found = 6'd0;
        end
        return found;
    endfunction

    logic [55:0] flip;
    logic        beyond_code;

    always_comb begin
        for (int i = 0; i < 56; i++) begin
            flip[i] = parity_error && syndrome == bit_position(i);
        end
    end

    // Treat an odd syndrome above 55 as uncorrectable, because no single flip gives it
    assign beyond_code = syndrome > 6'd55;
    assign uncorrectable = parity_error ? beyond_code : syndrome != 6'd0;
    assign corrected = parity_error && !beyond_code;
    assign corrected_word = uncorrectable ? 56'd0 : word ^ flip;

endmodule
