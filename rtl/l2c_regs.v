// AHB-Lite register slave and its clock-domain crossings
//
// The registers sit in the fab_clk domain and answer every transfer without wait states, reading
// the next state of each register so that a read right behind a write sees it. Core-side status
// is copied to the fabric side continuously through a toggle handshake. INJECT reaches the core
// through a level request and acknowledge, so a fabric reset, which drops the request, also clears
// the core-side copy, while a core reset leaves an armed injection armed.
module l2c_regs (
    input         fab_clk,
    input         fab_rst_n,
    input         ahb_hsel,
    input  [7:0]  ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output        ahb_hresp,
    output [31:0] ahb_hrdata,

    input         core_clk,
    input         core_rst_n,
    output        ctrl_esr_en,
    output        inject_armed,
    output [2:0]  inject_target,
    output [1:0]  inject_core,
    output [7:0]  inject_bit_a,
    output [7:0]  inject_bit_b,
    input         inject_used,
    input  [3:0]  status_timeout,
    input         status_dup_error,
    input         status_ready,
    input  [8:0]  dup_err_log,
    input  [15:0] ce_count,
    input  [15:0] ue_count
);

    localparam [5:0] STATUS_WORD = 6'h01;
    localparam [5:0] DUP_ERR_WORD = 6'h02;
    localparam [5:0] CE_COUNT_WORD = 6'h03;
    localparam [5:0] UE_COUNT_WORD = 6'h04;
    localparam [5:0] INJECT_WORD = 6'h05;
    localparam [5:0] ID_WORD = 6'h07;
    localparam [31:0] ID_VALUE = 32'h4C32_0001;

    reg        ready_q;
    reg        write_q;
    reg [5:0]  write_word_q;
    reg [31:0] rdata_q;
    reg        arm_q;
    reg        inject_loaded_q;
    reg [20:0] inject_fields_q;
    wire       arm_acknowledge_sync;
    wire       arm_request_sync;
    reg        core_armed_q;
    reg        core_acknowledge_q;
    reg [20:0] core_fields_q;
    wire [46:0] status_copy;

    // Address phase
    wire access = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire write_access = access & ahb_hwrite & (ahb_hsize == 3'b010);
    wire read_access = access & ~ahb_hwrite;

    // Data phase
    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            ready_q <= 1'b0;
            write_q <= 1'b0;
            write_word_q <= 6'd0;
        end else begin
            ready_q <= 1'b1;
            write_q <= write_access;
            write_word_q <= ahb_haddr[7:2];
        end
    end

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp = 1'b0;

    // INJECT, fabric side
    // The fields are held from the arming write until the core's acknowledge has come and gone,
    // and writes in that time are ignored, so the core side captures stable values. The field
    // flops have no reset, since a fabric reset may come while the core side captures them, and
    // they read as zero until the first arming write after a reset.
    wire inject_busy = arm_q | arm_acknowledge_sync;
    wire arm_start = write_q & (write_word_q == INJECT_WORD) & ahb_hwdata[0] & ~inject_busy;
    wire arm_next = arm_start | (arm_q & ~arm_acknowledge_sync);
    wire loaded_next = arm_start | inject_loaded_q;
    wire [20:0] inject_fields_next = arm_start ? ahb_hwdata[21:1] : inject_fields_q;

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            arm_q <= 1'b0;
            inject_loaded_q <= 1'b0;
        end else begin
            arm_q <= arm_next;
            inject_loaded_q <= loaded_next;
        end
    end

    always @(posedge fab_clk) begin
        inject_fields_q <= inject_fields_next;
    end

    l2c_sync2 u_arm_acknowledge_sync (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .d     (core_acknowledge_q),
        .q     (arm_acknowledge_sync)
    );

    // INJECT, core side
    // No core reset here: the request level carries the fabric reset, and a core reset must
    // neither drop an armed injection nor let a used one be armed again.
    l2c_sync2 u_arm_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (arm_q),
        .q     (arm_request_sync)
    );

    wire core_capture = arm_request_sync & ~core_armed_q & ~core_acknowledge_q;

    always @(posedge core_clk) begin
        if (!arm_request_sync) begin
            core_armed_q <= 1'b0;
            core_acknowledge_q <= 1'b0;
            core_fields_q <= 21'd0;
        end else if (core_capture) begin
            core_armed_q <= 1'b1;
            core_fields_q <= inject_fields_q;
        end else if (core_armed_q & inject_used) begin
            core_armed_q <= 1'b0;
            core_acknowledge_q <= 1'b1;
        end
    end

    assign inject_armed = core_armed_q & arm_request_sync;
    assign inject_target = core_fields_q[2:0];
    assign inject_core = core_fields_q[4:3];
    assign inject_bit_a = core_fields_q[12:5];
    assign inject_bit_b = core_fields_q[20:13];

    // CTRL
    // ESR_EN is reserved in this revision, so the core side sees it clear.
    assign ctrl_esr_en = 1'b0;

    // Status copy
    l2c_handshake_stream #(
        .WIDTH (47)
    ) u_status_stream (
        .source_clk       (core_clk),
        .source_rst_n     (core_rst_n),
        .source_data      ({status_timeout, status_dup_error, status_ready, dup_err_log, ce_count, ue_count}),
        .destination_clk  (fab_clk),
        .destination_data (status_copy)
    );

    wire [3:0]  copy_timeout = status_copy[46:43];
    wire        copy_dup_error = status_copy[42];
    wire        copy_ready = status_copy[41];
    wire [8:0]  copy_dup_err_log = status_copy[40:32];
    wire [15:0] copy_ce_count = status_copy[31:16];
    wire [15:0] copy_ue_count = status_copy[15:0];

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (ahb_haddr[7:2])
            STATUS_WORD:   read_value = {23'd0, copy_ready, 3'd0, copy_dup_error, copy_timeout};
            DUP_ERR_WORD:  read_value = {23'd0, copy_dup_err_log};
            CE_COUNT_WORD: read_value = {16'd0, copy_ce_count};
            UE_COUNT_WORD: read_value = {16'd0, copy_ue_count};
            INJECT_WORD:   read_value = {10'd0, inject_fields_next & {21{loaded_next}}, arm_next | arm_acknowledge_sync};
            ID_WORD:       read_value = ID_VALUE;
            default:       read_value = 32'd0;
        endcase
    end

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n)
            rdata_q <= 32'd0;
        else if (read_access)
            rdata_q <= read_value;
        else
            rdata_q <= 32'd0;
    end

    assign ahb_hrdata = rdata_q;

endmodule
