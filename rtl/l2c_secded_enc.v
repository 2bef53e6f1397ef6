// Extended Hamming SEC-DED encoder
module l2c_secded_enc #(
    parameter DATA_WIDTH = 64,
    parameter CHECK_WIDTH = 8
) (
    input  [DATA_WIDTH-1:0]  data,
    output [CHECK_WIDTH-1:0] check
);

    localparam HAMMING_WIDTH = CHECK_WIDTH - 1;

    // Codeword position of a data bit: data bits fill positions 3, 5, 6, 7, 9, ... in order,
    // skipping the powers of two, which hold the Hamming check bits.
    function integer position;
        input integer data_index;
        integer candidate;
        integer count;
        begin
            position = 0;
            count = 0;
            for (candidate = 3; candidate < (1 << HAMMING_WIDTH); candidate = candidate + 1) begin
                if ((candidate & (candidate - 1)) != 0) begin
                    if (count == data_index)
                        position = candidate;
                    count = count + 1;
                end
            end
        end
    endfunction

    // Data bits covered by check bit row. The overall parity row covers the data bits whose
    // position has even weight, so it needs no Hamming bit as input and stays one flat tree.
    function [DATA_WIDTH-1:0] code_mask;
        input integer row;
        integer index;
        integer weight;
        integer bit_number;
        integer data_position;
        begin
            for (index = 0; index < DATA_WIDTH; index = index + 1) begin
                data_position = position(index);
                weight = 0;
                for (bit_number = 0; bit_number < HAMMING_WIDTH; bit_number = bit_number + 1)
                    weight = weight + ((data_position >> bit_number) & 1);
                if (row < HAMMING_WIDTH)
                    code_mask[index] = ((data_position >> row) & 1) == 1;
                else
                    code_mask[index] = (weight % 2) == 0;
            end
        end
    endfunction

    // Check bit trees
    genvar row;
    generate
        for (row = 0; row < CHECK_WIDTH; row = row + 1) begin : g_check
            localparam [DATA_WIDTH-1:0] MASK = code_mask(row);
            assign check[row] = ^(data & MASK);
        end
    endgenerate

endmodule
