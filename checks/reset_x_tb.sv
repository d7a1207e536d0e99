`timescale 1ns/1ps

module reset_x_tb;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         sb_done;
  logic         sb_error;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  qrd_engine dut (.*);

  // The clock period is the level's, so that the idle run's activity matches its power. The
  // high and low times are split on the 1 ps grid so that a cycle takes exactly one period.
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "reset_x_tb: no +period_ns given");
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    $display("clock period %0.3f ns", period_ns);
    forever begin
      #(high_ns) clk_core = !clk_core;
      #(low_ns) clk_core = !clk_core;
    end
  end

  int reset_cycles;
  int idle_cycles;
  int unknown_cycles;
  int first_unknown;

  // RESET, THEN IDLE
  // Every register and memory starts unknown. rst_n is held low for the given number of rising
  // edges and released between edges, and the control outputs are then sampled before each edge.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 64;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 500;
    unknown_cycles = 0;
    first_unknown = -1;
    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk_core);
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error})) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("cycle %0d after release: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b sb_done %b sb_error %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error);
        end
        unknown_cycles++;
      end
    end
    $display("RESET X reset %0d idle %0d unknown %0d first %0d", reset_cycles, idle_cycles, unknown_cycles, first_unknown);
    $finish;
  end

endmodule
