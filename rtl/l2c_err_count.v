// Corrected and uncorrectable error counters and the status bits, in the core domain.
// The error flags of a cycle are registered, counted in groups of six and added to the
// counters two cycles later.
module l2c_err_count #(
    parameter SOURCES = 23
) (
    input                clk,
    input                rst_n,
    input  [SOURCES-1:0] single_flags,
    input  [SOURCES-1:0] double_flags,
    input  [3:0]         ack_timeout,
    input                dup_error_found,
    input  [8:0]         dup_error_value,
    output reg [15:0]    ce_count,
    output reg [15:0]    ue_count,
    output reg [3:0]     status_timeout,
    output reg           status_dup_error,
    output reg [8:0]     dup_error_log
);

    localparam GROUPS = (SOURCES + 5) / 6;

    function [2:0] ones;
        input [5:0] flags;
        integer index;
        begin
            ones = 3'd0;
            for (index = 0; index < 6; index = index + 1)
                ones = ones + {2'd0, flags[index]};
        end
    endfunction

    reg  [SOURCES-1:0] single_q;
    reg  [SOURCES-1:0] double_q;
    wire [6*GROUPS-1:0] single_padded = {{(6*GROUPS-SOURCES){1'b0}}, single_q};
    wire [6*GROUPS-1:0] double_padded = {{(6*GROUPS-SOURCES){1'b0}}, double_q};
    reg  [3*GROUPS-1:0] single_groups_q;
    reg  [3*GROUPS-1:0] double_groups_q;
    reg  [6:0] single_total;
    reg  [6:0] double_total;
    integer group;

    always @* begin
        single_total = 7'd0;
        double_total = 7'd0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            single_total = single_total + {4'd0, single_groups_q[3*group +: 3]};
            double_total = double_total + {4'd0, double_groups_q[3*group +: 3]};
        end
    end

    wire [16:0] ce_sum = {1'b0, ce_count} + {10'd0, single_total};
    wire [16:0] ue_sum = {1'b0, ue_count} + {10'd0, double_total};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            single_q <= {SOURCES{1'b0}};
            double_q <= {SOURCES{1'b0}};
            single_groups_q <= {3*GROUPS{1'b0}};
            double_groups_q <= {3*GROUPS{1'b0}};
            ce_count <= 16'd0;
            ue_count <= 16'd0;
            status_timeout <= 4'd0;
            status_dup_error <= 1'b0;
            dup_error_log <= 9'd0;
        end else begin
            single_q <= single_flags;
            double_q <= double_flags;
            for (group = 0; group < GROUPS; group = group + 1) begin
                single_groups_q[3*group +: 3] <= ones(single_padded[6*group +: 6]);
                double_groups_q[3*group +: 3] <= ones(double_padded[6*group +: 6]);
            end
            ce_count <= ce_sum[16] ? 16'hFFFF : ce_sum[15:0];
            ue_count <= ue_sum[16] ? 16'hFFFF : ue_sum[15:0];
            status_timeout <= status_timeout | ack_timeout;
            if (dup_error_found) begin
                status_dup_error <= 1'b1;
                dup_error_log <= dup_error_value;
            end
        end
    end

endmodule
