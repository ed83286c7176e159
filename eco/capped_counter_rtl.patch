diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,6 +23,7 @@
   output logic        cfg_hold,
   input  logic [15:0] status_completed,
   input  logic [7:0]  status_dropped,
+  input  logic [6:0]  status_capped,
   input  logic        status_busy
 );
 
@@ -77,6 +78,7 @@
   logic        config_copy;
   logic [15:0] hold_completed;
   logic [7:0]  hold_dropped;
+  logic [6:0]  hold_capped;
   logic        hold_busy;
 
   // Gate the APB clock
@@ -151,7 +153,7 @@
       end else if (status_request && status_ack_seen) begin
         ready_response <= 1'b1;
         error_response <= 1'b0;
-        read_response <= {7'd0, hold_busy, hold_dropped, hold_completed};
+        read_response <= {hold_capped, hold_busy, hold_dropped, hold_completed};
         status_request <= 1'b0;
       end else if (core_reset_seen) begin
         ready_response <= 1'b1;
@@ -310,6 +312,7 @@
       hold_completed <= status_completed;
       hold_dropped <= status_dropped;
       hold_busy <= status_busy;
+      hold_capped <= status_capped;
     end
   end
 
diff -u a/rtl/nice.sv b/rtl/nice.sv
--- a/rtl/nice.sv
+++ b/rtl/nice.sv
@@ -71,6 +71,7 @@
   logic                    cfg_hold;
   logic [15:0]             status_completed;
   logic [7:0]              status_dropped;
+  logic [6:0]              status_capped;
   logic                    status_busy;
 
   logic [3:0]              bank_ce;
@@ -279,6 +280,7 @@
     .cfg_hold            (cfg_hold),
     .status_completed    (status_completed),
     .status_dropped      (status_dropped),
+    .status_capped       (status_capped),
     .status_busy         (status_busy),
     .re_read_en          (re_read_en),
     .re_read_addr        (re_read_addr),
@@ -474,6 +476,7 @@
     .cfg_hold        (cfg_hold),
     .status_completed(status_completed),
     .status_dropped  (status_dropped),
+    .status_capped   (status_capped),
     .status_busy     (status_busy)
   );
 
diff -u a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -23,6 +23,7 @@
   input  logic         cfg_hold,
   output logic [15:0]  status_completed,
   output logic [7:0]   status_dropped,
+  output logic [6:0]   status_capped,
   output logic         status_busy,
 
   output logic [1:0]   re_read_en,
@@ -940,15 +941,19 @@
     end
   end
 
-  // Count completed and dropped RBGs
+  // Count completed, dropped and capped RBGs
   always_ff @(posedge seq_clk) begin
     if (rst) begin
       status_completed <= '0;
       status_dropped <= '0;
+      status_capped <= '0;
     end else begin
       if (finish_rbg) begin
         status_completed <= status_completed + 16'd1;
       end
+      if (finish_rbg && !converged && status_capped != 7'd127) begin
+        status_capped <= status_capped + 7'd1;
+      end
       if (drop_pulse && status_dropped != 8'd255) begin
         status_dropped <= status_dropped + 8'd1;
       end
