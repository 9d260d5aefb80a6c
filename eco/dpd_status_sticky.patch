--- a/rtl/gannet_dpd.sv
+++ b/rtl/gannet_dpd.sv
@@ -504,6 +504,7 @@
 
   // PASS CONTROL
   logic        status_send;
+  logic        status_waiting;
   logic [16:0] status_flags;
   logic [15:0] status_passes;
 
@@ -520,6 +521,7 @@
     .bank_empty   (bank_empty),
     .drain_start  (drain_start),
     .drain_done   (drain_done),
+    .status_waiting(status_waiting),
     .status_send  (status_send),
     .status_flags (status_flags),
     .status_passes(status_passes)
@@ -534,11 +536,11 @@
   logic [15:0]  apb_status_passes;
 
   // REVISION
-  // Stepping 2, metal revision 0. Each bit has its own tie pair beside the register file.
+  // Stepping 2, metal revision 1. Each bit has its own tie pair beside the register file.
   logic [7:0] revision;
 
   dpd_revision_code #(
-    .CODE(8'h20)
+    .CODE(8'h21)
   ) u_revision (
     .code(revision)
   );
@@ -582,7 +584,8 @@
     .commit_config    (commit_config),
     .status_send      (status_send),
     .status_flags     (status_flags),
-    .status_passes    (status_passes)
+    .status_passes    (status_passes),
+    .status_waiting   (status_waiting)
   );
 
 endmodule
--- a/rtl/dpd_apb_regs.sv
+++ b/rtl/dpd_apb_regs.sv
@@ -1,4 +1,4 @@
-// APB register file: configuration, step base, commit, revision and the status of the last drained pass.
+// APB register file: configuration, step base, commit, revision and the sticky status of drained passes.
 module dpd_apb_regs (
   input  logic         clk,            // apb_pclk
   input  logic         rst,            // APB reset
@@ -50,6 +50,11 @@
   assign pready = ~port_rst;
 
   // REGISTERS
+  // A flag that arrives in the cycle of a clearing write is set after it.
+  logic [16:0] status_clear;
+
+  assign status_clear = {17{write & word == WORD_STATUS}} & pwdata[16:0];
+
   logic [31:0] repulsion [8];
   logic [31:0] dissipation;
   logic [23:0] seed;
@@ -87,9 +92,11 @@
     if (rst) begin
       status <= '0;
       passes <= '0;
-    end else if (status_load) begin
-      status <= status_flags;
-      passes <= status_passes;
+    end else begin
+      status <= status & ~status_clear | {17{status_load}} & status_flags;
+      if (status_load) begin
+        passes <= status_passes;
+      end
     end
   end
 
@@ -118,10 +125,7 @@
     read_only  = 1'b0;
     case (word)
       WORD_COMMIT:      read_value = {31'd0, commit_pending};
-      WORD_STATUS: begin
-        read_value = {15'd0, status};
-        read_only  = 1'b1;
-      end
+      WORD_STATUS:      read_value = {15'd0, status};
       WORD_PASSES: begin
         read_value = {16'd0, passes};
         read_only  = 1'b1;
--- a/rtl/dpd_cdc.sv
+++ b/rtl/dpd_cdc.sv
@@ -20,7 +20,8 @@
   output logic [335:0] commit_config,
   input  logic         status_send,
   input  logic [16:0]  status_flags,
-  input  logic [15:0]  status_passes
+  input  logic [15:0]  status_passes,
+  output logic         status_waiting  // a snapshot waits for the crossing
 );
 
   logic apb_commit_req;
@@ -146,8 +147,8 @@
   assign commit_config  = commit_hold;
 
   // STATUS, CORE SIDE
-  // A snapshot that arrives during a handshake waits, and the next handshake carries the latest one.
-  logic        status_waiting;
+  // A snapshot that arrives during a handshake waits for the next one. The pass sequencer holds the
+  // next drain while a snapshot waits, so a waiting snapshot is never overwritten.
   logic        status_begin;
   logic [32:0] status_hold;
 
--- a/rtl/dpd_pass_ctrl.sv
+++ b/rtl/dpd_pass_ctrl.sv
@@ -20,6 +20,7 @@
   // DRAIN
   output logic        drain_start,
   input  logic        drain_done,
+  input  logic        status_waiting,  // the last snapshot has not yet entered the crossing
 
   // STATUS SNAPSHOT
   output logic        status_send,
@@ -40,14 +41,15 @@
 
   // START AND DONE
   // ctl_start rises for an opened pass once the last drain is over and every tile has lowered
-  // ctl_done. It falls, and the drain starts, once every tile is done and no bank holds an update.
+  // ctl_done. It falls, and the drain starts, once every tile is done, no bank holds an update and
+  // the last pass's snapshot has entered the crossing.
   logic waiting;
   logic draining;
   logic raise;
   logic lower;
 
   assign raise = waiting & ~draining & ~|ctl_done;
-  assign lower = ctl_start & (&ctl_done) & (&bank_empty);
+  assign lower = ctl_start & (&ctl_done) & (&bank_empty) & ~status_waiting;
 
   always_ff @(posedge clk) begin
     if (rst) begin
