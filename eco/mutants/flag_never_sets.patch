Deliberate test bug: the dropped flag never sets, so every header carries 0.
Caught by: dropped flag \(bit 9\) expected 1, got 0

diff --git a/rtl/qrd_stream_egress.sv b/rtl/qrd_stream_egress.sv
index 1cb39d3..cee3452 100644
--- a/rtl/qrd_stream_egress.sv
+++ b/rtl/qrd_stream_egress.sv
@@ -394,7 +394,7 @@ module qrd_stream_egress #(
     if (reset) begin
       dropped <= 1'b0;
     end else if (sb_error) begin
-      dropped <= 1'b1;
+      dropped <= 1'b0;
     end else if (header_push) begin
       dropped <= 1'b0;
     end
