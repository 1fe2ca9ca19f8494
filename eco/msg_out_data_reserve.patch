--- a/rtl/kdir_msg_out.sv
+++ b/rtl/kdir_msg_out.sv
@@ -313,18 +313,25 @@
   end
 
   // A reply from S5 goes first, except in the cycle after it held back
-  // another message, so that a stream of replies cannot starve the others
+  // another message, so that a stream of replies cannot starve the others.
+  // A gathered message holds back the one-flit messages of its channel
+  // until the link has room for all its flits, because a one-flit message
+  // every cycle keeps that room from ever showing.
   logic direct_yield;
   logic direct_blocked;
   logic [INDEX_BITS-1:0] direct_index;
+  logic gathered_waiting;
   logic want_gathered;
   logic want_cfg;
   logic want_offer;
 
-  assign want_gathered = fab_gathering && !gather_drop && gather_done && fab_send_data_ready[gather_vc];
-  assign want_cfg      = cfg_ack_valid && fab_send_ready[VC_RSP];
-  assign want_offer    = offer_valid && !out_drop[offer_entry] && !offer_data && fab_send_ready[offer_vc];
-  assign direct_sent   = direct_valid && fab_link_up && fab_send_ready[direct_vc] && !direct_yield;
+  assign gathered_waiting = fab_gathering && !gather_drop && gather_done;
+  assign want_gathered = gathered_waiting && fab_send_data_ready[gather_vc];
+  assign want_cfg      = cfg_ack_valid && fab_send_ready[VC_RSP] && !(gathered_waiting && gather_vc == VC_RSP);
+  assign want_offer    = offer_valid && !out_drop[offer_entry] && !offer_data && fab_send_ready[offer_vc]
+                      && !(gathered_waiting && gather_vc == offer_vc);
+  assign direct_sent   = direct_valid && fab_link_up && fab_send_ready[direct_vc] && !direct_yield
+                      && !(gathered_waiting && gather_vc == direct_vc);
   assign direct_blocked = direct_sent && (want_gathered || want_cfg || want_offer);
 
   assign fab_start     = offer_valid && !out_drop[offer_entry] && offer_data && gather_free;
