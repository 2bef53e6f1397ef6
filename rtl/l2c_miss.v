// Miss buffers and the memory read channel. A fill or swap miss loads its core's buffer at t2:
// it fetches the line into the victim way, or waits on another buffer that is already fetching
// the same line. Reads leave one at a time through the mc_rd register, held back while the
// write queue has a store to the line. Returned beats are taken one at a time into the beat
// register and written into their bank in the first cycle, two or more after acceptance, in
// which no slot uses that bank. After the last beat the buffer asks for its tag write, or holds
// the failure when the memory controller flagged an error. A written line stays filled, its way
// still reserved, until the t2 of its owner's next slot.
module l2c_miss (
    input          clk,
    input          rst_n,
    input          open_next,

    // t2
    input          op2_valid,
    input  [1:0]   op2_owner,
    input  [31:5]  op2_addr,
    input          miss_load,
    input  [1:0]   victim_way,
    output         line_waits,
    output [3:0]   victim_exclude,

    // Buffer state
    output [3:0]   miss_free,
    output [3:0]   miss_failed,
    output [3:0]   miss_holds,
    output [3:0]   miss_filled,
    output [107:0] miss_line,
    output [7:0]   miss_way,
    output [3:0]   miss_tag_pending,
    input  [3:0]   miss_tag_done,

    // Write queue lines
    input  [3:0]   queue_valid,
    input  [107:0] queue_line,

    // Memory read channel
    output reg     mc_rd_valid,
    input          mc_rd_ready,
    output reg [26:0] mc_rd_addr,
    output reg [1:0] mc_rd_id,
    input          mc_rdata_valid,
    output reg     mc_rdata_ready,
    input  [127:0] mc_rdata,
    input          mc_rdata_last,
    input          mc_rdata_err,
    input  [1:0]   mc_rdata_id,

    // Fill writes into the banks
    input  [3:0]   bank_busy,
    output [3:0]   fill_write,
    output reg [8:0] fill_row,
    output reg [127:0] fill_data,
    output reg [15:0] fill_check
);

    localparam IDLE = 3'd0;
    localparam FETCH = 3'd1;
    localparam WAIT = 3'd2;
    localparam FILLED = 3'd3;
    localparam FAILED = 3'd4;

    integer buffer;
    integer entry;

    reg [2:0]  state_q [0:3];
    reg [26:0] line_q [0:3];
    reg [1:0]  way_q [0:3];
    reg [1:0]  wait_on_q [0:3];
    reg [3:0]  send_q;
    reg [3:0]  error_q;
    reg [3:0]  tag_pending_q;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_state
            assign miss_free[b] = (state_q[b] == IDLE) | (state_q[b] == FILLED) | (state_q[b] == FAILED);
            assign miss_failed[b] = state_q[b] == FAILED;
            assign miss_holds[b] = (state_q[b] == FETCH) | (state_q[b] == WAIT);
            assign miss_filled[b] = state_q[b] == FILLED;
            assign miss_line[27*b +: 27] = line_q[b];
            assign miss_way[2*b +: 2] = way_q[b];
            assign miss_tag_pending[b] = tag_pending_q[b];
        end
    endgenerate

    // t2 match against fetching buffers
    // Only a fetching buffer can be waited on, but a filled one still keeps its way.
    reg [3:0] line_match;
    reg [1:0] wait_target;
    reg [3:0] exclude;

    always @* begin
        wait_target = 2'd0;
        exclude = 4'd0;
        for (buffer = 3; buffer >= 0; buffer = buffer - 1) begin
            line_match[buffer] = (state_q[buffer] == FETCH) & (line_q[buffer] == op2_addr[31:5]) & (op2_owner != buffer[1:0]);
            if (line_match[buffer])
                wait_target = buffer[1:0];
            if (((state_q[buffer] == FETCH) || (state_q[buffer] == FILLED)) && (line_q[buffer][7:0] == op2_addr[12:5]) && (op2_owner != buffer[1:0]))
                exclude[way_q[buffer]] = 1'b1;
        end
    end

    assign line_waits = |line_match;
    assign victim_exclude = exclude & {4{op2_valid}};

    // Read requests, lowest buffer first
    reg [3:0] queue_match;
    reg [3:0] send_ready;
    reg [1:0] send_select;

    always @* begin
        send_select = 2'd0;
        for (buffer = 3; buffer >= 0; buffer = buffer - 1) begin
            queue_match[buffer] = 1'b0;
            for (entry = 0; entry < 4; entry = entry + 1)
                queue_match[buffer] = queue_match[buffer] | (queue_valid[entry] & (queue_line[27*entry +: 27] == line_q[buffer]));
            send_ready[buffer] = send_q[buffer] & ~queue_match[buffer];
            if (send_ready[buffer])
                send_select = buffer[1:0];
        end
    end

    wire read_load = ~mc_rd_valid | mc_rd_ready;
    wire read_send = read_load & (|send_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mc_rd_valid <= 1'b0;
            mc_rd_addr <= 27'd0;
            mc_rd_id <= 2'd0;
        end else if (read_load) begin
            mc_rd_valid <= read_send;
            mc_rd_addr <= line_q[send_select] & {27{read_send}};
            mc_rd_id <= send_select & {2{read_send}};
        end
    end

    // Beat register
    // The beat is copied with its check bits, row and bank next to the banks one cycle after
    // acceptance, so a beat is written two cycles after it is taken at the earliest.
    reg        beat_valid_q;
    reg        beat_aged_q;
    reg [1:0]  beat_id_q;
    reg        beat_last_q;
    reg        beat_error_q;
    reg [127:0] beat_data_q;

    wire accept = mc_rdata_valid & mc_rdata_ready;
    wire [7:0] beat_set = line_q[beat_id_q][7:0];
    wire [1:0] beat_bank = beat_set[1:0];
    wire beat_fetching = state_q[beat_id_q] == FETCH;
    wire beat_bad = error_q[beat_id_q] | beat_error_q;
    reg [3:0] fill_bank_q;
    reg       fill_good_q;

    wire beat_slot = beat_valid_q & beat_aged_q & ~|(bank_busy & fill_bank_q);
    wire beat_done = beat_slot & beat_fetching & beat_last_q;

    assign fill_write = {4{beat_slot & fill_good_q}} & fill_bank_q;

    wire [7:0] check_low;
    wire [7:0] check_high;

    l2c_secded_enc #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_enc_low (
        .data  (beat_data_q[127:64]),
        .check (check_low)
    );

    l2c_secded_enc #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) u_enc_high (
        .data  (beat_data_q[63:0]),
        .check (check_high)
    );

    always @(posedge clk) begin
        if (accept) begin
            beat_id_q <= mc_rdata_id;
            beat_last_q <= mc_rdata_last;
            beat_error_q <= mc_rdata_err;
            beat_data_q <= mc_rdata;
        end
        fill_data <= beat_data_q;
        fill_check <= {check_high, check_low};
        fill_row <= {beat_set[7:2], way_q[beat_id_q], beat_last_q};
        fill_bank_q <= 4'b0001 << beat_bank;
        fill_good_q <= beat_fetching & ~beat_bad;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            beat_aged_q <= 1'b0;
            mc_rdata_ready <= 1'b0;
        end else begin
            beat_valid_q <= accept | (beat_valid_q & ~beat_slot);
            beat_aged_q <= beat_valid_q & ~beat_slot;
            mc_rdata_ready <= open_next & ~accept & ~(beat_valid_q & ~beat_slot);
        end
    end

    // Buffer states
    wire [3:0] failing;
    wire [3:0] finishing;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_event
            assign failing[b] = beat_done & beat_bad & (beat_id_q == b);
            assign finishing[b] = miss_tag_done[b];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (buffer = 0; buffer < 4; buffer = buffer + 1)
                state_q[buffer] <= IDLE;
            send_q <= 4'd0;
            error_q <= 4'd0;
            tag_pending_q <= 4'd0;
        end else begin
            for (buffer = 0; buffer < 4; buffer = buffer + 1) begin
                if (read_send && send_select == buffer[1:0])
                    send_q[buffer] <= 1'b0;

                if (beat_slot && beat_fetching && beat_id_q == buffer[1:0]) begin
                    error_q[buffer] <= beat_bad;
                    if (beat_last_q) begin
                        if (beat_bad)
                            state_q[buffer] <= FAILED;
                        else
                            tag_pending_q[buffer] <= 1'b1;
                    end
                end

                if (finishing[buffer]) begin
                    state_q[buffer] <= FILLED;
                    tag_pending_q[buffer] <= 1'b0;
                end

                if (state_q[buffer] == WAIT && (finishing[wait_on_q[buffer]] || failing[wait_on_q[buffer]]))
                    state_q[buffer] <= IDLE;

                if (op2_valid && op2_owner == buffer[1:0]) begin
                    if (state_q[buffer] == FILLED || state_q[buffer] == FAILED)
                        state_q[buffer] <= IDLE;
                    if (miss_load) begin
                        if (!line_waits) begin
                            state_q[buffer] <= FETCH;
                            send_q[buffer] <= 1'b1;
                            error_q[buffer] <= 1'b0;
                            tag_pending_q[buffer] <= 1'b0;
                        end else if (failing[wait_target]) begin
                            state_q[buffer] <= IDLE;
                        end else begin
                            state_q[buffer] <= WAIT;
                        end
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (miss_load) begin
            line_q[op2_owner] <= op2_addr[31:5];
            way_q[op2_owner] <= victim_way;
            wait_on_q[op2_owner] <= wait_target;
        end
    end

endmodule
