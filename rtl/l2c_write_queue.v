// Write queue: four entries of 16-byte writes to the memory controller, drained in order. A store
// enters at t2 ready to go; a swap that hits enters held and is committed or cancelled at t4,
// when its old doubleword has been checked. The oldest ready entry is presented through the
// mc_wr output registers.
module l2c_write_queue (
    input          clk,
    input          rst_n,

    // Entry at t2
    input          enter,
    input          enter_held,
    input  [31:3]  enter_addr,
    input  [63:0]  enter_data,
    input  [7:0]   enter_be,

    // Held swap at t4: resolved, and cancelled when its old doubleword failed
    input          resolve,
    input          cancel,

    // State
    output reg [2:0] count,
    output [3:0]   queue_valid,
    output [107:0] queue_line,

    // Memory write channel
    output reg     mc_wr_valid,
    input          mc_wr_ready,
    output reg [27:0] mc_wr_addr,
    output reg [127:0] mc_wr_data,
    output reg [15:0] mc_wr_strb
);

    reg [1:0]   read_index_q;
    reg [1:0]   write_index_q;
    reg         held_q;
    reg [1:0]   held_index_q;
    reg [27:0]  addr_q [0:3];
    reg [127:0] data_q [0:3];
    reg [15:0]  strb_q [0:3];

    // Occupancy
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire [1:0] age = e[1:0] - read_index_q;

            assign queue_valid[e] = {1'b0, age} < count;
            assign queue_line[27*e +: 27] = addr_q[e][27:1];
        end
    endgenerate

    // Leave, cancel and enter
    // A cancel comes at t4 of a swap and an entry at t2 of a later slot, so they never meet and
    // an entry is written at the tail as it stands. The cancel is the old doubleword's check,
    // late from the bank, so both outcomes are computed and it only selects.
    wire leave = mc_wr_valid & mc_wr_ready;
    wire removed = resolve & cancel;
    wire [1:0] read_index_next = read_index_q + {1'b0, leave};
    wire [2:0] count_kept = count - {2'b00, leave};
    wire [2:0] count_entered = count_kept + {2'b00, enter};
    wire [2:0] count_cancelled = count_kept - 3'd1;
    wire [2:0] count_next = removed ? count_cancelled : count_entered;
    wire [1:0] write_index_next = removed ? write_index_q - 2'd1 : write_index_q + {1'b0, enter};
    wire held_next = enter ? enter_held : (held_q & ~resolve);
    wire [1:0] held_index_next = enter ? write_index_q : held_index_q;

    wire [127:0] entry_data = enter_addr[3] ? {64'd0, enter_data} : {enter_data, 64'd0};
    wire [15:0] entry_strb = enter_addr[3] ? {8'd0, enter_be} : {enter_be, 8'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index_q <= 2'd0;
            write_index_q <= 2'd0;
            count <= 3'd0;
            held_q <= 1'b0;
            held_index_q <= 2'd0;
        end else begin
            read_index_q <= read_index_next;
            write_index_q <= write_index_next;
            count <= count_next;
            held_q <= held_next;
            held_index_q <= held_index_next;
        end
    end

    always @(posedge clk) begin
        if (enter) begin
            addr_q[write_index_q] <= enter_addr[31:4];
            data_q[write_index_q] <= entry_data;
            strb_q[write_index_q] <= entry_strb;
        end
    end

    // Output registers
    wire head_new = enter & (count_kept == 3'd0);
    wire ready_entered = (count_entered != 3'd0) & ~(held_next & (held_index_next == read_index_next));
    wire ready_cancelled = count_cancelled != 3'd0;
    wire head_ready = removed ? ready_cancelled : ready_entered;
    wire [27:0] head_addr = head_new ? enter_addr[31:4] : addr_q[read_index_next];
    wire [127:0] head_data = head_new ? entry_data : data_q[read_index_next];
    wire [15:0] head_strb = head_new ? entry_strb : strb_q[read_index_next];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mc_wr_valid <= 1'b0;
            mc_wr_addr <= 28'd0;
            mc_wr_data <= 128'd0;
            mc_wr_strb <= 16'd0;
        end else begin
            mc_wr_valid <= head_ready;
            mc_wr_addr <= head_addr & {28{head_ready}};
            mc_wr_data <= head_data & {128{head_ready}};
            mc_wr_strb <= head_strb & {16{head_ready}};
        end
    end

endmodule
