diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index 62a3f76..3f246a7 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -124,6 +124,8 @@ class Run:
         self.config = (64, 32, 1, qm.POS_ZERO)
         self.measured = False
         self.stalls = None
+        self.dropped = qm.DroppedFlag()
+        self.flagged = 0
 
     def note(self, text):
         self.listing.append(text)
@@ -138,6 +140,8 @@ class Run:
         word |= (OP_BEAT << OP_SHIFT) | (gap << ARG0_SHIFT)
         self.script.append(word)
         self.cycles += gap + 1
+        if error:
+            self.dropped.error()
 
     def raw(self, beats, error_at=None, gap=0, text=None):
         """Beats that the engine must drop, with the error shown by beat error_at."""
@@ -164,7 +168,7 @@ class Run:
         return qm.Problem(m, n, nrhs, rho, a)
 
     def problem(self, a, text, gap=0, padding=0, cut=False, may_cut=False, stalls=None,
-                check=None):
+                check=None, dropped=None):
         problem = self.make(a)
         assert qm.check_problem(problem) is None, text
         result = qm.factorize(problem)
@@ -178,19 +182,24 @@ class Run:
                 spaced = (index - 1) % per_row
             self.beat(data, last, gap=gap if index == 0 else 0, spaced=spaced,
                       end=last, problem=index == 0)
-        self.expect(problem, result, cut, may_cut, stalls or self.stalls)
+        flag = self.dropped.header()
+        if dropped is not None:
+            require(flag == dropped, 'dropped flag %d in a case that wants %d' % (flag, dropped))
+        self.flagged += flag
+        self.expect(problem, result, flag, cut, may_cut, stalls or self.stalls)
         ending = '; cut by reset' if cut else '; may be cut by reset' if may_cut else ''
-        self.note('packet %d: %s; m %d n %d nrhs %d rho 0x%08x; rank %d overflow %d; '
+        self.note('packet %d: %s; m %d n %d nrhs %d rho 0x%08x; rank %d overflow %d dropped %d; '
                   'perm %s%s' % (self.packets, text, problem.m, problem.n, problem.nrhs,
-                                 problem.rho, result.rank, result.overflow,
+                                 problem.rho, result.rank, result.overflow, flag,
                                  result.perm, ending))
         self.packets += 1
         return problem, result
 
-    def expect(self, problem, result, cut, may_cut, stalls):
-        beats = qm.result_beats(result, problem, LANES, 0)
+    def expect(self, problem, result, dropped, cut, may_cut, stalls):
+        beats = qm.result_beats(result, problem, LANES, 0, dropped)
         decoded = qm.decode_result(beats)
         assert decoded['perm'] == result.perm and decoded['rank'] == result.rank
+        assert decoded['dropped'] == dropped
         predicted = cycle_model.problem_cycles(problem, LANES, result)
         self.cycles += predicted
         sections = [(SECTION_HEADER, 1), (SECTION_TAU, ceil_div(result.rank, 4)),
@@ -224,6 +233,7 @@ class Run:
         self.script.append(word)
         self.cycles += delay + 80
         self.config = (64, 32, 1, qm.POS_ZERO)
+        self.dropped.reset()
         self.note('reset: %s' % text)
 
     def block_egress(self):
@@ -248,7 +258,8 @@ class Run:
         write_hex(CASES / (self.name + '.out.hex'), expected, EXPECTED_DIGITS)
         text = ['# ' + NOTICE, '# ' + self.title,
                 '# %d ingress entries, %d result beats, about %d cycles, watchdog %d'
-                % (len(script), len(self.expected), self.cycles, limit)]
+                % (len(script), len(self.expected), self.cycles, limit),
+                '# %d of %d result headers with the dropped flag' % (self.flagged, self.packets)]
         (CASES / (self.name + '.txt')).write_text('\n'.join(text + self.listing) + '\n')
         return self.cycles
 
@@ -730,9 +741,38 @@ def run_errors():
         run.problem(gaussian(rng, 6, 5), 'before a bad packet', stalls=stall_pattern)
         run.raw(packet, error_at, 0, text + ', right behind a result')
     run.problem(gaussian(rng, 6, 5), 'right behind the last bad packet', stalls=stall_pattern)
+    dropped_flag_cases(run, rng, bad, data_beat)
     return run
 
 
+def dropped_flag_cases(run, rng, bad, data_beat):
+    run.note('dropped flag')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'no error since the last result', dropped=False)
+
+    # One error of each kind, then two problems back to back
+    for packet, error_at, text in bad:
+        run.raw(packet, error_at, 0, text)
+        run.problem(gaussian(rng, 6, 5), 'after one error', dropped=True)
+        run.problem(gaussian(rng, 6, 5), 'right behind it, no error between', dropped=False)
+
+    # Several errors before one problem
+    for packet, error_at, text in bad[:3]:
+        run.raw(packet, error_at, 0, text + ', one of three in a row')
+    run.problem(gaussian(rng, 6, 5), 'after three errors', dropped=True)
+    run.problem(gaussian(rng, 6, 5), 'next result', dropped=False)
+    run.problem(gaussian(rng, 6, 5), 'next result', dropped=False)
+
+    # A 1 x 1 problem is taken within the error window of the beat just ahead of it, where
+    # the specification lets the sb_error pulse come after the problem's last data beat
+    run.configure(1, 1, 0)
+    run.raw([data_beat(True)], 0, 0, 'data beat with tlast right ahead of a 1 x 1 problem')
+    run.problem(gaussian(rng, 1, 1), '1 x 1 right behind an error', dropped=True)
+    run.bad_config(0, 1, 0, 0, 'm = 0 right ahead of a 1 x 1 problem')
+    run.problem(gaussian(rng, 1, 1), '1 x 1 right behind an error', dropped=True)
+    run.problem(gaussian(rng, 1, 1), '1 x 1, no error between', dropped=False)
+
+
 def run_reset():
     run = Run('reset', 'resets from idle, in packets, mid-problem, in every cycle of a problem, '
               'at each result beat and with the egress blocked')
@@ -804,10 +844,55 @@ def run_reset():
         else:
             run.reset(WHEN_EGRESS_BEATS, 12, packet=run.packets - 1, beats=beat,
                       text='egress stalled on beat %d' % beat)
+    dropped_flag_resets(run, rng)
     sweep_resets(run)
     return run
 
 
+def dropped_flag_resets(run, rng):
+    stray = [(0x5A5A << 64, True)]
+    run.note('dropped flag across resets')
+
+    # An error, then a reset with nothing dropped after it
+    run.configure(6, 5, 1)
+    run.raw(stray, 0, text='stray beat before a reset')
+    run.reset(WHEN_IDLE, 3, text='from idle after an error')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'first result after the reset', dropped=False)
+
+    # An error, then a reset in an ingress packet that the sender drops
+    run.raw(stray, 0, text='stray beat before a packet')
+    beats = qm.problem_beats(run.make(gaussian(rng, 6, 5)))
+    run.raw(beats[:6])
+    run.reset(WHEN_IDLE, 0, text='ingress mid-packet after an error, the sender drops the packet')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'first result after the reset', dropped=False)
+
+    # A reset in an ingress packet that the sender resumes, so the engine drops its rest
+    beats = qm.problem_beats(run.make(gaussian(rng, 6, 5)))
+    run.raw(beats[:4])
+    run.reset(WHEN_NOW, 1, text='ingress mid-packet, the sender resumes the packet')
+    run.raw(beats[4:], 0, text='rest of the interrupted packet')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'first result after beats dropped', dropped=True)
+    run.problem(gaussian(rng, 6, 5), 'next result', dropped=False)
+
+    # An error, then a reset that cuts the next problem before its header forms
+    run.raw(stray, 0, text='stray beat before a problem')
+    run.problem(gaussian(rng, 6, 5), 'cut while factorized', cut=True, dropped=True)
+    run.reset(WHEN_NOW, 40, text='mid-problem after an error')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'first result after the reset', dropped=False)
+
+    # A reset while the egress stalls on a header that carries the flag
+    run.raw(stray, 0, text='stray beat before a problem')
+    run.problem(gaussian(rng, 6, 5), 'cut while the egress stalls on its header', cut=True,
+                dropped=True, stalls=lambda packet, position, total: 30 if position == 0 else 0)
+    run.reset(WHEN_EGRESS_WAITING, 12, text='egress stalled on a header with the flag')
+    run.configure(6, 5, 1)
+    run.problem(gaussian(rng, 6, 5), 'first result after the reset', dropped=False)
+
+
 def sweep_problem():
     """A 4 x 3 problem that recomputes a norm at step 0 and runs three steps."""
     rng = np.random.default_rng(9500)
@@ -858,8 +943,8 @@ def main(argv=None):
             continue
         cycles = run.write()
         total += cycles
-        print('%-10s %4d packets  %5d script words  about %6d cycles'
-              % (run.name, run.packets, len(run.script), cycles))
+        print('%-10s %4d packets  %3d dropped  %5d script words  about %6d cycles'
+              % (run.name, run.packets, run.flagged, len(run.script), cycles))
     print('about %d cycles in all (each run once)' % total)
     return 0
 
diff --git a/tb/qrd_tb.sv b/tb/qrd_tb.sv
index 79cacc1..bdb4110 100644
--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -82,6 +82,7 @@ module qrd_tb;
   int     ready_percent;
   int     gap_percent;
   int     seed;
+  string  cases;
   longint limit;
   logic [31:0] random_state;
 
@@ -128,6 +129,10 @@ module qrd_tb;
   int     stall_index;          // expected beat that has had its stall
   int     mismatch_index;
   bit     idle_data_reported;   // nonzero m_axis_tdata already reported in this idle stretch
+  int     dropped_index;        // header whose dropped flag is already reported
+  bit     error_since_result;   // sb_error since the last result ended or the reset
+  int     headers_taken;
+  int     headers_dropped;
 
   // ERROR WINDOWS
   longint error_due [$];
@@ -246,6 +251,10 @@ module qrd_tb;
     stall_index = -1;
     mismatch_index = -1;
     idle_data_reported = 1'b0;
+    dropped_index = -1;
+    error_since_result = 1'b0;
+    headers_taken = 0;
+    headers_dropped = 0;
     error_due.delete();
     errors_expected = 0;
     errors_seen = 0;
@@ -270,6 +279,9 @@ module qrd_tb;
       gap_percent = 0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    // The patched generator writes the cases into the patched copy
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/src/tests/cases/";
     random_state = 32'h9E3779B9 ^ seed;
     if (random_state == 0)
       random_state = 32'h1;
@@ -282,8 +294,8 @@ module qrd_tb;
     if (test_name == "") begin
       fail("no +test=NAME given");
     end else begin
-      $readmemh({"tests/cases/", test_name, ".in.hex"}, script);
-      $readmemh({"tests/cases/", test_name, ".out.hex"}, expected);
+      $readmemh({cases, test_name, ".in.hex"}, script);
+      $readmemh({cases, test_name, ".out.hex"}, expected);
     end
     $display("run %s: egress ready %0d%%, ingress gaps %0d%%, seed %0d",
              test_name, ready_percent, gap_percent, seed);
@@ -416,8 +428,8 @@ module qrd_tb;
           busy = 1'b1;
         end
         default: begin
-          fail($sformatf("script word %0d of tests/cases/%s.in.hex is missing or bad",
-                         script_index, test_name));
+          fail($sformatf("script word %0d of %s%s.in.hex is missing or bad",
+                         script_index, cases, test_name));
           script_done = 1'b1;
         end
       endcase
@@ -453,6 +465,7 @@ module qrd_tb;
     if (error_due.size() != 0)
       fail("reset with an sb_error still due");
     error_due.delete();
+    error_since_result = 1'b0;
     done_due = -1;
     sequence_number = 0;
     stalled = 1'b0;
@@ -534,6 +547,7 @@ module qrd_tb;
 
     check_done();
     check_error();
+    check_error_order();
     if (!quiet && !recovering)
       check_ready();
     check_egress();
@@ -633,6 +647,8 @@ module qrd_tb;
       end
       want[23:16] = got[23:16];
       want[71:56] = 16'(sequence_number);
+      check_dropped(word[9], got[9]);
+      want[9] = got[9];
     end
 
     if ({m_axis_tlast, got} !== {word[128], want}) begin
@@ -651,6 +667,27 @@ module qrd_tb;
     end
   endtask
 
+  // Header bit 9 against the case, and the case against the sb_error pulses seen since the
+  // last result ended, so that a case file that breaks the port rule fails too
+  task automatic check_dropped(logic want, logic got);
+    if (dropped_index == expected_index)
+      return;
+    if (got !== want) begin
+      fail($sformatf("packet %0d header: dropped flag (bit 9) expected %b, got %b",
+                     packet, want, got));
+      dropped_index = expected_index;
+    end
+    if (want !== error_since_result) begin
+      if (error_since_result)
+        fail($sformatf("packet %0d header: the case expects dropped flag %b, %s", packet, want,
+                       "but sb_error pulsed since the last result"));
+      else
+        fail($sformatf("packet %0d header: the case expects dropped flag %b, %s", packet, want,
+                       "but sb_error did not pulse since the last result"));
+      dropped_index = expected_index;
+    end
+  endtask
+
   task automatic check_done();
     if (sb_done === 1'b1) begin
       if (done_due == edges)
@@ -666,6 +703,7 @@ module qrd_tb;
   task automatic check_error();
     if (sb_error === 1'b1) begin
       errors_seen++;
+      error_since_result = 1'b1;
       if (error_due.size() != 0 && edges <= error_due[0])
         void'(error_due.pop_front());
       else
@@ -678,6 +716,14 @@ module qrd_tb;
     end
   endtask
 
+  // No sb_error from the ninth cycle after a problem's last data beat until its result's last
+  // beat, so every pulse lands on the right side of the header that takes the dropped flag
+  task automatic check_error_order();
+    if (held && edges - held_edge > ERROR_WINDOW && sb_error === 1'b1)
+      fail($sformatf("sb_error high %0d cycles after the last data beat of packet %0d, %s",
+                     edges - held_edge, packet, "before its result ended"));
+  endtask
+
   task automatic check_stability();
     if (stalled && rst_n) begin
       if (m_axis_tvalid !== 1'b1)
@@ -728,8 +774,11 @@ module qrd_tb;
     word = expected[expected_index];
     if (word[135:132] != KIND_BEAT || !held)
       return;
-    if (word[129])
+    if (word[129]) begin
       predicted[packet < MAX_PACKETS ? packet : MAX_PACKETS - 1] = int'(word[175:156]);
+      headers_taken++;
+      headers_dropped += int'(word[9]);
+    end
 
     expected_index++;
     packet_beat++;
@@ -741,6 +790,7 @@ module qrd_tb;
       done_due = edges + 1;
       ready_return = edges + 1 + READY_AFTER_RESULT;
       held = 1'b0;
+      error_since_result = 1'b0;
       sequence_number++;
       packets_done++;
       packet++;
@@ -789,6 +839,7 @@ module qrd_tb;
 
     $display("%0d ingress beats, %0d results, %0d cut by reset, %0d resets, sb_error %0d of %0d",
              beats_in, packets_done, packets_cut, resets, errors_seen, errors_expected);
+    $display("%0d result headers taken, %0d with the dropped flag", headers_taken, headers_dropped);
     if (expected[expected_index][135:132] != KIND_END)
       fail($sformatf("run ended at packet %0d beat %0d with results still expected",
                      packet, packet_beat));
