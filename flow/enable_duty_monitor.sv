// Counts how often each clock gate is enabled and passes an edge while the engine works.
module enable_duty_window (
  input logic clk_core,
  input logic rst_n,
  input logic s_axis_tready,
  input logic sb_done
);

  bit     open;
  longint cycles;
  longint cycles_at_done;
  int     results;

  initial begin
    open = 1'b0;
    cycles = 0;
    cycles_at_done = 0;
    results = 0;
  end

  // WINDOW
  // The window opens at the first ready after reset and is read back at the last sb_done. Both are
  // sampled on the falling edge, so the counters see a steady window on the rising edge.
  always @(negedge clk_core) begin
    if (!open && rst_n === 1'b1 && s_axis_tready === 1'b1)
      open = 1'b1;
    if (open && sb_done === 1'b1) begin
      cycles_at_done = cycles;
      results++;
    end
  end

  always @(posedge clk_core)
    if (open)
      cycles++;

  final
    $display("ENABLE_DUTY window cycles %0d results %0d", cycles_at_done, results);

endmodule

module enable_duty_counter (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  longint held;
  longint enabled;
  longint passed;
  longint unknown;
  longint held_at_done;
  longint enabled_at_done;
  longint passed_at_done;
  longint unknown_at_done;

  initial begin
    held = 0;
    enabled = 0;
    passed = 0;
    unknown = 0;
    held_at_done = 0;
    enabled_at_done = 0;
    passed_at_done = 0;
    unknown_at_done = 0;
  end

  // COUNTS
  // The enable is read as the rising edge of clk_core wakes this block, before any register has
  // taken its new value, so it is the value that the latch closed on.
  always @(posedge qrd_engine.clk_core) begin
    if (qrd_engine.u_enable_duty_window.open) begin
      if ($isunknown({ENA, SE}))
        unknown++;
      if ((ENA | SE) === 1'b1)
        held++;
      if (ENA === 1'b1)
        enabled++;
    end
  end

  always @(posedge GCLK)
    if (qrd_engine.u_enable_duty_window.open)
      passed++;

  always @(negedge qrd_engine.clk_core) begin
    if (qrd_engine.u_enable_duty_window.open && qrd_engine.sb_done === 1'b1) begin
      held_at_done = held;
      enabled_at_done = enabled;
      passed_at_done = passed;
      unknown_at_done = unknown;
    end
  end

  final
    $display("ENABLE_DUTY gate %m held %0d enabled %0d passed %0d unknown %0d", held_at_done, enabled_at_done,
             passed_at_done, unknown_at_done);

endmodule

bind qrd_engine enable_duty_window u_enable_duty_window (
  .clk_core      (clk_core),
  .rst_n         (rst_n),
  .s_axis_tready (s_axis_tready),
  .sb_done       (sb_done)
);
