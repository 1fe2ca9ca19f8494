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

Whole sign-off run
------------------

``signoff run signoff/kdir.toml -j 4 --record`` on the build above took about 2 hours
40 minutes (most of it the DRC deck on 174 windows and the routing check) and
wrote ``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 26 checks passed,
electrical and mutants failed, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge. Excerpt of its summary::

    PASS  crossings    12 of 12 items passed, 566 s
    PASS  equiv        6 of 6 items passed, 1031 s
    FAIL  electrical   10 of 13 items passed, 2524 s
            fail slew/func/SS: 73 pins over; worst u_fab_link.u_tx_flit.u_gate.u_icg/SE 0.4108 ns (at most 0.32)
            fail slew/shift/SS: 73 pins over; worst u_fab_link.u_tx_flit.u_gate.u_icg/SE 0.4108 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: fab_rx_vc[1], scan_clk
    PASS  slack        36 of 36 items passed, 2533 s
    PASS  lvs          7 of 7 items passed, 2546 s
    PASS  power        6 of 6 items passed, 2732 s
    PASS  ir           2 of 2 items passed, 3691 s
    PASS  gatesim      24 of 24 items passed, 5185 s
    PASS  rtl          7 of 7 items passed, 5510 s
    PASS  routing      6 of 6 items passed, 8751 s
    PASS  drc          3 of 3 items passed, 8876 s
    PASS  clocks       16 of 16 items passed, 9221 s
    PASS  sdc          23 of 23 items passed, 9222 s
    FAIL  mutants      1 of 2 items passed, 9361 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

Main figures:

=============================  =========================================
Figure                         Value
=============================  =========================================
setup slack, func, SS/TT/FF    +4.5 / +132.2 / +171.4 ps
hold slack, func, SS/TT/FF     +21.3 / +13.0 / +7.4 ps
hold slack, shift, SS/TT/FF    +21.3 / +12.8 / +0.8 ps
clock latency, skew            352.8 ps, 64.9 ps (macro offsets included)
port skew, clock slew          42.2 ps, 40.1 ps
power on the workload          155.3 mW (macros 102.3 mW)
IR drop                        1.70% (11.9 mV)
placed cells, cell area        155,233, 22,624 um2
wire length, vias              1.476 m, 1,743,200
router violations, DRC         0, 0 (97,159 stock markers not judged)
=============================  =========================================

The routing check runs the checker afresh and finds no marker at the notch,
so the router's 536 notch-edge markers are the router's model only. The rtl
check proves all but 3,685 of 79,483 compare points, which rest on 20,000
random cycles; they are macro data inputs. Power and IR drop of the SRAMs are
estimates from their Liberty and the configured macro power.

What failed:

- electrical: the scan-enable tree, built at placement, drives 73 pins at the
  fabric transmit register with up to 411 ps of slew against 320 ps, and
  fab_rx_vc[1] and scan_clk reach logic without a port buffer. Both are
  listed in ``signoff/pending`` and are for the next pass.
- mutants: the testbench of this commit caught 25 of 30. Commit ``27e25d5``
  adds an ECC walk over every data bit and a full fabric request window,
  which catch two more (27 of 30, run with ``--only mutants``), so the row
  is not in the pending list. Survivors 3 (a table entry read), 8 (the
  home-cache drain order) and 28 (the fabric send queue's fill count, which
  only costs speed) and four in control logic remain.
