// Reset synchronizer, asynchronous assertion and synchronous release
module l2c_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan drives the reset pin straight to the flops, so shift never sees a reset from a chain flop.
    assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
