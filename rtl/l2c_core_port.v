// Core port: the core's write-through request buffer, its response register and its
// invalidation register. Requests are encoded on entry into ENTRIES clock-gated flop entries
// and leave in order when their slot retires them. The head entry is copied into a head register
// as it becomes the head and decoded from there; the header goes to the sequencer and the
// corrected data, with its check bits, is registered here for the write bus, so a head that has
// been the head for a cycle is ready for a slot.
module l2c_core_port #(
    parameter ENTRIES = 16
) (
    input          clk,
    input          rst_n,
    input          test_enable,
    input          open_next,

    // Request pins
    input          req_valid,
    output reg     req_ready,
    input  [1:0]   req_cmd,
    input  [31:0]  req_addr,
    input  [63:0]  req_wdata,
    input  [7:0]   req_be,
    input          req_way,

    // Error injection
    input          inject_armed,
    input  [121:0] inject_mask,
    output         inject_used,

    // Head
    output reg     head_stable,
    output [1:0]   head_cmd,
    output [31:0]  head_addr,
    output         head_way,
    output [7:0]   head_be,
    output         head_header_single,
    output         head_header_double,
    output reg [71:0] head_word,
    output reg     head_data_single,
    output reg     head_data_double,
    input          retire_expected,
    input          retire,

    // Response
    input          rsp_load,
    input          rsp_load_last,
    input          rsp_load_err,
    input  [127:0] rsp_load_data,
    output reg     rsp_valid,
    output reg     rsp_last,
    output reg     rsp_err,
    output reg [127:0] rsp_data,

    // Invalidation
    input          inv_load,
    input  [26:0]  inv_line,
    output reg     inv_valid,
    output reg [26:0] inv_addr
);

    function integer width_for;
        input integer states;
        integer power;
        begin
            width_for = 1;
            for (power = 2; power < states; power = power * 2)
                width_for = width_for + 1;
        end
    endfunction

    localparam INDEX_WIDTH = width_for(ENTRIES);
    localparam COUNT_WIDTH = width_for(ENTRIES + 1);
    localparam [31:0] LAST_VALUE = ENTRIES - 1;
    localparam [31:0] FULL_VALUE = ENTRIES;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_VALUE[INDEX_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] FULL_COUNT = FULL_VALUE[COUNT_WIDTH-1:0];

    reg [INDEX_WIDTH-1:0] head_index_q;
    reg [INDEX_WIDTH-1:0] tail_index_q;
    reg [COUNT_WIDTH-1:0] count_q;

    wire accept = req_valid & req_ready;

    // Entry encoding
    // Fill and invalidate ignore the data, the byte enables and the line offset, so they are
    // stored as zeros to keep undriven inputs out of the check bits.
    wire carries_data = (req_cmd == 2'b01) | (req_cmd == 2'b10);
    wire [63:0] entry_data = carries_data ? req_wdata : 64'd0;
    wire [7:0] entry_be = carries_data ? req_be : 8'd0;
    wire [31:0] entry_addr = {req_addr[31:5], carries_data ? req_addr[4:0] : 5'd0};
    wire [42:0] entry_header = {entry_be, req_way, entry_addr, req_cmd};
    wire [7:0] entry_data_check;
    wire [6:0] entry_header_check;

    l2c_secded_enc #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_data_enc (
        .data  (entry_data),
        .check (entry_data_check)
    );

    l2c_secded_enc #(.DATA_WIDTH(43), .CHECK_WIDTH(7)) u_header_enc (
        .data  (entry_header),
        .check (entry_header_check)
    );

    assign inject_used = inject_armed & accept;

    wire [121:0] entry_word = {entry_header_check, entry_header, entry_data_check, entry_data} ^ (inject_mask & {122{inject_used}});

    // Entries
    wire [122*ENTRIES-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : g_entry
            wire entry_clk;

            l2c_clock_gate u_gate (
                .clk         (clk),
                .enable      (accept & (tail_index_q == index)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            reg [121:0] entry_q;

            always @(posedge entry_clk)
                entry_q <= entry_word;

            assign entries[122*index +: 122] = entry_q;
        end
    endgenerate

    // Pointers and count
    // The retire comes late from the bank's second-row check, so every register it steers is
    // computed for both outcomes and it only selects.
    wire [COUNT_WIDTH-1:0] count_accepted = count_q + {{(COUNT_WIDTH-1){1'b0}}, accept};
    wire [COUNT_WIDTH-1:0] count_next = retire ? count_accepted - 1'b1 : count_accepted;
    wire room_kept = count_accepted < FULL_COUNT;
    wire [INDEX_WIDTH-1:0] head_index_next = (head_index_q == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : head_index_q + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_index_q <= {INDEX_WIDTH{1'b0}};
            tail_index_q <= {INDEX_WIDTH{1'b0}};
            count_q <= {COUNT_WIDTH{1'b0}};
            req_ready <= 1'b0;
            head_stable <= 1'b0;
        end else begin
            if (accept)
                tail_index_q <= (tail_index_q == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : tail_index_q + 1'b1;
            if (retire)
                head_index_q <= head_index_next;
            count_q <= count_next;
            req_ready <= open_next & (retire | room_kept);
            head_stable <= (count_q != {COUNT_WIDTH{1'b0}}) & ~retire;
        end
    end

    // Head register
    // A request accepted into an empty buffer goes straight in; otherwise the entry behind the
    // retiring head is copied, so the head is decoded in the same cycle as from the entry.
    // The retire is only known late in t5, after a fill's second row has been checked, so the
    // head register moves on whenever the retire is expected and keeps the old head beside it.
    // When the retire does not come, the old head is decoded in the next cycle and put back.
    reg [121:0] head_entry_q;
    reg [121:0] previous_entry_q;
    reg         restore_q;
    wire empty_kept = count_q == {COUNT_WIDTH{1'b0}};
    wire empty_retired = count_q == {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
    wire [121:0] following_entry = entries[122*head_index_next +: 122];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restore_q <= 1'b0;
        else
            restore_q <= retire_expected & ~retire;
    end

    always @(posedge clk) begin
        if (restore_q)
            head_entry_q <= previous_entry_q;
        else if (retire_expected)
            head_entry_q <= (accept & empty_retired) ? entry_word : following_entry;
        else if (accept & empty_kept)
            head_entry_q <= entry_word;
        if (retire_expected)
            previous_entry_q <= head_entry_q;
    end

    wire [121:0] head_source = restore_q ? previous_entry_q : head_entry_q;

    // Head decode
    wire [42:0] head_header;
    wire [63:0] head_data;
    wire head_single;
    wire head_double;
    wire [7:0] stored_check = head_source[71:64];
    wire [7:0] fresh_check;

    l2c_secded_dec #(.DATA_WIDTH(43), .CHECK_WIDTH(7)) u_header_dec (
        .data_in      (head_source[114:72]),
        .check_in     (head_source[121:115]),
        .data_out     (head_header),
        .single_error (head_header_single),
        .double_error (head_header_double)
    );

    l2c_secded_dec #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_data_dec (
        .data_in      (head_source[63:0]),
        .check_in     (head_source[71:64]),
        .data_out     (head_data),
        .single_error (head_single),
        .double_error (head_double)
    );

    // Write-bus check bits
    // Encoding the uncorrected data gives the corrected word's check bits in every case but a
    // flipped data bit, where the stored ones are right. A Hamming syndrome with two or more bits
    // set names a data bit; zero or one bit set is the overall parity or a check bit.
    l2c_secded_enc #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_word_enc (
        .data  (head_source[63:0]),
        .check (fresh_check)
    );

    wire [6:0] syndrome = fresh_check[6:0] ^ stored_check[6:0];
    wire syndrome_at_check = (syndrome & (syndrome - 7'd1)) == 7'd0;
    wire data_bit_fixed = head_single & ~syndrome_at_check;
    wire [7:0] head_check = data_bit_fixed ? stored_check : fresh_check;

    assign head_cmd = head_header[1:0];
    assign head_addr = head_header[33:2];
    assign head_way = head_header[34];
    assign head_be = head_header[42:35];

    // Write-bus word of the head
    always @(posedge clk) begin
        head_word <= {head_check, head_data};
        head_data_single <= head_single;
        head_data_double <= head_double;
    end

    // Response and invalidation registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_last <= 1'b0;
            rsp_err <= 1'b0;
            rsp_data <= 128'd0;
            inv_valid <= 1'b0;
            inv_addr <= 27'd0;
        end else begin
            rsp_valid <= rsp_load;
            rsp_last <= rsp_load & rsp_load_last;
            rsp_err <= rsp_load & rsp_load_err;
            rsp_data <= rsp_load_data & {128{rsp_load}};
            inv_valid <= inv_load;
            inv_addr <= inv_line & {27{inv_load}};
        end
    end

endmodule
