--- a/rtl/seq_check.sv
+++ b/rtl/seq_check.sv
@@ -123,7 +123,10 @@
         drop_acks     = !waiting_q;
       end
       else if (header_kind == FLIT_ANSWER) begin
-        end_wait      = waiting_q && (header_ack_seq == request_tag_q);
+        // An answer in the cycle that repeats the request answers the
+        // superseded tag and is ignored, so no request can follow the
+        // end of the wait.
+        end_wait      = waiting_q && (header_ack_seq == request_tag_q) && !init_retry;
         load_expected = end_wait;
       end
       else if (waiting_q) begin
@@ -401,7 +404,8 @@
 
   assert property (@(posedge clk) disable iff (reset || !check_enable) !(dec_beat_valid && dec_beat_first) || dec_valid)
     else $error("beat 0 without a verdict");
-  assert property (@(posedge clk) disable iff (reset || !check_enable) !(ack_valid_q && ack_kind_q == OUT_ACK) || !nak_due_q)
-    else $error("ACK sent while a NAK was due");
+  // A NAK raised in the cycle that chose an ACK is due only after it
+  assert property (@(posedge clk) disable iff (reset || !check_enable) !(ack_valid_q && ack_kind_q == OUT_ACK) || !$past(nak_due_q))
+    else $error("ACK chosen while a NAK was due");
 
 endmodule
