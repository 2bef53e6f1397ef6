// Invalidation broadcaster: the four cores' duplicate-tag arrays and the sharer compare.
// A store, swap or invalidate reads the three other cores' entries at t0, captures them at the
// pins in t1 and compares both ways at t2. A core whose way holds the line, or whose way has an
// uncorrectable error, is a sharer; the flags are registered at t2, the matching ways are
// cleared at t3 and the ports send the invalidations at t4. A fill hit writes the owner's own
// entry at t3.
module l2c_bcast (
    input          clk,
    input          rst_n,

    // Slot
    input          slot_start,
    input  [5:0]   next_dup_set,
    input  [3:0]   dup_read,

    // t2
    input          op2_valid,
    input  [1:0]   op2_owner,
    input  [1:0]   op2_cmd,
    input  [31:5]  op2_addr,
    input          op2_way,
    input          sharer_enable,
    input          fill_hit,

    // Reset sweep
    input          sweep_active,
    input  [5:0]   sweep_set,

    // Error injection
    input          inject_armed,
    input  [1:0]   inject_core,
    input  [27:0]  inject_mask,
    output         inject_used,

    // Results
    output reg [3:0] inv_sent,
    output reg [26:0] inv_line,
    output [7:0]   dup_single,
    output [7:0]   dup_double,
    output         dup_error_found,
    output reg [8:0] dup_error_log
);

    integer core;

    // Owner's entry for a fill hit
    wire [21:0] fill_data = {1'b1, op2_addr[31:11]};
    wire [5:0] fill_check;

    l2c_secded_enc #(.DATA_WIDTH(22), .CHECK_WIDTH(6)) u_fill_enc (
        .data  (fill_data),
        .check (fill_check)
    );

    assign inject_used = inject_armed & fill_hit & (op2_owner == inject_core);

    wire [27:0] fill_word = {fill_check, fill_data} ^ (inject_mask & {28{inject_used}});

    // t3 writes
    reg [3:0]  write_q;
    reg [7:0]  write_ways_q;
    reg [3:0]  write_fill_q;
    reg [5:0]  write_set_q;
    reg [27:0] write_word_q;

    // Array pins
    wire [3:0]   array_write;
    wire [3:0]   array_enable;
    wire [23:0]  array_addr;
    wire [255:0] array_wdata;
    wire [255:0] array_wmask;
    wire [255:0] array_rdata;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_pins
            assign array_write[c] = sweep_active | write_q[c];
            assign array_enable[c] = (slot_start & dup_read[c]) | array_write[c];
            assign array_addr[6*c +: 6] = sweep_active ? sweep_set : (write_q[c] ? write_set_q : next_dup_set);
            assign array_wdata[64*c +: 64] = {8'd0, write_word_q, write_word_q} & {64{write_fill_q[c]}};
            assign array_wmask[64*c +: 64] = sweep_active ? {64{1'b1}} : {8'd0, {28{write_ways_q[2*c+1]}}, {28{write_ways_q[2*c]}}};
        end
    endgenerate

    l2c_sram_64x64 u_dup0 (
        .clk    (clk),
        .enable (array_enable[0]),
        .write  (array_write[0]),
        .addr   (array_addr[5:0]),
        .wdata  (array_wdata[63:0]),
        .wmask  (array_wmask[63:0]),
        .rdata  (array_rdata[63:0])
    );

    l2c_sram_64x64 u_dup1 (
        .clk    (clk),
        .enable (array_enable[1]),
        .write  (array_write[1]),
        .addr   (array_addr[11:6]),
        .wdata  (array_wdata[127:64]),
        .wmask  (array_wmask[127:64]),
        .rdata  (array_rdata[127:64])
    );

    l2c_sram_64x64 u_dup2 (
        .clk    (clk),
        .enable (array_enable[2]),
        .write  (array_write[2]),
        .addr   (array_addr[17:12]),
        .wdata  (array_wdata[191:128]),
        .wmask  (array_wmask[191:128]),
        .rdata  (array_rdata[191:128])
    );

    l2c_sram_64x64 u_dup3 (
        .clk    (clk),
        .enable (array_enable[3]),
        .write  (array_write[3]),
        .addr   (array_addr[23:18]),
        .wdata  (array_wdata[255:192]),
        .wmask  (array_wmask[255:192]),
        .rdata  (array_rdata[255:192])
    );

    // Capture at the pins and compare
    wire [3:0] sharer;
    wire [7:0] clear_ways;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_core
            wire [63:0] rdata = array_rdata[64*c +: 64];
            reg  [55:0] raw_q;
            wire        checked = op2_valid & (op2_cmd != 2'b00) & (op2_owner != c);
            wire [21:0] corrected0;
            wire [21:0] corrected1;
            wire        single0;
            wire        single1;
            wire        double0;
            wire        double1;

            always @(posedge clk)
                raw_q <= rdata[55:0];

            l2c_secded_dec #(.DATA_WIDTH(22), .CHECK_WIDTH(6)) u_dec0 (
                .data_in      (raw_q[21:0]),
                .check_in     (raw_q[27:22]),
                .data_out     (corrected0),
                .single_error (single0),
                .double_error (double0)
            );

            l2c_secded_dec #(.DATA_WIDTH(22), .CHECK_WIDTH(6)) u_dec1 (
                .data_in      (raw_q[49:28]),
                .check_in     (raw_q[55:50]),
                .data_out     (corrected1),
                .single_error (single1),
                .double_error (double1)
            );

            wire match0 = corrected0[21] & ~double0 & (corrected0[20:0] == op2_addr[31:11]);
            wire match1 = corrected1[21] & ~double1 & (corrected1[20:0] == op2_addr[31:11]);

            assign sharer[c] = checked & (match0 | match1 | double0 | double1);
            assign clear_ways[2*c] = checked & match0;
            assign clear_ways[2*c+1] = checked & match1;
            assign dup_single[2*c] = checked & single0;
            assign dup_single[2*c+1] = checked & single1;
            assign dup_double[2*c] = checked & double0;
            assign dup_double[2*c+1] = checked & double1;
        end
    endgenerate

    // Sharer flags and t3 writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_sent <= 4'd0;
            write_q <= 4'd0;
        end else begin
            for (core = 0; core < 4; core = core + 1) begin
                inv_sent[core] <= sharer[core] & sharer_enable;
                write_q[core] <= (sharer_enable & (clear_ways[2*core] | clear_ways[2*core+1])) | (fill_hit & (op2_owner == core[1:0]));
            end
        end
    end

    always @(posedge clk) begin
        inv_line <= op2_addr[31:5];
        write_set_q <= op2_addr[10:5];
        write_word_q <= fill_word;
        for (core = 0; core < 4; core = core + 1) begin
            write_fill_q[core] <= fill_hit & (op2_owner == core[1:0]);
            write_ways_q[2*core] <= (sharer_enable & clear_ways[2*core]) | (fill_hit & (op2_owner == core[1:0]) & ~op2_way);
            write_ways_q[2*core+1] <= (sharer_enable & clear_ways[2*core+1]) | (fill_hit & (op2_owner == core[1:0]) & op2_way);
        end
    end

    // Last uncorrectable duplicate tag, lowest core then lowest way
    assign dup_error_found = |dup_double;

    always @* begin
        dup_error_log = 9'd0;
        for (core = 7; core >= 0; core = core - 1)
            if (dup_double[core])
                dup_error_log = {core[0], op2_addr[10:5], core[2:1]};
    end

endmodule
