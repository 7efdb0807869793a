// Record signature

module signature_hash (
    input  logic [5:0]  stream_id,
    input  logic [41:0] address,
    input  logic [23:0] history,
    output logic [31:0] signature
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // Return the remainder of x^exponent modulo the polynomial
    function automatic logic [31:0] power_remainder(input int exponent);
        logic [31:0] remainder;
        remainder = 32'd1;
        for (int step = 0; step < exponent; step++) begin
            remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
        end
        return remainder;
    endfunction

    // Select the message bits that feed one signature bit
    function automatic logic [71:0] tap_mask(input logic [4:0] signature_bit);
        logic [71:0] mask;
        logic [31:0] remainder;
        for (int message_bit = 0; message_bit < 72; message_bit++) begin
            remainder = power_remainder(message_bit + 32);
            mask[message_bit] = remainder[signature_bit];
        end
        return mask;
    endfunction

    logic [71:0] message;

    assign message = {stream_id, address, history};

    // Reduce the tapped message bits
    for (genvar i = 0; i < 32; i++) begin : g_bit
        localparam logic [71:0] MASK = tap_mask(5'(i));

        assign signature[i] = ^(message & MASK);
    end

endmodule
