// Operation control: decides at t2 what a slot's request does and carries that decision
// through t3 to t7. From the tag compare, the miss buffers and the checks of the port entry and
// the write-bus word it orders the LRU update, the miss-buffer load, the write-queue entry, the
// sharer invalidations, the t3 tag clear and the bank's work. Later stages take the bank's
// checks to commit or cancel a swap, queue line clears, retire the head at t5 and give each port
// a registered response load for t5 and t6, when the ports take the banks' registered rows.
// Stages are a plain shift, so ops three cycles apart can overlap.
module l2c_op_ctl (
    input          clk,
    input          rst_n,

    // Request bus at t1
    input          bus_valid,
    input  [1:0]   bus_owner,
    input  [1:0]   bus_cmd,
    input  [31:0]  bus_addr,
    input          bus_way,
    input  [7:0]   bus_be,
    input          bus_header_single,
    input          bus_header_double,
    input          bus_data_single,
    input          bus_data_double,
    input  [71:0]  bus_word,

    // t2 stage
    output reg     op2_valid,
    output reg [1:0] op2_owner,
    output reg [1:0] op2_cmd,
    output reg [31:0] op2_addr,
    output reg     op2_way,
    output         op2_write,

    // Tag compare and miss buffers at t2
    input          tag_hit,
    input  [1:0]   hit_way,
    input  [1:0]   victim_way,
    input  [3:0]   miss_failed,
    input          line_waits,

    // t2 decisions
    output         lru_update,
    output         clear_now,
    output [1:0]   clear_way,
    output         miss_load,
    output         queue_enter,
    output         queue_held,
    output [63:0]  write_data,
    output [7:0]   write_be,
    output         sharer_enable,
    output         fill_hit,
    output         bank_fill,
    output         bank_rmw,
    output         bank_full,
    output [2:0]   check_single,
    output [2:0]   check_double,

    // Bank results
    input  [3:0]   bank_old_error,
    input  [3:0]   bank_first_error,
    input  [3:0]   bank_second_error,

    // Later stages
    output         queue_resolve,
    output         queue_cancel,
    output         line_clear,
    output [7:0]   line_clear_set,
    output [1:0]   line_clear_way,
    output [1:0]   line_clear_core,
    output [3:0]   op_running,
    output [3:0]   retire_expected,
    output [3:0]   retire,

    // Response loads
    output [3:0]   rsp_load,
    output reg     rsp_last,
    output reg     rsp_err
);

    // t2 registers
    reg [7:0]  op2_be;
    reg        op2_header_single;
    reg        op2_header_double;
    reg        op2_data_single;
    reg        op2_data_double;
    reg [71:0] op2_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            op2_valid <= 1'b0;
        else
            op2_valid <= bus_valid;
    end

    always @(posedge clk) begin
        op2_owner <= bus_owner;
        op2_cmd <= bus_cmd;
        op2_addr <= bus_addr;
        op2_way <= bus_way;
        op2_be <= bus_be;
        op2_header_single <= bus_header_single;
        op2_header_double <= bus_header_double;
        op2_data_single <= bus_data_single;
        op2_data_double <= bus_data_double;
        op2_word <= bus_word;
    end

    // Write-bus check
    wire bus_single;
    wire bus_double;

    l2c_secded_dec #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_bus_dec (
        .data_in      (op2_word[63:0]),
        .check_in     (op2_word[71:64]),
        .data_out     (write_data),
        .single_error (bus_single),
        .double_error (bus_double)
    );

    // Byte-enable rules
    wire [2:0] offset = op2_addr[2:0];
    wire byte_ok = op2_be == (8'h80 >> offset);
    wire half_ok = ~offset[0] & (op2_be == (8'hC0 >> offset));
    wire word_ok = (offset[1:0] == 2'b00) & (op2_be == (8'hF0 >> offset));
    wire double_ok = (offset == 3'd0) & (op2_be == 8'hFF);

    wire is_fill = op2_cmd == 2'b00;
    wire is_store = op2_cmd == 2'b01;
    wire is_swap = op2_cmd == 2'b10;
    wire is_inv = op2_cmd == 2'b11;

    wire legal = (is_store & (byte_ok | half_ok | word_ok | double_ok)) | (is_swap & (byte_ok | word_ok)) | is_fill | is_inv;

    // Outcome
    // A buffer whose fetch failed is answered before anything else, so it is freed even when
    // the entry also fails its check.
    wire failed_fetch = miss_failed[op2_owner];
    wire failed_check = op2_header_double | op2_data_double | ((is_store | is_swap) & bus_double);
    wire normal = op2_valid & ~failed_fetch & ~failed_check & legal;

    wire store_ok = normal & is_store;
    wire swap_hit = normal & is_swap & tag_hit;
    wire inv_hit = normal & is_inv & tag_hit;
    wire plain = op2_valid & (~normal | is_store | is_inv);

    assign op2_write = op2_valid & (is_store | is_swap);
    assign fill_hit = normal & is_fill & tag_hit;
    assign miss_load = normal & (is_fill | is_swap) & ~tag_hit;
    assign lru_update = fill_hit | (store_ok & tag_hit) | swap_hit;
    assign clear_now = (miss_load & ~line_waits) | inv_hit;
    assign clear_way = inv_hit ? hit_way : victim_way;
    assign queue_enter = store_ok | swap_hit;
    assign queue_held = swap_hit;
    assign write_be = op2_be;
    assign sharer_enable = normal & ~is_fill;
    assign bank_fill = fill_hit;
    assign bank_rmw = (store_ok & tag_hit) | swap_hit;
    assign bank_full = op2_be == 8'hFF;

    assign check_single = {bus_single & op2_write, op2_data_single & op2_valid, op2_header_single & op2_valid};
    assign check_double = {bus_double & op2_write, op2_data_double & op2_valid, op2_header_double & op2_valid};

    // Stage registers
    reg        op3_valid;
    reg [1:0]  op3_owner;
    reg [7:0]  op3_set;
    reg [1:0]  op3_way;
    reg        op3_plain;
    reg        op3_err;
    reg        op3_fill_hit;
    reg        op3_swap_hit;
    reg        op3_partial_hit;

    reg        op4_valid;
    reg [1:0]  op4_owner;
    reg [7:0]  op4_set;
    reg [1:0]  op4_way;
    reg        op4_plain;
    reg        op4_err;
    reg        op4_fill_hit;
    reg        op4_swap_hit;
    reg        op4_partial_hit;

    reg        op5_valid;
    reg [1:0]  op5_owner;
    reg [7:0]  op5_set;
    reg [1:0]  op5_way;
    reg        op5_retire;
    reg        op5_fill_hit;
    reg        op5_first_error;

    integer target;

    // Bank results of the op in each stage
    wire [1:0] bank4 = op4_set[1:0];
    wire [1:0] bank5 = op5_set[1:0];
    wire old_error = bank_old_error[bank4];
    wire first_error = bank_first_error[bank4] & op4_fill_hit;
    wire second_error = bank_second_error[bank5];

    // t4: swap commit or cancel
    // The queue takes the held swap's resolution early and the old doubleword's check late.
    wire swap_done = op4_valid & op4_swap_hit & ~old_error;

    assign queue_resolve = op4_valid & op4_swap_hit;
    assign queue_cancel = old_error;

    // t5: fill beats follow only when both rows checked clean
    wire beat_first = op5_valid & op5_fill_hit & ~op5_first_error & ~second_error;

    // Stage shift
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op3_valid <= 1'b0;
            op4_valid <= 1'b0;
            op5_valid <= 1'b0;
        end else begin
            op3_valid <= op2_valid;
            op4_valid <= op3_valid;
            op5_valid <= op4_valid;
        end
    end

    always @(posedge clk) begin
        op3_owner <= op2_owner;
        op3_set <= op2_addr[12:5];
        op3_way <= hit_way;
        op3_plain <= plain;
        op3_err <= ~normal;
        op3_fill_hit <= fill_hit;
        op3_swap_hit <= swap_hit;
        op3_partial_hit <= store_ok & tag_hit & ~bank_full;

        op4_owner <= op3_owner;
        op4_set <= op3_set;
        op4_way <= op3_way;
        op4_plain <= op3_plain;
        op4_err <= op3_err;
        op4_fill_hit <= op3_fill_hit;
        op4_swap_hit <= op3_swap_hit;
        op4_partial_hit <= op3_partial_hit;

        op5_owner <= op4_owner;
        op5_set <= op4_set;
        op5_way <= op4_way;
        op5_retire <= op4_plain | swap_done;
        op5_fill_hit <= op4_fill_hit;
        op5_first_error <= first_error;
    end

    // Response loads
    // The loads of t5 and t6 are registered per port, because they cross the block to the port
    // bands. Only a fill's first beat still waits for its second row's check in t5. Slots are six
    // cycles apart, so the one bank with a fill in t5 is the only one that can flag it, and the
    // flags are ORed rather than selected.
    wire single_next = op4_valid & (op4_plain | swap_done);
    wire first_next = op4_valid & op4_fill_hit & ~first_error;
    wire second_error_any = |bank_second_error;
    reg [3:0] rsp_sure_q;
    reg [3:0] rsp_first_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_sure_q <= 4'd0;
            rsp_first_q <= 4'd0;
            rsp_last <= 1'b0;
            rsp_err <= 1'b0;
        end else begin
            for (target = 0; target < 4; target = target + 1) begin
                rsp_sure_q[target] <= (single_next & (op4_owner == target[1:0])) | (beat_first & (op5_owner == target[1:0]));
                rsp_first_q[target] <= first_next & (op4_owner == target[1:0]);
            end
            rsp_last <= single_next | beat_first;
            rsp_err <= single_next & op4_err;
        end
    end

    // Line clears after an uncorrectable data error
    wire clear_first = op4_valid & ((op4_fill_hit & first_error) | ((op4_swap_hit | op4_partial_hit) & old_error));
    wire clear_second = op5_valid & op5_fill_hit & ~op5_first_error & second_error;

    assign line_clear = clear_first | clear_second;
    assign line_clear_set = clear_first ? op4_set : op5_set;
    assign line_clear_way = clear_first ? op4_way : op5_way;
    assign line_clear_core = clear_first ? op4_owner : op5_owner;

    // Retire and running ops
    // The expected retire leaves out only the second row's check, so it is early in t5.
    wire retire_ahead = op5_valid & (op5_retire | (op5_fill_hit & ~op5_first_error));
    wire retire_now = op5_valid & (op5_retire | beat_first);

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            assign retire_expected[port] = retire_ahead & (op5_owner == port);
            assign retire[port] = retire_now & (op5_owner == port);
            assign op_running[port] = (bus_valid & (bus_owner == port)) | (op2_valid & (op2_owner == port)) | (op3_valid & (op3_owner == port)) | (op4_valid & (op4_owner == port)) | (op5_valid & (op5_owner == port));
            assign rsp_load[port] = rsp_sure_q[port] | (rsp_first_q[port] & ~second_error_any);
        end
    endgenerate

endmodule
