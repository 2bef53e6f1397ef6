// Continuous copy of a multi-bit value into another clock domain
//
// The source samples its value into a holding register and flips a request toggle. The destination
// loads the held value when the synchronized toggle differs from its acknowledge, and returns the
// acknowledge, upon which the source samples again. destination_data includes a value that is being
// loaded in this cycle, so that a register sampling it gets the newest copy.
module l2c_handshake_stream #(
    parameter WIDTH = 8
) (
    input              source_clk,
    input              source_rst_n,
    input  [WIDTH-1:0] source_data,
    input              destination_clk,
    output [WIDTH-1:0] destination_data
);

    reg             request_q;
    reg             source_alive_q;
    reg [WIDTH-1:0] hold_q;
    wire            acknowledge_sync;
    reg             acknowledge_q;
    reg [WIDTH-1:0] copy_q;
    wire            request_sync;
    wire            alive_sync;

    // Source side
    // Sampling waits for the source's own out-of-reset flop, so a source reset neither changes
    // hold_q nor sends a snapshot taken before it.
    wire sample = source_alive_q & (acknowledge_sync == request_q);

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            request_q <= 1'b0;
            source_alive_q <= 1'b0;
        end else begin
            source_alive_q <= 1'b1;
            if (sample)
                request_q <= ~request_q;
        end
    end

    // The holding register has no reset, and sample is low through a source reset, so the reset
    // never changes it while the destination may be loading it.
    always @(posedge source_clk) begin
        if (sample)
            hold_q <= source_data;
    end

    l2c_sync2 u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_sync)
    );

    // Destination side
    // These flops have no reset, so the copy stays fresh through a destination reset. The copy
    // reads zero while the source is in reset, which also sets it at power-up.

    l2c_sync2 u_request_sync (
        .clk   (destination_clk),
        .rst_n (1'b1),
        .d     (request_q),
        .q     (request_sync)
    );

    l2c_sync2 u_alive_sync (
        .clk   (destination_clk),
        .rst_n (1'b1),
        .d     (source_alive_q),
        .q     (alive_sync)
    );

    wire load = request_sync ^ acknowledge_q;

    assign destination_data = !alive_sync ? {WIDTH{1'b0}} : load ? hold_q : copy_q;

    always @(posedge destination_clk) begin
        acknowledge_q <= request_sync;
        copy_q <= destination_data;
    end

endmodule
