// One data bank: two 512x64 data arrays (doublewords at addr[3] = 0 and 1) and a 512x16 array of
// their check bits, a row being 16 bytes of one way. The bank phase of an op runs in its own
// clock-gated pipeline: row read at t2 with the hit way from the tag compare, capture at the pins
// in t3, check at t4 and the store or swap write at t5; a fill reads its second row at t3 and
// checks it at t5. The corrected row, or a swap's old doubleword, is registered here before it
// crosses to the ports. It is shown only in the cycle it is sent and is zero otherwise, so the
// response bus is the OR of the four banks' rows. Returned fill beats are written in the cycles
// the pipeline leaves free.
module l2c_bank #(
    parameter [1:0] BANK = 2'd0
) (
    input          clk,
    input          rst_n,
    input          test_enable,

    // Request bus at t1
    input          bus_valid,
    input  [1:0]   bus_cmd,
    input  [12:4]  bus_addr,

    // t2 decisions
    input  [1:0]   hit_way,
    input          bank_fill,
    input          bank_rmw,
    input          bank_full,
    input  [7:0]   write_be,
    input  [63:0]  write_data,
    input          write_high,

    // Fill writes
    input          fill_write,
    input  [8:0]   fill_row,
    input  [127:0] fill_data,
    input  [15:0]  fill_check,

    // Error injection
    input          inject_armed,
    input  [143:0] inject_mask,
    output         inject_used,
    output         write_now,

    // Results
    output         busy,
    output         old_error,
    output         first_error,
    output         second_error,
    output [127:0] response_row,
    output [1:0]   error_single,
    output [1:0]   error_double
);

    // Stage valids
    reg s2_valid_q;
    reg s3_valid_q;
    reg s4_valid_q;
    reg s5_valid_q;
    reg row_shown_q;
    wire row_load;

    wire s2_load = bus_valid & (bus_addr[6:5] == BANK);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid_q <= 1'b0;
            s3_valid_q <= 1'b0;
            s4_valid_q <= 1'b0;
            s5_valid_q <= 1'b0;
            row_shown_q <= 1'b0;
        end else begin
            s2_valid_q <= s2_load;
            s3_valid_q <= s2_valid_q;
            s4_valid_q <= s3_valid_q;
            s5_valid_q <= s4_valid_q;
            row_shown_q <= row_load;
        end
    end

    assign busy = s2_valid_q | s3_valid_q | s5_valid_q;

    // Stage clocks
    reg  s4_fill_q;
    reg  s5_fill_q;
    wire s2_clk;
    wire s3_clk;
    wire s4_clk;
    wire s5_clk;
    reg  s4_rmw_q;
    reg  s4_swap_q;
    wire capture_clk;
    wire corrected_clk;

    l2c_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s2_load),
        .test_enable (test_enable),
        .gated_clk   (s2_clk)
    );

    l2c_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_valid_q),
        .test_enable (test_enable),
        .gated_clk   (s3_clk)
    );

    l2c_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (s3_valid_q),
        .test_enable (test_enable),
        .gated_clk   (s4_clk)
    );

    l2c_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (s4_valid_q),
        .test_enable (test_enable),
        .gated_clk   (s5_clk)
    );

    l2c_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (s3_valid_q | (s4_valid_q & s4_fill_q)),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    l2c_clock_gate u_gate_corrected (
        .clk         (clk),
        .enable      ((s4_valid_q & (s4_fill_q | s4_rmw_q)) | (s5_valid_q & s5_fill_q)),
        .test_enable (test_enable),
        .gated_clk   (corrected_clk)
    );

    // t2: row and the op's work
    reg [5:0] s2_row_q;
    reg       s2_half_q;
    reg       s2_swap_q;

    always @(posedge s2_clk) begin
        s2_row_q <= bus_addr[12:7];
        s2_half_q <= (bus_cmd != 2'b00) & bus_addr[4];
        s2_swap_q <= bus_cmd == 2'b10;
    end

    reg [5:0]  s3_row_q;
    reg        s3_half_q;
    reg        s3_select_q;
    reg [1:0]  s3_way_q;
    reg        s3_fill_q;
    reg        s3_rmw_q;
    reg        s3_swap_q;
    reg        s3_full_q;
    reg [7:0]  s3_be_q;
    reg [63:0] s3_data_q;

    always @(posedge s3_clk) begin
        s3_row_q <= s2_row_q;
        s3_half_q <= s2_half_q;
        s3_select_q <= write_high;
        s3_way_q <= hit_way;
        s3_fill_q <= bank_fill;
        s3_rmw_q <= bank_rmw;
        s3_swap_q <= s2_swap_q;
        s3_full_q <= bank_full;
        s3_be_q <= write_be;
        s3_data_q <= write_data;
    end

    reg [5:0]  s4_row_q;
    reg        s4_half_q;
    reg        s4_select_q;
    reg [1:0]  s4_way_q;
    reg        s4_full_q;
    reg [7:0]  s4_be_q;
    reg [63:0] s4_data_q;

    always @(posedge s4_clk) begin
        s4_row_q <= s3_row_q;
        s4_half_q <= s3_half_q;
        s4_select_q <= s3_select_q;
        s4_way_q <= s3_way_q;
        s4_fill_q <= s3_fill_q;
        s4_rmw_q <= s3_rmw_q;
        s4_swap_q <= s3_swap_q;
        s4_full_q <= s3_full_q;
        s4_be_q <= s3_be_q;
        s4_data_q <= s3_data_q;
    end

    // t4: check and merge
    reg [63:0] capture_low_q;
    reg [63:0] capture_high_q;
    reg [15:0] capture_check_q;
    wire [63:0] low_corrected;
    wire [63:0] high_corrected;
    wire low_single;
    wire low_double;
    wire high_single;
    wire high_double;

    l2c_secded_dec #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_dec_low (
        .data_in      (capture_low_q),
        .check_in     (capture_check_q[7:0]),
        .data_out     (low_corrected),
        .single_error (low_single),
        .double_error (low_double)
    );

    l2c_secded_dec #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_dec_high (
        .data_in      (capture_high_q),
        .check_in     (capture_check_q[15:8]),
        .data_out     (high_corrected),
        .single_error (high_single),
        .double_error (high_double)
    );

    wire old_double = s4_select_q ? high_double : low_double;
    wire [63:0] byte_mask;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            assign byte_mask[8*byte_index +: 8] = {8{s4_be_q[byte_index]}};
        end
    endgenerate

    wire [63:0] old_data = s4_select_q ? high_corrected : low_corrected;

    assign old_error = s4_valid_q & s4_rmw_q & old_double;
    assign first_error = s4_valid_q & s4_fill_q & (low_double | high_double);

    wire [63:0] merged = (s4_data_q & byte_mask) | (old_data & ~byte_mask);

    reg [5:0]  s5_row_q;
    reg        s5_half_q;
    reg        s5_select_q;
    reg [1:0]  s5_way_q;
    reg        s5_write_q;
    reg [63:0] s5_data_q;

    always @(posedge s5_clk) begin
        s5_row_q <= s4_row_q;
        s5_half_q <= s4_half_q;
        s5_select_q <= s4_select_q;
        s5_way_q <= s4_way_q;
        s5_fill_q <= s4_fill_q;
        s5_write_q <= s4_rmw_q & (s4_full_q | ~old_double);
        s5_data_q <= merged;
    end

    // Corrected row for the response bus
    // Loaded at the end of t4 with a fill's first row or the old doubleword, and at the end of
    // t5 with a fill's second row, which the ports take one cycle later. Only a fill's rows and a
    // swap's old doubleword are shown, since the bus has no bank select.
    wire row_is_old = s4_valid_q & ~s4_fill_q;
    reg [127:0] corrected_row;

    always @(posedge corrected_clk)
        corrected_row <= row_is_old ? {64'd0, old_data} : {low_corrected, high_corrected};

    assign row_load = (s4_valid_q & (s4_fill_q | (s4_rmw_q & s4_swap_q))) | (s5_valid_q & s5_fill_q);
    assign response_row = corrected_row & {128{row_shown_q}};

    // t5: second row of a fill
    assign second_error = s5_valid_q & s5_fill_q & (low_double | high_double);

    // Error counts
    wire count_low = (s4_valid_q & (s4_fill_q | (s4_rmw_q & ~s4_select_q))) | (s5_valid_q & s5_fill_q);
    wire count_high = (s4_valid_q & (s4_fill_q | (s4_rmw_q & s4_select_q))) | (s5_valid_q & s5_fill_q);

    assign error_single = {high_single & count_high, low_single & count_low};
    assign error_double = {high_double & count_high, low_double & count_low};

    // Write data
    wire [7:0] merged_check;

    l2c_secded_enc #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_enc (
        .data  (s5_data_q),
        .check (merged_check)
    );

    wire op_write = s5_valid_q & s5_write_q;

    assign write_now = op_write | fill_write;
    assign inject_used = inject_armed & write_now;

    wire [143:0] flips = inject_mask & {144{inject_used}};
    wire [63:0] low_word = (fill_write ? fill_data[127:64] : s5_data_q) ^ flips[63:0];
    wire [7:0] low_check = (fill_write ? fill_check[7:0] : merged_check) ^ flips[71:64];
    wire [63:0] high_word = (fill_write ? fill_data[63:0] : s5_data_q) ^ flips[135:72];
    wire [7:0] high_check = (fill_write ? fill_check[15:8] : merged_check) ^ flips[143:136];
    wire low_written = fill_write | ~s5_select_q;
    wire high_written = fill_write | s5_select_q;

    // Array pins
    // The t2 read address carries the hit way straight from the tag compare, so it is the
    // last select before the pins.
    wire second_read = s3_valid_q & s3_fill_q;
    wire array_enable = s2_valid_q | second_read | write_now;
    wire [8:0] late_row = second_read ? {s3_row_q, s3_way_q, 1'b1} : (op_write ? {s5_row_q, s5_way_q, s5_half_q} : fill_row);
    wire [8:0] array_row = s2_valid_q ? {s2_row_q, hit_way, s2_half_q} : late_row;
    wire [63:0] low_rdata;
    wire [63:0] high_rdata;
    wire [15:0] check_rdata;

    l2c_sram_512x64 u_data_lo (
        .clk    (clk),
        .enable (array_enable),
        .write  (write_now),
        .addr   (array_row),
        .wdata  (low_word),
        .wmask  ({64{low_written}}),
        .rdata  (low_rdata)
    );

    l2c_sram_512x64 u_data_hi (
        .clk    (clk),
        .enable (array_enable),
        .write  (write_now),
        .addr   (array_row),
        .wdata  (high_word),
        .wmask  ({64{high_written}}),
        .rdata  (high_rdata)
    );

    l2c_sram_512x16 u_check (
        .clk    (clk),
        .enable (array_enable),
        .write  (write_now),
        .addr   (array_row),
        .wdata  ({high_check, low_check}),
        .wmask  ({{8{high_written}}, {8{low_written}}}),
        .rdata  (check_rdata)
    );

    // Capture at the pins
    always @(posedge capture_clk) begin
        capture_low_q <= low_rdata;
        capture_high_q <= high_rdata;
        capture_check_q <= check_rdata;
    end

endmodule
