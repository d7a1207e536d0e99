// Self-checking testbench for the four-lane engine against the reference model's result beats.
module lanes4_tb;

  localparam int MAX_BEATS = 16384;
  localparam int RESET_CYCLES = 64;
  localparam int QUIET_CYCLES = 300;  // watched for stray beats after the last result
  localparam int REPORTED = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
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
    .m_axis_tready (1'b1),
    .sb_done       (sb_done),
    .sb_error      (sb_error),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  logic [131:0] ingress [0:MAX_BEATS];
  logic [191:0] expected [0:MAX_BEATS];
  string        unit;
  string        cases_dir;
  int           ingress_count;
  int           expected_count;
  int           packets;
  int           watchdog;
  int           sent;
  int           received;
  int           done_pulses;
  int           passed;
  int           failed;
  int           cycle;
  int           quiet;
  bit           taken;
  bit           packet_failed [int];
  string        failed_list;

  function automatic string section_name(logic [2:0] section);
    case (section)
      3'd0: return "header";
      3'd1: return "tau";
      3'd2: return "permutation";
      3'd3: return "R";
      default: return "Q^T b";
    endcase
  endfunction

  task automatic compare_beat();
    logic [191:0] want;
    logic [31:0]  got_word;
    logic [31:0]  want_word;
    want = expected[received + 1];
    if ({m_axis_tlast, m_axis_tdata} === want[128:0]) begin
      passed++;
      return;
    end
    failed++;
    packet_failed[int'(want[143:132])] = 1'b1;
    if (failed > REPORTED)
      return;
    $display("lanes4_tb: beat differs from the model, packet %0d beat %0d (%s, column %0d), cycle %0d",
             want[143:132], want[159:144], section_name(want[131:129]), want[175:160], cycle);
    if (m_axis_tlast !== want[128])
      $display("  tlast %b, model %b", m_axis_tlast, want[128]);
    for (int e = 0; e < 4; e++) begin
      got_word  = m_axis_tdata[32*e +: 32];
      want_word = want[32*e +: 32];
      if (got_word !== want_word)
        $display("  word %0d (row %0d): %08x, model %08x", e, want[183:176] + 8'(e), got_word, want_word);
    end
  endtask

  task automatic read_cases();
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    ingress[0]  = '0;
    expected[0] = '0;
    $readmemh({cases_dir, "/lanes4.in.hex"}, ingress);
    $readmemh({cases_dir, "/lanes4.out.hex"}, expected);
    ingress_count  = int'(ingress[0][31:0]);
    watchdog       = int'(ingress[0][63:32]);
    expected_count = int'(expected[0][31:0]);
    packets        = int'(expected[0][63:32]);
    if (ingress_count < 1 || ingress_count >= MAX_BEATS || expected_count < 1 || expected_count >= MAX_BEATS)
      $fatal(1, "lanes4_tb: no beats read from %s (%0d in, %0d out)", cases_dir, ingress_count, expected_count);

    // Each file ends in a word with its end bit set, so a short or padded file is caught
    for (int i = 1; i <= ingress_count + 1; i++)
      if ($isunknown(ingress[i]) || ingress[i][131] != (i == ingress_count + 1))
        $fatal(1, "lanes4_tb: %s/lanes4.in.hex does not hold %0d beats", cases_dir, ingress_count);
    for (int i = 1; i <= expected_count + 1; i++)
      if ($isunknown(expected[i]) || expected[i][191] != (i == expected_count + 1))
        $fatal(1, "lanes4_tb: %s/lanes4.out.hex does not hold %0d beats", cases_dir, expected_count);
  endtask

  // One build holds both engine benches, and only the one named by +unit runs
  initial begin
    if ($value$plusargs("unit=%s", unit) && unit == "lanes4") begin
      read_cases();
      fork
        forever #1 clk = !clk;
      join_none
      run();
    end
  end

  task automatic run();

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // TRAFFIC
    // Inputs change on the falling edge, and every output is read there, which is the value
    // that the next rising edge samples. The egress is always ready, so every cycle with
    // m_axis_tvalid high carries a new beat.
    for (cycle = 0; cycle < watchdog; cycle++) begin
      @(negedge clk);
      if (taken)
        sent++;
      s_axis_tvalid = sent < ingress_count;
      s_axis_tdata  = sent < ingress_count ? ingress[sent + 1][127:0] : '0;
      s_axis_tlast  = sent < ingress_count ? ingress[sent + 1][128] : 1'b0;
      taken = s_axis_tvalid && s_axis_tready;

      if (m_axis_tvalid === 1'b1) begin
        if (received < expected_count) begin
          compare_beat();
        end else begin
          failed++;
          $display("lanes4_tb: result beat past the last expected one, cycle %0d: %032x", cycle, m_axis_tdata);
        end
        received++;
      end
      if (sb_done === 1'b1)
        done_pulses++;
      if (sb_error !== 1'b0) begin
        failed++;
        $display("lanes4_tb: sb_error %b in cycle %0d with no error sent", sb_error, cycle);
      end

      if (received >= expected_count)
        quiet++;
      if (quiet > QUIET_CYCLES)
        break;
    end

    if (received < expected_count) begin
      failed++;
      $display("lanes4_tb: %0d of %0d result beats after %0d cycles", received, expected_count, cycle);
    end
    if (done_pulses != packets) begin
      failed++;
      $display("lanes4_tb: %0d sb_done pulses for %0d results", done_pulses, packets);
    end
    if (packet_failed.size() != 0) begin
      foreach (packet_failed[packet])
        failed_list = $sformatf("%s %0d", failed_list, packet);
      $display("lanes4_tb: %0d of %0d packets with wrong beats:%s", packet_failed.size(), packets, failed_list);
    end
    $display("lanes4_tb: %0d ingress beats sent, %0d result beats in %0d packets, %0d cycles",
             sent, received, done_pulses, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lanes4_tb: four-lane results differ from the model");
    $finish;
  endtask

endmodule
