// Extended Hamming SEC-DED decoder and corrector
//
// The syndrome is the received Hamming check bits XORed with those recomputed from the data, and
// a nonzero syndrome names the codeword position of a single flipped bit. The overall parity of
// the whole codeword tells an odd number of flips from an even one. Each data bit is flipped back
// by one AND of the parity error with a constant match of the syndrome, so the correction adds
// only a few gate levels after the XOR trees.
module l2c_secded_dec #(
    parameter DATA_WIDTH = 64,
    parameter CHECK_WIDTH = 8
) (
    input  [DATA_WIDTH-1:0]  data_in,
    input  [CHECK_WIDTH-1:0] check_in,
    output [DATA_WIDTH-1:0]  data_out,
    output                   single_error,
    output                   double_error
);

    localparam HAMMING_WIDTH = CHECK_WIDTH - 1;
    localparam integer LAST_POSITION = DATA_WIDTH + HAMMING_WIDTH;

    // Same position order as the encoder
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

    function [DATA_WIDTH-1:0] syndrome_mask;
        input integer row;
        integer index;
        begin
            for (index = 0; index < DATA_WIDTH; index = index + 1)
                syndrome_mask[index] = ((position(index) >> row) & 1) == 1;
        end
    endfunction

    // Syndrome and overall parity
    wire [HAMMING_WIDTH-1:0] syndrome;
    wire parity_error = ^{check_in, data_in};

    genvar row;
    generate
        for (row = 0; row < HAMMING_WIDTH; row = row + 1) begin : g_syndrome
            localparam [DATA_WIDTH-1:0] MASK = syndrome_mask(row);
            assign syndrome[row] = check_in[row] ^ (^(data_in & MASK));
        end
    endgenerate

    // Correction
    genvar column;
    generate
        for (column = 0; column < DATA_WIDTH; column = column + 1) begin : g_correct
            localparam integer POSITION = position(column);
            assign data_out[column] = data_in[column] ^ (parity_error & (syndrome == POSITION[HAMMING_WIDTH-1:0]));
        end
    endgenerate

    // Error flags
    // A syndrome beyond the last position with odd parity can only come from three or more
    // flips, so it is reported as uncorrectable and nothing is corrected.
    wire syndrome_in_range = syndrome <= LAST_POSITION[HAMMING_WIDTH-1:0];

    assign single_error = parity_error & syndrome_in_range;
    assign double_error = parity_error ? ~syndrome_in_range : (|syndrome);

endmodule
