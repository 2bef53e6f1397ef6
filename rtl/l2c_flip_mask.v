// Error injection mask: bits BIT_A and BIT_B of a codeword
module l2c_flip_mask #(
    parameter WIDTH = 72
) (
    input  [7:0]       bit_a,
    input  [7:0]       bit_b,
    output [WIDTH-1:0] mask
);

    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
            assign mask[index] = (bit_a == index) | (bit_b == index);
        end
    endgenerate

endmodule
