--- a/rtl/kdir_dispatch.sv
+++ b/rtl/kdir_dispatch.sv
@@ -5,7 +5,8 @@
   parameter int FWD_ENTRIES   = 8,
   parameter int ENTRY_RESERVE = 8,            // general entries kept for fabric requests
   parameter int SLOT_RESERVE  = 4,            // staging slots kept for fabric requests
-  parameter int BUFFER_DEPTH  = 2             // tag bank write-back buffer entries
+  parameter int BUFFER_DEPTH  = 2,            // tag bank write-back buffer entries
+  parameter int FORWARD_RUN   = 3             // lane-1 forward grants before a waiting request's turn
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
@@ -488,7 +489,7 @@
   logic [4:0]  req_admit;
   logic [4:0]  fwd_admit;
   logic [4:0]  host_ok;
-  logic [4:0]  req_ok;
+  (* keep *) logic [4:0] req_ok;
   logic [4:0]  fwd_ok_vector;
   logic        replay_ok;
   logic        done_ok;
@@ -551,6 +552,20 @@
     fwd_ok_vector = window_ok(fwd_valid, fwd_slot, fwd_older, fwd_incoming, fwd_admit);
   end
 
+  // REQUEST TURN
+  // After FORWARD_RUN forward grants on lane 1 while a fabric request waits,
+  // the turn goes to the request window and stays until a request issues.
+  // While the turn is up and a request is admissible, lane 1 offers no
+  // forward as its first or second choice and keeps its request on a bank
+  // conflict. F_DONE keeps first place and is not counted.
+  logic        req_turn;
+  logic [1:0]  fwd_run;
+  (* keep *) logic req_first;
+  (* keep *) logic [4:0] fwd_offer;
+
+  assign req_first = req_turn && req_ok != 5'd0;
+  assign fwd_offer = fwd_ok_vector & ~{5{req_first}};
+
   // SELECTION
   // Each lane takes its first choice, replays and F_DONE first, forwards
   // before requests, and keeps a second choice on another bank.
@@ -574,8 +589,8 @@
     pick1 = '0;
     if (done_ok) begin
       pick1[0] = 1'b1;
-    end else if (fwd_ok_vector != 5'd0) begin
-      pick1[5:1] = oldest(fwd_ok_vector, fwd_older);
+    end else if (fwd_offer != 5'd0) begin
+      pick1[5:1] = oldest(fwd_offer, fwd_older);
     end else begin
       pick1[10:6] = oldest(req_ok, req_older);
     end
@@ -612,7 +627,7 @@
       alt0[5:1] = oldest(other0_ok[5:1], host_older);
     end
     for (int index = 0; index < 5; index++) begin
-      other1_ok[1 + index] = fwd_ok_vector[index] && (fwd_cand[index].target == TARGET_NONE
+      other1_ok[1 + index] = fwd_offer[index] && (fwd_cand[index].target == TARGET_NONE
                                                       || fwd_cand[index].target != pick1_target);
       other1_ok[6 + index] = req_ok[index] && (req_cand[index].target == TARGET_NONE
                                                || req_cand[index].target != pick1_target);
@@ -631,16 +646,16 @@
   logic        conflict;
   logic        alt0_any;
   logic        alt1_any;
-  logic        lane0_yields;
-  logic [5:0]  issue0_onehot;
-  logic [10:0] issue1_onehot;
+  (* keep *) logic lane0_yields;
+  (* keep *) logic [5:0] issue0_onehot;
+  (* keep *) logic [10:0] issue1_onehot;
   logic        issue0;
   logic        issue1;
 
   assign alt0_any     = alt0 != '0;
   assign alt1_any     = alt1 != '0;
   assign conflict     = (pick0 != '0) && (pick1 != '0) && pick0_target != TARGET_NONE && pick0_target == pick1_target;
-  assign lane0_yields = priority1 ? (alt0_any || !alt1_any) : (alt0_any && !alt1_any);
+  assign lane0_yields = req_first || (priority1 ? (alt0_any || !alt1_any) : (alt0_any && !alt1_any));
 
   always_comb begin
     issue0_onehot = pick0;
@@ -688,7 +703,10 @@
   logic wb_start;
 
   assign wb_start     = issue0_onehot[5] && host_incoming_wb;
-  assign host_take    = wb_start ? 5'd0 : issue0_onehot[5:1];
+  (* keep *) logic [4:0] host_take_next;
+
+  assign host_take_next = wb_start ? 5'd0 : issue0_onehot[5:1];
+  assign host_take    = host_take_next;
   assign fwd_take     = issue1_onehot[5:1];
   assign req_take     = issue1_onehot[10:6];
   assign rep_taken    = issue0_onehot[0];
@@ -786,6 +804,8 @@
       slot_issued_2 <= '0;
       lane_bubble   <= '0;
       priority1     <= 1'b0;
+      fwd_run       <= '0;
+      req_turn      <= 1'b0;
     end else begin
       // The second cycle of a corrected lookup counts as another lookup
       bank_issued_1 <= bank_issue_now | bank_blocked;
@@ -810,6 +830,14 @@
       if (conflict) begin
         priority1 <= !priority1;
       end
+      // Forward grants count only while a fabric request waits
+      if (issue1_onehot[10:6] != 5'd0) begin
+        fwd_run  <= '0;
+        req_turn <= 1'b0;
+      end else if (issue1_onehot[5:1] != 5'd0 && (req_valid != 4'd0 || req_incoming.valid) && !req_turn) begin
+        fwd_run  <= (fwd_run == 2'(FORWARD_RUN - 1)) ? '0 : fwd_run + 2'd1;
+        req_turn <= fwd_run == 2'(FORWARD_RUN - 1);
+      end
     end
   end
 
