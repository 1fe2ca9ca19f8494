--- a/rtl/kdir_msg_out.sv
+++ b/rtl/kdir_msg_out.sv
@@ -267,9 +267,9 @@
   logic [1:0]           offer_vc;
   logic [1:0]           gather_vc;
   logic                 fab_gathering;
-  logic                 send_gathered;
-  logic                 send_offer;
-  logic                 send_cfg;
+  (* keep *) logic       send_gathered;
+  (* keep *) logic       send_offer;
+  (* keep *) logic       send_cfg;
   logic                 drop_offer;
   logic                 gather_drop;
 
@@ -313,18 +313,32 @@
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
-  logic want_gathered;
-  logic want_cfg;
-  logic want_offer;
-
-  assign want_gathered = fab_gathering && !gather_drop && gather_done && fab_send_data_ready[gather_vc];
-  assign want_cfg      = cfg_ack_valid && fab_send_ready[VC_RSP];
-  assign want_offer    = offer_valid && !out_drop[offer_entry] && !offer_data && fab_send_ready[offer_vc];
-  assign direct_sent   = direct_valid && fab_link_up && fab_send_ready[direct_vc] && !direct_yield;
+  logic gathered_waiting;
+  (* keep *) logic direct_held;
+  (* keep *) logic offer_held;
+  (* keep *) logic cfg_held;
+  (* keep *) logic want_gathered;
+  (* keep *) logic want_cfg;
+  (* keep *) logic want_offer;
+
+  assign gathered_waiting = fab_gathering && !gather_drop && gather_done;
+  assign direct_held   = gathered_waiting && gather_vc == direct_vc;
+  assign offer_held    = gathered_waiting && gather_vc == offer_vc;
+  assign cfg_held      = gathered_waiting && gather_vc == VC_RSP;
+  assign want_gathered = gathered_waiting && fab_send_data_ready[gather_vc];
+  assign want_cfg      = cfg_ack_valid && fab_send_ready[VC_RSP] && !cfg_held;
+  assign want_offer    = offer_valid && !out_drop[offer_entry] && !offer_data && fab_send_ready[offer_vc]
+                      && !offer_held;
+  (* keep *) logic direct_send;
+  assign direct_send   = direct_valid && fab_link_up && fab_send_ready[direct_vc] && !direct_yield && !direct_held;
+  assign direct_sent   = direct_send;
   assign direct_blocked = direct_sent && (want_gathered || want_cfg || want_offer);
 
   assign fab_start     = offer_valid && !out_drop[offer_entry] && offer_data && gather_free;
