// Self-checking testbench for the ingress handshake at the edges where a reset begins and ends.
module reset_entry_tb;

  localparam int PERIOD = 10;
  localparam int RESET_CYCLES = 64;
  localparam int ROWS = 40;
  localparam int COLUMNS = 64;
  localparam int PHASES = 5;
  localparam logic [23:0] SIGNATURE = 24'hA73D51;
  localparam logic [31:0] ONE = 32'h3F800000;

  logic         clk = 1'b0;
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
  logic [15:0]  scan_out;

  qrd_engine #(
    .LANES (4)
  ) dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sb_done       (sb_done),
    .sb_error      (sb_error),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  string        unit;
  int           passed;
  int           failed;
  int           edges;

  function automatic logic [127:0] config_beat(int m, int n, int nrhs);
    return {8'h01, SIGNATURE, 40'd0, 8'(nrhs), 8'(n), 8'(m), 32'd0};
  endfunction

  function automatic logic [127:0] problem_header();
    return {8'h02, SIGNATURE, 96'd0};
  endfunction

  function automatic void check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("reset_entry_tb: %s, edge %0d", text, edges);
    end
  endfunction

  // SOURCE
  // The source offers the head of its queue in every cycle and drops it once taken. Inputs
  // change on the falling edge.
  logic [128:0] offered [$];
  bit           taken;
  int           beats_taken;

  always @(negedge clk) begin
    if (taken)
      void'(offered.pop_front());
    s_axis_tvalid <= offered.size() != 0;
    s_axis_tdata  <= offered.size() != 0 ? offered[0][127:0] : '0;
    s_axis_tlast  <= offered.size() != 0 ? offered[0][128] : 1'b0;
  end

  // EDGE MONITOR
  // The bench never moves rst_n near a rising edge, so the level at each edge is the one that
  // the synchronizer samples. Two synchronizer stages and the reset tree's register put the
  // ingress reset at every edge three edges after one that sampled rst_n low. Every value
  // below is read before the edge updates the engine's registers.
  logic [4:0]   low_before = '1;  // bit d: rst_n low at the edge d + 1 edges back
  bit           acts;
  bit           acted;
  bit           acted_two;
  int           entries;          // edges at which the reset reached the ingress
  int           entries_offered;  // such edges with a beat offered
  bit           egress_at_entry;  // m_axis_tvalid at the last of them
  int           exits;            // edges at which the ingress was ready again
  int           exits_taken;
  int           last_taken_edge;
  int           last_fall_edge;
  int           fall_to_last_beat;
  logic [128:0] results [$];
  int           done_pulses;
  int           error_pulses;

  always @(posedge clk) begin
    if (unit == "reset_entry") begin
      edges++;
      acts      = low_before[2];
      acted     = low_before[3];
      acted_two = low_before[4];
      taken     = s_axis_tvalid && s_axis_tready;

      // The engine's registers hold a start value until the first reset has reached them
      if (edges > 6) begin
        if (acts) begin
          if (s_axis_tready !== 1'b0) begin
            failed++;
            $display("reset_entry_tb: s_axis_tready high at an edge where the ingress reset acts, edge %0d (%0d after the fall)",
                     edges, edges - last_fall_edge);
          end else if (s_axis_tvalid) begin
            passed++;
          end
        end
        if (acts && !acted) begin
          entries++;
          entries_offered += s_axis_tvalid;
          egress_at_entry = m_axis_tvalid;
        end
        if (acted) begin
          check(s_axis_tready === 1'b0, "s_axis_tready high during reset");
          check(m_axis_tvalid === 1'b0, "m_axis_tvalid high during reset");
          check(m_axis_tlast === 1'b0, "m_axis_tlast high during reset");
          check(sb_done === 1'b0, "sb_done high during reset");
          check(sb_error === 1'b0, "sb_error high during reset");
          check(m_axis_tdata === '0, "m_axis_tdata not zero during reset");
        end

        // Ready from the fourth edge after rst_n rises, unless the next fall already reaches
        // the ingress at the edge after it
        if (acted_two && !acted && !acts) begin
          exits++;
          check(s_axis_tready === 1'b1, "s_axis_tready low after the fourth edge after rst_n rises");
          check(s_axis_tvalid === 1'b1, "no beat offered when the ingress became ready");
          exits_taken += taken;
        end
      end

      if (taken) begin
        beats_taken++;
        last_taken_edge = edges;
      end
      if (m_axis_tvalid && m_axis_tready)
        results.push_back({m_axis_tlast, m_axis_tdata});
      done_pulses  += sb_done;
      error_pulses += sb_error;
      low_before = {low_before[3:0], !rst_n};
    end
  end

  // RESET CONTROL
  // rst_n moves a given number of time units after a rising edge
  task automatic fall(int phase);
    @(posedge clk);
    #(phase) rst_n = 1'b0;
    last_fall_edge = edges;
  endtask

  task automatic rise(int phase);
    @(posedge clk);
    #(phase) rst_n = 1'b1;
  endtask

  // rst_n falls, and the beats that the ingress took from then on are counted once the reset
  // has reached it
  task automatic fall_and_hold(int phase);
    int taken_at_fall;
    fall(phase);
    taken_at_fall = beats_taken;
    repeat (RESET_CYCLES) @(posedge clk);
    fall_to_last_beat = beats_taken > taken_at_fall ? last_taken_edge - last_fall_edge : 0;
    if (beats_taken > taken_at_fall)
      $display("reset_entry_tb: rst_n fell %0d units after edge %0d, %0d beats taken after it, the last at edge %0d",
               phase, last_fall_edge, beats_taken - taken_at_fall, last_taken_edge);
    else
      $display("reset_entry_tb: rst_n fell %0d units after edge %0d, no beat taken after it", phase, last_fall_edge);
  endtask

  // The NoC's end of the stream takes the reset too, so the source drops what it held and
  // offers a configuration from the first cycle after rst_n rises
  task automatic release_with(int phase, logic [127:0] beat);
    int taken_before;
    rise(phase);
    offered.delete();
    offered.push_back({1'b1, beat});
    taken_before = exits_taken;
    repeat (6) @(posedge clk);
    check(exits_taken == taken_before + 1, "the beat offered after rst_n rose was not taken at the fifth edge");
  endtask

  // rst_n high over a few edges only, then low again for the minimum length
  task automatic short_release(int phase, int high_edges);
    rise(phase);
    repeat (high_edges) @(posedge clk);
    #(phase) rst_n = 1'b0;
    last_fall_edge = edges;
    repeat (RESET_CYCLES) @(posedge clk);
  endtask

  task automatic offer_problem(int rows, int columns);
    int per_row;
    logic [127:0] data;
    per_row = (columns + 3) / 4;
    offered.push_back({1'b0, problem_header()});
    for (int i = 0; i < rows; i++) begin
      for (int b = 0; b < per_row; b++) begin
        for (int e = 0; e < 4; e++)
          data[32*e +: 32] = (4 * b + e == i) ? ONE : 32'h3E000000 + 32'((i * 7 + b * 3 + e) << 16);
        offered.push_back({i == rows - 1 && b == per_row - 1, data});
      end
    end
  endtask

  task automatic wait_beats(int count);
    int target;
    target = beats_taken + count;
    while (beats_taken < target)
      @(posedge clk);
  endtask

  // RUN
  task automatic run();
    int entries_expected;

    // POWER-ON RESET
    repeat (RESET_CYCLES) @(posedge clk);

    // MID-LOAD RESETS AT FIVE PHASES
    // Each problem is 40 x 64, 640 data beats, and rst_n falls after a different number of
    // them. A short release follows, high over one, two or three edges, with the interrupted
    // beat still offered.
    for (int phase = 1; phase <= 2 * PHASES - 1; phase += 2) begin
      release_with(phase, config_beat(ROWS, COLUMNS, 1));
      offer_problem(ROWS, COLUMNS);
      wait_beats(37 + 61 * phase);
      fall_and_hold(phase);
      check(fall_to_last_beat == 3, "the last beat before the reset was not taken at the third edge after rst_n fell");
      short_release(phase, 1 + (phase / 2) % 3);
      entries_expected += 2;
    end

    // RESULT WAITING AT THE EGRESS
    // The egress stalls with the result of a 4 x 4 problem offered, and the next
    // configuration waits at the ingress, when rst_n falls.
    release_with(5, config_beat(4, 4, 1));
    offer_problem(4, 4);
    @(negedge clk);
    m_axis_tready = 1'b0;
    while (m_axis_tvalid !== 1'b1)
      @(posedge clk);
    offered.push_back({1'b1, config_beat(4, 4, 1)});
    repeat (10) @(posedge clk);
    fall_and_hold(5);
    entries_expected += 1;
    check(egress_at_entry == 1'b1, "m_axis_tvalid fell before the fourth edge after rst_n fell");
    @(negedge clk);
    m_axis_tready = 1'b1;
    results.delete();

    // FIRST PROBLEM AFTER RESET
    // Its result must be whole, the first since the reset, with nothing dropped.
    done_pulses  = 0;
    error_pulses = 0;
    release_with(7, config_beat(4, 4, 1));
    offer_problem(4, 4);
    for (int cycle = 0; cycle < 4000 && done_pulses == 0; cycle++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    check(results.size() == 7, $sformatf("%0d result beats of the 4 x 4 problem, expected 7", results.size()));
    if (results.size() == 7) begin
      check(results[0][127:96] == {8'h81, SIGNATURE}, "result header type or signature");
      check(results[0][71:0] == {16'd0, 8'd1, 8'd4, 8'd4, 8'd0, 8'd4, 6'd0, 2'b00, 8'd3},
            $sformatf("result header fields %018x", results[0][71:0]));
      foreach (results[beat])
        check(results[beat][128] == (beat == 6), $sformatf("tlast on result beat %0d", beat));
    end
    check(done_pulses == 1, $sformatf("%0d sb_done pulses for one result", done_pulses));
    check(error_pulses == 0, $sformatf("%0d sb_error pulses with no error", error_pulses));

    check(entries == entries_expected, $sformatf("%0d reset entries seen, expected %0d", entries, entries_expected));
    check(entries_offered == entries, $sformatf("a beat was offered at %0d of %0d reset entries", entries_offered, entries));
    $display("reset_entry_tb: %0d reset entries, %0d exits, %0d beats taken, %0d edges",
             entries, exits, beats_taken, edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset_entry_tb: ingress handshake around reset failed");
    $finish;
  endtask

  // One build holds both engine benches, and only the one named by +unit runs
  initial begin
    if ($value$plusargs("unit=%s", unit) && unit == "reset_entry") begin
      fork
        forever #(PERIOD / 2) clk = !clk;
      join_none
      run();
    end
  end

endmodule
