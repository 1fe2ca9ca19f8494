Closure of the first full pass
==============================

The whole sign-off run of commit ``3446539`` ("First full pass") ended SIGNOFF FAIL on electrical
and mutants, and the flow's own extraction read a setup miss after the ECO stage. We took the misses
class by class. Each trial below is a full flow at eight threads from synthesis to the final stage,
in a build folder of its own. The closing figures come from ``make signoff`` on a clean clone of
commit ``9a9bfcb`` (section "Sign-off run of 9a9bfcb"); section "Sign-off run" gives the earlier
run of ``85ffc95``.

The commits named ``85ffc95``, ``85ea707``, ``5c3d947`` and ``73196ea`` in these records belong to
an earlier line of this repository's history that was not kept. Their changes stand in the commits
from ``de0a0b1`` on, with the records of the runs made on them; the figures below are those runs' and
are renewed by the next ``make signoff`` run on a commit of the kept history.

Scan-enable slew
----------------

Sign-off of ``3446539`` failed electrical in both modes::

    fail slew/func/SS: 73 pins over; worst u_fab_link.u_tx_flit.u_gate.u_icg/SE 0.4108 ns (at most 0.32)
    fail slew/shift/SS: 73 pins over; worst u_fab_link.u_tx_flit.u_gate.u_icg/SE 0.4108 ns (at most 0.32)

The flow's timer reported no slew violation on that database, because scan_en is held by case
analysis in both modes and the timer computes no slew on a constant net. With the case analysis on
scan_en and scan_mode lifted it gave the same worst pin at 411.3 ps, all 73 pins in the fabric link
and the banks next to the notch. The tree had been built by global placement (681 buffers and 747
inverters) and buffered again at placement, where the repair reaches the port net only. Every later
repair skipped the nets behind the constant, so the tree never saw the clock tree's legalization or
the routed wire.

The fix:

- The placement stage takes that tree down, puts all 25,319 scan-enable pins back on the port net,
  splits them into 40 um tiles (46 and 47 tiles in the trials), and drives each tile from a buffer
  at the centre of its loads, behind one port buffer.
- Design-rule repair runs with the case analysis on the test ports lifted, at placement (with 10%
  of the slew limit in hand), after the clock tree and at global route. Both ECO stages count slew,
  capacitance and fanout violations the same way and repair them when there are any.
- The reset nets are not held by case analysis in either mode, so the ordinary repair reaches them.
  scan_mode is held in both modes and is repaired with scan_en.

Port buffers
------------

Sign-off of ``3446539`` failed ``port_buffers`` on fab_rx_vc[1] and scan_clk. A check of our own in
the final stage (every signal port drives exactly one buffer or is driven by one) found 21 ports on
that database. scan_clk, scan_mode and scan_en are held by case analysis, and the port buffering
step leaves such ports out. The others had been buffered twice by global placement, and
fab_rx_vc[1] then lost its buffer to timing repair, which rebuilt a cone onto the port net
(``_132939_ C`` sits on the port net from the clock tree stage on).

The placement stage now buffers every port that the buffering step left out, the scan_clk buffer
being the root of the shift clock ahead of the three clock muxes, and then holds every port net
except the functional clock ports, whose buffers are the roots of their trees. The first trial
(``build/flow``) still failed the final stage's check on 11 ports, each with two buffers from
global placement. Buffering every port that the check names, not only the test ports, cleared it.

Router markers at the notch
---------------------------

The router reported 536 markers on ``3446539``, all of them fabric pins on the notch edges against
the notch: 268 end-of-line spacing and 268 shorts, on M4 to M7::

    violation type: Short
        srcs: net:fab_tx_flit[78] obstruction:
        bbox = (201.9990, 139.2000) - (202.0010, 139.2240) on Layer M4

The router takes the area outside the L as an obstruction on every layer. The pins ended on the
notch edge, and the router draws its wire to the pin's outer end, so every wire touched the
obstruction. A trial with the pins set back 64 nm (one M6 pitch) left 268 markers of metal spacing,
since the obstruction counts as wide metal and the spacing to wide metal is 72 nm on M4 to M7. At
96 nm (two M4 pitches) the router reports none. The abstract view's obstructions stop short of the
notch edges by the same 96 nm, so that the parent's wires reach the pins. The route check now fails
on any router marker.

Setup and hold after routing
----------------------------

``3446539`` made one ECO round and ended at -3.5 ps on two core_clk endpoints by the flow's own
extraction. The ECO stage now repairs in rounds, up to four, until functional setup reaches 5 ps
(aiming at 10 ps) and hold and the design rules are met, and stops early when a round gains
nothing.

Shift-mode hold at FF was +0.8 ps at sign-off of ``3446539``, where the flow read +4.1 ps. Its
worst endpoints were the write data pins of the staging macros, launched by the host receive
queue's word registers::

    Startpoint: u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.q[27]$_DFF_P_
    Endpoint: u_line_stage.u_low.u_macro
       183.09 ^ ...u_lane.q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       229.14 ^ u_line_stage.u_low.u_macro/wclk (fakeregfile_128x64)
       -9.73   slack (VIOLATED)

In shift mode scan_clk drives all three trees, so these host_clk to core_clk crossings get a hold
check that functional mode does not make, with the host tree 46 ps ahead of the core macro's clock.
Hold repair put its cells at the endpoint, on wire that the core_clk read path into the same macro
shares. In the second trial a shift round after the functional rounds cost that path 29 ps of
setup (-23.2 ps), and functional rounds after the shift round took shift hold back to -9.7 ps.

The fix:

- Shift-mode hold misses between registers of different functional clocks are repaired right after
  the launching register, on the pin of the first gate, which only the crossing uses and which
  functional mode bounds by a whole period. This runs after the clock tree, at global route and in
  the ECO, ahead of the ordinary hold repair.
- The ECO repairs shift-mode hold first, in a stage of its own, holds the cells it adds, and the
  functional rounds follow in the next stage.
- Every stage repairs shift-mode hold to the functional hold margin of 5 ps, up from 2 ps. A trial
  that kept 2 ps before routing inserted about as many cells (2,104 and 859 against 2,146 and 964)
  and ended no better, so the margin is the same throughout.
- The sign-off run of ``85ffc95`` read shift hold at FF +1.1 ps where the flow read +6.1 ps, on a
  crossing from the fabric forward queue's storage into the core output register. The routed shift
  stage now repairs shift-mode hold to 10 ps (``shift_eco_hold_margin`` in ``flow/settings.tcl``),
  the earlier stages keep 5 ps. On ``9a9bfcb`` the shift stage read -3.2 ps on the routed database,
  added 580 cells and reached +9.4 ps; the functional rounds after it then repaired the setup those
  cells cost on shared paths (-63.3 ps before round 1, +7.1 ps after round 2), and shift hold at FF
  ended at +7.1 ps in the final stage.

Trials
------

==================  ===============================  =======  =====  =====  ======  ===========
Run (build folder)  Change                           Setup    Hold   Shift  Router  Ports
                                                     ss, ps   ff,ps  ff,ps  marks   unbuffered
==================  ===============================  =======  =====  =====  ======  ===========
3446539             first full pass                  -3.5     +7.5   +4.1   536     21
flow                test nets, ports, 64 nm inset    +8.5     +7.4   +5.3   268     11
flow2               96 nm, all ports, rounds         -23.2    +7.9   +5.5   0       0
flow2, split ECO    shift stage first                +5.8     +7.9   -9.7   0       0
flow4               crossing hold cells              +3.6     +7.5   +6.2   0       0
flow4, target 5 ps  functional rounds to 5 ps        +8.6     +7.5   +6.1   0       0
9a9bfcb (build)     shift stage to 10 ps             +7.1     +9.8   +7.1   0       0
==================  ===============================  =======  =====  =====  ======  ===========

Setup is core_clk at SS, hold the worst functional clock at FF, shift the worst scan_clk hold at
FF, all by the flow's own extraction in the final stage. The first trial stopped in the final
stage on its port check, so its row gives the figures of its ECO stage.

Sign-off run
------------

``make signoff`` ran on a clean clone of ``85ffc95``: the flow at eight threads, the GDS, the views,
``signoff run signoff/kdir.toml -j 4 --record``, and then the own scripts on the same build. It ended::

    make signoff: SIGNOFF FAIL kdir (not signed off): 24 passed; failed: clocks, sdc, constrained,
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record; own scripts:
    6 passed, 1 failed (clocks)

The four failed checks were not judged. They share a functional timing audit at SS, which was
stopped at its time-out of 120 minutes (``openroad had not finished after 120 minutes``). On
``3446539`` the same audit took 110 minutes and all four passed. Trial flows and testbench runs shared the
machine this time. The configuration now allows 180 minutes (patience 3), and the four checks stand
in ``signoff/pending`` until a run judges them. The own script that failed is the clock report
(below). The flow repeated the last trial exactly (setup +8.6 ps, hold at FF +7.5 ps, shift hold at FF +6.1 ps,
no router marker, no port without its buffer, no design-rule violation in either mode).

==========================  ==========================  ==========================
Item                        ``3446539``                 ``85ffc95``
==========================  ==========================  ==========================
electrical                  FAIL: 73 slew, 2 ports      PASS, 13 of 13
func setup at SS            +4.5 ps                     +9.1 ps
func hold at FF             +7.4 ps                     +7.4 ps
shift hold at FF            +0.8 ps                     +1.1 ps
router markers              536                         0
core_clk insertion          354.2 ps                    397.5 ps (over 380)
hold buffers                3.55%                       4.80%
L utilization               69.4%                       69.97%
mutants                     25 of 30                    27 of 30
==========================  ==========================  ==========================

The hold-buffer figure of ``85ffc95`` counts the crossing hold cells too (4,944 of the 14,025).
The layout figures of that commit's own script count only ``hold<N>`` cells, so the 4.80% comes
from the current script run on the same database.

Correlation
~~~~~~~~~~~

The ten worst setup endpoints of each clock at SS, the flow's extraction of the final stage
against the sign-off timer (``scripts/slack_correlation.py``)::

    ========  =====================================================================================  =========  =============  ========  ==========
    Clock     Endpoint                                                                               Flow (ps)  Sign-off (ps)  Gap (ps)  Note
    ========  =====================================================================================  =========  =============  ========  ==========
    core_clk  u_line_stage.u_low.u_macro/wdata_in[54]                                                8.6        10.2           +1.6
    core_clk  u_line_stage.u_low.u_macro/wdata_in[56]                                                9.8        14.0           +4.2
    core_clk  u_line_stage.u_high.u_macro/wdata_in[58]                                               9.9        9.1            -0.8
    core_clk  u_line_stage.u_low.u_macro/wdata_in[11]                                                10.0       13.2           +3.2
    core_clk  u_line_stage.u_low.u_macro/wdata_in[44]                                                10.0       13.7           +3.7
    core_clk  u_line_stage.u_high.u_macro/wdata_in[55]                                               10.1       13.7           +3.6
    core_clk  u_line_stage.u_high.u_macro/wdata_in[14]                                               10.1       11.0           +0.9
    core_clk  u_line_stage.u_high.u_macro/wdata_in[53]                                               10.1       14.1           +4.0
    core_clk  u_line_stage.u_low.u_macro/wdata_in[15]                                                10.2       11.6           +1.4
    core_clk  u_line_stage.u_low.u_macro/wdata_in[42]                                                10.2       15.7           +5.5
    host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[1].u_lane.u_gate.u_icg/ENA    55.9       56.3           +0.4
    host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA    56.2       57.8           +1.6
    host_clk  u_host_link.u_tx_flit.u_gate.u_icg/ENA                                                 57.4       56.3           -1.1
    host_clk  u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[2].u_lane.u_gate.u_icg/ENA    59.2       60.1           +0.9
    host_clk  u_host_link.u_tx_flit.q[83]$_DFF_P_/D                                                  60.2       104.9          +44.7     over 10 ps
    host_clk  u_host_link.u_response_line_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA   62.3       61.4           -0.9
    host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[2].u_lane.u_gate.u_icg/ENA    62.9       64.5           +1.6
    host_clk  u_host_link.u_response_line_fifo.g_slot[0].g_lanes.g_lane[1].u_lane.u_gate.u_icg/ENA   63.5       62.5           -1.0
    host_clk  u_host_link.u_request_header_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  64.1       67.9           +3.8
    host_clk  u_host_link.u_request_header_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  65.2       69.6           +4.4
    fab_clk   u_fab_link.u_response_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         54.3       52.6           -1.7
    fab_clk   u_fab_link.u_request_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          57.1       59.9           +2.8
    fab_clk   u_fab_link.u_request_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          59.1       61.0           +1.9
    fab_clk   u_fab_link.u_request_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          59.9       62.2           +2.3
    fab_clk   u_fab_link.u_request_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          61.1       63.0           +1.9
    fab_clk   u_fab_link.u_request_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          61.7       63.7           +2.0
    fab_clk   u_fab_link.u_request_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          61.8       64.4           +2.6
    fab_clk   u_fab_link.u_response_fifo.g_slot[2].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         62.0       61.0           -1.0
    fab_clk   u_fab_link.u_request_fifo.g_slot[2].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          63.7       65.5           +1.8
    fab_clk   u_fab_link.u_response_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         65.3       61.1           -4.2
    ========  =====================================================================================  =========  =============  ========  ==========

Every gap is under 6 ps but one. At ``u_host_link.u_tx_flit.q[83]`` sign-off reads 44.7 ps more.
The flow's timer reads 103.0 ps there when it is given sign-off's SPEF, so 42.8 ps of the gap is
extraction. The path runs through the host send queue's read select, whose nets are long (the OR2
driver's load is 26.0 fF in the flow's extraction and 20.4 fF in sign-off's). The flow's extraction
is the pessimistic one there, which costs margin but hides no miss.

Shift-mode hold is the other way round. Sign-off reads +1.1 ps at FF where the flow reads +6.1 ps,
on a fabric forward queue word into the core-side output register::

    Startpoint: u_fab_link.u_forward_fifo.g_slot[11].g_lanes.g_lane[0].u_lane.q[29]$_DFF_P_
    Endpoint: u_fab_link.u_forward_fifo.g_output_reg.u_output.q[29]$_DFF_P_
        0.1814 ^ ...u_lane.q[29]$_DFF_P_/CLK
        0.2346 ^ crossing_hold46655/Y (BUFx2_ASAP7_75t_R)
        0.2690 ^ ...u_output.q[29]$_DFF_P_/CLK
        0.0011   slack (MET)

The crossing hold cell is there, but the fab_clk tree reaches the queue 88 ps before the core_clk
tree reaches the output register, and the flow's margin of 5 ps leaves 1.1 ps at sign-off.

Core clock insertion
~~~~~~~~~~~~~~~~~~~~

The clock report fails on core_clk: 397.5 ps of insertion against 380 ps, with a mean of 383.2 ps
(345.8 ps in ``3446539``). host_clk and fab_clk read 325.0 and 322.7 ps, skew 22.0, 16.1 and
13.7 ps. The report reads 397.0 ps on the database after detailed routing and after the shift
stage as well, so neither ECO stage adds to it. The tree builder's own estimate after the tree was
288 to 370 ps, as in ``3446539``, but it comes before the long-wire repair of the clock nets, which
found one core_clk trunk wire over 153 um and put a BUFx6f (RVT) on it::

    [INFO RSZ-0047] Found 1 long wires.
    [INFO RSZ-0048] Inserted 1 buffers in 1 nets.

Every core_clk sink lies behind that buffer. The tree builder buffers long clock wires while it
builds the tree, so commit ``5c3d947`` drops the separate repair. A trial flow at eight threads
(``flow6``) then read:

==========================  ======================  ======================
Item                        ``85ffc95``             without the repair
==========================  ======================  ======================
core_clk insertion, max     397.5 ps                374.1 ps
core_clk mean, skew         383.2, 22.0 ps          360.0, 21.3 ps
setup at SS (flow)          +8.6 ps                 +9.8 ps
hold at FF (flow)           +7.5 ps                 +7.7 ps
shift hold at FF (flow)     +6.1 ps                 +4.9 ps
==========================  ======================  ======================

The clock figures of the trial are from the clock report on the database after detailed routing,
the rest from its final stage. No sign-off run has judged that layout yet, and its shift hold at
FF leaves less than the 5 ps by which sign-off read the crossing paths below the flow. A CI trial
of ``85ea707`` repeated the trial's layout, and its clock report passed with 374.3 ps on the final
database, so the row for the clock report is taken off ``signoff/pending``. The ``make signoff``
run of ``9a9bfcb`` judged it: 374.0 ps, clock report passed (section "Sign-off run of 9a9bfcb").

Sign-off run of 9a9bfcb
-----------------------

Commit ``9a9bfcb`` repairs shift-mode hold to 10 ps in the routed shift stage (section "Setup and
hold after routing"); the clock tree stage no longer repairs long clock wires. ``make signoff``
ran on a clean clone at 14:18 on 2026-12-22: the flow at eight threads (7 minutes), the GDS and
the views, ``signoff run signoff/kdir.toml -j 4 --record`` (89 minutes, alone on the machine), and
the own scripts. It ended::

    make signoff: SIGNOFF FAIL kdir (not signed off): 24 passed; failed: clocks, sdc, constrained,
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record; own scripts:
    9 passed, 0 failed

The functional audit at SS finished this time, and every item of clocks, sdc, constrained and
exceptions passed. Each of the four failed on one item only::

    fail pending/*: nothing fails under the pending row kdir:clocks: remove the row

``signoff/pending`` still held the rows written when the run of ``85ffc95`` could not judge these
checks. Commit ``e9c44b4`` empties it, and the next ``make signoff`` run is the one that can give
SIGNOFF PASS. ``runs/signoff.csv`` holds the record of this run.

==========================  ======================  ======================
Item                        ``85ffc95``             ``9a9bfcb``
==========================  ======================  ======================
func setup at SS            +9.1 ps                 +6.2 ps
func hold at SS, FF         +21.9, +7.4 ps          +25.7, +9.6 ps
shift hold at FF            +1.1 ps                 +3.0 ps
core_clk insertion          397.5 ps (over 380)     374.0 ps
host_clk, fab_clk           325.0, 322.7 ps         320.3, 320.1 ps
port skew, clock slew       not measured            58.5, 38.2 ps
hold buffers                4.80%                   4.66% (13,596)
SLVT share                  14.2%                   14.72%
L utilization               69.97%                  69.83%
mutants                     27 of 30, 16 of 20      28 of 30, 17 of 20
power, IR drop              155.7 mW, 1.01%         155.8 mW, 1.01%
own scripts                 6 of 7                  9 of 9
==========================  ======================  ======================

Shift hold at FF rose from +1.1 to +3.0 ps, still 4.1 ps under the flow's +7.1 ps. The worst path
is now the fabric response queue into its core-side output register
(``u_fab_link.u_response_fifo.g_output_reg.u_output.q[2]``), another crossing that only shift
mode times. Func setup at SS fell from +9.1 to +6.2 ps: the 580 shift-mode hold cells cost setup
on shared paths (-63.3 ps before the first functional round), and the two functional rounds
stopped at +7.1 ps by the flow's extraction, above their 5 ps target.

Correlation of the ten worst setup endpoints per clock at SS (``scripts/slack_correlation.py``)::

    ========  ======================================================================================  =========  =============  ========  ==========
    Clock     Endpoint                                                                                Flow (ps)  Sign-off (ps)  Gap (ps)  Note
    ========  ======================================================================================  =========  =============  ========  ==========
    core_clk  u_line_stage.u_high.u_macro/wdata_in[18]                                                7.1        10.7           +3.6
    core_clk  u_line_stage.u_low.u_macro/wdata_in[61]                                                 7.7        11.0           +3.3
    core_clk  u_line_stage.u_high.u_macro/wdata_in[58]                                                8.0        10.2           +2.2
    core_clk  u_line_stage.u_high.u_macro/wdata_in[23]                                                8.7        10.9           +2.2
    core_clk  u_line_stage.u_high.u_macro/wdata_in[14]                                                8.7        12.0           +3.3
    core_clk  u_line_stage.u_high.u_macro/wdata_in[55]                                                9.2        9.6            +0.4
    core_clk  u_line_stage.u_high.u_macro/wdata_in[11]                                                9.5        13.3           +3.8
    core_clk  u_line_stage.u_low.u_macro/wdata_in[56]                                                 9.6        11.9           +2.3
    core_clk  u_line_stage.u_low.u_macro/wdata_in[7]                                                  9.6        11.0           +1.4
    core_clk  u_line_stage.u_low.u_macro/wdata_in[21]                                                 10.0       12.2           +2.2
    host_clk  u_host_link.u_response_header_fifo.g_slot[2].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  29.9       34.2           +4.3
    host_clk  u_host_link.u_response_header_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  30.2       34.5           +4.3
    host_clk  u_host_link.u_response_header_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  32.4       36.8           +4.4
    host_clk  u_host_link.u_response_header_fifo.write_binary[1]$_DFFE_PP_/D                          35.6       41.7           +6.1
    host_clk  u_host_link.u_response_header_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  37.1       41.4           +4.3
    host_clk  u_host_link.u_response_header_fifo.write_gray[1]$_DFFE_PP_/D                            37.5       50.9           +13.4     over 10 ps
    host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA     38.8       38.9           +0.1
    host_clk  u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA     39.0       38.5           -0.5
    host_clk  u_host_link.u_response_line_fifo.g_slot[0].g_lanes.g_lane[3].u_lane.u_gate.u_icg/ENA    41.7       43.2           +1.5
    host_clk  u_host_link.u_request_header_fifo.g_slot[30].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  42.0       46.3           +4.3
    fab_clk   u_fab_link.u_response_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          34.6       28.7           -5.9
    fab_clk   u_fab_link.u_response_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          43.2       39.6           -3.6
    fab_clk   u_fab_link.u_response_fifo.g_slot[2].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          54.0       49.4           -4.6
    fab_clk   u_fab_link.u_response_fifo.g_slot[7].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          54.2       52.0           -2.2
    fab_clk   u_fab_link.u_response_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          58.2       51.4           -6.8
    fab_clk   u_fab_link.u_response_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          58.7       52.0           -6.7
    fab_clk   u_fab_link.u_request_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA           58.9       59.4           +0.5
    fab_clk   u_fab_link.u_forward_fifo.g_slot[11].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          59.7       63.6           +3.9
    fab_clk   u_fab_link.u_request_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA           60.0       60.6           +0.6
    fab_clk   u_fab_link.u_request_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA           60.7       61.8           +1.1
    ========  ======================================================================================  =========  =============  ========  ==========

Every gap is under 7 ps but one: at ``u_host_link.u_response_header_fifo.write_gray[1]`` sign-off
reads 13.4 ps more than the flow. There the flow's extraction is the pessimistic one, which costs
margin but hides no miss; the cause of this gap was not analysed further in this run. On the fabric
clock the flow reads up to 6.8 ps more than sign-off, on clock-gate enables of the response queue.

Sign-off run of e9c44b4
-----------------------

``make signoff`` on a clean clone of ``e9c44b4`` (the empty pending list) started at 16:37 on
2026-12-22 and ended::

    make signoff: SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record; own scripts: 9 passed, 0 failed

Its routed DEF has the same checksum as that of ``9a9bfcb``, and its record equals the committed
``runs/signoff.csv``, so the figures of section "Sign-off run of 9a9bfcb" stand for it.

Release build of 5f81359
------------------------

Release 1.0 was built once on a clean clone of ``5f81359`` on a replaced machine (15 cores at
2.0 GHz, 47 GB). ``make signoff`` started at 19:17 on 2026-12-22 and ended::

    make signoff: SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record; own scripts: 9 passed, 0 failed

Its record left ``runs/signoff.csv`` unchanged, and the clock report, layout figures, offset
table, hold-buffer report and slack correlation equal those of ``9a9bfcb`` line for line. The flow
is deterministic at a fixed thread count across the two machines. The routed DEF's MD5 is
``5bc1203a1c7783bc37049cc024f19152``.

The whole sign-off run took 3 hours 8 minutes at four jobs, against 89 minutes for ``9a9bfcb`` on
the earlier machine. The timing audits at SS ran about two hours each, and the DRC check ended
at 2 hours 56 minutes::

    PASS  drc          3 of 3 items passed, 10582 s
    PASS  mutants      2 of 2 items passed, 10986 s
    PASS  sdc          23 of 23 items passed, 11280 s

The release run, ``signoff run signoff/kdir.toml --release -j 8 --out build/signoff_release``,
read the same build from 22:50 and ended at 01:16 on 2026-12-23, after 8,786 s at eight jobs::

    PASS  drc          3 of 3 items passed, 3965 s
    PASS  routing      6 of 6 items passed, 8186 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` ran beside it from 23:00 and wrote 20 files; every view read back clean. Two
findings of the hand-off summary were not known before and are listed as open items in the release
note:

- The mean clock arrivals that the hand-off constraints carry, taken on the hand-off SPEF, lie
  14 to 23 ps below those of sign-off's extraction, by nearly the same amount at every corner.
  Summed over the 1,686 clock nets of the SS files (an awk sum of the SPEF sections), sign-off's
  extraction has 2.87 Mohm against 1.35 and 10.28 pF against 11.11.
- The Liberty views read the reset pins with up to 259 ps more setup slack than the netlist with
  its SPEF. Every other port group agrees within 10.2 ps.

Extraction matched to sign-off
------------------------------

Release 1.0 left the flow's timing on an extraction that sign-off does not use. The technology
LEF gives the cut layers no resistance, so the flow extracted every via as a short, and the
router's extractor also differs from the open timer's, which sign-off runs. Sign-off gives each
cut the platform's figure (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above)
before it extracts. We read the routed layout of release 1.0 with each extraction into the
router's timer at SS and FF:

=====================================================  =====  =====  =====  =====  =====  =====
Extraction of the 5f81359 layout, mean clock arrival   core   host   fab    core   host   fab
at the registers (ps)                                  SS     SS     SS     FF     FF     FF
=====================================================  =====  =====  =====  =====  =====  =====
router's, no via resistance (flow and hand-off 1.0)    343.9  303.5  304.0  228.6  197.4  200.5
router's, via resistances                              359.9  313.8  313.1  244.8  208.7  210.6
open timer's, via resistances (``flow/extract.tcl``)   366.7  316.9  319.5  251.4  212.1  216.5
sign-off's own SPEF in the router's timer              366.7  316.9  319.5  251.4  212.1  216.5
sign-off (its timer, its SPEF)                         367.3  317.2  319.7  251.5  212.1  216.4
=====================================================  =====  =====  =====  =====  =====  =====

The router's extractor stays 3 to 7 ps low with the via figures, and two of its options did not
close that (``tools/README.rst``, section Extraction). Its SPEF has no coupling capacitance. The
open timer's extraction gives sign-off's figures exactly, and on sign-off's SPEF the router's
timer read the worst setup 0.8 ps below sign-off and the worst hold equal. The flow now writes
each routed stage's DEF, extracts it in an OpenROAD session with the platform's via figures and
reads the SPEF back (``extract_for_timing``). That adds about two minutes an extraction on one
thread.

On the routed layout of trial ``run2`` below, the ECO stage's SPEF (``5_5_eco.spef``) and
sign-off's ``parasitics/SS.spef`` are the same file but for the date line, so the flow and
sign-off time one set of parasitics.

The margins that had covered the gap went with it. The routed shift stage repaired shift hold to
10 ps because sign-off read it 4 to 5 ps below the flow, and the functional ECO aimed setup past
its 5 ps target for the same reason. Both routed stages now repair hold to 6 ps, the aim of 5 ps
at FF plus 1 ps for the two timers, and the functional ECO runs until setup reaches 21 ps.

Setup margin at the staging macros
----------------------------------

The worst functional setup of release 1.0 (+6.2 ps at SS, and the next four at +9.6 to
+10.2 ps) ran from ``u_mem_port.rsp_tag[0][4]`` through about 30 gates into the write data of the
line staging macros, and each path ended in one or two hold cells beside the macro pin. On the
release layout, with the matched extraction, those cells held 91 ps of functional hold slack at
FF, so functional hold did not need them. Shift mode did. There the host queue lanes
(``u_host_link.u_request_line_fifo``, host_clk) reach the macros (core_clk) as crossings, and
scan_clk reaches the host registers about 45 ps before the staging macros::

    185.47 ^ u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[1].u_lane.q[58]$_DFF_P_/CLK
    255.04 ^ _225032_/Y (INVx3_ASAP7_75t_SL)
    288.88 ^ hold58028/Y (BUFx2_ASAP7_75t_L)
    307.00 ^ hold58029/Y (BUFx2_ASAP7_75t_R)
    230.11 ^ u_line_stage.u_low.u_macro/wclk
             21.34   slack (MET)           shift mode, FF

The crossing repair put a cell after the launching register of the worst path to each endpoint
only, four passes a stage. A write data bit is reached from several lanes, so the lanes that it
had not reached were left to the endpoint repair, which put its cells on the segment that the
core_clk write path shares. We made three changes, in two trials from the placement of
release 1.0:

- Trial ``run1``, matched extraction and every path of each endpoint taken, with each cell on the
  first gate. After the tree the repair took 5,114 cells (1,646 before), and the routed shift
  round 4,397. Functional setup at SS fell from +20.9 ps after detailed routing to -16.0 ps after
  that round, because the first gate of a lane also carries core_clk paths where the lanes merge
  with the rest of the write data logic. We stopped the run in the functional ECO.
- Trial ``run2`` puts each crossing cell on the last pin of the path whose functional setup slack
  at SS pays for it and keeps 40 ps, at 40 ps a cell. The slacks are read before the shift
  constraints are loaded (``functional_free_pins``). Lanes then share a cell where they have
  merged, and no cell lands on a segment that a core_clk path needs. At the fabric queues the
  output register's D pin is such a pin, so one cell serves all the slots.
- In the same trial the line staging macros are clocked 100 ps early instead of 60. Their reads
  kept 389 ps of setup at SS and 139 ps of hold at FF on the release layout, and their writes
  about 105 ps of setup without the misplaced cells, while the lanes missed shift hold into them
  by 31 ps. The routed offsets came out at -92.4 to -97.3 ps.

==============================================  =============  ============  ============
Figure (flow, matched extraction)               release 1.0    ``run1``      ``run2``
==============================================  =============  ============  ============
crossing cells after the tree                   1,646          5,114         633 on 270 pins
crossing cells at global route                  388            115           60
crossing cells in the routed shift round        not recorded   4,397         156
endpoint cells in shift mode (tree, route,      871, 246, -    389, -, 164   64, 0, 3
shift round)
functional setup SS after detailed routing      -              +20.9 ps      +26.8 ps
functional setup SS after the shift round       -              -16.0 ps      +26.7 ps
functional hold FF, final                       +9.8 ps        -             +6.2 ps
shift hold FF, final                            +7.1 ps        -             +6.0 ps
hold buffers, final (share of cell area)        4.66%          -             8,089 (2.81%)
==============================================  =============  ============  ============

The release column is the flow's own extraction of that build, which read sign-off's figures
14 to 23 ps early, so only the cell counts compare across the columns. In ``run2`` the functional
ECO found nothing to repair and passed the routed design through.

The worst setup of ``run2`` moved to another class: ``u_dispatch.bank_issued_1[0]`` at +26.7 ps,
then ``held_pair`` bits of tag banks 4 and 5 from +34.1 ps. The staging macro writes no longer
appear among the ten worst of core_clk. The input ports into the queue clock gate enables, the
next class in release 1.0 (+28.7 ps at ``fab_rx_valid``, +34.2 ps at ``host_rx_flit[1]``), read
+64.7 ps (host_clk) and +71.3 ps (fab_clk) at their worst. What gained them the 36 to 43 ps was
not analysed. In release 1.0 those paths carried two hold
cells behind the port's first buffer (``hold46024`` and ``hold46025`` on ``fab_rx_valid``), but
which short path the cells served was not traced. With over 60 ps in ``run2`` they need nothing,
and we left them as they are.

Correlation after the match
---------------------------

``signoff run signoff/kdir.toml --only slack,clocks,electrical -j 4 --out build/signoff_run2``
read the ``run2`` layout from 06:43 and passed its slack and electrical checks after 2,292 s (the
clocks check was left to the whole run and stopped with it)::

    PASS  electrical   13 of 13 items passed, 2287 s
    PASS  slack        36 of 36 items passed, 2292 s

Sign-off read functional setup at SS +27.0 ps (``u_dispatch.bank_issued_1[0]``), functional hold
at FF +6.1 ps and shift hold at FF +5.8 ps, against +26.7, +6.2 and +6.0 ps in the flow.
``scripts/slack_correlation.py`` sets the ten worst setup endpoints of each clock at SS and the
ten worst hold endpoints of each mode at FF beside sign-off's slack for the same endpoints::

    ========  ========  =====================================================================================  =========  =============  ========  =========
    Check     Group     Endpoint                                                                               Flow (ps)  Sign-off (ps)  Gap (ps)  Note
    ========  ========  =====================================================================================  =========  =============  ========  =========
    setup SS  core_clk  u_dispatch.bank_issued_1[0]$_DFF_P_/D                                                  26.7       27.0           +0.3
    setup SS  core_clk  u_dispatch.bank_issued_1[8]$_DFF_P_/D                                                  29.5       29.9           +0.4
    setup SS  core_clk  u_dispatch.bank_issued_1[5]$_DFF_P_/D                                                  31.0       31.7           +0.7
    setup SS  core_clk  u_dispatch.bank_issued_1[1]$_DFF_P_/D                                                  31.6       31.7           +0.1
    setup SS  core_clk  g_bank[5].u_bank.held_pair[97]$_DFF_P_/D                                               34.1       34.4           +0.3
    setup SS  core_clk  g_bank[4].u_bank.held_pair[99]$_DFF_P_/D                                               35.1       35.6           +0.5
    setup SS  core_clk  g_bank[5].u_bank.held_pair[93]$_DFF_P_/D                                               35.3       35.6           +0.3
    setup SS  core_clk  u_dispatch.bank_issued_1[4]$_DFF_P_/D                                                  35.4       35.7           +0.3
    setup SS  core_clk  u_host_link.u_request_header_fifo.g_output_reg.u_output.u_gate.u_icg/ENA               35.4       35.5           +0.1
    setup SS  core_clk  g_bank[4].u_bank.held_pair[34]$_DFF_P_/D                                               35.7       36.2           +0.5
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA    64.7       63.4           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[3].u_lane.u_gate.u_icg/ENA    65.7       64.4           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[2].u_lane.u_gate.u_icg/ENA    66.0       64.7           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[2].u_lane.u_gate.u_icg/ENA    67.5       66.1           -1.4
    setup SS  host_clk  u_host_link.u_request_header_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  70.1       68.8           -1.3
    setup SS  host_clk  u_host_link.u_request_header_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  70.3       69.0           -1.3
    setup SS  host_clk  u_host_link.u_request_header_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  72.1       70.8           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[0].g_lanes.g_lane[1].u_lane.u_gate.u_icg/ENA    72.5       71.2           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA    72.6       71.3           -1.3
    setup SS  host_clk  u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[1].u_lane.u_gate.u_icg/ENA    73.0       71.8           -1.2
    setup SS  fab_clk   u_fab_link.u_tx_flit.q[95]$_DFF_P_/SI                                                  45.9       48.0           +2.1
    setup SS  fab_clk   u_fab_link.u_response_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         71.3       73.5           +2.2
    setup SS  fab_clk   u_fab_link.u_response_fifo.g_slot[1].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         73.1       75.2           +2.1
    setup SS  fab_clk   u_fab_link.u_response_fifo.g_slot[2].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         75.6       77.8           +2.2
    setup SS  fab_clk   u_fab_link.u_forward_fifo.g_slot[5].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          75.9       78.1           +2.2
    setup SS  fab_clk   u_fab_link.u_request_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          76.4       78.6           +2.2
    setup SS  fab_clk   u_fab_link.u_response_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         78.0       80.2           +2.2
    setup SS  fab_clk   u_fab_link.u_response_fifo.g_slot[3].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA         78.0       80.3           +2.3
    setup SS  fab_clk   u_fab_link.in_use[2][3]$_DFF_P_/D                                                      79.3       81.4           +2.1
    setup SS  fab_clk   u_fab_link.u_forward_fifo.g_slot[4].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA          79.3       81.5           +2.2
    hold FF   func      u_table.table_q[10][180]$_DFF_P_/SI                                                    6.2        6.1            -0.1
    hold FF   func      g_bank[4].u_bank.fix_pair[93]$_DFF_P_/SI                                               6.5        6.5            +0.0
    hold FF   func      g_bank[2].u_bank.held_pair[8]$_DFF_P_/SI                                               6.8        6.8            -0.0
    hold FF   func      g_bank[1].u_bank.buf_data[1][0]$_DFFE_PP_/SI                                           6.8        6.8            +0.0
    hold FF   func      u_dispatch.u_fwd_window.slot_valid[3]$_DFFE_PP_/SI                                     7.0        7.0            +0.0
    hold FF   func      u_host_link.u_response_line_fifo.g_slot[0].g_lanes.g_lane[0].u_lane.q[35]$_DFF_P_/SI   7.0        7.0            +0.0
    hold FF   func      u_dispatch.u_req_window.older[7]$_DFFE_PP_/SI                                          7.1        7.1            -0.0
    hold FF   func      g_bank[1].u_bank.fix_pair[25]$_DFF_P_/SI                                               7.3        7.3            -0.0
    hold FF   func      u_table.s5_pass[24]$_DFF_P_/SI                                                         7.4        7.3            -0.1
    hold FF   func      u_host_link.u_request_line_fifo.g_slot[1].g_lanes.g_lane[2].u_lane.q[16]$_DFF_P_/SI    7.4        6.2            -1.2
    hold FF   shift     u_fab_link.u_response_fifo.g_output_reg.u_output.q[19]$_DFF_P_/D                       6.0        5.8            -0.2
    hold FF   shift     u_fab_link.u_response_fifo.u_write_pointer_sync.sync_stage1[0]$_DFF_P_/D               6.1        5.9            -0.2
    hold FF   shift     u_table.table_q[10][180]$_DFF_P_/SI                                                    6.2        6.1            -0.1
    hold FF   shift     u_fab_link.u_request_fifo.g_output_reg.u_output.q[17]$_DFF_P_/D                        6.2        6.1            -0.1
    hold FF   shift     u_fab_link.u_request_fifo.g_output_reg.u_output.q[15]$_DFF_P_/D                        6.2        6.0            -0.2
    hold FF   shift     u_fab_link.u_forward_fifo.g_output_reg.u_output.q[41]$_DFF_P_/D                        6.3        7.7            +1.4
    hold FF   shift     u_fab_link.u_request_fifo.g_output_reg.u_output.q[44]$_DFF_P_/D                        6.3        9.4            +3.1      over 3 ps
    hold FF   shift     u_fab_link.u_response_fifo.g_output_reg.u_output.q[107]$_DFF_P_/D                      6.3        6.1            -0.2
    hold FF   shift     u_fab_link.u_request_fifo.g_output_reg.u_output.q[26]$_DFF_P_/D                        6.4        9.1            +2.7
    hold FF   shift     u_fab_link.u_response_fifo.g_output_reg.u_output.q[115]$_DFF_P_/D                      6.4        6.2            -0.2
    ========  ========  =====================================================================================  =========  =============  ========  =========

49 of the 50 rows lie within 3 ps, against 14 of 32 on release 1.0. The setup rows of fab_clk
read 2.1 to 2.3 ps more at sign-off. The one row over 3 ps is a shift hold endpoint of the fabric
request queue's output register (``q[44]``). The flow's worst path there starts at slot 7 with
6.3 ps, sign-off's at slot 5 with 9.4 ps, so sign-off reads the slot 7 path at 9.4 ps or more on
the same SPEF. The gap lies in the two timers' delay calculation of that path, where the flow is
the more pessimistic, and was not traced further. ``runs/correlation_gaps.tsv`` gives that
reason for the row, and the script passes it as explained. An explanation that matches no row
over 3 ps fails the script, as it did on the release 1.0 build.

Sign-off run of a5c481f
-----------------------

``SIGNOFF_JOBS=8 make signoff`` on a clean clone of ``a5c481f`` started at 07:30 on 2026-12-23
and ended at 11:49. The flow took 26 minutes and rebuilt the layout of ``run2`` (routed DEF MD5
``c43c5f1da229fce0ba96f80dc0d439e4`` from both builds). The whole sign-off run at eight jobs
took 12,181 s, most of it in the timing audits at SS::

    PASS  slack        36 of 36 items passed, 3573 s
    PASS  drc          3 of 3 items passed, 5705 s
    PASS  clocks       16 of 16 items passed, 12180 s
    PASS  sdc          23 of 23 items passed, 12181 s
    SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record; own scripts: 9 passed, 0 failed

==========================================  ===============  ===============
Figure                                      release 1.0      a5c481f
==========================================  ===============  ===============
setup at SS (func)                          +6.2 ps          +27.0 ps
hold at FF, func and shift                  +9.6, +3.0 ps    +6.1, +5.8 ps
placed standard cells                       158,552          152,837
hold buffers (share of cell area)           4.66%            2.81%
SLVT share of cells                         14.72%           19.62%
L utilization after routing                 69.83%           69.19%
power, IR drop                              155.8 mW, 1.01%  155.7 mW, 1.01%
slack correlation                           not on hold      49 of 50 within 3 ps, 1 explained
==========================================  ===============  ===============

The record rewrote ``runs/signoff.csv`` with the figures of this layout, and the offset table and
hold-buffer report in ``doc/`` were regenerated on the same build. The release run and
``make handoff`` of this build have not been run.

Release run of a5c481f
----------------------

The release run on the same build, ``signoff run signoff/kdir.toml --release -j 8 --out
build/signoff_release``, started at 15:41 on 2026-12-23. It compared the figures with the
committed ``runs/signoff.csv`` and passed::

    PASS  drc          3 of 3 items passed, 4731 s
    PASS  routing      6 of 6 items passed, 9799 s
    PASS  sdc          23 of 23 items passed, 10741 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the ``make signoff`` run (setup +27.0 ps at SS, hold +5.8 ps at FF,
155.72 mW). The SS timing audit was again the longest check, and the run took 10,741 s against
12,181 s for the whole run of ``make signoff`` at the same eight jobs, with ``make handoff``
beside it for the first 16 minutes. Memory in use on the machine reached 32 GB of 47 in the
samples taken, with the hand-off running.

``make handoff`` was then run once more with ``SIGNOFF_OUT=build/signoff_release``. The release
run's SPEF files were older than the arrivals measured on the extraction of ``make signoff``, so
make found the arrivals current, and they were deleted by hand to force the new measurement. The hand-off rules now
redo the arrivals and the summary whenever the sign-off folder or its SPEF content changes. The
release's hand-off files and checksums are in ``doc/release_1.1.rst``.
