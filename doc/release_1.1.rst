Release 1.1
===========

Release 1.1 of ``kdir`` is the routed layout of commit ``a5c481f``. The RTL
and the constraints are those of release 1.0. The flow now extracts its
routed stages as sign-off does, the shift-mode hold cells at the clock
crossings sit where functional setup can pay for them, and the hand-off views
agree with the netlist that was signed off. A clean clone of ``a5c481f`` was
built once, and every figure and view of the release comes from that build:

.. list-table:: Runs on the release build (2026-12-23)
   :header-rows: 1

   * - run
     - started
     - result
   * - ``SIGNOFF_JOBS=8 make signoff``: every stage to the GDS and the
       views, the whole sign-off with ``--record``, the own scripts
     - 07:30
     - ``SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record; own scripts: 9 passed, 0 failed``.
       The flow took 26 minutes and the sign-off run 12,181 s. The record is
       the committed ``runs/signoff.csv``.
   * - ``signoff run signoff/kdir.toml --release -j 8 --out
       build/signoff_release``
     - 15:41
     - ``SIGNOFF PASS kdir: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``. The record check passed 17 of 17 items
       against the committed ``runs/signoff.csv``. The last check ended
       10,741 s (2 hours 59 minutes) after the start.
   * - ``make handoff``, against the extraction of ``make signoff``
     - 15:43
     - 20 files in ``MANIFEST.md5``, every view read back clean, mean
       arrivals equal to sign-off's
   * - ``make handoff SIGNOFF_OUT=build/signoff_release``
     - 19:03
     - the arrivals and summary again, against the release run's
       extraction, with the same result. Every other file kept its
       checksum.

Release 1.0 stays buildable from its own commit, ``5f81359``
(``doc/release_1.0.rst``).

Changes from release 1.0
------------------------

- The routed stages are extracted by the open timer with the platform's
  resistances of every via layer, as sign-off extracts. The flow's SPEF of
  the final stage equals sign-off's but for its date line, so the ECO rounds
  now aim at the slack that sign-off will read. The shift stage's hold margin
  came down from 10 ps to 6 ps, the margin of every routed stage, and the ECO
  round's setup target is 21 ps.
- The shift-mode hold cells on the host and fabric link crossings are placed
  on the last pin of each path whose functional setup slack pays for them.
  Before, many went next to the line staging macros' write data pins, on the
  worst functional setup paths of the block.
- The line staging macros are clocked 100 ps early in the skew schedule,
  from 60 ps, so that the host queue lanes meet shift hold at those macros
  without cells on the write data.
- The hand-off SPEF is that of sign-off's extraction. The summary of
  ``make handoff`` sets each clock's mean arrival beside sign-off's and fails
  beyond 2 ps.
- The Liberty views carry the reset paths at the reset pins, from a model
  with ideal clocks, so that the chip times reset assertion on them.
- The correlation of the flow with sign-off covers the ten worst hold
  endpoints of each mode at FF as well as setup at SS, and fails beyond 3 ps
  unless a gap is explained in ``runs/correlation_gaps.tsv``.

.. list-table:: Release 1.0 and release 1.1 (whole sign-off runs and own
   scripts of each release build)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS (func)
     - +6.2 ps
     - +27.0 ps
   * - hold at FF, func and shift
     - +9.6 ps, +3.0 ps
     - +6.1 ps, +5.8 ps
   * - hold at SS (func)
     - +25.7 ps
     - +14.8 ps
   * - flow's extraction against sign-off's, mean clock arrivals
     - 14 to 23 ps early
     - equal
   * - hand-off reset pins, Liberty against the netlist at SS
     - up to 259 ps optimistic
     - 0.6 ps optimistic to 9.3 ps pessimistic
   * - hold buffers, share of cell area
     - 13,596, 4.66%
     - 8,089, 2.81%
   * - placed standard cells
     - 158,552
     - 152,837
   * - SLVT share of cells
     - 14.72%
     - 19.62%
   * - L utilization after routing
     - 69.83%
     - 69.19%
   * - insertion delay of ``core_clk``, worst unscheduled skew
     - 374.0 ps, 21.2 ps
     - 355.9 ps, 18.4 ps
   * - scheduled offsets, largest difference from intent
     - 12.4 ps
     - 8.3 ps
   * - port skew
     - 58.5 ps
     - 43.9 ps
   * - power, static IR drop (estimates)
     - 155.8 mW, 1.01%
     - 155.7 mW, 1.01%

The reasons and the trial runs behind each change are in the run records
(``runs/closure.rst``, sections "Extraction matched to sign-off", "Setup
margin at the staging macros" and "Correlation after the match", and
``runs/handoff.rst``).

Views
-----

The views are written from the final database of the flow, each Liberty view
in a session with only its corner loaded and from the hand-off constraints of
that corner less every ``set_driving_cell``. The constraints of each mode and
corner stand alone and give every port delay as a number against its clock,
with the mean clock arrival they count from written at the top. The skew
schedule is a file of its own. ``make handoff`` read every view back into the
open timer without a warning. The checksums are those of ``MANIFEST.md5`` in
the hand-off folder.

.. list-table:: Hand-off files of release 1.1
   :header-rows: 1

   * - file
     - MD5
   * - ``kdir.odb``
     - ``09437d04cbf20da04748973e181aa7ee``
   * - ``kdir.def``
     - ``c43c5f1da229fce0ba96f80dc0d439e4``
   * - ``kdir.v``
     - ``2d3a03bb354e172b2eff9fb663c7d775``
   * - ``kdir.gds``
     - ``d289d9714dbc9cf92eb6b343b3fd0fb9``
   * - ``kdir.lef``
     - ``f7648cce8b1f0a6db2a2c73d65f05b8e``
   * - ``kdir_SS.lib``
     - ``fbae45ba85768983dfb886e14a72f385``
   * - ``kdir_TT.lib``
     - ``46c9714e395b2442573042b0645b8413``
   * - ``kdir_FF.lib``
     - ``82e118b810dd720554fbeb56e013e041``
   * - ``kdir_SS.spef``
     - ``b9dda158b889c2edc393e9ba73c55ae7``
   * - ``kdir_TT.spef``
     - ``fbe80d0914580af7e8d4e85d4f77a9a2``
   * - ``kdir_FF.spef``
     - ``3129c630fa68cf715352190cfe8bf651``
   * - ``kdir_func_SS.sdc``
     - ``f445559d5391da86aba53cead5828771``
   * - ``kdir_func_TT.sdc``
     - ``34633f264fd8943e1f60a37fd5b076e8``
   * - ``kdir_func_FF.sdc``
     - ``9960bcf6c2a1a861a6daf9be7a3af154``
   * - ``kdir_shift_SS.sdc``
     - ``8952c657ef99c368c262b3df062d43cc``
   * - ``kdir_shift_TT.sdc``
     - ``43549ab633fc5c00a5e530b5768c1558``
   * - ``kdir_shift_FF.sdc``
     - ``402749e3f56fb81c5ec9fb80f253f101``
   * - ``kdir_skew_schedule.sdc``
     - ``5bb5621cee98d82f55044a8e98e7f1a6``
   * - ``kdir_liberty_vs_netlist.txt``
     - ``41f03cb03f4108a31ae90e99c8dad67a``
   * - ``kdir_handoff_summary.txt``
     - ``6276fd19768335f4b2dd30d1d0470534``

The three SPEF files hold the same parasitics, because the rules file has
one extraction model, and each equals sign-off's extraction of that corner.
They differ only in their date lines. The GDS holds the SRAM macros as empty
cells, because the PDK ships no layout for them. The routed DEF has the same
checksum as that of the flow.

Arrivals and the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival that each hand-off SDC counts its port delays from
equals the mean arrival on sign-off's own SPEF to 0.1 ps, for every clock at
SS, TT and FF:

.. list-table:: Mean clock arrival at the registers in ps (make handoff of
   a5c481f)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 346.2
     - 275.4
     - 238.2
   * - ``host_clk``
     - 315.2
     - 246.4
     - 210.7
   * - ``fab_clk``
     - 319.4
     - 251.9
     - 216.6
   * - ``scan_clk`` (shift)
     - 338.4
     - 266.4
     - 228.5

``kdir_liberty_vs_netlist.txt`` compares the slack at every port, the
Liberty model against the routed netlist with its SPEF, for setup and hold at
each corner (6,981 checks). The worst slack of every port group agrees within
5.4 ps. Port by port the model is at most 2.8 ps optimistic
(``mem_rsp_rdata[144]``, hold at FF) and at most 13.5 ps pessimistic
(``mem_rsp_rdata[212]``, hold at SS). At the reset pins it lies between
0.6 ps optimistic and 9.3 ps pessimistic (``host_rst_n`` at SS).

Limits
------

The release is signed off against the block's limits in
``signoff/kdir.limits.toml`` and the targets of the specification that the
project's own scripts check. None was relaxed.

.. list-table:: Limits and figures of the release build
   :header-rows: 1

   * - limit
     - value
     - figure
     - run
   * - setup at SS, 5% derates, 30 ps uncertainty
     - ``core_clk`` 952 ps, ``host_clk`` 833, ``fab_clk`` 800
     - +27.0 ps worst (``u_dispatch.bank_issued_1[0]``)
     - sign-off
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0 in both modes
     - func +6.1 ps, shift +5.8 ps (FF)
     - sign-off
   * - shift mode
     - ``scan_clk`` 10 ns, ports 3 ns
     - setup +3,587 ps at SS
     - sign-off
   * - port budgets
     - host 330 ps, fabric 280, memory 450
     - met, port skew 43.9 ps
     - sign-off
   * - cells
     - 160,000 at most
     - 129,176 synthesized, 152,837 placed
     - sign-off
   * - routing and supply layers
     - M7 at most
     - met, 0 router violations, 0 DRC violations
     - sign-off
   * - static IR drop
     - 3% a rail
     - 1.01% (estimate)
     - sign-off
   * - macro power assumed
     - 2.0, 1.0 and 1.4 mW an instance
     - 155.7 mW in total (estimate)
     - sign-off
   * - throughput goal
     - 2,000 requests per 1,000 cycles at least
     - 2,000
     - sign-off
   * - die area goal
     - 83,171 um2 at most
     - 83,170.8 um2
     - sign-off
   * - insertion delay, unscheduled skew
     - 380 ps, 60 ps
     - 355.9 ps (``core_clk``), 18.4 ps
     - clock report
   * - scheduled offsets
     - within 25 ps of intent, 120 ps at most
     - within 8.3 ps, 96.1 ps at most
     - offset table
   * - hold buffers
     - under 7% of cell area
     - 2.81%
     - hold-buffer report
   * - SLVT share
     - 32% of cells at most
     - 19.62%
     - layout figures
   * - flow against sign-off
     - worst endpoints within 3 ps, or explained
     - 49 of 50 within 3 ps, one explained
     - slack correlation

Figures at the SRAM macros (macro timing, power and IR drop) rest on the
macros' typical-only views and are estimates.

The offset table and the hold-buffer report of this build say that they were
written from a changed tree. The only changed file was ``runs/signoff.csv``,
which the record of the same ``make signoff`` had rewritten before the
reports ran. Later commits leave the record out of that test.

Open items
----------

The sign-off list (``signoff/pending``) is empty, and no check was waived.
These items stand in release 1.1:

- Hold at FF is +6.1 ps (func) and +5.8 ps (shift) at sign-off, about the
  flow's routed hold margin of 6 ps. The chip's flat timing can read hold
  inside the block a few ps worse than the block's own run.
- One shift hold endpoint
  (``u_fab_link.u_request_fifo.g_output_reg.u_output.q[44]``) reads 3.1 ps
  less slack in the flow than at sign-off on the same SPEF. The two timers'
  delay calculation at that endpoint was not traced
  (``runs/correlation_gaps.tsv``).
- L utilization after routing is 69.19%, against the 70% of our own layout
  figures.
- The block has about 129,000 synthesized cells, against the 80,000 of the
  plan.
- Mutant 3 survives as a miss. It is argued unreachable at the ports, without
  a proof. Mutants 8, 93, 94 and 108 are argued equivalent at the ports.
  Fabric requests can starve behind a full forward channel, which the
  specification allows.
- The RTL simulation of the testbench took 38.0 s in the release build's sign-off,
  close to the 40 s that the bench is allowed in all.
