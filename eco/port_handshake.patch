--- a/rtl/tsa_csr_cdc.sv
+++ b/rtl/tsa_csr_cdc.sv
@@ -55,7 +55,10 @@
 
   // The synchronised levels read 0 for two cycles after a port reset. The
   // port waits that long, then for the acknowledge to be low, so a stale
-  // acknowledge or core state is never taken for the new access.
+  // acknowledge or core state is never taken for the new access. The request
+  // level is low in every state but PORT_BUSY, so whatever a scan shift or
+  // power-up leaves in these flops, the core sees it low and a core reset
+  // alone returns the handshake to idle.
   assign port_accept = port_state == PORT_IDLE && csr_req && ready_sync;
 
   always_ff @(posedge csr_clk) begin
@@ -71,9 +74,9 @@
       ack_pulse <= 1'b0;
       case (port_state)
         PORT_IDLE: begin
+          request_level <= port_accept;
           if (port_accept) begin
             port_state <= PORT_BUSY;
-            request_level <= 1'b1;
           end else if (csr_req) begin
             port_state <= PORT_WAIT;
             ack_pulse <= 1'b1;
@@ -97,6 +100,7 @@
           end
         end
         default: begin
+          request_level <= 1'b0;
           if (port_settle[1] && !ack_sync) begin
             port_state <= PORT_IDLE;
           end
