`timescale 1ns/1ps

module qrd_tb;

  // SCRIPT FORMAT
  localparam int DEPTH = 16384;
  localparam longint RESET_CYCLES = 64;      // minimum length of rst_n low
  localparam longint RESET_QUIET = 4;        // outputs low from this edge after rst_n falls
  localparam longint READY_AFTER_RESET = 4;  // edges from rst_n rising to s_axis_tready
  localparam longint READY_AFTER_RESULT = 2; // edges from the last result beat to s_axis_tready
  localparam int     READY_LOW_LIMIT = 3;    // s_axis_tready low in a row, no problem held
  localparam longint ERROR_WINDOW = 8;
  localparam longint ROW_SPACING = 4;
  localparam int DRAIN_CYCLES = 64;
  localparam int MESSAGE_LIMIT = 20;
  localparam int MAX_PACKETS = 256;
  localparam int TOLERANCE = 10;           // percent of the predicted problem cycles
  localparam real STROBE_NS = 0.001;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_RESET = 4'd2;
  localparam logic [3:0] OP_BLOCK = 4'd3;
  localparam logic [3:0] OP_LIMIT = 4'd4;
  localparam logic [3:0] OP_MEASURE = 4'd5;

  localparam logic [3:0] WHEN_NOW = 4'd0;
  localparam logic [3:0] WHEN_IDLE = 4'd1;
  localparam logic [3:0] WHEN_EGRESS_BEATS = 4'd2;
  localparam logic [3:0] WHEN_EGRESS_WAITING = 4'd3;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_BEAT = 4'd1;

  // A configuration header offered while rst_n is low, which must never be taken
  localparam logic [127:0] POISON = {8'h01, 24'hA73D51, 40'd0, 8'd0, 8'd2, 8'd2, 32'd0};

  // PORTS
  logic         clk_core;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         sb_done;
  logic         sb_error;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  qrd_engine dut (
    .clk_core      (clk_core),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [191:0] script [DEPTH];
  logic [191:0] expected [DEPTH];

  // RUN SETTINGS
  string  test_name;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  int     ready_percent;
  int     gap_percent;
  int     seed;
  string  cases;
  longint limit;
  logic [31:0] random_state;

  // RESET STATE
  longint edges;
  longint fall_edge;
  longint rise_edge;
  bit     rise_seen;
  int     resets;

  // INGRESS STATE
  int     script_index;
  bit     script_done;
  bit     offering;
  bit     beat_armed;
  bit     reset_armed;
  bit     reset_triggered;
  int     wait_cycles;
  bit     first_after_reset;
  bit     egress_blocked;
  bit     egress_waiting;
  bit     held;
  longint held_edge;
  longint row_edge [3];
  bit     row_seen [3];
  int     beats_in;
  bit     fresh;                // no beat taken since the reset
  longint ready_return;         // edge at which s_axis_tready must be high again
  int     ready_low_run;

  // EGRESS STATE
  int     expected_index;
  int     packet;
  int     packet_beat;
  bit     packet_bad;
  int     sequence_number;
  int     lanes;
  int     packets_done;
  int     packets_cut;
  bit     stalled;
  logic [128:0] stalled_beat;
  longint done_due;
  int     stall_left;
  int     stall_index;          // expected beat that has had its stall
  int     mismatch_index;
  bit     idle_data_reported;   // nonzero m_axis_tdata already reported in this idle stretch
  int     dropped_index;        // header whose dropped flag is already reported
  bit     error_since_result;   // sb_error since the last result ended or the reset
  int     headers_taken;
  int     headers_dropped;

  // ERROR WINDOWS
  longint error_due [$];
  int     errors_expected;
  int     errors_seen;

  // MEASUREMENT
  bit     measure;
  int     tolerance;
  bit     figures;
  longint done_edge [MAX_PACKETS];
  int     predicted [MAX_PACKETS];

  // RESULT
  int     failures;
  int     mismatches;
  int     drain;

  // FUNCTIONS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic string section_name(logic [3:0] section);
    case (section)
      4'd0: return "header";
      4'd1: return "tau";
      4'd2: return "permutation";
      4'd3: return "R";
      4'd4: return "Q^T b";
      default: return "?";
    endcase
  endfunction

  // Failures are printed rather than raised with $error, which would end the run at the first
  task automatic fail(string text);
    failures++;
    if (failures <= MESSAGE_LIMIT)
      $display("ERROR cycle %0d: %s", edges, text);
    else if (failures == MESSAGE_LIMIT + 1)
      $display("further failures are counted but not printed");
  endtask

  function automatic logic [3:0] script_op(int index);
    return script[index][139:136];
  endfunction

  // CLOCK
  initial begin
    clk_core = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    $display("clock period %0.3f ns", period_ns);
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // START
  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    edges = 0;
    fall_edge = 0;
    rise_edge = 0;
    rise_seen = 1'b0;
    resets = 0;
    script_index = 0;
    script_done = 1'b0;
    offering = 1'b0;
    beat_armed = 1'b0;
    reset_armed = 1'b0;
    reset_triggered = 1'b0;
    wait_cycles = 0;
    first_after_reset = 1'b0;
    egress_blocked = 1'b0;
    egress_waiting = 1'b0;
    held = 1'b0;
    held_edge = 0;
    beats_in = 0;
    fresh = 1'b0;
    ready_return = -1;
    ready_low_run = 0;
    for (int b = 0; b < 3; b++) begin
      row_edge[b] = 0;
      row_seen[b] = 1'b0;
    end
    expected_index = 0;
    packet = 0;
    packet_beat = 0;
    packet_bad = 1'b0;
    sequence_number = 0;
    lanes = 0;
    packets_done = 0;
    packets_cut = 0;
    stalled = 1'b0;
    stalled_beat = '0;
    done_due = -1;
    stall_left = 0;
    stall_index = -1;
    mismatch_index = -1;
    idle_data_reported = 1'b0;
    dropped_index = -1;
    error_since_result = 1'b0;
    headers_taken = 0;
    headers_dropped = 0;
    error_due.delete();
    errors_expected = 0;
    errors_seen = 0;
    measure = 1'b0;
    tolerance = TOLERANCE;
    figures = 1'b0;
    failures = 0;
    mismatches = 0;
    drain = -1;
    limit = 2000000;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      done_edge[i] = -1;
      predicted[i] = 0;
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;

    // Vectors, with every word marked unread first so that a short or missing file fails
    for (int i = 0; i < DEPTH; i++) begin
      script[i] = '1;
      expected[i] = '1;
    end
    if (test_name == "") begin
      fail("no +test=NAME given");
    end else begin
      $readmemh({cases, test_name, ".in.hex"}, script);
      $readmemh({cases, test_name, ".out.hex"}, expected);
    end
    $display("run %s: egress ready %0d%%, ingress gaps %0d%%, seed %0d",
             test_name, ready_percent, gap_percent, seed);
  end

  // CYCLE LOOP
  // Inputs change on the falling edge, and every port is sampled 1 ps before the rising edge.
  initial begin
    forever begin
      @(posedge clk_core);
      edges++;
      #(high_ns);
      drive();
      #(low_ns - STROBE_NS);
      sample();
    end
  end

  // DRIVE
  task automatic drive();
    if (!rst_n) begin
      if (edges - fall_edge >= RESET_CYCLES) begin
        rst_n = 1'b1;
        rise_edge = edges;
        rise_seen = 1'b1;
        fresh = 1'b1;
        first_after_reset = 1'b1;
      end else begin
        // Both ends of the link are reset with the engine, then offer a beat to catch a transfer
        s_axis_tvalid = edges - fall_edge >= RESET_QUIET;
        s_axis_tdata = POISON;
        s_axis_tlast = 1'b1;
        m_axis_tready = edges - fall_edge >= RESET_QUIET;
        return;
      end
    end

    drive_egress();

    if (offering)
      return;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    step_script();
  endtask

  // A stall holds m_axis_tready low for the beat's stall count once that beat is offered
  task automatic drive_egress();
    logic [191:0] word;

    word = expected[expected_index];
    if (egress_blocked) begin
      m_axis_tready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (m_axis_tvalid === 1'b1 && stall_index != expected_index
                 && word[135:132] == KIND_BEAT && word[191:176] != 0) begin
      stall_index = expected_index;
      stall_left = int'(word[191:176]) - 1;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = chance(ready_percent);
    end
  endtask

  task automatic step_script();
    logic [191:0] word;
    bit           busy;

    busy = 1'b0;
    while (!busy && !script_done) begin
      word = script[script_index];
      case (word[139:136])
        OP_END: begin
          script_done = 1'b1;
        end
        OP_LIMIT: begin
          limit = longint'(word[191:144]);
          script_index++;
        end
        OP_BLOCK: begin
          egress_blocked = 1'b1;
          m_axis_tready = 1'b0;
          script_index++;
        end
        OP_MEASURE: begin
          measure = 1'b1;
          if (word[159:144] != 0)
            tolerance = int'(word[159:144]);
          figures = word[160];
          script_index++;
        end
        OP_BEAT: begin
          if (!beat_armed) begin
            wait_cycles = int'(word[159:144]);
            if (!first_after_reset)
              while (wait_cycles < 64 && chance(gap_percent))
                wait_cycles++;
            beat_armed = 1'b1;
          end
          if (wait_cycles > 0) begin
            wait_cycles--;
            first_after_reset = 1'b0;
          end else begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = word[127:0];
            s_axis_tlast = word[128];
            offering = 1'b1;
          end
          busy = 1'b1;
        end
        OP_RESET: begin
          if (!reset_armed) begin
            reset_armed = 1'b1;
            reset_triggered = 1'b0;
            wait_cycles = int'(word[159:144]);
          end
          if (!reset_triggered)
            reset_triggered = reset_condition(word);
          if (reset_triggered) begin
            if (wait_cycles > 0) begin
              wait_cycles--;
            end else begin
              start_reset();
              script_index++;
              reset_armed = 1'b0;
            end
          end
          busy = 1'b1;
        end
        default: begin
          fail($sformatf("script word %0d of %s%s.in.hex is missing or bad",
                         script_index, cases, test_name));
          script_done = 1'b1;
        end
      endcase
    end
  endtask

  function automatic bit reset_condition(logic [191:0] word);
    case (word[143:140])
      WHEN_NOW: return 1'b1;
      WHEN_IDLE: return !held && error_due.size() == 0 && done_due < 0;
      WHEN_EGRESS_BEATS: return packet == int'(word[175:160]) && packet_beat >= int'(word[191:176]);
      WHEN_EGRESS_WAITING: return egress_waiting;
      default: return 1'b1;
    endcase
  endfunction

  task automatic start_reset();
    logic [3:0] kind;

    rst_n = 1'b0;
    fall_edge = edges;
    resets++;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    egress_blocked = 1'b0;
    egress_waiting = 1'b0;
    stall_left = 0;
    ready_return = -1;
    ready_low_run = 0;

    // Pending errors and the held problem are discarded
    if (error_due.size() != 0)
      fail("reset with an sb_error still due");
    error_due.delete();
    error_since_result = 1'b0;
    done_due = -1;
    sequence_number = 0;
    stalled = 1'b0;
    for (int b = 0; b < 3; b++)
      row_seen[b] = 1'b0;

    // The result of the held problem is cut, so the rest of its packet is skipped
    kind = expected[expected_index][135:132];
    if (held) begin
      if (kind != KIND_BEAT || !(expected[expected_index][130] || expected[expected_index][131]))
        fail($sformatf("reset cut packet %0d after %0d beats, which the case expects whole",
                       packet, packet_beat));
      $display("reset %0d cuts packet %0d after %0d beats", resets, packet, packet_beat);
      while (expected[expected_index][135:132] == KIND_BEAT && !expected[expected_index][128])
        expected_index++;
      if (expected[expected_index][135:132] == KIND_BEAT)
        expected_index++;
      packet++;
      packet_beat = 0;
      packet_bad = 1'b0;
      packets_cut++;
    end
    held = 1'b0;
  endtask

  // SAMPLE
  task automatic sample();
    longint since_fall;
    longint since_rise;
    bit     quiet;
    bit     recovering;
    bit     take_in;
    bit     take_out;

    since_fall = edges - fall_edge;
    since_rise = edges - rise_edge;

    // m_axis_tdata is zero outside a transfer once the first reset has reached the outputs. It is
    // checked ahead of the reset window below, because the rule also holds while a later reset
    // is still on its way to the outputs.
    if ((rise_seen || (!rst_n && since_fall >= RESET_QUIET)) && m_axis_tvalid !== 1'b1
        && m_axis_tdata !== '0) begin
      if (!idle_data_reported)
        fail($sformatf("m_axis_tdata %h while m_axis_tvalid is low", m_axis_tdata));
      idle_data_reported = 1'b1;
    end else begin
      idle_data_reported = 1'b0;
    end

    // Outputs are not judged until the reset has reached them
    if (!rst_n && since_fall < RESET_QUIET) begin
      stalled = 1'b0;
      return;
    end
    quiet = !rst_n;
    recovering = rst_n && rise_seen && since_rise < READY_AFTER_RESET;

    // Watchdog
    if (edges > limit) begin
      fail($sformatf("watchdog at %0d cycles: script word %0d, packet %0d beat %0d, %0d errors due",
                     limit, script_index, packet, packet_beat, error_due.size()));
      finish_run();
    end

    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error}))
      fail($sformatf({"unknown control output: s_axis_tready %b m_axis_tvalid %b ",
                      "m_axis_tlast %b sb_done %b sb_error %b"},
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error));

    // Every control output is low until the internal reset ends
    if ((quiet || recovering)
        && {s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error} !== 5'b00000)
      fail($sformatf({"output active during reset: s_axis_tready %b m_axis_tvalid %b ",
                      "m_axis_tlast %b sb_done %b sb_error %b"},
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_done, sb_error));

    take_in = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    take_out = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    check_done();
    check_error();
    check_error_order();
    if (!quiet && !recovering)
      check_ready();
    check_egress();
    check_stability();

    if (take_in) begin
      if (quiet)
        fail("ingress beat taken during reset");
      else
        take_ingress();
    end
    if (take_out)
      take_egress();

    egress_waiting = rst_n && m_axis_tvalid === 1'b1;
    stalled = rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    stalled_beat = {m_axis_tlast, m_axis_tdata};

    // End of run
    if (drain < 0 && script_done && !offering && rst_n && !held && error_due.size() == 0
        && done_due < 0 && ready_return < 0 && expected[expected_index][135:132] == KIND_END)
      drain = DRAIN_CYCLES;
    if (drain > 0) begin
      drain--;
      if (drain == 0)
        finish_run();
    end
  endtask

  // s_axis_tready once the internal reset has ended
  task automatic check_ready();
    longint since_rise;

    since_rise = edges - rise_edge;
    if (fresh && s_axis_tready !== 1'b1) begin
      if (since_rise == READY_AFTER_RESET)
        fail($sformatf("s_axis_tready low %0d cycles after rst_n rose", since_rise));
      else
        fail("s_axis_tready fell after reset before any beat was taken");
    end

    if (held && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready high while a problem is held (since cycle %0d)", held_edge));

    if (ready_return >= 0) begin
      if (edges < ready_return && s_axis_tready !== 1'b0)
        fail("s_axis_tready rose early after a result");
      if (edges == ready_return) begin
        if (s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready still low %0d cycles after a result ended",
                         READY_AFTER_RESULT));
        ready_return = -1;
      end
    end

    if (held || fresh || ready_return >= 0 || s_axis_tready === 1'b1) begin
      ready_low_run = 0;
    end else begin
      ready_low_run++;
      if (ready_low_run == READY_LOW_LIMIT + 1)
        fail($sformatf("s_axis_tready low for more than %0d cycles with no problem held",
                       READY_LOW_LIMIT));
    end
  endtask

  // m_axis_tlast and the beat offered, in every cycle
  task automatic check_egress();
    logic [191:0] word;
    logic [127:0] want;
    logic [127:0] got;

    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tlast !== 1'b0)
        fail("m_axis_tlast high while m_axis_tvalid is low");
      return;
    end
    if (!rst_n)
      return;

    word = expected[expected_index];
    got = m_axis_tdata;
    if (!held || word[135:132] != KIND_BEAT) begin
      if (!packet_bad)
        fail($sformatf("m_axis_tvalid high with no result due: beat %h (packet %0d)", got, packet));
      packet_bad = 1'b1;
      return;
    end

    // The header's lane count and sequence number come from the run, not the model
    want = word[127:0];
    if (word[129]) begin
      if (lanes == 0 && (got[23:16] == 8'd8 || got[23:16] == 8'd4))
        lanes = int'(got[23:16]);
      if (int'(got[23:16]) != lanes && !packet_bad) begin
        fail($sformatf("packet %0d header reports %0d lanes", packet, got[23:16]));
        packet_bad = 1'b1;
      end
      want[23:16] = got[23:16];
      want[71:56] = 16'(sequence_number);
      check_dropped(word[9], got[9]);
      want[9] = got[9];
    end

    if ({m_axis_tlast, got} !== {word[128], want}) begin
      if (mismatch_index != expected_index)
        mismatches++;
      mismatch_index = expected_index;
      if (!packet_bad) begin
        fail($sformatf("packet %0d beat %0d (%s beat %0d): expected %s%h, got %s%h",
                       packet, packet_beat, section_name(word[139:136]), word[155:140],
                       word[128] ? "last " : "", want, m_axis_tlast ? "last " : "", got));
        for (int e = 0; e < 4; e++)
          if (got[32 * e +: 32] !== want[32 * e +: 32])
            $display("  word %0d: expected %h, got %h", e, want[32 * e +: 32], got[32 * e +: 32]);
      end
      packet_bad = 1'b1;
    end
  endtask

  // Header bit 9 against the case, and the case against the sb_error pulses seen since the
  // last result ended, so that a case file that breaks the port rule fails too
  task automatic check_dropped(logic want, logic got);
    if (dropped_index == expected_index)
      return;
    if (got !== want) begin
      fail($sformatf("packet %0d header: dropped flag (bit 9) expected %b, got %b",
                     packet, want, got));
      dropped_index = expected_index;
    end
    if (want !== error_since_result) begin
      if (error_since_result)
        fail($sformatf("packet %0d header: the case expects dropped flag %b, %s", packet, want,
                       "but sb_error pulsed since the last result"));
      else
        fail($sformatf("packet %0d header: the case expects dropped flag %b, %s", packet, want,
                       "but sb_error did not pulse since the last result"));
      dropped_index = expected_index;
    end
  endtask

  task automatic check_done();
    if (sb_done === 1'b1) begin
      if (done_due == edges)
        done_due = -1;
      else
        fail("sb_done without a result packet ending in the cycle before");
    end else if (done_due >= 0 && edges >= done_due) begin
      fail($sformatf("no sb_done in the cycle after packet %0d ended", packet - 1));
      done_due = -1;
    end
  endtask

  task automatic check_error();
    if (sb_error === 1'b1) begin
      errors_seen++;
      error_since_result = 1'b1;
      if (error_due.size() != 0 && edges <= error_due[0])
        void'(error_due.pop_front());
      else
        fail("sb_error with no error due");
    end
    if (error_due.size() != 0 && edges > error_due[0]) begin
      fail($sformatf("no sb_error within %0d cycles of the beat taken at cycle %0d",
                     ERROR_WINDOW, error_due[0] - ERROR_WINDOW));
      void'(error_due.pop_front());
    end
  endtask

  // No sb_error from the ninth cycle after a problem's last data beat until its result's last
  // beat, so every pulse lands on the right side of the header that takes the dropped flag
  task automatic check_error_order();
    if (held && edges - held_edge > ERROR_WINDOW && sb_error === 1'b1)
      fail($sformatf("sb_error high %0d cycles after the last data beat of packet %0d, %s",
                     edges - held_edge, packet, "before its result ended"));
  endtask

  task automatic check_stability();
    if (stalled && rst_n) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tlast, m_axis_tdata} !== stalled_beat)
        fail($sformatf("m_axis beat changed while stalled: %h to %h", stalled_beat,
                       {m_axis_tlast, m_axis_tdata}));
    end
  endtask

  task automatic take_ingress();
    logic [191:0] word;
    int           b;

    word = script[script_index];
    beats_in++;
    first_after_reset = 1'b0;
    fresh = 1'b0;

    if (word[129]) begin
      error_due.push_back(edges + 1 + ERROR_WINDOW);
      errors_expected++;
    end
    if (word[134])
      for (int r = 0; r < 3; r++)
        row_seen[r] = 1'b0;
    if (word[130]) begin
      b = int'(word[132:131]);
      if (row_seen[b] && edges - row_edge[b] < ROW_SPACING)
        fail($sformatf("beat %0d of a row taken %0d cycles after the row before (n <= 12)",
                       b, edges - row_edge[b]));
      row_edge[b] = edges;
      row_seen[b] = 1'b1;
    end
    if (word[133]) begin
      held = 1'b1;
      held_edge = edges + 1;
    end

    offering = 1'b0;
    beat_armed = 1'b0;
    script_index++;
  endtask

  task automatic take_egress();
    logic [191:0] word;

    word = expected[expected_index];
    if (word[135:132] != KIND_BEAT || !held)
      return;
    if (word[129]) begin
      predicted[packet < MAX_PACKETS ? packet : MAX_PACKETS - 1] = int'(word[175:156]);
      headers_taken++;
      headers_dropped += int'(word[9]);
    end

    expected_index++;
    packet_beat++;
    if (word[128]) begin
      if (word[130])
        fail($sformatf("packet %0d completed before the reset that should cut it", packet));
      if (packet < MAX_PACKETS)
        done_edge[packet] = edges + 1;
      done_due = edges + 1;
      ready_return = edges + 1 + READY_AFTER_RESULT;
      held = 1'b0;
      error_since_result = 1'b0;
      sequence_number++;
      packets_done++;
      packet++;
      packet_beat = 0;
      packet_bad = 1'b0;
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    longint interval;
    longint worst;
    longint total;
    int     count;
    real    error_ratio;

    if (measure) begin
      worst = 0;
      total = 0;
      count = 0;
      for (int i = 1; i < packet && i < MAX_PACKETS; i++) begin
        if (done_edge[i] < 0 || done_edge[i - 1] < 0)
          continue;
        interval = done_edge[i] - done_edge[i - 1];
        error_ratio = (real'(interval) - real'(predicted[i])) / real'(predicted[i]);
        $display("problem %0d: %0d cycles, model %0d (%0.1f%%)", i, interval, predicted[i],
                 100.0 * error_ratio);
        if (100.0 * error_ratio > real'(tolerance) || 100.0 * error_ratio < -real'(tolerance))
          fail($sformatf("problem %0d took %0d cycles, more than %0d%% from the model's %0d",
                         i, interval, tolerance, predicted[i]));
        worst = interval > worst ? interval : worst;
        total += interval;
        count++;
      end
      if (count == 0) begin
        fail("no interval between two results to measure");
      end else begin
        $display("worst interval %0d cycles, mean %0d", worst, total / longint'(count));
        // The goal is a sustained rate, so the figure is the mean interval of the back-to-back run
        if (figures) begin
          $display("FIGURE problem_cycles %0d", total / longint'(count));
          $display("FIGURE lanes %0d", lanes);
        end
      end
    end

    $display("%0d ingress beats, %0d results, %0d cut by reset, %0d resets, sb_error %0d of %0d",
             beats_in, packets_done, packets_cut, resets, errors_seen, errors_expected);
    $display("%0d result headers taken, %0d with the dropped flag", headers_taken, headers_dropped);
    if (expected[expected_index][135:132] != KIND_END)
      fail($sformatf("run ended at packet %0d beat %0d with results still expected",
                     packet, packet_beat));
    if (errors_seen != errors_expected)
      fail($sformatf("sb_error pulsed %0d times, %0d expected", errors_seen, errors_expected));
    if (mismatches != 0)
      $display("%0d result beats differ from the model", mismatches);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
