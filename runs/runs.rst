Layout runs
===========

Every run below is a full flow at TXN_DEPTH 16, from synthesis to detailed placement, on the
slow corner with ideal clocks. Slack is that of core_clk, the only clock that misses. host_clk
and fab_clk meet in every run from the second on. Hold, global-route overflow and router DRC
belong to later stages, so they show '-' until the flow reaches them.

The area is that of the cells, taps and macros after placement, and the share of the L core
(71,882 um2) is given where the run recorded it. The first three runs took the figure from the
placement report. The run of the 140,111-cell netlist kept only its utilization, so its area is
derived from that.

===================================  ===========  =======  =======  ====  ========  ===  ===============
Run (2026-12-21, RTL state)          Stage        WNS ps   TNS ns   Hold  Overflow  DRC  Area um2
===================================  ===========  =======  =======  ====  ========  ===  ===============
13:45, first full RTL, 137,818       placement    -281.3   -624.5   -     -         -    49,376
cells, LVT and RVT, logic kept
13:50, same RTL, SLVT allowed        placement    -106.6   -27.7    -     -         -    n/a
13:52, same RTL, SLVT, pin swaps     placement    -27.2    -4.1     -     -         -    49,196 (68.4%)
and rebuilt cones
14:21, revision of 135,495 cells     placement    -35.9    -8.4     -     -         -    n/a
revision between 14:21 and 16:12     placement    -22.0    n/a      -     -         -    n/a
16:12, revision of 142,708 cells     placement    +5.2     0.0      -     -         -    48,154 (67.0%)
revision of 140,111 cells            placement    -4.5     -0.012   -     -         -    48,450 (67.4%)
16:37, revision of 138,991 cells     placement    -62.1    -9.9     -     -         -    47,729 (66.4%)
17:24, revision of 125,738 cells     placement    +12.9    0.0      -     -         -    45,668 (63.5%)
18:27, commit 3c87861, 124,541       placement    -13.6    -0.108   -     -         -    45,699 (63.6%)
cells, CI run on a clean clone
===================================  ===========  =======  =======  ====  ========  ===  ===============

n/a means that the run did not keep the figure. From the third row on, the flow is the one in the
repository: SLVT allowed in layout, pin swaps and rebuilt cones in timing repair.

The 16:37 row is the first with the default TXN_DEPTH set to 16. Its worst paths run inside the
tag banks (held_half to held_pair), which synthesis already estimated at -259 ps. The 17:24 row
is a later revision of several units, with 13,000 fewer synthesized cells, and every clock meets
at placement. The placed
netlists of both rows are proved equal to their RTL by ``make equiv``.

Crossings on the placed netlist
-------------------------------

The crossing check reads the netlist of the final layout, which does not exist before routing.
It was run on the placed DEF of the 16:37 row instead, and again on the 17:24 row::

    signoff run signoff/kdir.toml --only crossings -D layout=build/flow/3_3_place.def

Without entries it found 9,236 crossings in functional mode. With the [[crossing]] entries of
``signoff/kdir.toml`` every one is taken, and the check passes on both layouts (13 of 13 items,
368 s and 315 s). The counts were the same on both:

==============================================  =========
Entry                                           Crossings
==============================================  =========
qualified, receive queue words                  5,824
qualified, send queue words                     2,688
other, raw core reset at the memory response    526
other, raw resets at the host receive accept    60
other, raw resets at the fabric credit counts   36
synchroniser, queue pointers                    58
synchroniser, credit counts                     30
synchroniser, link-up and send-hold levels      3
reset, reset synchronizers                      7
other, chain ends at scan_out                   4
==============================================  =========

The five entries of scheme other are taken on their reasons and not verified. Shift mode is not
searched, because it only shifts the chains, so its entry for the reset pins is not exercised.
The check does not judge Gray coding, pulse width or data stability.

The last row is the CI run on a clean clone of commit ``3c87861`` (five steps
passed in 17 minutes at 8 threads). Its 13 failing endpoints lie within the
stage target of -48 ps. The placed netlist was proved equal to the RTL in
84 seconds.

Routed runs
-----------

From the frozen RTL on, the flow runs through routing. Slack is core_clk setup at SS by the flow's
own extraction, hold the worst at FF, the area that of cells, taps and macros in the L's core.

===================================  ==============  =======  =======  ====  ========  ===  ===============
Run (2026-12-21, commit)             Stage           WNS ps   TNS ns   Hold  Overflow  DRC  Area um2
===================================  ==============  =======  =======  ====  ========  ===  ===============
20:22, RTL of 20:07, outline         final           +30.7    0.0      +6.0  0         536  n/a
302 x 290.25 um
21:50, 19776ab, outline 302 x        final           -2.8     -0.003   +5.8  0         536  n/a
275.4 um (trial of the new outline)
22:41, 3446539, clean clone,         global route    -106.2   -3.34    +3.6  0         -    n/a
eight threads                        detailed route  -44.0    -0.196   +5.8  -         536  n/a
                                     final           -3.5     -0.004   +7.5  -         536  47,331 (69.4%)
2026-12-22 02:29, trial ``flow``:    ECO             +8.5     0.0      +7.4  -         268  n/a
test nets, ports, 64 nm pin inset
02:38, trial ``flow2``: 96 nm        detailed route  -121.9   n/a      +2.6  -         0    n/a
inset, every port buffered           final           -23.2    -0.043   +7.9  -         0    n/a
02:55, ``flow2``, shift ECO stage    final           +5.8     0.0      +7.9  -         0    n/a
first (shift hold -9.7 ps)
03:08, trial ``flow4``: crossing     global route    -143.8   -12.2    n/a   1 edge    -    n/a
hold cells after the launching       detailed route  -93.9    -5.83    +6.0  -         0    n/a
register                             final           +3.6     0.0      +7.5  -         0    n/a
03:18, ``flow4``, ECO to 5 ps        final           +8.6     0.0      +7.5  -         0    n/a
03:38, ``make signoff`` of 85ffc95,  final           +8.6     0.0      +7.5  -         0    47,687 (69.97%)
clean clone (same as ``flow4``)
06:50, trial ``flow6``: no           detailed route  -63.1    -2.29    n/a   -         0    n/a
long-wire repair after the tree      final           +9.8     0.0      +7.7  -         0    n/a
14:18, ``make signoff`` of 9a9bfcb,  final           +7.1     0.0      +9.8  -         0    47,598 (69.83%)
clean clone: shift stage to 10 ps
16:37, ``make signoff`` of e9c44b4   final           +7.1     0.0      +9.8  -         0    47,598 (69.83%)
(SIGNOFF PASS), same layout
19:17, ``make signoff`` of 5f81359,  final           +7.1     0.0      +9.8  -         0    47,598 (69.83%)
release build (SIGNOFF PASS), same
layout
2026-12-23 05:31, trial ``run1``:    detailed route  +20.9    0.0      +5.6  -         0    n/a
sign-off's extraction, crossing      ECO             -16.0    -0.030   +9.5  -         n/a  n/a
cells on every lane's first gate
06:04, trial ``run2``: crossing      detailed route  +26.8    0.0      +4.6  -         0    n/a
cells where setup pays, staging      final           +26.7    0.0      +6.0  -         0    n/a
macros at -100 ps
07:30, ``make signoff`` of a5c481f,  final           +26.7    0.0      +6.0  -         0    47,156 (69.19%)
clean clone (SIGNOFF PASS), same
layout as ``run2``
===================================  ==============  =======  =======  ====  ========  ===  ===============

The release run of ``a5c481f`` (``signoff run signoff/kdir.toml --release -j 8 --out
build/signoff_release``, from 15:41 on 2026-12-23) on the build of the 07:30 row ended
``SIGNOFF PASS kdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its
record check 17 of 17 items passed, after 10,741 s. This is release 1.1. At 19:10, ``.ci/run`` on
a clean clone of ``609eb4f`` rebuilt the same routed DEF (MD5 ``c43c5f1da229fce0ba96f80dc0d439e4``,
the third build to give it) and passed all 15 steps in 3,016 s.

From ``run1`` on, the flow's extraction is sign-off's (``runs/closure.rst``, section "Extraction
matched to sign-off"), so its slacks are sign-off's slacks less at most a picosecond. The rows
before it read setup and hold on an extraction that put the clock arrivals 14 to 23 ps early.
``run1`` was stopped in its functional ECO round, and its ECO row is the state before that round.

The DRC column counts the router's markers. Up to ``3446539`` all of them were fabric pins on the
notch edges against the notch (see ``runs/full_pass.rst``), and the trials of 2026-12-22 that took
them to zero are in ``runs/closure.rst``. Global-route slack there is that of the next stage's
estimate, after the shift-mode hold repair of the global-route stage.

The 20:22 run showed a shift-mode hold miss of -140 ps at SS,
because the tree builder had copied the fabric scan mux 16 times with unbalanced scan_clk branches.
The scan muxes are kept single since, and every stage repairs shift-mode hold. The 21:50 run
checked that the L sized for 62% at freeze still routes before the outline was committed.

A whole sign-off run of the 21:50 layout ended after 12 minutes, when the system stopped it for
lack of memory while two flows and a mutant run shared the machine. The run of 3446539 shared it
only with a CI run and a mutant run, whose processes were marked to be stopped first.

Hand-off runs
-------------

``make handoff`` of the release 1.0 layout (``5f81359``) with the scripts of 1.1, against the
release sign-off run of that build, and of the release 1.1 build (``runs/handoff.rst``).

==================================================  ==================  ======================
Run (2026-12-23)                                    Mean arrivals       Reset pins, model
                                                    against sign-off    against netlist (SS)
==================================================  ==================  ======================
release 1.0 views (router's SPEF, clocked arcs)     -13.4 to -22.8 ps   +259.3 ps
router's SPEF fed to the new summary (fail once)    -13.4 to -22.8 ps,  not reached
                                                    12 of 12 FAIL
matched SPEF, release 1.0 views                     0.0 ps              +274.2 ps, FAIL
matched SPEF, reset arcs with ideal clocks          0.0 ps              +0.6 ps (+0.7 at TT)
15:43, release 1.1 build (``a5c481f``), against     0.0 ps              -9.3 to -0.1 ps
``make signoff``; 19:03 against the release run                         (+2.4 at TT)
==================================================  ==================  ======================

Runs of the present RTL
-----------------------

The request turn and the data reserve entered the RTL, and then the four port
mends, so the layout was built again from synthesis on 2026-12-24. The first
trial still carried the keep attributes that the ECO had needed to find its
terms in the netlist. Synthesis estimated it 449 ps short of core_clk (the
RTL of release 1.1: 294 ps), and placement missed by 27.5 ps, so it was
stopped after the tree. Without the attributes the estimate was 286 ps and
every later run met at placement.

===================================  ==============  =======  =======  ====  ========  ===  ===============
Run (2026-12-24, commit)             Stage           WNS ps   TNS ns   Hold  Overflow  DRC  Area um2
===================================  ==============  =======  =======  ====  ========  ===  ===============
15:21, ``6f48835``, request turn     placement       -27.5    -1.197   -     -         -    n/a
and data reserve, terms kept
15:27, ``1f00715``, terms not        placement       +18.0    0.0      -     -         -    n/a
kept, four threads                   detailed route  +23.1    0.0      +5.5  -         0    n/a
                                     final           +23.1    0.0      +6.3  -         0    n/a
16:05, ``b871c7b``, three port       placement       -11.1    -0.043   -     -         -    n/a
mends, eight threads                 detailed route  +18.0    0.0      +6.1  -         0    n/a
16:35, ``make signoff`` of           placement       +14.1    0.0      -     -         -    n/a
``e00921b``, clean clone, all four   global route    -31.7    -0.764   +2.4  0         -    n/a
mends                                detailed route  +21.6    0.0      +4.5  -         0    n/a
                                     final           +21.6    0.0      +6.5  -         0    47,015 (68.98%)
===================================  ==============  =======  =======  ====  ========  ===  ===============

The ``b871c7b`` run was stopped in its shift-mode round, once the last mend
was ready. Hold is the worst functional hold at FF of the stage.

The whole sign-off run of ``make signoff`` on the ``e00921b`` build (8 jobs, 17:30 to 20:40)
ended ``SIGNOFF PASS kdir: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``, with setup +21.9 ps at SS and hold +6.5 ps (func) and +5.4 ps (shift) at FF. Eight
of the nine own scripts passed. The slack correlation failed on 14 rows over 3 ps and one stale
explanation::

    setup SS  fab_clk   u_fab_link.u_forward_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.u_gate.u_icg/ENA  37.5  32.2  -5.3  over 3 ps
    setup SS  host_clk  u_host_link.u_response_line_fifo.g_slot[0].g_lanes.g_lane[1].u_lane.u_gate.u_icg/ENA  62.0  59.0  -3.0  over 3 ps
    hold FF   shift     u_fab_link.u_request_fifo.g_output_reg.u_output.q[28]$_DFF_P_/D  6.3  11.7  +5.4  over 3 ps

The setup rows start at ``fab_rx_valid`` and ``host_rx_valid``. Their input delay counts from the
register that ``at_mean_arrival`` gives as ``-reference_pin``. The final stage reads the SDC before
it reads its SPEF and propagates the clocks, so a path report in a session that loads the stage as
the flow does shows ``u_fab_link.u_request_fifo.g_slot[6].g_lanes.g_lane[0].u_lane.q[10]`` at
338.5 ps as reference, where sign-off's effective SDC names
``u_fab_link.u_forward_fifo.g_slot[8].g_lanes.g_lane[0].u_lane.q[6]`` at 343.3 ps. The host rows
differ the same way. Register-to-register rows agree within 1 ps. The two hold rows are the timers'
difference on one FIFO slot path each: the flow's worst path to ``q[28]`` starts at slot 7 (6.3 ps)
and sign-off's at slot 6 (11.7 ps, 11.9 ps in the flow). The rows are explained in
``runs/correlation_gaps.tsv``, the stale release 1.1 row is removed, and the script run again on
the same build with that file passes (36 of 50 within 3 ps, 14 explained). The flow was not
changed to read its SDC after the SPEF, and no ``make signoff`` of a commit holding the
explanations was run.

``make signoff`` was run again on a clean clone of ``b8e1946`` (``SIGNOFF_JOBS=8``,
``SIGNOFF_THREADS=8``), whose final stage reads the constraints again once the routed wires are
annotated. The flow ran from 22:09 to 23:10 with its views, the whole sign-off from 23:10 to 02:37
and the own scripts to 02:48 (2026-12-24 and 25). The routed DEF of the ECO stage equals that of
``e00921b``'s build but for its date line, and every figure that the run recorded in
``runs/signoff.csv`` is unchanged. The clone lay beside the project tree, so lock was checked::

    make signoff: SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record; own scripts: 9 passed, 0 failed
    slack correlation: 48 of 50 rows within 3 ps, 2 over it and explained

The twelve port rows now read 2.0 to 2.8 ps higher in the flow than in sign-off; register to
register rows agree within 1 ps. The two shift hold rows stand as before, with the flow the more
pessimistic. The bench took 47 s in the sign-off run (40 s allowance, a note). The routing check
ended 11,212 s into the run. ``make handoff`` on the same build passed (``runs/handoff.rst``, "Build
of b8e1946").

Beside the sign-off run of ``e00921b`` the same build passed the equivalence of the routed netlist with the RTL
(``make equiv_routed``) and the gate-level self-tests (``make gatesim_selftest``). The crossing
check took all 9,184 crossings: the raw reset pin entries now hold 30 paths from ``host_rst_n``,
18 from ``fab_rst_n`` and 526 from ``core_rst_n`` into the memory response registers, against 60
and 36 link paths from either pin on release 1.1.

Layout of the gather mend
-------------------------

The mend of the output path's gather buffer (``7754829``) changed the RTL, so the layout was built
again from synthesis on 2026-12-25, at eight threads: first in the working build (05:10 to 05:50),
then by ``make signoff`` on a clean clone of ``c941c2c`` (flow and views 05:31 to 06:27) and on a
clean clone of ``1173222`` (07:01 to 07:46). All three gave the routed DEF with MD5
``ac9e7b3c7f9f5ae605e0f4a326e413c9``; the commits between them change no input of the flow.

===================================  ==============  =======  =======  ====  ========  ===  ===============
Run (2026-12-25, commit)             Stage           WNS ps   TNS ns   Hold  Overflow  DRC  Area um2
===================================  ==============  =======  =======  ====  ========  ===  ===============
05:10, working build of the RTL of   placement       -15.4    -0.436   -     -         -    n/a
``7754829``, eight threads           clock tree      -74.3    -1.485   +5.5  -         -    n/a
                                     global route    -62.9    -1.176   +5.2  0         -    n/a
                                     detailed route  +23.9    0.0      +5.4  -         0    n/a
                                     ECO             +24.8    0.0      +8.5  -         0    n/a
                                     final           +20.3    0.0      +8.5  -         0    47,324 (69.43%)
===================================  ==============  =======  =======  ====  ========  ===  ===============

WNS is the worst setup slack at SS over the three clocks; up to the ECO stage it is core_clk's,
and at the final stage host_clk's (core_clk +25.4 ps). The detailed route row is after that
stage's repair (before it: -23.4 ps core_clk, -16.3 ps host_clk, hold -6.0 ps). The shift-mode
round added 97 hold cells (shift hold 0.3 ps before, 6.1 ps after) and the functional round 3,407
cells. The ECO stage read host_clk at +28.3 ps at its end and the final stage at +20.3 ps: the ECO
stages still take ``at_mean_arrival``'s reference registers from before their SPEF, which reads the
host port paths optimistic by about 8 ps here (README, open items).

The sign-off slack check alone on the working build (``signoff run --only slack -j 2``, 05:59 to
06:58) gave setup +20.5 ps at SS and hold +5.4 ps at FF. With it, the slack correlation found all
50 rows within 3 ps (fabric port rows 2.9 to 3.0 ps higher in the flow, host and core rows within
2.1 ps, shift hold rows 0.4 to 0.8 ps lower in the flow), and both explanations in
``runs/correlation_gaps.tsv`` stale, which fails the script. The ``make signoff`` of ``c941c2c``
was therefore stopped early in its whole sign-off run (lock, size, design, placement, structure,
bench, grid, equiv, crossings, coverage and lvs had passed), the two explanations were removed
(``1173222``), and ``make signoff`` was started again on a clean clone of that commit.

``make signoff`` on the clean clone of ``1173222`` (``SIGNOFF_JOBS=8``, ``SIGNOFF_THREADS=8``) ran
its flow and views from 07:01 to 07:46, the whole sign-off from 07:46 to 10:50 and the own scripts
to 11:06. The clone lay beside the project tree, so lock was checked::

    make signoff: SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record; own scripts: 9 passed, 0 failed
    slack correlation: 50 of 50 rows within 3 ps, 0 over it and explained

Setup +20.5 ps at SS (``host_rx_valid`` into a request line FIFO clock gate enable of host_clk),
hold +22.0 ps at SS and +8.5 ps at FF in func mode and +5.4 ps at FF in shift mode, IR drop 1.01%,
power 155.2 mW, 126,989 synthesized and 154,036 placed standard cells, SLVT 14.10%, hold buffers
3.76% of cell area, L utilization 69.43%. The bench passed all twelve runs, with the fabric share
case at 141 cycles and 5 per 100 against the bound of 280; its RTL simulation took 32.3 s (40 s
allowance; 56 s in the stopped run of ``c941c2c``, which ran beside the working build's slack check). Mutants: 28 of 30 and 18 of 20 caught, survivors 3, 8, 94 and 95 as before. The
whole sign-off run took 3 hours 4 minutes. ``make handoff`` on the same build passed
(``runs/handoff.rst``, "Build of 1173222").

ECO trials of release 1.2
-------------------------

Each trial takes the routed database of release 1.1 rebuilt from ``809f85d``
(DEF MD5 ``c43c5f1da229fce0ba96f80dc0d439e4``) and the netlist synthesized from
the patched copy, on 2026-12-23 and 24, at eight threads. Details in
``runs/eco1.rst``.

=======================================  ===========  ===========  ==============  =========
Trial                                    Cells added  Cells swept  Placed, SS      Router
=======================================  ===========  ===========  ==============  =========
1, the new netlist's cones               2,681        2,819        -113.1 ps       14,091
2, drivers rewired where they can        1,891        2,122        not placed      -
3, named terms, then cones               4,760        3,369        -201.3 ps       17,889
4, named terms and issue vectors         3,361        2,383        -257.7 ps       -
5, as 4 and take and send selects        2,232        1,686        -278.6 ps       -
=======================================  ===========  ===========  ==============  =========
