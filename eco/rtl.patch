--- a/rtl/escalation_control.sv
+++ b/rtl/escalation_control.sv
@@ -307,6 +307,8 @@
   end
 
   // soft-read request port, raised seven cycles after the sample held
+  // A request whose decode ends in the cycle in which it would rise is withdrawn. Only
+  // sreq_valid looks at the end, since sreq_data means nothing while sreq_valid is low.
   logic       request_delay;
   logic       waiting;
   logic       raise;
@@ -326,7 +328,7 @@
     end else begin
       request_delay <= decide & ~end_now;
       waiting <= ~end_now & ((waiting & ~raise) | request_delay);
-      sreq_valid <= raise | (sreq_valid & ~sreq_ready);
+      sreq_valid <= (raise & ~end_now) | (sreq_valid & ~sreq_ready);
       port_current <= ~end_now & (raise | (port_current & ~transfer));
       soft_open <= running & ~end_now & (soft_open | (transfer & port_current));
     end
