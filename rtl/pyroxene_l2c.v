// Pyroxene-L2C: ECC L2 cache and coherence unit of a quad-core SPARC processor
module pyroxene_l2c #(
    parameter ENTRIES = 16
) (
    // Clocks, resets and test
    input          core_clk,
    input          fab_clk,
    input          core_rst_n,
    input          fab_rst_n,
    input          scan_en,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,

    // Core 0
    input          cpu0_req_valid,
    output         cpu0_req_ready,
    input  [1:0]   cpu0_req_cmd,
    input  [31:0]  cpu0_req_addr,
    input  [63:0]  cpu0_req_wdata,
    input  [7:0]   cpu0_req_be,
    input          cpu0_req_way,
    output         cpu0_rsp_valid,
    output [127:0] cpu0_rsp_data,
    output         cpu0_rsp_last,
    output         cpu0_rsp_err,
    output         cpu0_inv_valid,
    output [26:0]  cpu0_inv_addr,
    input          cpu0_inv_ack,

    // Core 1
    input          cpu1_req_valid,
    output         cpu1_req_ready,
    input  [1:0]   cpu1_req_cmd,
    input  [31:0]  cpu1_req_addr,
    input  [63:0]  cpu1_req_wdata,
    input  [7:0]   cpu1_req_be,
    input          cpu1_req_way,
    output         cpu1_rsp_valid,
    output [127:0] cpu1_rsp_data,
    output         cpu1_rsp_last,
    output         cpu1_rsp_err,
    output         cpu1_inv_valid,
    output [26:0]  cpu1_inv_addr,
    input          cpu1_inv_ack,

    // Core 2
    input          cpu2_req_valid,
    output         cpu2_req_ready,
    input  [1:0]   cpu2_req_cmd,
    input  [31:0]  cpu2_req_addr,
    input  [63:0]  cpu2_req_wdata,
    input  [7:0]   cpu2_req_be,
    input          cpu2_req_way,
    output         cpu2_rsp_valid,
    output [127:0] cpu2_rsp_data,
    output         cpu2_rsp_last,
    output         cpu2_rsp_err,
    output         cpu2_inv_valid,
    output [26:0]  cpu2_inv_addr,
    input          cpu2_inv_ack,

    // Core 3
    input          cpu3_req_valid,
    output         cpu3_req_ready,
    input  [1:0]   cpu3_req_cmd,
    input  [31:0]  cpu3_req_addr,
    input  [63:0]  cpu3_req_wdata,
    input  [7:0]   cpu3_req_be,
    input          cpu3_req_way,
    output         cpu3_rsp_valid,
    output [127:0] cpu3_rsp_data,
    output         cpu3_rsp_last,
    output         cpu3_rsp_err,
    output         cpu3_inv_valid,
    output [26:0]  cpu3_inv_addr,
    input          cpu3_inv_ack,

    // Memory read channel
    output         mc_rd_valid,
    input          mc_rd_ready,
    output [26:0]  mc_rd_addr,
    output [1:0]   mc_rd_id,
    input          mc_rdata_valid,
    output         mc_rdata_ready,
    input  [127:0] mc_rdata,
    input          mc_rdata_last,
    input          mc_rdata_err,
    input  [1:0]   mc_rdata_id,

    // Memory write channel
    output         mc_wr_valid,
    input          mc_wr_ready,
    output [27:0]  mc_wr_addr,
    output [127:0] mc_wr_data,
    output [15:0]  mc_wr_strb,

    // AHB-Lite slave
    input          ahb_hsel,
    input  [7:0]   ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    // Pass-through
    input  [103:0] ptw_req_in,
    output [103:0] pte_req_out,
    input  [71:0]  pte_rsp_in,
    output [71:0]  ptw_rsp_out
);

    // Scan chains are stitched after synthesis.
    assign scan_out = 16'd0;

    wire test_enable = scan_en | test_mode;

    // Resets
    wire rst_n;
    wire fab_reset_n;

    l2c_reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    l2c_reset_sync u_fab_rst (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_n)
    );

    // Pass-through
    l2c_pass_through u_pt (
        .fab_clk     (fab_clk),
        .fab_rst_n   (fab_reset_n),
        .ptw_req_in  (ptw_req_in),
        .pte_req_out (pte_req_out),
        .pte_rsp_in  (pte_rsp_in),
        .ptw_rsp_out (ptw_rsp_out)
    );

    // Registers
    wire        ctrl_esr_en;
    wire        inject_armed;
    wire [2:0]  inject_target;
    wire [1:0]  inject_core;
    wire [7:0]  inject_bit_a;
    wire [7:0]  inject_bit_b;
    wire        inject_used;
    wire [3:0]  status_timeout;
    wire        status_dup_error;
    wire        sweep_active;
    wire        core_ready;
    wire [8:0]  dup_err_log;
    wire [15:0] ce_count;
    wire [15:0] ue_count;

    l2c_regs u_regs (
        .fab_clk          (fab_clk),
        .fab_rst_n        (fab_reset_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .core_clk         (core_clk),
        .core_rst_n       (rst_n),
        .ctrl_esr_en      (ctrl_esr_en),
        .inject_armed     (inject_armed),
        .inject_target    (inject_target),
        .inject_core      (inject_core),
        .inject_bit_a     (inject_bit_a),
        .inject_bit_b     (inject_bit_b),
        .inject_used      (inject_used),
        .status_timeout   (status_timeout),
        .status_dup_error (status_dup_error),
        .status_ready     (core_ready),
        .dup_err_log      (dup_err_log),
        .ce_count         (ce_count),
        .ue_count         (ue_count)
    );

    // Injection targets
    wire [3:0] inject_port;
    wire       inject_bus = inject_armed & (inject_target == 3'd1);
    wire       inject_bank = inject_armed & (inject_target == 3'd2);
    wire       inject_tag = inject_armed & (inject_target == 3'd3);
    wire       inject_dup = inject_armed & (inject_target == 3'd4);
    wire [3:0] port_inject_used;
    wire       bus_inject_used;
    wire [3:0] bank_inject_used;
    wire       tag_inject_used;
    wire       dup_inject_used;
    wire [3:0] bank_write_now;

    assign inject_port[0] = inject_armed & (inject_target == 3'd0) & (inject_core == 2'd0);
    assign inject_port[1] = inject_armed & (inject_target == 3'd0) & (inject_core == 2'd1);
    assign inject_port[2] = inject_armed & (inject_target == 3'd0) & (inject_core == 2'd2);
    assign inject_port[3] = inject_armed & (inject_target == 3'd0) & (inject_core == 2'd3);
    wire [143:0] inject_mask;

    l2c_flip_mask #(.WIDTH(144)) u_inject_mask (
        .bit_a (inject_bit_a),
        .bit_b (inject_bit_b),
        .mask  (inject_mask)
    );

    assign inject_used = (|port_inject_used) | bus_inject_used | (|bank_inject_used) | tag_inject_used | dup_inject_used;

    // Two banks can write in one cycle; the lower bank takes the injection.
    wire [3:0] inject_bank_take;

    assign inject_bank_take[0] = inject_bank;
    assign inject_bank_take[1] = inject_bank & ~bank_write_now[0];
    assign inject_bank_take[2] = inject_bank & ~bank_write_now[0] & ~bank_write_now[1];
    assign inject_bank_take[3] = inject_bank & ~bank_write_now[0] & ~bank_write_now[1] & ~bank_write_now[2];

    // Ports
    wire         open_next;
    wire [3:0]   head_stable;
    wire [7:0]   head_cmd;
    wire [127:0] head_addr;
    wire [3:0]   head_way;
    wire [31:0]  head_be;
    wire [3:0]   head_header_single;
    wire [3:0]   head_header_double;
    wire [287:0] head_word;
    wire [3:0]   head_data_single;
    wire [3:0]   head_data_double;
    wire [3:0]   retire_expected;
    wire [3:0]   retire;
    wire [3:0]   rsp_load;
    wire         rsp_last;
    wire         rsp_err;
    wire [127:0] rsp_data;
    wire [3:0]   inv_sent;
    wire [26:0]  inv_line;

    l2c_core_port #(.ENTRIES(ENTRIES)) u_port0 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .open_next          (open_next),
        .req_valid          (cpu0_req_valid),
        .req_ready          (cpu0_req_ready),
        .req_cmd            (cpu0_req_cmd),
        .req_addr           (cpu0_req_addr),
        .req_wdata          (cpu0_req_wdata),
        .req_be             (cpu0_req_be),
        .req_way            (cpu0_req_way),
        .inject_armed       (inject_port[0]),
        .inject_mask        (inject_mask[121:0]),
        .inject_used        (port_inject_used[0]),
        .head_stable        (head_stable[0]),
        .head_cmd           (head_cmd[1:0]),
        .head_addr          (head_addr[31:0]),
        .head_way           (head_way[0]),
        .head_be            (head_be[7:0]),
        .head_header_single (head_header_single[0]),
        .head_header_double (head_header_double[0]),
        .head_word          (head_word[71:0]),
        .head_data_single   (head_data_single[0]),
        .head_data_double   (head_data_double[0]),
        .retire_expected    (retire_expected[0]),
        .retire             (retire[0]),
        .rsp_load           (rsp_load[0]),
        .rsp_load_last      (rsp_last),
        .rsp_load_err       (rsp_err),
        .rsp_load_data      (rsp_data),
        .rsp_valid          (cpu0_rsp_valid),
        .rsp_last           (cpu0_rsp_last),
        .rsp_err            (cpu0_rsp_err),
        .rsp_data           (cpu0_rsp_data),
        .inv_load           (inv_sent[0]),
        .inv_line           (inv_line),
        .inv_valid          (cpu0_inv_valid),
        .inv_addr           (cpu0_inv_addr)
    );

    l2c_core_port #(.ENTRIES(ENTRIES)) u_port1 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .open_next          (open_next),
        .req_valid          (cpu1_req_valid),
        .req_ready          (cpu1_req_ready),
        .req_cmd            (cpu1_req_cmd),
        .req_addr           (cpu1_req_addr),
        .req_wdata          (cpu1_req_wdata),
        .req_be             (cpu1_req_be),
        .req_way            (cpu1_req_way),
        .inject_armed       (inject_port[1]),
        .inject_mask        (inject_mask[121:0]),
        .inject_used        (port_inject_used[1]),
        .head_stable        (head_stable[1]),
        .head_cmd           (head_cmd[3:2]),
        .head_addr          (head_addr[63:32]),
        .head_way           (head_way[1]),
        .head_be            (head_be[15:8]),
        .head_header_single (head_header_single[1]),
        .head_header_double (head_header_double[1]),
        .head_word          (head_word[143:72]),
        .head_data_single   (head_data_single[1]),
        .head_data_double   (head_data_double[1]),
        .retire_expected    (retire_expected[1]),
        .retire             (retire[1]),
        .rsp_load           (rsp_load[1]),
        .rsp_load_last      (rsp_last),
        .rsp_load_err       (rsp_err),
        .rsp_load_data      (rsp_data),
        .rsp_valid          (cpu1_rsp_valid),
        .rsp_last           (cpu1_rsp_last),
        .rsp_err            (cpu1_rsp_err),
        .rsp_data           (cpu1_rsp_data),
        .inv_load           (inv_sent[1]),
        .inv_line           (inv_line),
        .inv_valid          (cpu1_inv_valid),
        .inv_addr           (cpu1_inv_addr)
    );

    l2c_core_port #(.ENTRIES(ENTRIES)) u_port2 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .open_next          (open_next),
        .req_valid          (cpu2_req_valid),
        .req_ready          (cpu2_req_ready),
        .req_cmd            (cpu2_req_cmd),
        .req_addr           (cpu2_req_addr),
        .req_wdata          (cpu2_req_wdata),
        .req_be             (cpu2_req_be),
        .req_way            (cpu2_req_way),
        .inject_armed       (inject_port[2]),
        .inject_mask        (inject_mask[121:0]),
        .inject_used        (port_inject_used[2]),
        .head_stable        (head_stable[2]),
        .head_cmd           (head_cmd[5:4]),
        .head_addr          (head_addr[95:64]),
        .head_way           (head_way[2]),
        .head_be            (head_be[23:16]),
        .head_header_single (head_header_single[2]),
        .head_header_double (head_header_double[2]),
        .head_word          (head_word[215:144]),
        .head_data_single   (head_data_single[2]),
        .head_data_double   (head_data_double[2]),
        .retire_expected    (retire_expected[2]),
        .retire             (retire[2]),
        .rsp_load           (rsp_load[2]),
        .rsp_load_last      (rsp_last),
        .rsp_load_err       (rsp_err),
        .rsp_load_data      (rsp_data),
        .rsp_valid          (cpu2_rsp_valid),
        .rsp_last           (cpu2_rsp_last),
        .rsp_err            (cpu2_rsp_err),
        .rsp_data           (cpu2_rsp_data),
        .inv_load           (inv_sent[2]),
        .inv_line           (inv_line),
        .inv_valid          (cpu2_inv_valid),
        .inv_addr           (cpu2_inv_addr)
    );

    l2c_core_port #(.ENTRIES(ENTRIES)) u_port3 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .open_next          (open_next),
        .req_valid          (cpu3_req_valid),
        .req_ready          (cpu3_req_ready),
        .req_cmd            (cpu3_req_cmd),
        .req_addr           (cpu3_req_addr),
        .req_wdata          (cpu3_req_wdata),
        .req_be             (cpu3_req_be),
        .req_way            (cpu3_req_way),
        .inject_armed       (inject_port[3]),
        .inject_mask        (inject_mask[121:0]),
        .inject_used        (port_inject_used[3]),
        .head_stable        (head_stable[3]),
        .head_cmd           (head_cmd[7:6]),
        .head_addr          (head_addr[127:96]),
        .head_way           (head_way[3]),
        .head_be            (head_be[31:24]),
        .head_header_single (head_header_single[3]),
        .head_header_double (head_header_double[3]),
        .head_word          (head_word[287:216]),
        .head_data_single   (head_data_single[3]),
        .head_data_double   (head_data_double[3]),
        .retire_expected    (retire_expected[3]),
        .retire             (retire[3]),
        .rsp_load           (rsp_load[3]),
        .rsp_load_last      (rsp_last),
        .rsp_load_err       (rsp_err),
        .rsp_load_data      (rsp_data),
        .rsp_valid          (cpu3_rsp_valid),
        .rsp_last           (cpu3_rsp_last),
        .rsp_err            (cpu3_rsp_err),
        .rsp_data           (cpu3_rsp_data),
        .inv_load           (inv_sent[3]),
        .inv_line           (inv_line),
        .inv_valid          (cpu3_inv_valid),
        .inv_addr           (cpu3_inv_addr)
    );

    // Slot sequencer and request bus
    wire [3:0]   op_running;
    wire [3:0]   miss_free;
    wire [3:0]   miss_failed;
    wire [3:0]   miss_holds;
    wire [3:0]   miss_filled;
    wire [107:0] miss_line;
    wire [7:0]   miss_way;
    wire [3:0]   miss_tag_pending;
    wire [3:0]   miss_tag_done;
    wire [3:0]   clear_pending;
    wire [2:0]   queue_count;
    wire [3:0]   queue_valid;
    wire [107:0] queue_line;
    wire         op2_write;
    wire         tag_write_pending;
    wire [3:0]   ack_timeout;
    wire         slot_start;
    wire         slot_free;
    wire         slot_t1;
    wire [7:0]   next_set;
    wire [5:0]   next_dup_set;
    wire [3:0]   dup_read;
    wire         bus_valid;
    wire [1:0]   bus_owner;
    wire [1:0]   bus_cmd;
    wire [31:0]  bus_addr;
    wire         bus_way;
    wire [7:0]   bus_be;
    wire         bus_header_single;
    wire         bus_header_double;
    wire         bus_data_single;
    wire         bus_data_double;
    wire [71:0]  bus_word;

    l2c_slot_seq u_seq (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .head_stable        (head_stable),
        .head_cmd           (head_cmd),
        .head_addr          (head_addr),
        .head_way           (head_way),
        .head_be            (head_be),
        .head_header_single (head_header_single),
        .head_header_double (head_header_double),
        .head_word          (head_word),
        .head_data_single   (head_data_single),
        .head_data_double   (head_data_double),
        .op_running         (op_running),
        .miss_free          (miss_free),
        .clear_pending      (clear_pending),
        .miss_holds         (miss_holds),
        .miss_filled        (miss_filled),
        .miss_line          (miss_line),
        .queue_count        (queue_count),
        .op2_write          (op2_write),
        .tag_write_pending  (tag_write_pending),
        .inv_ack            ({cpu3_inv_ack, cpu2_inv_ack, cpu1_inv_ack, cpu0_inv_ack}),
        .inv_sent           (inv_sent),
        .ack_timeout        (ack_timeout),
        .inject_armed       (inject_bus),
        .inject_mask        (inject_mask[71:0]),
        .inject_used        (bus_inject_used),
        .slot_start         (slot_start),
        .slot_free          (slot_free),
        .slot_t1            (slot_t1),
        .next_set           (next_set),
        .next_dup_set       (next_dup_set),
        .dup_read           (dup_read),
        .bus_valid          (bus_valid),
        .bus_owner          (bus_owner),
        .bus_cmd            (bus_cmd),
        .bus_addr           (bus_addr),
        .bus_way            (bus_way),
        .bus_be             (bus_be),
        .bus_header_single  (bus_header_single),
        .bus_header_double  (bus_header_double),
        .bus_data_single    (bus_data_single),
        .bus_data_double    (bus_data_double),
        .bus_word           (bus_word)
    );

    // Operation control
    wire         op2_valid;
    wire [1:0]   op2_owner;
    wire [1:0]   op2_cmd;
    wire [31:0]  op2_addr;
    wire         op2_way;
    wire         tag_hit;
    wire [1:0]   hit_way;
    wire [1:0]   victim_way;
    wire         line_waits;
    wire [3:0]   victim_exclude;
    wire         lru_update;
    wire         clear_now;
    wire [1:0]   clear_way;
    wire         miss_load;
    wire         queue_enter;
    wire         queue_held;
    wire [63:0]  write_data;
    wire [7:0]   write_be;
    wire         sharer_enable;
    wire         fill_hit;
    wire         bank_fill;
    wire         bank_rmw;
    wire         bank_full;
    wire [2:0]   check_single;
    wire [2:0]   check_double;
    wire [3:0]   bank_old_error;
    wire [3:0]   bank_first_error;
    wire [3:0]   bank_second_error;
    wire [511:0] bank_row;
    wire         queue_resolve;
    wire         queue_cancel;
    wire         line_clear;
    wire [7:0]   line_clear_set;
    wire [1:0]   line_clear_way;
    wire [1:0]   line_clear_core;

    l2c_op_ctl u_op (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .bus_valid          (bus_valid),
        .bus_owner          (bus_owner),
        .bus_cmd            (bus_cmd),
        .bus_addr           (bus_addr),
        .bus_way            (bus_way),
        .bus_be             (bus_be),
        .bus_header_single  (bus_header_single),
        .bus_header_double  (bus_header_double),
        .bus_data_single    (bus_data_single),
        .bus_data_double    (bus_data_double),
        .bus_word           (bus_word),
        .op2_valid          (op2_valid),
        .op2_owner          (op2_owner),
        .op2_cmd            (op2_cmd),
        .op2_addr           (op2_addr),
        .op2_way            (op2_way),
        .op2_write          (op2_write),
        .tag_hit            (tag_hit),
        .hit_way            (hit_way),
        .victim_way         (victim_way),
        .miss_failed        (miss_failed),
        .line_waits         (line_waits),
        .lru_update         (lru_update),
        .clear_now          (clear_now),
        .clear_way          (clear_way),
        .miss_load          (miss_load),
        .queue_enter        (queue_enter),
        .queue_held         (queue_held),
        .write_data         (write_data),
        .write_be           (write_be),
        .sharer_enable      (sharer_enable),
        .fill_hit           (fill_hit),
        .bank_fill          (bank_fill),
        .bank_rmw           (bank_rmw),
        .bank_full          (bank_full),
        .check_single       (check_single),
        .check_double       (check_double),
        .bank_old_error     (bank_old_error),
        .bank_first_error   (bank_first_error),
        .bank_second_error  (bank_second_error),
        .queue_resolve      (queue_resolve),
        .queue_cancel       (queue_cancel),
        .line_clear         (line_clear),
        .line_clear_set     (line_clear_set),
        .line_clear_way     (line_clear_way),
        .line_clear_core    (line_clear_core),
        .op_running         (op_running),
        .retire_expected    (retire_expected),
        .retire             (retire),
        .rsp_load           (rsp_load),
        .rsp_last           (rsp_last),
        .rsp_err            (rsp_err)
    );

    // Tag pipeline
    wire [3:0] tag_single;
    wire [3:0] tag_double;
    wire [7:0] sweep_set;

    l2c_tag_pipe u_tags (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .slot_start        (slot_start),
        .slot_free         (slot_free),
        .slot_t1           (slot_t1),
        .next_set          (next_set),
        .bus_addr          (bus_addr[31:5]),
        .op2_valid         (op2_valid),
        .op2_addr          (op2_addr[12:5]),
        .lru_update        (lru_update),
        .clear_now         (clear_now),
        .clear_way         (clear_way),
        .victim_exclude    (victim_exclude),
        .tag_hit           (tag_hit),
        .hit_way           (hit_way),
        .victim_way        (victim_way),
        .tag_single        (tag_single),
        .tag_double        (tag_double),
        .line_clear        (line_clear),
        .line_clear_set    (line_clear_set),
        .line_clear_way    (line_clear_way),
        .line_clear_core   (line_clear_core),
        .miss_tag_pending  (miss_tag_pending),
        .miss_line         (miss_line),
        .miss_way          (miss_way),
        .miss_tag_done     (miss_tag_done),
        .tag_write_pending (tag_write_pending),
        .clear_pending     (clear_pending),
        .inject_armed      (inject_tag),
        .inject_mask       (inject_mask[25:0]),
        .inject_used       (tag_inject_used),
        .sweep_active      (sweep_active),
        .sweep_set         (sweep_set),
        .open_next         (open_next),
        .core_ready        (core_ready)
    );

    // Invalidation broadcaster
    wire [7:0] dup_single;
    wire [7:0] dup_double;
    wire       dup_error_found;
    wire [8:0] dup_error_value;

    l2c_bcast u_bcast (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .slot_start      (slot_start),
        .next_dup_set    (next_dup_set),
        .dup_read        (dup_read),
        .op2_valid       (op2_valid),
        .op2_owner       (op2_owner),
        .op2_cmd         (op2_cmd),
        .op2_addr        (op2_addr[31:5]),
        .op2_way         (op2_way),
        .sharer_enable   (sharer_enable),
        .fill_hit        (fill_hit),
        .sweep_active    (sweep_active),
        .sweep_set       (sweep_set[5:0]),
        .inject_armed    (inject_dup),
        .inject_core     (inject_core),
        .inject_mask     (inject_mask[27:0]),
        .inject_used     (dup_inject_used),
        .inv_sent        (inv_sent),
        .inv_line        (inv_line),
        .dup_single      (dup_single),
        .dup_double      (dup_double),
        .dup_error_found (dup_error_found),
        .dup_error_log   (dup_error_value)
    );

    // Miss buffers and memory read channel
    wire [3:0]   bank_busy;
    wire [3:0]   fill_write;
    wire [8:0]   fill_row;
    wire [127:0] fill_data;
    wire [15:0]  fill_check;

    l2c_miss u_miss (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .open_next        (open_next),
        .op2_valid        (op2_valid),
        .op2_owner        (op2_owner),
        .op2_addr         (op2_addr[31:5]),
        .miss_load        (miss_load),
        .victim_way       (victim_way),
        .line_waits       (line_waits),
        .victim_exclude   (victim_exclude),
        .miss_free        (miss_free),
        .miss_failed      (miss_failed),
        .miss_holds       (miss_holds),
        .miss_filled      (miss_filled),
        .miss_line        (miss_line),
        .miss_way         (miss_way),
        .miss_tag_pending (miss_tag_pending),
        .miss_tag_done    (miss_tag_done),
        .queue_valid      (queue_valid),
        .queue_line       (queue_line),
        .mc_rd_valid      (mc_rd_valid),
        .mc_rd_ready      (mc_rd_ready),
        .mc_rd_addr       (mc_rd_addr),
        .mc_rd_id         (mc_rd_id),
        .mc_rdata_valid   (mc_rdata_valid),
        .mc_rdata_ready   (mc_rdata_ready),
        .mc_rdata         (mc_rdata),
        .mc_rdata_last    (mc_rdata_last),
        .mc_rdata_err     (mc_rdata_err),
        .mc_rdata_id      (mc_rdata_id),
        .bank_busy        (bank_busy),
        .fill_write       (fill_write),
        .fill_row         (fill_row),
        .fill_data        (fill_data),
        .fill_check       (fill_check)
    );

    // Write queue and memory write channel
    l2c_write_queue u_wq (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .enter       (queue_enter),
        .enter_held  (queue_held),
        .enter_addr  (op2_addr[31:3]),
        .enter_data  (write_data),
        .enter_be    (write_be),
        .resolve     (queue_resolve),
        .cancel      (queue_cancel),
        .count       (queue_count),
        .queue_valid (queue_valid),
        .queue_line  (queue_line),
        .mc_wr_valid (mc_wr_valid),
        .mc_wr_ready (mc_wr_ready),
        .mc_wr_addr  (mc_wr_addr),
        .mc_wr_data  (mc_wr_data),
        .mc_wr_strb  (mc_wr_strb)
    );

    // Data banks
    wire [7:0] bank_single;
    wire [7:0] bank_double;

    l2c_bank #(.BANK(2'd0)) u_bank0 (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .bus_valid    (bus_valid),
        .bus_cmd      (bus_cmd),
        .bus_addr     (bus_addr[12:4]),
        .hit_way      (hit_way),
        .bank_fill    (bank_fill),
        .bank_rmw     (bank_rmw),
        .bank_full    (bank_full),
        .write_be     (write_be),
        .write_data   (write_data),
        .write_high   (op2_addr[3]),
        .fill_write   (fill_write[0]),
        .fill_row     (fill_row),
        .fill_data    (fill_data),
        .fill_check   (fill_check),
        .inject_armed (inject_bank_take[0]),
        .inject_mask  (inject_mask[143:0]),
        .inject_used  (bank_inject_used[0]),
        .write_now    (bank_write_now[0]),
        .busy         (bank_busy[0]),
        .old_error    (bank_old_error[0]),
        .first_error  (bank_first_error[0]),
        .second_error (bank_second_error[0]),
        .response_row (bank_row[127:0]),
        .error_single (bank_single[1:0]),
        .error_double (bank_double[1:0])
    );

    l2c_bank #(.BANK(2'd1)) u_bank1 (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .bus_valid    (bus_valid),
        .bus_cmd      (bus_cmd),
        .bus_addr     (bus_addr[12:4]),
        .hit_way      (hit_way),
        .bank_fill    (bank_fill),
        .bank_rmw     (bank_rmw),
        .bank_full    (bank_full),
        .write_be     (write_be),
        .write_data   (write_data),
        .write_high   (op2_addr[3]),
        .fill_write   (fill_write[1]),
        .fill_row     (fill_row),
        .fill_data    (fill_data),
        .fill_check   (fill_check),
        .inject_armed (inject_bank_take[1]),
        .inject_mask  (inject_mask[143:0]),
        .inject_used  (bank_inject_used[1]),
        .write_now    (bank_write_now[1]),
        .busy         (bank_busy[1]),
        .old_error    (bank_old_error[1]),
        .first_error  (bank_first_error[1]),
        .second_error (bank_second_error[1]),
        .response_row (bank_row[255:128]),
        .error_single (bank_single[3:2]),
        .error_double (bank_double[3:2])
    );

    l2c_bank #(.BANK(2'd2)) u_bank2 (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .bus_valid    (bus_valid),
        .bus_cmd      (bus_cmd),
        .bus_addr     (bus_addr[12:4]),
        .hit_way      (hit_way),
        .bank_fill    (bank_fill),
        .bank_rmw     (bank_rmw),
        .bank_full    (bank_full),
        .write_be     (write_be),
        .write_data   (write_data),
        .write_high   (op2_addr[3]),
        .fill_write   (fill_write[2]),
        .fill_row     (fill_row),
        .fill_data    (fill_data),
        .fill_check   (fill_check),
        .inject_armed (inject_bank_take[2]),
        .inject_mask  (inject_mask[143:0]),
        .inject_used  (bank_inject_used[2]),
        .write_now    (bank_write_now[2]),
        .busy         (bank_busy[2]),
        .old_error    (bank_old_error[2]),
        .first_error  (bank_first_error[2]),
        .second_error (bank_second_error[2]),
        .response_row (bank_row[383:256]),
        .error_single (bank_single[5:4]),
        .error_double (bank_double[5:4])
    );

    l2c_bank #(.BANK(2'd3)) u_bank3 (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .bus_valid    (bus_valid),
        .bus_cmd      (bus_cmd),
        .bus_addr     (bus_addr[12:4]),
        .hit_way      (hit_way),
        .bank_fill    (bank_fill),
        .bank_rmw     (bank_rmw),
        .bank_full    (bank_full),
        .write_be     (write_be),
        .write_data   (write_data),
        .write_high   (op2_addr[3]),
        .fill_write   (fill_write[3]),
        .fill_row     (fill_row),
        .fill_data    (fill_data),
        .fill_check   (fill_check),
        .inject_armed (inject_bank_take[3]),
        .inject_mask  (inject_mask[143:0]),
        .inject_used  (bank_inject_used[3]),
        .write_now    (bank_write_now[3]),
        .busy         (bank_busy[3]),
        .old_error    (bank_old_error[3]),
        .first_error  (bank_first_error[3]),
        .second_error (bank_second_error[3]),
        .response_row (bank_row[511:384]),
        .error_single (bank_single[7:6]),
        .error_double (bank_double[7:6])
    );

    // Response bus
    // A bank's row is zero unless it goes out, so the rows are ORed with no bank select.
    assign rsp_data = bank_row[127:0] | bank_row[255:128] | bank_row[383:256] | bank_row[511:384];

    // Error counters and status
    l2c_err_count #(.SOURCES(23)) u_err (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .single_flags     ({bank_single, check_single, dup_single, tag_single}),
        .double_flags     ({bank_double, check_double, dup_double, tag_double}),
        .ack_timeout      (ack_timeout),
        .dup_error_found  (dup_error_found),
        .dup_error_value  (dup_error_value),
        .ce_count         (ce_count),
        .ue_count         (ue_count),
        .status_timeout   (status_timeout),
        .status_dup_error (status_dup_error),
        .dup_error_log    (dup_err_log)
    );

endmodule
