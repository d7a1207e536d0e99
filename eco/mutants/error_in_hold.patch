Deliberate test bug: sb_error stays high while a problem is held, which breaks the ordering rule.
Caught by: sb_error high [0-9]+ cycles after the last data beat

diff --git a/rtl/qrd_stream_ingress.sv b/rtl/qrd_stream_ingress.sv
index 63738c7..dc00aa4 100644
--- a/rtl/qrd_stream_ingress.sv
+++ b/rtl/qrd_stream_ingress.sv
@@ -387,7 +387,7 @@ module qrd_stream_ingress (
       done_pending  <= 1'b0;
     end else begin
       s_axis_tready <= ready_next;
-      sb_error      <= event_error;
+      sb_error      <= event_error | (state == HOLD);
       load_start    <= start_problem;
       load_valid    <= event_valid;
       load_done     <= done_pending;
