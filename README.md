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

![Routed kdir, layout of 1173222](doc/images/kdir_routed.png)

The routed layout of commit `1173222` is **signed off**. On a clean clone of
that commit, `make signoff` rebuilt every stage to the GDS and the views, ran
the whole sign-off and ended `SIGNOFF PASS kdir: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, and all 9 of its own
scripts passed (below). The layout was built by a new run from synthesis (routed DEF MD5
`ac9e7b3c7f9f5ae605e0f4a326e413c9`). Its RTL is that of release 1.1 with
these changes:

- Fabric requests keep a bounded share of the fabric lane while forwards keep
  arriving: the dispatcher's request turn and the message builder's data
  reserve (interface specification, "Fabric requests under a full forward
  channel"; derivation in `doc/plan.rst`, "Fabric request share").
- Socket requests keep a bounded wait while other nodes keep the table busy:
  a socket request short of entries or staging slots holds fabric requests
  back until it issues ("Socket requests under fabric requests"; `doc/plan.rst`,
  "Socket request wait"; `runs/fault_socket_wait.rst`).
- `core_rst_n` no longer forces `host_rx_ready` and `fab_rx_credit`, so a
  core reset alone leaves the host receive framing and the fabric credit count
  equal to the socket's and the neighbour's at any phase of the pin edge
  ("Resets"; `runs/fault_reset_phase.rst`).
- An evicting edit answers a forward and sends its `F_DONE` by the tag state,
  so a demotion to S by an `F_INSERT` is kept, and a forwarded error report
  leaves for socket 0 with `src` = NODE_ID (`runs/fault_evict_purge.rst`).
- The gather buffer of the output path no longer counts in, or stores, a
  staging read of a gather that a fabric reset ended, so an `H_DATA` after a
  fabric reset carries its own line and data messages keep flowing
  ("Resets", "One reset alone").

Each change has a testbench case that fails on the RTL before it and passes
after, at `TXN_DEPTH` 16 and 64. The last release is still release 1.1, the
layout of `a5c481f` (`doc/release_1.1.rst`), with its integration notes.
The layout of `1173222` has had `make handoff` (passed, `runs/handoff.rst`,
"Build of 1173222") but no release run, and the integration notes' tables
are still release 1.1's.

The fabric request change was first planned as an ECO on the routed database
of release 1.1. Its five placed trials missed setup at SS (`runs/eco1.rst`),
so the change entered the RTL and was laid out by a new run. The ECO's
patches and make rules (`eco/`), netlist comparison (`scripts/eco_patch.py`),
stage script (`flow/eco1.tcl`) and sign-off level (`signoff/kdir_eco1.toml`)
stay in the tree, outside the build and CI. They apply to the RTL of release
1.1 and run at commit `13be3f4`.

Commits named `85ffc95`, `85ea707`, `5c3d947` and `73196ea` in the run
records belong to an earlier line of this history that was not kept; their
changes stand in the commits from `de0a0b1` on (see `runs/closure.rst`).

RTL freeze is declared at commit `7bc689a`. The outline that 62% starting
utilization gives for its synthesis (17,791 um2 of standard cells and
24,438 um2 of macros) is an L of 302 x 275.4 um with the notch at x 202,
y 137.7, derived in `doc/plan.rst` under "RTL freeze", which also lists the
changes made since.

## Targets and results

Run: `make signoff` on a clean clone of `1173222` (sign-off figures, and the
own scripts on the same build), 2026-12-25, and `make handoff` on the same
build.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, host_clk, fab_clk setup at SS, 5% OCV, 30 ps uncertainty | 952, 833, 800 ps, slack >= 0 (aim +20 ps) | met: worst +20.5 ps (`host_rx_valid` into a `u_host_link.u_request_line_fifo` clock gate enable, func mode); core_clk +25.4 ps in the flow | sign-off, slack |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 (aim +5 ps at FF) | met: func +22.0 ps at SS, +8.5 ps at FF; shift +5.4 ps at FF | sign-off, slack |
| flow against sign-off | worst endpoints within 3 ps | 50 of 50 within 3 ps (fabric port rows 2.9 to 3.0 ps higher in the flow) | flow, final stage; slack correlation |
| port budgets (host 330, fabric 280, memory 450 ps) | from the mean clock arrival | met with the tree; port skew 39.1 ps (scan_clk at SS), at most 11.0 ps in func mode | sign-off, slack and clocks |
| insertion delay, unscheduled skew | <= 380 ps, <= 60 ps | core 332.6 ps, host 333.7, fab 314.4 ps; skew 18.8, 14.5, 11.4 ps | clock report |
| scheduled macro offsets | routed within 25 ps of intent, at most 120 ps | 49.9 to 94.8 ps early, all within 13.5 ps of intent | offset table |
| hold buffers | < 7% of cell area | 3.76% (10,904 buffers, 850.9 um2) | hold-buffer report |
| SLVT share | <= 32% of cells | 14.10% | layout figures |
| starting utilization | 62% | 62.0% at freeze; 69.43% of the L's core after routing (own limit 70%) | `doc/plan.rst`, layout figures |
| cells | about 80,000 placed | 126,989 synthesized, 154,036 placed standard cells | sign-off, layout figures |
| die area (goal) | <= 83,171 um2 | 83,170.8 um2 (302 x 275.4 um bounding box) | sign-off, goals |
| router violations | 0 | 0 | flow, route check |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | met in both modes; every port buffered | sign-off, electrical |
| static IR drop | <= 3% per rail | 1.01% (7.09 mV) at 155.2 mW, estimates (typical-only SRAM views) | sign-off, ir and power |
| throughput, both links | >= 2000 requests per 1000 cycles | 2000 | sign-off, bench |
| fabric requests under a full forward channel (goal) | wait <= 280 cycles, >= 1.4 answers per 100 forwards at `TXN_DEPTH` 16 (goal on the whole percent: 2) | 141 cycles, 5 per 100 (`TXN_DEPTH` 16) | sign-off, bench and goals |
| socket requests under fabric requests (goal) | wait <= 500 cycles at `TXN_DEPTH` 16 | 156 cycles | sign-off, bench and goals |
| coverage | 90% of lines and branches | 98.2% of lines, 97.5% of branches | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%) | sign-off, mutants |
| decision within six cycles, uncontended | <= 6 core_clk cycles | RTL assertion, holds in every testbench run | testbench |
| equivalence | proved | routed netlist proved equal to the synthesized one; the RTL check passes | sign-off, equiv and rtl |
| scan shift and four-state reset | every chain shifts, no control output unknown | pass on the routed netlist | own scripts |
| crossings | every crossing named with a true reason | 9,184 crossings, all taken; `core_rst_n` reaches only the reset synchronizers and the memory response registers | sign-off, crossings |
| hand-off views | mean arrivals within 2 ps of sign-off's, Liberty within 10 ps of the netlist per port group | 0.0 ps; port groups within 5.6 ps (fabric inputs' hold at SS) | `make handoff` |
| protocol models | no error, no deadlock | 7 runs pass, 8 fault variants give their counterexamples (not run again for the present RTL) | `make model` |

What is closed: every target in the table for the layout of `1173222`, with
all nine own scripts of `make signoff` passing, and the offset table
(`doc/offset_table.rst`) and hold-buffer report (`doc/hold_buffers.rst`)
generated from its build.

What is open:

- Only the final stage reads the constraints again after the routed SPEF.
  The ECO stages still give `at_mean_arrival` arrivals from before their
  SPEF, so they time the port paths against another reference register
  than sign-off. On the layout of `1173222` the functional ECO round ended
  with host_clk at +28.3 ps in its own view, where the final stage and
  sign-off read +20.3 and +20.5 ps: the host port paths are now the worst
  setup paths, 0.5 ps above the +20 ps aim, and the ECO did not see them
  below its 21 ps target. Changing the ECO stages would change the layout
  and was not run.
- The fabric port rows of the slack correlation lie 2.9 to 3.0 ps apart,
  at the 3 ps limit, with the flow the more optimistic; every other row is
  within 2.1 ps.
- Four of the twelve testbench runs fail at `TXN_DEPTH` 64
  (`runs/depth64.rst`): `table_full`, `memory` and `cases` carry depth-16
  counts of the testbench, and `config` a socket model timing of depth 16.
  The `protocol` run passes at 64 against the specification's bound for that
  depth (fabric share case: 240 cycles against 450, 2 per 100); only seed 1
  was run at 64.
- The fabric request bound by `TXN_DEPTH` (`doc/plan.rst`, "Fabric request
  share") counts two cycles of replay wait per open edit, which runs outside
  the bench bear out but which is not a strict worst case. It covers socket
  requests for home lines only, as its conditions say, and leaves out waits
  behind socket snoops. The bench's fabric share case keeps the sockets
  below 32 open requests, so the bound at 32 open requests is not tested.
- The data reserve lowers fab_tx use in the memory run's burst of data
  replies from 81 to 83% (release 1.1) to 77 to 81%, and that run's bound
  was set again at 75%, between the design and a send queue one flit slower.
- The socket wait bound rests partly on measured edit lives. With
  EDIT_TIMEOUT 0 a requester that never sends its `F_DONE` can hold fabric
  requests back until a socket request is answered. The bound is not tested
  with forwards, several socket requests or fabric requests sharing a line.
- The reset phase test models the neighbours' input paths only. The gate-level
  reset test runs without delays; no simulation with routed delays was run.
- Macro timing, power and IR drop rest on the typical-only SRAM views and are
  estimates.
- Hold at FF (+8.5 ps func, +5.4 ps shift) is about the flow's routed hold
  margin of 6 ps, with little left for the chip's flat timing.
- L utilization after routing is 69.43%, against the 70% that our own layout
  figures allow.
- Size. The block synthesizes to about 126,700 cells at the smallest table
  depth, against the 80,000 of the plan (see `runs/sizing.rst` and
  `runs/size_cuts.rst`). The whole sign-off run of `1173222` took 3 hours
  4 minutes at 8 jobs on this machine.
- Mutants 3, 8, 94 and 95 survive. They are the mutations numbered 3, 8, 93
  and 94 in earlier draws: 3 is argued unreachable at the ports without a
  proof, the others equivalent at the ports (`runs/mutants.rst`).
- The RTL simulation of the testbench took 32.3 s in the sign-off run of
  `1173222`, within the 40 s that the bench is allowed in all, but 56 s in
  the stopped run of `c941c2c` beside another timing run, and 47 s in that of
  `b8e1946`; the fabric reset run's new rounds add about 11,000 core_clk
  cycles to that run.
- No release run was made of the new layout, and the integration notes'
  tables are release 1.1's. Its hand-off views were written and checked by
  `make handoff` (`runs/handoff.rst`, "Build of 1173222").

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
| `eco/` | patches and make rules of the ECO on release 1.1's database, which run at `13be3f4` and are outside the build |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the four-state reset simulation of the RTL and, at `TXN_DEPTH` 64,
the four port fault cases, the fabric reset run and the protocol run beside the flow at full size from synthesis to the
routed DEF. Once the flow has ended it runs
the route check (no router violation at all, no negative slack that
`signoff/pending` does not list), the early sign-off run on the placed DEF,
the floorplan and scan check, the clock report, the layout figures, the
offset table and the hold-buffer report, the equivalence of the routed
netlist with the RTL, and the scan shift, reset and gate-level self-tests on
the routed netlist, side by side. It ends with a line `N passed, N failed`.
The steps use fixed thread counts within 15 cores. `.ci/run` on a clean
clone of `45f151a` with an empty HOME passed all 17 steps in about 2,950 s
(11:08 to 11:57 on 2026-12-25), and its flow rebuilt the signed-off routed
DEF of `1173222` (MD5 `ac9e7b3c7f9f5ae605e0f4a326e413c9`) in 2,252 s. `.ci/run`
on a clean clone of `c11369d` passed all 17 steps in about 2,490 s. `.ci/run`
on a clean clone of `d7f4866` (the RTL of release 1.1) with an empty HOME
passed all 17 steps in 892 s, with the early sign-off run (696 s) beside
routing, and rebuilt the routed DEF of release 1.1 with its checksum. The CI run of `315a2d8`,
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

It rebuilds every stage to the GDS (both ECO rounds of the flow included) and the views,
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
`make check_floorplan`, `make picture`, `make bench` (the testbench's twelve
runs in the simulator, `BENCH_DEPTH=64` for the largest table, `BENCH_TESTS`
for some runs only), and `make model` (the Murphi protocol models, outside CI,
which needs the Debian package `rumur`). Each flow stage
keeps a checksum of its inputs and is redone only when their content
changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (timing extraction of
the routed stages and the hand-off SPEF, floorplan check, layout figures and
pictures, with ImageMagick for `make picture`), KLayout's
Python module (the GDS merge, `$PYTHON_EXE`), Verilator and `rumur` for the
models. The ECO scripts at `13be3f4` also need the PyPI package `python-sat`
(1.9.dev24 was used). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
