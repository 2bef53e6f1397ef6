// Slot sequencer: picks the next owner, opens and ends slots, and drives the shared request
// and write-data bus. Every cycle the ports' head headers are staged here and the next owner is
// chosen round-robin from registered eligibility, together with its tag and duplicate-tag read
// addresses, so the slot loop from the acknowledge flops to the SRAM enables is a few gates.
// A slot runs from t0 until its last invalidation is acknowledged (at the earliest after t5)
// or until t20 when an acknowledge is missing.
module l2c_slot_seq (
    input          clk,
    input          rst_n,

    // Port heads
    input  [3:0]   head_stable,
    input  [7:0]   head_cmd,
    input  [127:0] head_addr,
    input  [3:0]   head_way,
    input  [31:0]  head_be,
    input  [3:0]   head_header_single,
    input  [3:0]   head_header_double,
    input  [287:0] head_word,
    input  [3:0]   head_data_single,
    input  [3:0]   head_data_double,

    // Eligibility state
    input  [3:0]   op_running,
    input  [3:0]   miss_free,
    input  [3:0]   clear_pending,
    input  [3:0]   miss_holds,
    input  [3:0]   miss_filled,
    input  [107:0] miss_line,
    input  [2:0]   queue_count,
    input          op2_write,
    input          tag_write_pending,

    // Invalidation acknowledges
    input  [3:0]   inv_ack,
    input  [3:0]   inv_sent,
    output [3:0]   ack_timeout,

    // Write-bus injection
    input          inject_armed,
    input  [71:0]  inject_mask,
    output         inject_used,

    // Slot
    output         slot_start,
    output         slot_free,
    output         slot_t1,
    output [7:0]   next_set,
    output [5:0]   next_dup_set,
    output reg [3:0] dup_read,

    // Request bus, valid in t1
    output reg     bus_valid,
    output reg [1:0] bus_owner,
    output reg [1:0] bus_cmd,
    output reg [31:0] bus_addr,
    output reg     bus_way,
    output reg [7:0] bus_be,
    output reg     bus_header_single,
    output reg     bus_header_double,
    output reg     bus_data_single,
    output reg     bus_data_double,
    output reg [71:0] bus_word
);

    integer port;
    integer step;

    // Staged heads
    reg [1:0]  staged_cmd_q [0:3];
    reg [31:0] staged_addr_q [0:3];
    reg        staged_way_q [0:3];
    reg [7:0]  staged_be_q [0:3];
    reg        staged_single_q [0:3];
    reg        staged_double_q [0:3];

    always @(posedge clk) begin
        for (port = 0; port < 4; port = port + 1) begin
            staged_cmd_q[port] <= head_cmd[2*port +: 2];
            staged_addr_q[port] <= head_addr[32*port +: 32];
            staged_way_q[port] <= head_way[port];
            staged_be_q[port] <= head_be[8*port +: 8];
            staged_single_q[port] <= head_header_single[port];
            staged_double_q[port] <= head_header_double[port];
        end
    end

    // Heads as seen by the choice
    wire [1:0]  port_cmd [0:3];
    wire [31:0] port_addr [0:3];
    wire        port_way [0:3];
    wire [7:0]  port_be [0:3];
    wire        port_single [0:3];
    wire        port_double [0:3];

    genvar head;
    generate
        for (head = 0; head < 4; head = head + 1) begin : g_head
            assign port_cmd[head] = staged_cmd_q[head];
            assign port_addr[head] = staged_addr_q[head];
            assign port_way[head] = staged_way_q[head];
            assign port_be[head] = staged_be_q[head];
            assign port_single[head] = staged_single_q[head];
            assign port_double[head] = staged_double_q[head];
        end
    endgenerate

    // Eligibility
    // Granted stores and swaps count against the queue until they enter it at t2.
    wire [2:0] granted_writes = {2'b00, bus_valid & (bus_cmd[0] ^ bus_cmd[1])} + {2'b00, op2_write};
    wire [2:0] queue_used = queue_count + granted_writes;
    wire queue_space = queue_used < 3'd4;

    reg [3:0] eligible;
    reg [3:0] line_held;
    reg [3:0] line_filled;

    // An invalidate also waits for a filled buffer of its line, or it drops the line before the rerun.
    always @* begin
        for (port = 0; port < 4; port = port + 1) begin
            line_held[port] = 1'b0;
            line_filled[port] = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                line_held[port] = line_held[port] | (miss_holds[step] & (miss_line[27*step +: 27] == port_addr[port][31:5]));
                line_filled[port] = line_filled[port] | (miss_filled[step] & (miss_line[27*step +: 27] == port_addr[port][31:5]));
            end
            eligible[port] = head_stable[port] & ~op_running[port] & miss_free[port] & ~clear_pending[port];
            if (port_cmd[port] == 2'b01 || port_cmd[port] == 2'b10)
                eligible[port] = eligible[port] & queue_space & ~line_held[port];
            if (port_cmd[port] == 2'b11)
                eligible[port] = eligible[port] & ~line_held[port] & ~line_filled[port];
        end
    end

    // Round-robin choice after the last owner
    reg [1:0] last_owner_q;
    reg [1:0] choice;
    reg       choice_valid;
    reg [1:0] candidate;

    always @* begin
        choice = last_owner_q;
        choice_valid = 1'b0;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_owner_q + step[1:0];
            if (eligible[candidate]) begin
                choice = candidate;
                choice_valid = 1'b1;
            end
        end
    end

    // Registered next owner and its head
    reg        chosen_valid_q;
    reg [1:0]  chosen_q;
    reg [1:0]  next_cmd_q;
    reg [31:0] next_addr_q;
    reg        next_way_q;
    reg [7:0]  next_be_q;
    reg        next_single_q;
    reg        next_double_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chosen_valid_q <= 1'b0;
            chosen_q <= 2'd0;
            dup_read <= 4'd0;
        end else begin
            chosen_valid_q <= choice_valid;
            chosen_q <= choice;
            for (port = 0; port < 4; port = port + 1)
                dup_read[port] <= choice_valid & (port_cmd[choice] != 2'b00) & (choice != port[1:0]);
        end
    end

    always @(posedge clk) begin
        next_cmd_q <= port_cmd[choice];
        next_addr_q <= port_addr[choice];
        next_way_q <= port_way[choice];
        next_be_q <= port_be[choice];
        next_single_q <= port_single[choice];
        next_double_q <= port_double[choice];
    end

    wire [1:0]  slot_cmd = next_cmd_q;
    wire [31:0] slot_addr = next_addr_q;
    wire        slot_way = next_way_q;
    wire [7:0]  slot_be = next_be_q;
    wire        slot_single = next_single_q;
    wire        slot_double = next_double_q;

    assign next_set = slot_addr[12:5];
    assign next_dup_set = slot_addr[10:5];

    // Slot state
    // phase_q is the t number of the current cycle. The end of a slot is only known in the
    // cycle after it, from the acknowledge flops, so end_check_q and end_forced_q say that
    // the previous cycle was t5 or later, and t20.
    reg        active_q;
    reg [4:0]  phase_q;
    reg        end_check_q;
    reg        end_forced_q;
    reg [3:0]  remaining_q;
    reg [3:0]  ack_q;

    wire acknowledged = ~|(remaining_q & ~ack_q);
    wire ended = (end_check_q & acknowledged) | end_forced_q;
    wire in_progress = active_q & ~ended;

    assign slot_free = ~in_progress;
    assign slot_start = slot_free & chosen_valid_q & ~tag_write_pending;
    assign slot_t1 = active_q & (phase_q == 5'd1);
    assign ack_timeout = remaining_q & ~ack_q & {4{end_forced_q}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 4'd0;
            active_q <= 1'b0;
            phase_q <= 5'd0;
            end_check_q <= 1'b0;
            end_forced_q <= 1'b0;
            remaining_q <= 4'd0;
            last_owner_q <= 2'd3;
        end else begin
            ack_q <= inv_ack;
            if (slot_start) begin
                active_q <= 1'b1;
                phase_q <= 5'd1;
                end_check_q <= 1'b0;
                end_forced_q <= 1'b0;
                remaining_q <= 4'd0;
                last_owner_q <= chosen_q;
            end else if (!in_progress) begin
                active_q <= 1'b0;
                phase_q <= 5'd0;
                end_check_q <= 1'b0;
                end_forced_q <= 1'b0;
                remaining_q <= 4'd0;
            end else begin
                phase_q <= phase_q + 5'd1;
                end_check_q <= phase_q >= 5'd5;
                end_forced_q <= phase_q == 5'd20;
                if (phase_q == 5'd3)
                    remaining_q <= inv_sent;
                else if (end_check_q)
                    remaining_q <= remaining_q & ~ack_q;
            end
        end
    end

    // Write bus
    wire next_write = slot_cmd[0] ^ slot_cmd[1];

    assign inject_used = inject_armed & slot_start & next_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bus_valid <= 1'b0;
        else
            bus_valid <= slot_start;
    end

    always @(posedge clk) begin
        bus_owner <= chosen_q;
        bus_cmd <= slot_cmd;
        bus_addr <= slot_addr;
        bus_way <= slot_way;
        bus_be <= slot_be;
        bus_header_single <= slot_single;
        bus_header_double <= slot_double;
        bus_data_single <= head_data_single[chosen_q];
        bus_data_double <= head_data_double[chosen_q];
        bus_word <= head_word[72*chosen_q +: 72] ^ (inject_mask & {72{inject_used}});
    end

endmodule
