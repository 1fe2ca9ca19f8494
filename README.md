# Kedainiai-DIR directory engine (`kdir`)

`kdir` is the linked-list coherence directory engine of a NUMA node controller.
It joins a two-socket board to a fabric of up to 64 nodes. For every remote
line cached in the node's DRAM it keeps a 64-bit tag entry (tag, MESI state,
forward and backward node pointers, local sharer bits, SEC-DED) in eight tag
banks, and for lines homed here it caches the home entries (state and list
head) of a write-back home directory. Sharers of a line form a doubly linked
list; readers are inserted at the head, writers purge the list one node at a
time, and evicting nodes unlink themselves. Every list edit is serialised at
the line's home and holds a transaction-table entry from start to finish.

The block is one flat level in ASAP7, targeted at 1.05 GHz on `core_clk`
with two asynchronous link clocks (`host_clk` 1.2 GHz, `fab_clk` 1.25 GHz),
scan in a shift mode on `scan_clk`, and 20 SRAM macros in an L-shaped
outline.

![Routed kdir, release 1.1](doc/images/kdir_routed.png)

The design is **signed off** and released as **release 1.1**, the routed
layout of commit `a5c481f` (see `doc/release_1.1.rst`). On a clean clone of
that commit, `make signoff` rebuilt every stage to the GDS and the views, ran
the whole sign-off and ended `SIGNOFF PASS kdir: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record; own scripts: 9 passed, 0
failed`. The release run on the same build, `signoff run signoff/kdir.toml
--release`, which applies the release bars and compares the figures with the
committed `runs/signoff.csv`, ended `SIGNOFF PASS kdir: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, its record check 17
of 17 items passed. `make handoff` wrote the
views from that build, and the release note lists them with their checksums,
the changes from release 1.0, the limits and the open items.

Release 1.1 keeps the RTL and constraints of release 1.0. The flow extracts
its routed stages as sign-off does (the platform's via resistances, the open
timer's extractor), so the flow's final SPEF is sign-off's. The shift-mode
crossing hold cells sit where functional setup can pay for them, and the line
staging macros are clocked 100 ps early. The hand-off SPEF and mean arrivals
equal sign-off's, and the Liberty views carry the whole reset path at the
reset pins. Release 1.0, the layout of `5f81359` (`doc/release_1.0.rst`),
stays buildable from that commit.

Release 1.2, in work, is a functional ECO on the routed database of release
1.1: fabric requests keep a bounded share of the fabric lane while forwards
keep arriving (`doc/interface.rst`, "Fabric requests under a full forward
channel"; derivation in `doc/plan.rst`, "Fabric request share"). The RTL and
testbench changes are patches in `eco/`, which `make eco_src` applies to a copy
in `build/eco1`. The patched bench passes the sign-off command's design and
bench checks of the ECO level (`signoff run signoff/kdir_eco1.toml --only
design,bench`: worst wait 140 core_clk cycles, 5 fabric answers per 100
forwards, bench runs 20.6 s), and the same bench fails on the RTL of release
1.1 (3,147 cycles, no fabric request answered). The ECO stage (`make eco`,
`scripts/eco_patch.py`, `flow/eco1.tcl`) is not closed: its placed trials
miss setup at SS, and the ECO level is not signed off (`runs/eco1.rst`).
Release 1.1 stays the signed-off layout, and its routed DEF rebuilds from this
commit with its checksum.

Commits named `85ffc95`, `85ea707`, `5c3d947` and `73196ea` in the run
records belong to an earlier line of this history that was not kept; their
changes stand in the commits from `de0a0b1` on (see `runs/closure.rst`).

RTL freeze is declared at commit `7bc689a`. The outline that 62% starting
utilization gives for its synthesis (17,791 um2 of standard cells and
24,438 um2 of macros) is an L of 302 x 275.4 um with the notch at x 202,
y 137.7, derived in `doc/plan.rst` under "RTL freeze", which also lists the
one change made since.

## Targets and results

Run: `make signoff` on a clean clone of `a5c481f`, the release 1.1 build
(sign-off figures, and the own scripts on the same build), and `make handoff`
on that build.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, host_clk, fab_clk setup at SS, 5% OCV, 30 ps uncertainty | 952, 833, 800 ps, slack >= 0 (aim +20 ps) | met: worst +27.0 ps (`u_dispatch.bank_issued_1[0]`, func mode) | sign-off, slack |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 (aim +5 ps at FF) | met: func +14.8 ps at SS, +6.1 ps at FF; shift +5.8 ps at FF | sign-off, slack |
| flow against sign-off | worst endpoints within 3 ps | the flow's final SPEF is sign-off's; setup +26.7 ps, hold at FF +6.2 ps (func) and +6.0 ps (shift) in the flow; 49 of 50 endpoints within 3 ps, one explained in `runs/correlation_gaps.tsv` | flow, final stage; slack correlation |
| port budgets (host 330, fabric 280, memory 450 ps) | from the mean clock arrival | met with the tree; port skew 43.9 ps | sign-off, slack and clocks |
| insertion delay, unscheduled skew | <= 380 ps, <= 60 ps | core 355.9 ps, host 323.0, fab 329.0 ps; skew 17.5, 18.4, 13.8 ps | clock report |
| scheduled macro offsets | routed within 25 ps of intent, at most 120 ps | 53.3 to 96.1 ps early, all within 8.3 ps of intent | offset table |
| hold buffers | < 7% of cell area | 2.81% (8,089 buffers, 630.4 um2) | hold-buffer report |
| SLVT share | <= 32% of cells | 19.62% | layout figures |
| starting utilization | 62% | 62.0% at freeze; 69.19% of the L's core after routing (own limit 70%) | `doc/plan.rst`, layout figures |
| cells | about 80,000 placed | 129,176 synthesized, 152,837 placed standard cells | sign-off, layout figures |
| die area (goal) | <= 83,171 um2 | 83,170.8 um2 (302 x 275.4 um bounding box) | sign-off, goals |
| router violations | 0 | 0 | flow, route check |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | met in both modes; every port buffered | sign-off, electrical |
| static IR drop | <= 3% per rail | 1.01% (7.1 mV) at 155.7 mW, estimates (typical-only SRAM views) | sign-off, ir and power |
| throughput, both links | >= 2000 requests per 1000 cycles | 2000 | sign-off, bench |
| coverage | 90% of lines and branches | 98.1% of lines, 97.5% of branches | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 17 of 20 (85%) | sign-off, mutants |
| decision within six cycles, uncontended | <= 6 core_clk cycles | RTL assertion, holds in every testbench run | testbench |
| equivalence | proved | routed netlist proved equal to the synthesized one; the RTL check passes (3,685 of 79,483 compare points by 20,000 random cycles) | sign-off, equiv and rtl |
| scan shift and four-state reset | every chain shifts, no control output unknown | pass on the routed netlist | own scripts |
| hand-off views | mean arrivals within 2 ps of sign-off's, Liberty within 10 ps of the netlist per port group | 0.0 ps at SS, TT and FF; port groups within 5.4 ps, reset pins within 9.3 ps | `make handoff` |
| protocol models | no error, no deadlock | 7 runs pass, 8 fault variants give their counterexamples | `make model` |

What is closed: every target in the table, the hand-off views
(`make handoff`), the offset table (`doc/offset_table.rst`), the hold-buffer
report (`doc/hold_buffers.rst`) and the integration notes
(`doc/integration.rst`), all from the release build.

What is open:

- Macro timing, power and IR drop rest on the typical-only SRAM views and are
  estimates.
- Hold at FF (+6.1 ps func, +5.8 ps shift) is about the flow's routed hold
  margin of 6 ps, with little left for the chip's flat timing.
- L utilization after routing is 69.19%, against the 70% that our own layout
  figures allow.
- Size. The block synthesizes to about 129,000 cells at the smallest table
  depth, against the 80,000 of the plan (see `runs/sizing.rst` and
  `runs/size_cuts.rst`). The whole sign-off run of release 1.1 took 3 hours
  23 minutes at 8 jobs on this machine.
- Mutant 3 survives as a miss. It changes only entry 11, and socket
  admission leaves at least four general entries free, so a socket edit sits
  at entry 8 or lower. The directed rounds put the edit at entries 0 to 6, the
  ECO bench adds one with fabric reads at entries 8 to 11 and the edit at 6,
  and both pass on the mutant; 3 is argued unreachable at the ports but has no
  proof. 8, 93, 94 and 108 are argued equivalent at the ports
  (`runs/mutants.rst`). In release 1.1 fabric requests can starve behind a
  full forward channel, which the specification allows but which is a
  weakness; the patches of release 1.2 bound it (above).
- The RTL simulation of the testbench took 38.0 s in the release build's
  sign-off and 39.9 s on a loaded machine, against the 40 s that the bench is
  allowed in all. The shortened bench of the ECO patches took 20.9 s.
- One shift hold endpoint (`u_fab_link.u_request_fifo.g_output_reg.u_output.q[44]`)
  reads 3.1 ps less slack in the flow than at sign-off on the same SPEF; the
  difference in the two timers' delay calculation was not traced.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `kdir.sv` is the top |
| `model/` | reference model, SRAM and kit-cell simulation models, Murphi protocol models |
| `tb/` | self-checking top-level testbench; gate-level scan shift (`tb/scan`) and reset (`tb/reset`) tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, ECO, final stage and hand-off views |
| `tools/` | synthesis script, layout hooks, tool-specific make includes; see `tools/README.rst` |
| `scripts/` | floorplan check, clock report, layout figures, route check, GDS merge, layout picture, CI driver |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | design plan, interface specification, design review, integration notes for the chip (`doc/integration.rst`), release notes (`doc/release_1.0.rst`, `doc/release_1.1.rst`) |
| `eco/` | patches of the functional ECO of release 1.2 and its make rules (`eco/eco1.mk`) |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks and the four-state reset simulation of the RTL beside the flow at
full size from synthesis to the routed DEF. Once the flow has ended it runs
the route check (no router violation at all, no negative slack that
`signoff/pending` does not list), the early sign-off run on the placed DEF,
the floorplan and scan check, the clock report, the layout figures, the
offset table and the hold-buffer report, the equivalence of the routed
netlist with the RTL, and the scan shift, reset and gate-level self-tests on
the routed netlist, side by side. It also applies the ECO patches to their
copy and runs the ECO level's design and bench checks. It ends with a line
`N passed, N failed`.
The steps use fixed thread counts within 15 cores. `.ci/run` on a clean
clone of `d7f4866` with an empty HOME passed all 17 steps in 892 s, with the
early sign-off run (696 s) beside routing, and rebuilt the routed DEF of
release 1.1 with its checksum. The CI run of `315a2d8`,
whose flow extracts each routed stage in the open timer, passed on a clean
checkout in 3,059 s (51 minutes). `.ci/run` on a clean clone of `609eb4f`
with an empty HOME passed all 15 steps in 3,016 s, and its flow rebuilt the
routed DEF of release 1.1 (MD5 `c43c5f1da229fce0ba96f80dc0d439e4`) in
1,494 s. The longest step was the early sign-off run on the placed DEF
(1,521 s). The CI run of `5f81359`, before the extraction change, passed in
1,369 s (23 minutes).

The sign-off of the design is one command, run outside CI on a clean
checkout:

    make signoff

It rebuilds every stage to the GDS (both ECO stages included) and the views,
runs the whole `signoff run signoff/kdir.toml -j 4 --record`, then the
project's own scripts on the same build: scan shift and four-state reset on
the routed netlist, the clock report with the offset check, the layout
figures, the floorplan and scan check, the route check, the offset table,
the hold-buffer report and the correlation of the ten worst setup endpoints
per clock at SS and the ten worst hold endpoints per mode at FF with the
sign-off timer (within 3 ps, or explained in `runs/correlation_gaps.tsv`).
`SIGNOFF_JOBS` sets the sign-off run's jobs (default 4); the run of
`a5c481f` used 8. Its last line names the verdict and the
count of own scripts passed and failed. The whole sign-off run took 3 hours
23 minutes for the release 1.1 build at 8 jobs (3 hours 8 minutes for
release 1.0 at 4), most of it in the timing audits at SS and the DRC decks.
Memory in use on the machine reached 28 GB of 47 in samples taken during the
release 1.0 run and 32 GB during the release run of 1.1, so it runs alone.

A release is one more whole run on the same build, with its own output
folder so that the reports of `make signoff` stay:

    signoff run signoff/kdir.toml --release -j 8 --out build/signoff_release

`make handoff` writes the hand-off folder (`build/flow/handoff`, or
`HANDOFF_DIR`): the routed database, DEF, netlist and GDS, the abstract LEF,
Liberty, SPEF and stand-alone SDC of each mode at SS, TT and FF, the skew
schedule, the comparison of the Liberty views with the routed netlist, and a
manifest of checksums. Every view is read back into the timer once. The
summary sets each clock's mean arrival beside sign-off's, measured on the
sign-off run's own SPEF (`SIGNOFF_OUT`, default `build/signoff/kdir`; use
`SIGNOFF_OUT=build/signoff_release` after a release run), and fails beyond
2 ps; the Liberty comparison fails when a port group differs by more than
10 ps.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make figures`, `make clocks`,
`make clocks_routed`, `make offset_table`, `make hold_buffers`,
`make pin_tables`, `make reset_paths`,
`make equiv_routed`, `make scan_shift`, `make reset_sim`, `make early`,
`make check_floorplan`, `make picture`, the ECO level's `make eco_src`,
`make eco_synth`, `make eco_patch`, `make eco` (the ECO stage),
`make eco_route`, `make eco_gds` and `make eco_frozen`, and `make model` (the Murphi protocol
models, outside CI, which needs the Debian package `rumur`). Each flow stage
keeps a checksum of its inputs and is redone only when their content
changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (timing extraction of
the routed stages and the hand-off SPEF, floorplan check, layout figures and
pictures, with ImageMagick for `make picture`), KLayout's
Python module (the GDS merge, `$PYTHON_EXE`), Verilator, `rumur` for the
models, and the PyPI package `python-sat` (1.9.dev24 was used) for the ECO
netlist comparison. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
