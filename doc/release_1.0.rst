Release 1.0
===========

Release 1.0 of ``kdir`` is the routed layout of commit ``5f81359``. A clean
clone of that commit was built once, and every figure and view of the release
comes from that build:

.. list-table:: Runs on the release build (2026-12-22)
   :header-rows: 1

   * - run
     - started
     - result
   * - ``make signoff``: every stage to the GDS and the views, the whole
       sign-off with ``--record``, the own scripts
     - 19:17
     - ``SIGNOFF PASS kdir: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record; own scripts: 9 passed, 0 failed``.
       The record equals the committed ``runs/signoff.csv``.
   * - ``signoff run signoff/kdir.toml --release -j 8 --out
       build/signoff_release``
     - 22:50
     - ``SIGNOFF PASS kdir: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``. The record check passed 17 of 17 items
       against the committed ``runs/signoff.csv``. It ended at 01:16 on
       2026-12-23, after 2 hours 26 minutes.
   * - ``make handoff``
     - 23:00
     - 20 files in ``MANIFEST.md5``, every view read back clean

The layout is the one signed off at ``e9c44b4``. The commits between it and
``5f81359`` change documents and records only, and the flow's final figures
are the same (setup +7.1 ps at SS, hold +9.8 ps at FF, shift hold +7.1 ps at
FF, 0 router violations).

Views
-----

The views are written from the final database of the flow. Each Liberty view
is written in a session with only its corner loaded, from the hand-off
constraints of that corner less every ``set_driving_cell``. The constraints
of each mode and corner stand alone: they source no other file and give every
port delay as a number against its clock, with the mean clock arrival they
count from written at the top. The skew schedule is a file of its own.
``make handoff`` read every view back into the open timer without a warning.
The checksums are those of ``MANIFEST.md5`` in the hand-off folder.

.. list-table:: Hand-off files of release 1.0
   :header-rows: 1

   * - file
     - MD5
   * - ``kdir.odb``
     - ``1f02e89c0f1248a5a811f3748d37fdd0``
   * - ``kdir.def``
     - ``5bc1203a1c7783bc37049cc024f19152``
   * - ``kdir.v``
     - ``d7173e4b2e117af77734a21e8c82d64d``
   * - ``kdir.gds``
     - ``1f1a40a38fe5d22d81ce888401204289``
   * - ``kdir.lef``
     - ``f7648cce8b1f0a6db2a2c73d65f05b8e``
   * - ``kdir_SS.lib``
     - ``acf285c1539718265d2b7fbb47d09d34``
   * - ``kdir_TT.lib``
     - ``7a439e36b985ad8e46d2b640681520c1``
   * - ``kdir_FF.lib``
     - ``394ba8b35dc6a10455b1d64112cfb257``
   * - ``kdir_SS.spef``, ``kdir_TT.spef``, ``kdir_FF.spef``
     - ``9a3bf11565e7b14f66d3d350946b7ca0`` (the same file, one extraction
       model)
   * - ``kdir_func_SS.sdc``
     - ``e8d21ff159840920472bd37f76404c59``
   * - ``kdir_func_TT.sdc``
     - ``3e695c9745317f86be3341e5c9385ac3``
   * - ``kdir_func_FF.sdc``
     - ``7ff9e3b331edd5a92ff042bff0027372``
   * - ``kdir_shift_SS.sdc``
     - ``d075c3f549db078aa73da03fa59a8739``
   * - ``kdir_shift_TT.sdc``
     - ``70911d774184139cc4c0e15f7ba0ada2``
   * - ``kdir_shift_FF.sdc``
     - ``ca758f095633fc87142fc472fa156c35``
   * - ``kdir_skew_schedule.sdc``
     - ``f86342d5c8125832920ec46c00517868``
   * - ``kdir_liberty_vs_netlist.txt``
     - ``555ee628cfe393e861c8d9b7b2595122``
   * - ``kdir_handoff_summary.txt``
     - ``01568779be50b0112cba03a445812752``

The GDS holds the SRAM macros as empty cells, because the PDK ships no
layout for them. The routed DEF has the same checksum as that of the flow.

Liberty against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``kdir_liberty_vs_netlist.txt`` compares the slack at every port, the
Liberty model against the routed netlist with its SPEF, for setup and hold at
each corner (6,981 checks). Outside the reset pins the model lies within
10.2 ps of the netlist, most ports within 1 ps. At the reset pins the model
reads up to 259 ps more setup slack than the netlist:

.. list-table:: Reset pins, setup slack in ps (make handoff of 5f81359)
   :header-rows: 1

   * - corner
     - pin
     - netlist
     - model
   * - SS
     - ``core_rst_n``
     - 143.1
     - 402.4
   * - SS
     - ``fab_rst_n``
     - 155.0
     - 414.1
   * - SS
     - ``host_rst_n``
     - 401.1
     - 563.3
   * - TT
     - ``fab_rst_n``
     - 351.9
     - 475.9

Reset assertion is bounded by a maximum delay of 800 ps inside the block
rather than by a clock, and the model does not carry that bound the way the
netlist does. The chip should time its reset nets against the netlist and
SPEF, or keep the netlist's figures above as the block's share.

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
     - +6.2 ps worst
     - sign-off
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0 in both modes
     - func +9.6 ps, shift +3.0 ps (FF)
     - sign-off
   * - shift mode
     - ``scan_clk`` 10 ns, ports 3 ns
     - setup +3,539 ps at SS
     - sign-off
   * - port budgets
     - host 330 ps, fabric 280, memory 450
     - met, port skew 58.5 ps
     - sign-off
   * - cells
     - 160,000 at most
     - 129,176 synthesized, 158,552 placed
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
     - 155.8 mW in total (estimate)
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
     - 374.0 ps (``core_clk``), 21.2 ps
     - clock report
   * - scheduled offsets
     - within 25 ps of intent, 120 ps at most
     - within 12.4 ps, 70.5 ps at most
     - offset table
   * - hold buffers
     - under 7% of cell area
     - 4.66%
     - hold-buffer report
   * - SLVT share
     - 32% of cells at most
     - 14.72%
     - layout figures

Figures at the SRAM macros (macro timing, power and IR drop) rest on the
macros' typical-only views and are estimates. The worst setup path ends at a
write data pin of a line staging macro, so it is one of them.

Open items
----------

The sign-off list (``signoff/pending``) is empty, and no check was waived.
These items stand in release 1.0:

- Thin margins: func setup +6.2 ps at SS and shift hold +3.0 ps at FF at
  sign-off.
- The clock arrivals of the hand-off SPEF lie 14 to 23 ps below sign-off's
  extraction at every corner (integration notes, "Insertion delay"). On the
  clock nets, sign-off's extraction has 2.1 times the resistance of the
  hand-off SPEF. The chip should keep about 25 ps of margin at the block's
  ports for this gap.
- The Liberty views read the reset pins up to 259 ps too optimistic (above).
- L utilization after routing is 69.83%, against the 70% of our own layout
  figures.
- The block has about 129,000 synthesized cells, against the 80,000 of the
  plan.
- Mutant 3 survives as a miss; mutants 8, 93, 94 and 108 are argued
  equivalent at the ports. Fabric requests can starve behind a full forward
  channel, which the specification allows.
- The flow reads 13.4 ps less setup slack than sign-off at
  ``u_host_link.u_response_header_fifo.write_gray[1]``; the cause was not
  analysed.
- CI on a clean clone of ``2814b6a``, the commit that records this release,
  passed all 15 steps in 2,387 s on the machine of the release build, above
  the aim of 30 minutes. The CI run of ``5f81359`` passed in 1,369 s.
