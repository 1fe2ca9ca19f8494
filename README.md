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

![Placed kdir](doc/images/kdir_placed.png)

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow from synthesis to detailed placement are in place at
full size (TXN_DEPTH 16, all 20 macros); clock trees, routing, GDS and the
hand-off views are not built yet, so the whole sign-off run has not been made.
The figures below come from a run of `.ci/run` on a clean clone of commit
`3c87861` (five steps passed in 17 minutes), unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 952 ps, slack >= 0 | -13.6 ps after placement (13 endpoints, TNS -0.11 ns), ideal clocks; stage target -48 ps | placement, CI run |
| host_clk, fab_clk setup at SS | 833 ps, 800 ps | +88.6 ps, +57.0 ps, ideal clocks | placement, CI run |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | not reached (no clock tree) | |
| port budgets (host 330, fabric 280, memory 450 ps) | from the mean clock arrival | constrained; early sign-off passes | early sign-off, CI run |
| insertion delay, unscheduled skew, scheduled offsets | <= 380, <= 60, <= 120 ps | not reached (no clock tree) | |
| hold buffers | < 7% of cell area | not reached | |
| SLVT share | <= 32% of cells | 13.5% | placement, CI run |
| starting utilization | 62% | outline 302 x 290.25 um sized for 62% at the first synthesis; 63.6% of the L after placement | floorplan check |
| cells | about 80,000 placed | 124,541 synthesized, 148,195 placed | synthesis and placement, CI run |
| static IR drop | <= 3% per rail | not reached | |
| throughput, both links | >= 2000 requests per 1000 cycles | 1984 | testbench workload run, CI run |
| decision within six cycles, uncontended | <= 6 core_clk cycles | RTL assertion, holds in every testbench run | testbench |
| equivalence, placed netlist to RTL | proved | proved in 84 s | CI run |
| protocol models | no error, no deadlock | 7 runs pass, 8 fault variants give their counterexamples | `make model` |

What is open, in the order we will take it:

- Size. The block synthesizes to about 125,000 cells at the smallest table
  depth, against about 110,000 that the sign-off machine is known to hold on
  ASAP7 (see `runs/sizing.rst` and `runs/size_cuts.rst`).
- The workload figure is 1984 against 2000 (listed in `signoff/pending`).
- With another seed, the protocol run shows an H_WB answered before its data
  has left the host adapter (`runs/bench_bringup.rst`).
- Clock trees with the skew schedule, routing, GDS, LEF and Liberty views,
  the scan shift simulation, the four-state reset simulation, coverage,
  mutants and the whole sign-off run.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `kdir.sv` is the top |
| `model/` | reference model, SRAM and kit-cell simulation models, Murphi protocol models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement scripts |
| `tools/` | synthesis script and the tool-specific make include; see `tools/README.rst` |
| `scripts/` | floorplan check, layout picture, CI driver |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | design plan, interface specification, design review |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design and testbench checks, the flow at
full size from synthesis to detailed placement, the early sign-off run on the
placed DEF, the floorplan and scan check, and the equivalence of the last
netlist with the RTL. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make check_floorplan`, `make equiv`, `make image`, and `make model` (the
Murphi protocol models, outside CI, which needs the Debian package `rumur`).
Each flow stage keeps a checksum of its inputs and is redone only when their
content changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD (floorplan check and
pictures, with ImageMagick for `make picture`), Verilator, and `rumur` for the
models. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.
