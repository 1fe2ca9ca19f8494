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

![Routed kdir](doc/images/kdir_routed.png)

The design is **not signed off**. The frozen RTL (TXN_DEPTH 16, all 20
macros) has been taken through every stage at full size: synthesis, the L
floorplan, scan, placement, clock trees with the skew schedule, routing on
M2 to M7, fill, an ECO stage, the GDS and the hand-off views (abstract LEF,
Liberty at SS, TT and FF). The whole sign-off run has been made on that
layout (`runs/full_pass.rst`): 26 checks passed, and it failed electrical
(listed in `signoff/pending`) and mutants (passed since by a better testbench). Unless a row names another run, the figures come from the flow
and the whole sign-off run of commit `3446539` on a clean clone.

RTL freeze is declared at commit `7bc689a`. The outline that 62% starting
utilization gives for its synthesis (17,791 um2 of standard cells and
24,438 um2 of macros) is an L of 302 x 275.4 um with the notch at x 202,
y 137.7, derived in `doc/plan.rst` under "RTL freeze", which also lists the
one change made since.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk, host_clk, fab_clk setup at SS, 5% OCV, 30 ps uncertainty | 952, 833, 800 ps, slack >= 0 | met: worst +4.5 ps (func mode, SS) | whole sign-off, slack |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 | met: func +21.3 ps at SS, +7.4 ps at FF; shift +0.8 ps at FF | whole sign-off, slack |
| routed setup by the flow's own extraction | slack >= 0 | -3.5 ps on two core_clk endpoints (listed) | flow, final stage |
| port budgets (host 330, fabric 280, memory 450 ps) | from the mean clock arrival | met with the tree | whole sign-off, slack |
| insertion delay, unscheduled skew | <= 380 ps, <= 60 ps | core 354, host 310, fab 332 ps; skew 15.4, 9.9, 13.7 ps | `make clocks_routed` |
| scheduled macro offsets | 60 to 100 ps early, routed within 25 ps of intent | banks 57.7 to 68.8 ps early (intent 70), home cache and staging 52.4 to 64.9 (intent 60), all within 12.3 ps | `make clocks_routed` |
| hold buffers | < 7% of cell area | 3.55% (10,118 buffers) | `make figures` |
| SLVT share | <= 32% of cells | 13.2% | `make figures` |
| starting utilization | 62% | 62.0% at freeze (62.4% for the synthesis of `3446539`); 69.4% of the L's core after routing | `doc/plan.rst`, `make figures` |
| cells | about 80,000 placed | 129,196 synthesized, about 155,000 placed standard cells | synthesis, `make figures` |
| router violations | 0 | 0 off the notch; 536 markers of notch-edge pins against the notch, which the sign-off routing check does not report | flow, route check |
| slew, port buffers | Liberty and SDC limits, a buffer at each port | 73 scan-enable pins over 320 ps (worst 411 ps); fab_rx_vc[1] and scan_clk unbuffered (listed) | whole sign-off, electrical |
| static IR drop | <= 3% per rail | 1.70% (11.9 mV) at 155.3 mW on the workload | whole sign-off, ir and power |
| throughput, both links | >= 2000 requests per 1000 cycles | 2000 | testbench workload run |
| coverage | 90% of lines and branches | 98.1% of lines, 97.5% of branches | CI run |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 16 of 20 | CI run |
| decision within six cycles, uncontended | <= 6 core_clk cycles | RTL assertion, holds in every testbench run | testbench |
| equivalence, routed netlist to RTL | proved | proved in 79 s | `make equiv_routed` |
| scan shift and four-state reset | every chain shifts, no control output unknown | 16 chains, 25,212 flops pass; reset passes on RTL and routed netlist | `make scan_shift`, `make reset_sim` |
| protocol models | no error, no deadlock | 7 runs pass, 8 fault variants give their counterexamples | `make model` |

What is open:

- The sign-off failures listed in `signoff/pending`: slew on the scan-enable
  tree at the fabric transmit register and two ports without a buffer.
- The flow's own extraction reads -3.5 ps on two core_clk endpoints after
  the ECO stage, where sign-off reads +4.5 ps. The ECO stage makes one
  repair round.
- Size. The block synthesizes to about 129,000 cells at the smallest table
  depth, against the 80,000 of the plan (see `runs/sizing.rst` and
  `runs/size_cuts.rst`). A whole sign-off run at this size needs most of the
  machine's 47 GB; one run ended out of memory while other jobs ran.
- Core_clk insertion reads 380.1 ps with the 5% late derate, against the
  380 ps limit that the clock report applies without derates.
- The whole run of `3446539` failed the mutant check with 25 of 30; the
  testbench of `27e25d5` catches 27 of 30 (16 of 20 in control logic) and
  passes it in CI. Three mutants of all modules and four of control logic
  survive (`runs/full_pass.rst`).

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
| `doc/` | design plan, interface specification, design review |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the four-state reset simulation of the RTL, the flow at full size
from synthesis to the routed DEF, the route check (no router violation off
the notch, no negative slack that `signoff/pending` does not list), the
early sign-off run on the placed DEF, the floorplan and scan check, the clock
report, the layout figures, the equivalence of the routed netlist with the
RTL, and the scan shift, reset and gate-level self-tests on the routed
netlist. It ends with a line `N passed, N failed` and takes about 70 minutes
at eight threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make figures`, `make clocks`,
`make clocks_routed`, `make equiv_routed`, `make scan_shift`,
`make reset_sim`, `make early`, `make check_floorplan`, `make picture`, and
`make model` (the Murphi protocol models, outside CI, which needs the Debian
package `rumur`). Each flow stage keeps a checksum of its inputs and is
redone only when their content changes. The whole sign-off run is
`signoff run signoff/kdir.toml -j 4` after `make route gds`; it takes about
an hour and a half and most of the machine's memory.

The route check counts apart the router's markers between fabric pins on
the notch edges and the notch itself. The router models the area outside
the die at the notch as an obstruction; no shape is drawn there, and the
sign-off routing check, which runs the checker afresh on the same layout,
does not report them.

Tools the project needs: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (floorplan check,
layout figures and pictures, with ImageMagick for `make picture`), KLayout's
Python module (the GDS merge, `$PYTHON_EXE`), Verilator, and `rumur` for the
models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
