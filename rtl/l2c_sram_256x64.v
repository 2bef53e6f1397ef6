// L2 tag array, two ways per word
module l2c_sram_256x64 (
    input         clk,
    input         enable,
    input         write,
    input  [7:0]  addr,
    input  [63:0] wdata,
    input  [63:0] wmask,
    output [63:0] rdata
);

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_BM        (wmask),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
