// Status crossing through source resets at every phase of both clocks
`timescale 1ns/1ps
module l2c_stream_tb;

  localparam int WIDTH = 32;
  localparam int RESETS = 600;
  localparam real SOURCE_PERIOD = 8.0;
  localparam real DESTINATION_PERIOD = 10.026;

  logic source_clk = 0;
  logic destination_clk = 0;
  logic source_rst_n = 0;
  logic [WIDTH-1:0] count = 1;
  wire  [WIDTH-1:0] destination_data;

  // The source value is a counter that keeps running through a reset but reads zero during it, as
  // a status register would. A value taken before a reset is then smaller than any taken after it.
  wire [WIDTH-1:0] source_data = source_rst_n ? count : '0;

  l2c_handshake_stream #(
    .WIDTH (WIDTH)
  ) dut (
    .source_clk       (source_clk),
    .source_rst_n     (source_rst_n),
`ifdef HOLD_CLOCK_GATE
    .test_enable      (1'b0),
`endif
    .source_data      (source_data),
    .destination_clk  (destination_clk),
    .destination_data (destination_data)
  );

  // Clocks
  initial forever #(SOURCE_PERIOD / 2.0) source_clk = ~source_clk;

  initial begin
    #1.3;
    forever #(DESTINATION_PERIOD / 2.0) destination_clk = ~destination_clk;
  end

  always @(posedge source_clk)
    count <= count + 1;

  // Changes of the holding register
  realtime hold_changes [$];

  always @(dut.hold_q)
    hold_changes.push_back($realtime);

  // Loads of a changing holding register
  // A load is taken at the destination edge that sees request_sync and acknowledge_q differ. The
  // check waits 1 ps after the edge, so a change in the same time step is counted too.
  int loads = 0;
  int changing_loads = 0;
  realtime previous_edge = 0.0;

  always @(posedge destination_clk) begin
    bit loading;
    realtime edge_time;
    realtime window_start;
    loading = (dut.request_sync ^ dut.acknowledge_q) === 1'b1;
    edge_time = $realtime;
    window_start = previous_edge;
    previous_edge = edge_time;
    #0.001;
    if (loading) begin
      loads++;
      foreach (hold_changes[i])
        if (hold_changes[i] > window_start && hold_changes[i] <= edge_time) begin
          changing_loads++;
          if (changing_loads <= 10)
            $display("hold_q changed at %0.3f ns in the destination cycle that loads it at %0.3f ns",
                     hold_changes[i], edge_time);
          break;
        end
    end
    while (hold_changes.size() > 0 && hold_changes[0] <= edge_time)
      void'(hold_changes.pop_front());
  end

  // Values from before a reset
  // Once alive_sync is seen high after a release, every nonzero copy must be at least the count at
  // the release.
  bit in_reset = 1;
  bit alive_seen_low = 0;
  bit fresh_checking = 0;
  bit fresh_seen = 0;
  logic [WIDTH-1:0] release_count = '0;
  int stale_values = 0;
  int releases_without_copy = 0;

  always @(posedge destination_clk) begin
    if (dut.alive_sync !== 1'b1)
      alive_seen_low = 1;
    else if (!in_reset && alive_seen_low)
      fresh_checking = 1;
    if (fresh_checking) begin
      if ($isunknown(destination_data) || (destination_data != 0 && destination_data < release_count)) begin
        stale_values++;
        if (stale_values <= 10)
          $display("destination_data %h at %0.3f ns is older than the release at count %h",
                   destination_data, $realtime, release_count);
      end else if (destination_data != 0)
        fresh_seen = 1;
    end
  end

  // Resets
  // Each reset is asserted at a phase that moves by 0.733 ns a time and released just after a
  // source edge, as by the design's reset synchronizer.
  task automatic source_reset(input int index, input int length);
    #((index * 0.733) - $floor(index * 0.733 / SOURCE_PERIOD) * SOURCE_PERIOD);
    if (!fresh_seen)
      releases_without_copy++;
    source_rst_n = 0;
    in_reset = 1;
    alive_seen_low = 0;
    fresh_checking = 0;
    fresh_seen = 0;
    repeat (length) @(posedge source_clk);
    #0.2;
    source_rst_n = 1;
    in_reset = 0;
    release_count = count;
  endtask

  initial begin
    repeat (6) @(posedge source_clk);
    #0.2;
    source_rst_n = 1;
    in_reset = 0;
    release_count = count;

    for (int index = 0; index < RESETS; index++) begin
      repeat (20 + index % 13) @(posedge source_clk);
      source_reset(index, 4 + index % 4);
    end
    repeat (40) @(posedge source_clk);
    if (!fresh_seen)
      releases_without_copy++;

    $display("%0d resets, %0d loads, %0d loads of a changing hold_q, %0d values from before a reset, %0d releases without a new copy",
             RESETS, loads, changing_loads, stale_values, releases_without_copy);
    if (changing_loads == 0 && stale_values == 0 && releases_without_copy == 0 && loads > RESETS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
