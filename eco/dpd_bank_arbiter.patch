--- a/rtl/dpd_bank_arbiter.sv
+++ b/rtl/dpd_bank_arbiter.sv
@@ -1,4 +1,4 @@
-// Round-robin arbiter of one accumulator bank over every accumulate lane.
+// Accumulator bank arbiter: totals ahead of reactions unless a total won the cycle before, round robin within a kind.
 module dpd_bank_arbiter #(
   parameter int BANK  = 0,
   parameter int LANES = 8
@@ -8,11 +8,7 @@
 
   // LANES
   input  logic [LANES-1:0]   lane_valid,
-  // Round robin alone does not read lane_total. The port stays so that a change of the
-  // arbitration rule between totals and reactions is confined to this module.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [LANES-1:0]   lane_total,    // i-force total rather than a reaction
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3*LANES-1:0] lane_bank,     // slot[2:0] of each lane
   output logic [LANES-1:0]   grant,
 
@@ -30,6 +26,28 @@
     end
   end
 
+  // TOTAL FIRST
+  // The mask stands in a module of its own so that its cells keep their own hierarchy in the ECO.
+  logic             total_won;
+  logic [LANES-1:0] eligible;
+
+  dpd_bank_eligible #(
+    .LANES(LANES)
+  ) u_eligible (
+    .request   (request),
+    .lane_total(lane_total),
+    .total_won (total_won),
+    .eligible  (eligible)
+  );
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      total_won <= 1'b0;
+    end else begin
+      total_won <= |(grant & lane_total);
+    end
+  end
+
   // PRIORITY
   // leads[l][k] (l < k) is set when lane l comes ahead of lane k, counting from the lane after
   // the last winner. The order is kept in registers rather than decoded from a pointer, so that the
@@ -38,18 +56,19 @@
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      grant[l] = request[l];
+      grant[l] = eligible[l];
       for (int k = 0; k < LANES; k++) begin
         if (k < l) begin
-          grant[l] = grant[l] & ~(request[k] & leads[k][l]);
+          grant[l] = grant[l] & ~(eligible[k] & leads[k][l]);
         end else if (k > l) begin
-          grant[l] = grant[l] & ~(request[k] & ~leads[l][k]);
+          grant[l] = grant[l] & ~(eligible[k] & ~leads[l][k]);
         end
       end
     end
   end
 
-  // After a win by lane w, lane l < k leads lane k unless l <= w < k.
+  // After a win by lane w, lane l < k leads lane k unless l <= w < k. Some request is eligible
+  // whenever any lane requests, so the enable and win_valid still read the requests.
   always_ff @(posedge clk) begin
     for (int l = 0; l < LANES; l++) begin
       for (int k = l + 1; k < LANES; k++) begin
--- a/rtl/gannet_dpd.sv
+++ b/rtl/gannet_dpd.sv
@@ -534,11 +534,11 @@
   logic [15:0]  apb_status_passes;
 
   // REVISION
-  // Stepping 1, metal revision 0. Each bit has its own tie pair beside the register file.
+  // Stepping 2, metal revision 0. Each bit has its own tie pair beside the register file.
   logic [7:0] revision;
 
   dpd_revision_code #(
-    .CODE(8'h10)
+    .CODE(8'h20)
   ) u_revision (
     .code(revision)
   );
