// Tag pipeline: the two L2 tag arrays, the t2 compare, the pseudo-LRU and the victim choice,
// and every write into the tag arrays. A slot reads its set at t0 and the words are captured at
// the array pins in t1. At t2 each way is compared against the expected codeword of the request's
// tag, which finds a hit with up to one flipped bit without waiting for the corrector; the
// decoders run beside it for the error counts and the victim. Array writes are the reset sweep,
// a slot's own t3 clear and the queued writes (line clears, then completed fetches), which take
// a slot's t1 or a free cycle, with the written entry forwarded to a t2 that read the same set.
module l2c_tag_pipe (
    input          clk,
    input          rst_n,

    // Slot
    input          slot_start,
    input          slot_free,
    input          slot_t1,
    input  [7:0]   next_set,
    input  [31:5]  bus_addr,

    // t2
    input          op2_valid,
    input  [12:5]  op2_addr,
    input          lru_update,
    input          clear_now,
    input  [1:0]   clear_way,
    input  [3:0]   victim_exclude,
    output         tag_hit,
    output [1:0]   hit_way,
    output reg [1:0] victim_way,
    output [3:0]   tag_single,
    output [3:0]   tag_double,

    // Queued writes
    input          line_clear,
    input  [7:0]   line_clear_set,
    input  [1:0]   line_clear_way,
    input  [1:0]   line_clear_core,
    input  [3:0]   miss_tag_pending,
    input  [107:0] miss_line,
    input  [7:0]   miss_way,
    output [3:0]   miss_tag_done,
    output         tag_write_pending,
    output [3:0]   clear_pending,

    // Error injection
    input          inject_armed,
    input  [25:0]  inject_mask,
    output         inject_used,

    // Reset sweep
    output reg     sweep_active,
    output reg [7:0] sweep_set,
    output         open_next,
    output reg     core_ready
);

    integer way;
    integer index;

    // Hit with at most one bit away from the expected codeword
    function single_or_none;
        input [31:0] bits;
        reg [15:0] any1;
        reg [15:0] two1;
        reg [7:0]  any2;
        reg [7:0]  two2;
        reg [3:0]  any3;
        reg [3:0]  two3;
        reg [1:0]  any4;
        reg [1:0]  two4;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                any1[i] = bits[2*i] | bits[2*i+1];
                two1[i] = bits[2*i] & bits[2*i+1];
            end
            for (i = 0; i < 8; i = i + 1) begin
                any2[i] = any1[2*i] | any1[2*i+1];
                two2[i] = two1[2*i] | two1[2*i+1] | (any1[2*i] & any1[2*i+1]);
            end
            for (i = 0; i < 4; i = i + 1) begin
                any3[i] = any2[2*i] | any2[2*i+1];
                two3[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
            end
            for (i = 0; i < 2; i = i + 1) begin
                any4[i] = any3[2*i] | any3[2*i+1];
                two4[i] = two3[2*i] | two3[2*i+1] | (any3[2*i] & any3[2*i+1]);
            end
            single_or_none = ~(two4[0] | two4[1] | (any4[0] & any4[1]));
        end
    endfunction

    // Reset sweep
    assign open_next = ~sweep_active | (sweep_set == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_set <= 8'd0;
            core_ready <= 1'b0;
        end else begin
            core_ready <= open_next;
            if (sweep_active) begin
                sweep_set <= sweep_set + 8'd1;
                if (sweep_set == 8'd255)
                    sweep_active <= 1'b0;
            end
        end
    end

    // Queued line clears
    reg [1:0] clear_valid_q;
    reg [7:0] clear_set_q [0:1];
    reg [1:0] clear_way_q [0:1];
    reg [1:0] clear_core_q [0:1];

    // Completed fetches, lowest buffer first
    reg [1:0] fetch_select;

    always @* begin
        fetch_select = 2'd0;
        for (index = 3; index >= 0; index = index - 1)
            if (miss_tag_pending[index])
                fetch_select = index[1:0];
    end

    wire [26:0] fetch_line = miss_line[27*fetch_select +: 27];
    wire [1:0] fetch_way = miss_way[2*fetch_select +: 2];

    assign tag_write_pending = clear_valid_q[0] | (|miss_tag_pending);

    genvar core;
    generate
        for (core = 0; core < 4; core = core + 1) begin : g_clear_core
            assign clear_pending[core] = (clear_valid_q[0] & (clear_core_q[0] == core)) | (clear_valid_q[1] & (clear_core_q[1] == core));
        end
    endgenerate

    // t3 clear of the slot's own victim or line
    reg       own_clear_q;
    reg [7:0] own_clear_set_q;
    reg [1:0] own_clear_way_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            own_clear_q <= 1'b0;
        else
            own_clear_q <= clear_now;
    end

    always @(posedge clk) begin
        own_clear_set_q <= op2_addr[12:5];
        own_clear_way_q <= clear_way;
    end

    // Write selection
    wire queued_now = tag_write_pending & (slot_t1 | slot_free) & ~own_clear_q & ~sweep_active;
    wire fetch_now = queued_now & ~clear_valid_q[0];
    wire clear_pop = queued_now & clear_valid_q[0];

    wire [7:0] queued_set = clear_valid_q[0] ? clear_set_q[0] : fetch_line[7:0];
    wire [1:0] queued_way = clear_valid_q[0] ? clear_way_q[0] : fetch_way;

    wire [19:0] fetch_data = {1'b1, fetch_line[26:8]};
    wire [5:0] fetch_check;

    l2c_secded_enc #(.DATA_WIDTH(20), .CHECK_WIDTH(6)) u_fetch_enc (
        .data  (fetch_data),
        .check (fetch_check)
    );

    assign inject_used = inject_armed & fetch_now;

    wire [25:0] fetch_word = {fetch_check, fetch_data} ^ (inject_mask & {26{inject_used}});

    genvar buffer;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_done
            assign miss_tag_done[buffer] = fetch_now & (fetch_select == buffer);
        end
    endgenerate

    // Array pins
    // Only the enable depends on the slot loop; the write select and the address select come
    // from registers, so the loop reaches the arrays through a single gate.
    wire write_select = sweep_active | own_clear_q | tag_write_pending;
    wire [7:0] write_set = sweep_active ? sweep_set : (own_clear_q ? own_clear_set_q : queued_set);
    wire [1:0] write_way = own_clear_q ? own_clear_way_q : queued_way;
    wire [25:0] write_word = fetch_word & {26{~sweep_active & ~own_clear_q & ~clear_valid_q[0]}};
    wire array_enable = slot_start | sweep_active | own_clear_q | queued_now;
    wire [7:0] array_addr = write_select ? write_set : next_set;

    wire [63:0] pair_word = {12'd0, write_word, write_word};
    wire [63:0] low_mask = {12'd0, {26{write_way[0]}}, {26{~write_way[0]}}};
    wire [63:0] mask01 = sweep_active ? {64{1'b1}} : (low_mask & {64{~write_way[1]}});
    wire [63:0] mask23 = sweep_active ? {64{1'b1}} : (low_mask & {64{write_way[1]}});
    wire [63:0] read01;
    wire [63:0] read23;

    l2c_sram_256x64 u_tag01 (
        .clk    (clk),
        .enable (array_enable),
        .write  (write_select),
        .addr   (array_addr),
        .wdata  (pair_word),
        .wmask  (mask01),
        .rdata  (read01)
    );

    l2c_sram_256x64 u_tag23 (
        .clk    (clk),
        .enable (array_enable),
        .write  (write_select),
        .addr   (array_addr),
        .wdata  (pair_word),
        .wmask  (mask23),
        .rdata  (read23)
    );

    // Queue update
    wire [1:0] valid_after_pop = clear_pop ? {1'b0, clear_valid_q[1]} : clear_valid_q;
    wire push_slot = valid_after_pop[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear_valid_q <= 2'b00;
        else if (line_clear)
            clear_valid_q <= push_slot ? 2'b11 : {valid_after_pop[1], 1'b1};
        else
            clear_valid_q <= valid_after_pop;
    end

    always @(posedge clk) begin
        if (clear_pop) begin
            clear_set_q[0] <= clear_set_q[1];
            clear_way_q[0] <= clear_way_q[1];
            clear_core_q[0] <= clear_core_q[1];
        end
        if (line_clear) begin
            clear_set_q[push_slot] <= line_clear_set;
            clear_way_q[push_slot] <= line_clear_way;
            clear_core_q[push_slot] <= line_clear_core;
        end
    end

    // Capture at the pins, expected codeword and forwarding
    reg [51:0] raw01_q;
    reg [51:0] raw23_q;
    reg [25:0] expected_q;
    reg [3:0]  forward_q;
    reg [25:0] forward_word_q;
    reg [2:0]  lru_read_q;

    wire [5:0] expected_check;

    l2c_secded_enc #(.DATA_WIDTH(20), .CHECK_WIDTH(6)) u_expected_enc (
        .data  ({1'b1, bus_addr[31:13]}),
        .check (expected_check)
    );

    wire forward_set = queued_now & slot_t1 & (queued_set == bus_addr[12:5]);

    always @(posedge clk) begin
        raw01_q <= read01[51:0];
        raw23_q <= read23[51:0];
        expected_q <= {expected_check, 1'b1, bus_addr[31:13]};
        forward_word_q <= write_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            forward_q <= 4'd0;
        else
            for (way = 0; way < 4; way = way + 1)
                forward_q[way] <= forward_set & (queued_way == way[1:0]);
    end

    // Pseudo-LRU, three bits per set
    wire [767:0] lru_bits;

    genvar set;
    generate
        for (set = 0; set < 256; set = set + 1) begin : g_lru
            reg [2:0] bits_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bits_q <= 3'b000;
                else if (lru_update && op2_addr[12:5] == set)
                    bits_q <= hit_way[1] ? {~hit_way[0], bits_q[1], 1'b0} : {bits_q[2], ~hit_way[0], 1'b1};
            end

            assign lru_bits[3*set +: 3] = bits_q;
        end
    endgenerate

    always @(posedge clk)
        lru_read_q <= lru_bits[3*bus_addr[12:5] +: 3];

    // t2 compare
    wire [25:0] way_word [0:3];
    wire [3:0] way_hit;
    wire [3:0] way_valid;
    wire [3:0] way_single;
    wire [3:0] way_double;

    assign way_word[0] = forward_q[0] ? forward_word_q : raw01_q[25:0];
    assign way_word[1] = forward_q[1] ? forward_word_q : raw01_q[51:26];
    assign way_word[2] = forward_q[2] ? forward_word_q : raw23_q[25:0];
    assign way_word[3] = forward_q[3] ? forward_word_q : raw23_q[51:26];

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            wire [19:0] corrected;

            assign way_hit[w] = single_or_none({6'd0, way_word[w] ^ expected_q});

            l2c_secded_dec #(.DATA_WIDTH(20), .CHECK_WIDTH(6)) u_dec (
                .data_in      (way_word[w][19:0]),
                .check_in     (way_word[w][25:20]),
                .data_out     (corrected),
                .single_error (way_single[w]),
                .double_error (way_double[w])
            );

            assign way_valid[w] = corrected[19] & ~way_double[w];
        end
    endgenerate

    assign tag_hit = |way_hit;
    assign hit_way = {way_hit[2] | way_hit[3], way_hit[1] | way_hit[3]};
    assign tag_single = way_single & {4{op2_valid}};
    assign tag_double = way_double & {4{op2_valid}};

    // Victim: a free way, else the LRU way, else the lowest way that no other fetch reserved
    wire [3:0] free_ways = ~way_valid & ~victim_exclude;
    wire [1:0] lru_way = lru_read_q[0] ? {1'b1, lru_read_q[2]} : {1'b0, lru_read_q[1]};

    always @* begin
        victim_way = 2'd0;
        for (way = 3; way >= 0; way = way - 1)
            if (~victim_exclude[way])
                victim_way = way[1:0];
        if (~victim_exclude[lru_way])
            victim_way = lru_way;
        for (way = 3; way >= 0; way = way - 1)
            if (free_ways[way])
                victim_way = way[1:0];
    end

endmodule
