Deliberate test bug: the dropped flag never clears as a header forms, so it stays 1 until a reset.
Caught by: dropped flag \(bit 9\) expected 0, got 1

diff --git a/rtl/qrd_stream_egress.sv b/rtl/qrd_stream_egress.sv
index 1cb39d3..15dd245 100644
--- a/rtl/qrd_stream_egress.sv
+++ b/rtl/qrd_stream_egress.sv
@@ -396,7 +396,7 @@ module qrd_stream_egress #(
     end else if (sb_error) begin
       dropped <= 1'b1;
     end else if (header_push) begin
-      dropped <= 1'b0;
+      dropped <= dropped;
     end
   end
 
