// SEC-DED encoder

module secded_encode (
    input  logic [48:0] data,
    output logic [55:0] word
);

    // Mark the data bits that check bit i covers
    // Data bits fill the codeword positions that are not powers of two, in increasing order.
    function automatic logic [48:0] check_cover(int check);
        logic [48:0] covered;
        int          index;
        covered = '0;
        index = 0;
        for (int position = 1; position < 56; position++) begin
            if ((position & (position - 1)) != 0) begin
                covered[index] = ((position >> check) & 1) != 0;
                index++;
            end
        end
        return covered;
    endfunction

    logic [5:0] check;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            check[i] = ^(data & check_cover(i));
        end
    end

    // Close with even overall parity
    assign word = {^{data, check}, check, data};

endmodule
