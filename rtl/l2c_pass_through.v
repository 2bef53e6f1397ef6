// Pass-through bus, two fab_clk stages each way
module l2c_pass_through (
    input          fab_clk,
    input          fab_rst_n,
    input  [103:0] ptw_req_in,
    output [103:0] pte_req_out,
    input  [71:0]  pte_rsp_in,
    output [71:0]  ptw_rsp_out
);

    // Request, west to east
    reg [103:0] req_stage1_q;
    reg [103:0] req_stage2_q;

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            req_stage1_q <= 104'd0;
            req_stage2_q <= 104'd0;
        end else begin
            req_stage1_q <= ptw_req_in;
            req_stage2_q <= req_stage1_q;
        end
    end

    assign pte_req_out = req_stage2_q;

    // Response, east to west
    reg [71:0] rsp_stage1_q;
    reg [71:0] rsp_stage2_q;

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            rsp_stage1_q <= 72'd0;
            rsp_stage2_q <= 72'd0;
        end else begin
            rsp_stage1_q <= pte_rsp_in;
            rsp_stage2_q <= rsp_stage1_q;
        end
    end

    assign ptw_rsp_out = rsp_stage2_q;

endmodule
