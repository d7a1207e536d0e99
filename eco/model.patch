diff --git a/model/qrd_model.py b/model/qrd_model.py
index b8d7615..e87eb52 100644
--- a/model/qrd_model.py
+++ b/model/qrd_model.py
@@ -21,7 +21,7 @@ MAGNITUDE = 0x7FFFFFFF
 SIGN = 0x80000000
 RECOMPUTE_SCALE = 0x39800000  # 2^-12
 WORD = 0xFFFFFFFF
-RESULT_RESERVED = (0x7F << 9) | (0xFF << 24) | (0xFFFFFF << 72)
+RESULT_RESERVED = (0x3F << 10) | (0xFF << 24) | (0xFFFFFF << 72)
 
 
 @dataclass
@@ -336,16 +336,38 @@ def problem_beats(problem, padding=POS_ZERO):
     return beats
 
 
+class DroppedFlag:
+    """Header bit 9 through a run, with its events in the order in which they reach the engine.
+
+    Ingress beats are taken in the order sent, and none while a problem is held, so an error
+    shown before a problem's last data beat is reported before that problem's header forms.
+    """
+
+    def __init__(self):
+        self.value = False
+
+    def error(self):
+        self.value = True
+
+    def reset(self):
+        self.value = False
+
+    def header(self):
+        value = self.value
+        self.value = False
+        return value
+
+
 def result_beat_count(rank, m, n, nrhs):
     p = n - nrhs
     return (1 + _ceil_div(rank, 4) + _ceil_div(p, 16) + p * _ceil_div(rank, 4)
             + nrhs * _ceil_div(m, 4))
 
 
-def result_beats(result, problem, lanes, sequence):
+def result_beats(result, problem, lanes, sequence, dropped=False):
     header = (_header(TYPE_RESULT) | ((sequence & 0xFFFF) << 56) | (problem.nrhs << 48)
               | (problem.n << 40) | (problem.m << 32) | (lanes << 16)
-              | (int(result.overflow) << 8) | result.rank)
+              | (int(dropped) << 9) | (int(result.overflow) << 8) | result.rank)
     data = [header]
     data += _pack_words(result.tau)
     data += _pack_words(result.perm, per_beat=16, width=8)
@@ -402,6 +424,7 @@ def decode_result(beats):
     return {
         'rank': rank,
         'overflow': bool((header >> 8) & 1),
+        'dropped': bool((header >> 9) & 1),
         'lanes': (header >> 16) & 0xFF,
         'm': m,
         'n': n,
diff --git a/model/tests/test_qrd_model.py b/model/tests/test_qrd_model.py
index 334099c..5cb9908 100644
--- a/model/tests/test_qrd_model.py
+++ b/model/tests/test_qrd_model.py
@@ -415,7 +415,8 @@ def test_result_packet_round_trip(m, n, nrhs, seed):
     assert len(beats) == expected_beats(result.rank, m, n, nrhs)
     decoded = qrd_model.decode_result(beats)
     assert decoded == {
-        'rank': result.rank, 'overflow': False, 'lanes': 8, 'm': m, 'n': n, 'nrhs': nrhs,
+        'rank': result.rank, 'overflow': False, 'dropped': False, 'lanes': 8, 'm': m, 'n': n,
+        'nrhs': nrhs,
         'sequence': (70000 + seed) % 65536, 'tau': result.tau, 'perm': result.perm,
         'r_columns': result.r_columns, 'qtb_columns': result.qtb_columns,
     }
@@ -444,6 +445,37 @@ def test_result_overflow_bit():
         result, problem, 8, 0)[1:])['overflow']
 
 
+def test_result_dropped_bit():
+    problem = random_problem(6, 4, 1, 97)
+    result = factorize(problem)
+    clear = qrd_model.result_beats(result, problem, 8, 0)
+    flagged = qrd_model.result_beats(result, problem, 8, 0, dropped=True)
+    assert flagged[0][0] == clear[0][0] | (1 << 9)
+    assert flagged[1:] == clear[1:]
+    assert qrd_model.decode_result(flagged)['dropped']
+    assert not qrd_model.decode_result(clear)['dropped']
+
+
+def test_dropped_flag_events():
+    flag = qrd_model.DroppedFlag()
+    assert not flag.header()
+
+    # several errors give one flag, and the next header is clear
+    flag.error()
+    flag.error()
+    assert flag.header()
+    assert not flag.header()
+
+    # a reset clears the flag, and an error after it sets it again
+    flag.error()
+    flag.reset()
+    assert not flag.header()
+    flag.error()
+    flag.reset()
+    flag.error()
+    assert flag.header()
+
+
 def corrupt(beats, index, data=None, last=None):
     beats = list(beats)
     old_data, old_last = beats[index]
@@ -456,6 +488,7 @@ def corrupt(beats, index, data=None, last=None):
     lambda beats: corrupt(beats, 0, data=lambda d: d ^ (1 << 100)),
     lambda beats: corrupt(beats, 0, data=lambda d: d ^ (1 << 127)),
     lambda beats: corrupt(beats, 0, data=lambda d: d | (1 << 12)),
+    lambda beats: corrupt(beats, 0, data=lambda d: d | (1 << 10)),
     lambda beats: corrupt(beats, 1, data=lambda d: d | (0xFF << 96)),
     lambda beats: corrupt(beats, -1, last=False),
     lambda beats: corrupt(beats, 1, last=True),
