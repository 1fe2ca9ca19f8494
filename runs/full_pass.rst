First full pass
===============

This is the first pass of the frozen RTL through every stage at full size:
synthesis, floorplan, scan, placement, clock trees with the skew schedule,
routing, fill, the ECO stage, GDS, the hand-off views and the whole sign-off
run. We made it from a clean clone of commit ``3446539`` with build/ empty,
``make route FLOW_THREADS=8``, ``make gds`` and ``make views``, then
``signoff run signoff/kdir.toml -j 4 --record`` on that build. Later commits
move the layout tool's own options behind hooks in ``tools/`` (the routed DEF
is byte-identical before and after), and change only documents, tests and the
pending list.

Flow
----

The flow took 14 minutes from synthesis to the final DEF, the GDS merge 5.5
minutes and the views 1.7 minutes. Synthesis gave 129,196 cells (25,408
registers, 42,510 um2 with the macros), 2,700 cells more than at freeze
because of the two constant-slice rewrites.

Slack in ps at SS (hold also at FF), by the flow's own extraction after
routing and its placement estimate before it:

================  ========  ========  ========  ========  ========  ========  ==========  ========
Stage             core      host      fab       hold SS   hold FF   shift     violations  overflow
                  setup     setup     setup     worst     worst     hold FF
================  ========  ========  ========  ========  ========  ========  ==========  ========
placement         +28.8     +82.6     +84.4     -         -         -         -           -
clock trees       +9.7      +59.7     +46.1     +16.0     +5.1      +1.8      -           -
global route      -106.2    +63.2     +43.5     +10.0     +3.6      +2.5      -           0
detailed route    -44.0     +38.9     +31.4     +18.5     +5.8      +4.0      536         -
ECO and final     -3.5      +38.8     +30.9     +21.3     +7.5      +4.1      536         -
================  ========  ========  ========  ========  ========  ========  ==========  ========

All 536 router violations are fabric pins on the two notch edges touching
the area outside the die, which the router counts as an obstruction. No
shape is drawn there, and the sign-off routing check, which runs the
checker afresh, does not report them. ``scripts/route_check.py`` counts them
apart and holds every other violation to zero; it fails on a log without the
count line and on a count with violations off the notch (both seen).

The ECO stage found 13 core_clk endpoints failing by up to 44.2 ps, repaired
them in one round (6 nets rerouted) and left two endpoints at -3.5 ps by the
flow's extraction. That figure is listed in ``signoff/pending`` as
``route:setup/ss/core_clk``. The stage repairs once; a second round was not
tried.

Clock trees
-----------

``make clocks_routed`` on the routed database, extracted wires:

=========  =====  ===============  ===============  ===============
Clock      pins   insertion max    insertion mean   unscheduled skew
=========  =====  ===============  ===============  ===============
core_clk   19073  354.2 ps         345.8 ps         15.4 ps
host_clk   3446   310.3 ps         305.6 ps         9.9 ps
fab_clk    2889   332.2 ps         326.0 ps         13.7 ps
=========  =====  ===============  ===============  ===============

The script holds the maximum insertion to 380 ps without derates. With the
5% late derate the core_clk figure reads 380.1 ps, so the limit has no margin
left on that reading. The schedule puts
the 16 tag-bank macros 70 ps early and the home cache and line staging 60 ps
early. Routed, the bank macros came out 57.7 to 68.8 ps early and the others
52.4 to 64.9 ps, every one within 12.3 ps of its intended offset (limit
25 ps). The script fails on a wrong intended offset, a pattern that matches
nothing, a database without a tree and a missing file (each seen).

Layout figures
--------------

``make figures`` on the final DEF:

====================  =======  ======  ============================================
Figure                value    limit   basis
====================  =======  ======  ============================================
hold-buffer area      3.55%    7%      10,118 hold buffers, 802 of 22,624 um2
SLVT share            13.2%    32%     20,533 of 155,233 standard cells
L utilization         69.4%    70%     47,331 um2 of cells, taps and macros in
                                       68,158 um2 of core, 62% at the start
====================  =======  ======  ============================================

Each figure fails when pushed over its limit, and the script fails on a
missing or empty DEF (seen).

Netlist checks
--------------

- Equivalence of the routed netlist with the RTL: proved in 79 s
  (``make equiv_routed``).
- Scan shift on the routed netlist: 16 chains, 25,212 scan flops, every bit
  of the fill and the per-chain marker read back (``make scan_shift``).
- Four-state reset simulation on the routed netlist and on the RTL: no
  control output unknown after any reset, credits 8, 16 and 8 after a fabric
  reset (``make reset_sim``, ``make reset_sim_rtl``).
