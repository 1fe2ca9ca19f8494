Integration notes
=================

``kdir`` goes into the node controller as one hard block. Its outline is an L
with a bounding box of 302 x 275.4 um. The notch at the northeast corner
(x 202 to 302, y 137.7 to 275.4) lies outside the die and takes the fabric
link layer. The host link leaves on the west edge, the fabric link on the two
inner edges of the notch, and the memory port, clocks, resets and scan on the
south edge. Supply enters on M7, and the block draws nothing above M7. The
views we hand over are listed under "Hand-off".

Figures come from the build of release 1.1, a clean clone of commit
``a5c481f``: its flow, the whole sign-off run of ``make signoff`` on it, the
checks that ``make signoff`` runs after that, and ``make handoff``. The
layout of ``1173222``, which carries the RTL changes described here under
"Resets" and the mend of the output path's gather buffer, has been signed off
and has passed ``make handoff``, but has had no release run, and these tables
are not yet generated from it.
Each table of figures names its run, and the few figures still taken from
the release 1.0 layout (``5f81359``) say so.
The pin, supply, scan chain and notch tables are generated from the routed
layout by ``make pin_tables``. The changes since the first full pass are
recorded in the run record "Closure of the first full pass". The SRAM macros
have a typical view only, which stands for every corner. Figures that rest on
it (macro timing, power, IR drop) are estimates and are marked as such.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 302 x 275.4 um
   * - notch
     - x 202 to 302, y 137.7 to 275.4, outside the die
   * - core
     - 1.08 um inside the die edge, along the notch as well
   * - signal routing
     - M2 to M7, clock nets M4 to M7
   * - abstract view
     - pins, M7 supply straps, and obstructions over the L on M1 to M7 and the
       base layers, stopping 0.096 um short of the two notch edges

The parent can therefore place in the notch and route over the block on M8
and above.

Pins
----

The pins are placed at the floorplan and fixed from then on. Each pin is
0.25 um deep, measured into the block, and as wide as its layer's default
line (24 nm on M4 and M5, 32 nm on M6 and M7). On the west and south edges a
pin starts at the die edge. On the two notch edges it starts 0.096 um inside
the edge (see "Fabric link layer at the notch"). Each edge uses two layers,
M4 and M6 on the vertical edges and M5 and M7 on the horizontal ones, and the
pins alternate between them where the free tracks allow. Pins of one layer on
one edge stay at least 0.45 um apart.

The bits of a bus follow in order. They rise from west to east on the south
edge, from south to north on the west edge and the notch's vertical edge, and
from east to west on the notch's horizontal edge. The position of each bit is
in the abstract view.

.. The tables between a "generated table" comment and the next "end of generated table" are
   written by make pin_tables (scripts/pin_tables.py) from the routed layout. Change the script
   rather than the tables.

.. generated table: pins_by_edge (make pin_tables)

.. list-table:: Pins by edge (routed layout of a5c481f)
   :header-rows: 1

   * - edge
     - interface
     - pins
     - span along the edge (um)
     - mean pitch (um)
   * - west, x 0
     - host link
     - 260
     - y 66.30 to 182.86
     - 0.45
   * - notch, horizontal edge, y 137.7
     - fabric link
     - 215
     - x 204.20 to 300.49
     - 0.45
   * - notch, vertical edge, x 202
     - fabric link
     - 53
     - y 139.21 to 162.59
     - 0.45
   * - south, y 0
     - memory port, clocks, resets, scan
     - 643
     - x 1.49 to 300.01
     - 0.46

.. end of generated table

West edge
~~~~~~~~~

The host pins are centred on the west strip, where the host adapter sits
between the memory row and the north bank row.

.. generated table: west_edge (make pin_tables)

.. list-table:: West edge, y in um (routed layout of a5c481f)
   :header-rows: 1

   * - port
     - dir
     - layers
     - span
   * - ``host_rx_valid``
     - in
     - M4
     - 66.30
   * - ``host_rx_ready``
     - out
     - M4
     - 66.78
   * - ``host_rx_flit[0:127]``
     - in
     - M4, M6
     - 67.26 to 124.37
   * - ``host_tx_valid``
     - out
     - M4
     - 124.81
   * - ``host_tx_ready``
     - in
     - M6
     - 125.26
   * - ``host_tx_flit[0:127]``
     - out
     - M4, M6
     - 125.68 to 182.86

.. end of generated table

Notch edges
~~~~~~~~~~~

The fabric pins start 1.5 um from the east die edge, fill the horizontal edge
westward and continue up the vertical edge from 1.5 um above the inner corner.
The vertical edge carries no pin above y 162.59. The pins on the horizontal
edge span y 137.354 to 137.604, and those on the vertical edge x 201.654 to
201.904.

.. generated table: notch_pins (make pin_tables)

.. list-table:: Notch edges, position in um (routed layout of a5c481f)
   :header-rows: 1

   * - edge
     - port
     - dir
     - layers
     - span
   * - horizontal, x
     - ``fab_rx_valid``
     - in
     - M5
     - 300.49
   * - horizontal, x
     - ``fab_rx_vc[0:1]``
     - in
     - M5, M7
     - 299.58 to 300.05
   * - horizontal, x
     - ``fab_rx_flit[0:127]``
     - in
     - M5, M7
     - 241.98 to 299.15
   * - horizontal, x
     - ``fab_rx_credit[0:2]``
     - out
     - M5, M7
     - 240.66 to 241.50
   * - horizontal, x
     - ``fab_tx_valid``
     - out
     - M5
     - 240.20
   * - horizontal, x
     - ``fab_tx_vc[0:1]``
     - out
     - M7
     - 239.25 to 239.76
   * - horizontal, x
     - ``fab_tx_flit[0:77]``
     - out
     - M5, M7
     - 204.20 to 238.74
   * - vertical, y
     - ``fab_tx_flit[78:127]``
     - out
     - M4, M6
     - 139.21 to 161.23
   * - vertical, y
     - ``fab_tx_credit[0:2]``
     - in
     - M4, M6
     - 161.68 to 162.59

.. end of generated table

South edge
~~~~~~~~~~

Clocks and resets sit near their domains, host at the west end, core in the
middle and fabric at the east end. The write and read data bits of the memory
port alternate (``mem_req_wdata[i]`` then ``mem_rsp_rdata[i]``), because line
staging both sends and receives them. The core clock group splits them in two
halves.

.. generated table: south_edge (make pin_tables)

.. list-table:: South edge, x in um (routed layout of a5c481f)
   :header-rows: 1

   * - port
     - dir
     - layers
     - span
   * - ``host_clk``
     - in
     - M7
     - 1.49
   * - ``host_rst_n``
     - in
     - M7
     - 2.00
   * - ``scan_in[0:15]``
     - in
     - M5, M7
     - 2.46 to 9.42
   * - ``mem_req_valid``
     - out
     - M5
     - 9.85
   * - ``mem_req_ready``
     - in
     - M7
     - 10.32
   * - ``mem_req_write``
     - out
     - M5
     - 10.81
   * - ``mem_req_addr[0:40]``
     - out
     - M5, M7
     - 11.28 to 29.84
   * - ``mem_req_tag[0:5]``
     - out
     - M5, M7
     - 30.35 to 32.66
   * - ``mem_req_wmask[0:31]``
     - out
     - M5, M7
     - 33.13 to 47.68
   * - ``mem_rsp_valid``
     - in
     - M5
     - 48.16
   * - ``mem_rsp_ready``
     - out
     - M7
     - 48.46
   * - ``mem_rsp_tag[0:5]``
     - in
     - M5, M7
     - 48.92 to 51.28
   * - ``mem_req_wdata[0:127]``, ``mem_rsp_rdata[0:127]``
     - out, in
     - M5, M7
     - 51.71 to 170.32
   * - ``core_clk``
     - in
     - M5
     - 170.75
   * - ``core_rst_n``
     - in
     - M7
     - 171.22
   * - ``scan_clk``
     - in
     - M5
     - 171.71
   * - ``scan_mode``
     - in
     - M7
     - 172.18
   * - ``scan_en``
     - in
     - M5
     - 172.62
   * - ``mem_req_wdata[128:255]``, ``mem_rsp_rdata[128:255]``
     - out, in
     - M5, M7
     - 173.07 to 291.66
   * - ``scan_out[0:15]``
     - out
     - M5, M7
     - 292.11 to 299.10
   * - ``fab_clk``
     - in
     - M7
     - 299.54
   * - ``fab_rst_n``
     - in
     - M5
     - 300.01

.. end of generated table

Port buffers
~~~~~~~~~~~~

Every signal pin meets exactly one buffer inside the block, which drives the
pin for an output and is its only load for an input. The final stage of the
flow checks this and found no pin without a buffer of its own. The port nets
are fixed after placement, so timing repair hangs no logic on them.

.. generated table: port_buffers (make pin_tables)

.. list-table:: First cell behind each pin (routed layout of a5c481f)
   :header-rows: 1

   * - pins
     - cell
   * - data and control inputs, ``scan_in``, ``scan_mode``, resets
     - one buffer, ``BUFx2`` to ``BUFx8``
   * - outputs
     - one buffer, ``BUFx2`` to ``BUFx6f``
   * - ``core_clk``, ``host_clk``, ``fab_clk``
     - the root buffer of the clock's tree, ``BUFx24_ASAP7_75t_SL``
   * - ``scan_clk``
     - one ``BUFx8_ASAP7_75t_SL``, the root of the shift clock
   * - ``scan_en``
     - one ``BUFx2_ASAP7_75t_L``, which feeds the scan-enable tree

.. end of generated table

The pin capacitances are in the Liberty views.

Clocks
------

Each functional clock pin drives the root buffer of its tree, which feeds the
clock's scan mux (``kdir_clock_mux``), and the tree fans out behind the mux.
The ``scan_clk`` pin drives one buffer that feeds all three muxes, so in shift
mode ``scan_clk`` runs through the three functional trees. The chip delivers
each of the four clocks to its pin on the south edge. The three functional
clocks are asynchronous to each other.
Their crossings lie inside the block, on Gray-coded FIFO pointers and two-flop
synchronizers, and need no phase relation or balance between the three clocks
at chip level.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is held to 380 ps in each domain, the mux included, and
the unscheduled skew to 60 ps (Design plan, section "Clocking"). The clock
report reads the routed trees on extracted wires at SS. It takes the midpoint
between early and late arrival, which leaves the derates out, and counts only
registers without a scheduled offset.

.. list-table:: Clock trees after routing, ps (clock report of make signoff, a5c481f)
   :header-rows: 1

   * - clock
     - clock pins
     - insertion max
     - insertion mean
     - unscheduled skew
     - insertion max, 5% late derate
   * - ``core_clk``
     - 19,073
     - 355.9
     - 346.3
     - 17.5
     - 381.4
   * - ``host_clk``
     - 3,446
     - 323.0
     - 315.2
     - 18.4
     - 346.6
   * - ``fab_clk``
     - 2,889
     - 329.0
     - 319.4
     - 13.8
     - 351.1

The limit applies without derates, and every tree meets it. The tree step no
longer repairs long clock wires after the tree, which had put an RVT buffer on
the ``core_clk`` trunk of an earlier build (397.5 ps).

The port budgets count from the mean clock arrival at the registers of the
domain. Sign-off timing reads it at each corner on its own extraction. The
hand-off constraints carry it as one number a clock and corner, taken by the
same procedure on the hand-off SPEF. That SPEF is now extracted in the open
timer as sign-off's is, and ``make handoff`` found each corner's file
identical to sign-off's.

.. list-table:: Mean arrival at the registers, ps (whole sign-off run of make signoff and make handoff of a5c481f)
   :header-rows: 1

   * - clock
     - mode
     - SS, sign-off
     - SS, hand-off
     - TT, sign-off
     - TT, hand-off
     - FF, sign-off
     - FF, hand-off
   * - ``core_clk``
     - func
     - 346.7
     - 346.2
     - 275.6
     - 275.4
     - 238.4
     - 238.2
   * - ``host_clk``
     - func
     - 315.9
     - 315.2
     - 246.6
     - 246.4
     - 210.8
     - 210.7
   * - ``fab_clk``
     - func
     - 319.5
     - 319.4
     - 251.8
     - 251.9
     - 216.6
     - 216.6
   * - ``scan_clk``
     - shift
     - 338.9
     - 338.4
     - 266.7
     - 266.4
     - 228.7
     - 228.5

The hand-off summary measures the arrivals again on sign-off's extraction in
a session like that of the constraints, finds no difference at any clock or
corner and would fail beyond 2 ps. The figures of the sign-off run's own
clocks check lie within 0.7 ps of the hand-off's. In release 1.0 the hand-off
SPEF came from the flow's extraction, which gave the clock nets about half of
sign-off's resistance, and its arrivals lay 14 to 23 ps below sign-off's. The
chip should balance to the hand-off figures, because the delays in the
hand-off constraints count from them. The gap for which release 1.0 asked the
chip to keep about 25 ps of margin at the block's ports is closed on this
build.

.. list-table:: Clock figures of sign-off, ps (whole sign-off run of make signoff, a5c481f)
   :header-rows: 1

   * - figure
     - value
   * - clock skew, macro offsets included
     - 65.1
   * - port skew
     - 43.9
   * - clock slew
     - 35.0

What the chip must match
~~~~~~~~~~~~~~~~~~~~~~~~

The host link, the fabric link and the memory port are synchronous across the
block edge. Their partners are the socket link layer on ``host_clk``, the
fabric link layer in the notch on ``fab_clk`` and the DRAM controller on
``core_clk``. We expect the chip to do the following:

- Clock each partner from the same chip tree that feeds the clock pin of the
  block.
- Balance that tree with the block clock pin as a sink whose insertion delay
  is the mean arrival of the delivered layout at the corner being timed, as
  the hand-off constraints give it. A partner register then sees its edge
  when the port registers of the block do.
- Count the partner's share of each path from that edge, within the port
  budgets below.

A partner register clocked early or late against that edge loses the
difference from the budget in one direction of the interface and from hold in
the other. The port registers carry no scheduled offset, and the clocks check
of the whole sign-off run of ``a5c481f`` passed with the port skew above. The
mean therefore stands for the edge at each port register.

Skew schedule
~~~~~~~~~~~~~

Inside the block the SRAM macros are clocked early against the mean arrival of
``core_clk``. The offsets do not reach the pins, but they are part of the
clock skew figure of the block.

.. list-table:: Skew schedule (routed offsets from the clock report of make signoff, a5c481f)
   :header-rows: 1

   * - group
     - macros
     - clock pins
     - intended (ps)
     - routed, early by (ps)
     - largest deviation (ps)
     - reason
   * - tag banks (``g_bank*.u_bank.g_ram*.u_ram.u_macro``)
     - 16
     - 16
     - -70
     - 61.7 to 67.9
     - 8.3
     - the tag read into the way compare (240 ps from clock to output,
       derated, an estimate) has less setup slack than the macro inputs
   * - home cache (``u_home_cache.g_way*.u_ram.u_macro``)
     - 2
     - 2
     - -60
     - 53.3 to 53.4
     - 6.7
     - clocked with the tag macros, and gives the macro inputs the 50 ps of
       hold they need at FF
   * - line staging (``u_line_stage.u_*.u_macro``)
     - 2
     - 4
     - -100
     - 95.6 to 96.1
     - 4.4
     - reads have setup to spare, and the 40 ps beyond the home cache meet
       most of the shift hold from the host queue lanes into the write pins
       without hold cells

The clock report allows 25 ps from intent after routing and 120 ps from the
mean at any stage. Release 1.0 clocked the line staging macros 60 ps early.

Port budgets
------------

A budget is the chip's share of the cycle outside the block, counted from the
mean clock arrival at the registers given under "Insertion delay".

- Input. Data from the partner reaches the pin at most the budget after that
  arrival, and does not change before it (minimum 0).
- Output. The chip's path from the pin to the partner, with the partner's
  setup, takes at most the budget before the next edge, and its shortest
  delay covers the partner's hold (minimum 0).

.. list-table:: Port budgets, ps
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - outputs
     - max
     - min
   * - host link
     - ``host_clk``
     - ``host_rx_valid``, ``host_rx_flit``, ``host_tx_ready``
     - ``host_rx_ready``, ``host_tx_valid``, ``host_tx_flit``
     - 330
     - 0
   * - fabric link
     - ``fab_clk``
     - ``fab_rx_valid``, ``fab_rx_vc``, ``fab_rx_flit``, ``fab_tx_credit``
     - ``fab_rx_credit``, ``fab_tx_valid``, ``fab_tx_vc``, ``fab_tx_flit``
     - 280
     - 0
   * - memory port
     - ``core_clk``
     - ``mem_req_ready``, ``mem_rsp_valid``, ``mem_rsp_tag``,
       ``mem_rsp_rdata``
     - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``,
       ``mem_req_tag``, ``mem_req_wdata``, ``mem_req_wmask``,
       ``mem_rsp_ready``
     - 450
     - 0
   * - scan ports, func mode
     - clock of the chain
     - ``scan_in``
     - ``scan_out``
     - 450
     - 0
   * - all ports, shift mode
     - ``scan_clk``
     - all inputs but ``scan_clk``
     - all outputs
     - 3000
     - 0

The scan ports carry no data in func mode. They take the budget of the memory
port because they share the south edge with it.

Inside the block these paths are timed with 30 ps of setup and 8 ps of hold
uncertainty on all clocks, 5% derates on cells and nets, and 10% on the SRAM
macros. Inputs are driven by ``BUFx2_ASAP7_75t_R``, the clock inputs by
``BUFx8_ASAP7_75t_R``, and each output drives 5 fF. A weaker driver or a
heavier load on the chip side must be timed again with the Liberty views. The
whole sign-off run of ``a5c481f`` meets all budgets at SS, TT and FF with the
trees built. Its worst slacks include the port paths.

.. list-table:: Worst slack, ps (whole sign-off run of make signoff, a5c481f, paths at the SRAM macros are estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - 27.0
     - 14.8
   * - func
     - TT
     - 133.1
     - 10.9
   * - func
     - FF
     - 176.2
     - 6.1
   * - shift
     - SS
     - 3587.3
     - 14.8
   * - shift
     - TT
     - 3704.2
     - 10.9
   * - shift
     - FF
     - 3771.8
     - 5.8

The worst func setup path at SS runs between two registers of the dispatch
logic (``u_dispatch.fwd_issued_1[1]`` to ``u_dispatch.bank_issued_1[0]``),
so it no longer rests on the typical-only macro view. The worst path into an
SRAM macro ends at a write data pin of the low line staging macro
(``u_line_stage.u_low.u_macro``) with 39.3 ps at SS.

The reset pins have no budget against a clock. Inside the block their
assertion must reach the synchronizers and the ready and credit gates within
800 ps, one ``fab_clk`` period.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously
to the clock of its domain (Interface specification, section "Resets"). A
reset that enters another domain passes two flops of the clock there at
assertion and at release, and a link FIFO clears by a handshake between its
two sides (Design plan, section "Resets"). The minimum pulse is 8 ns with all
clocks running. It covers the two-flop synchronizers of the slowest clock and
the handshake.

The specification sets no order between the three resets. We use this
sequence at power-up:

1. Start ``core_clk``, ``host_clk`` and ``fab_clk`` with ``scan_mode`` and
   ``scan_en`` low.
2. Assert ``core_rst_n``, ``host_rst_n`` and ``fab_rst_n`` for at least 8 ns,
   and reset the DRAM controller with ``core_rst_n``, so that no reply to a
   read issued before the reset arrives after it.
3. Release the three resets. The reset simulation releases them together.
4. Wait for ``host_rx_ready`` and the fabric credits, then have software
   rebuild the node's home entries in DRAM, remove other nodes' links to this
   node and write HOME_READY. Until then coherent requests are refused.

Step 4 applies after any core reset. In shift mode the tester holds the
three reset pins high.

What one reset does alone is given in the Interface specification, section
"Resets", table "One reset alone". In short:

.. list-table:: One reset alone at the ports
   :header-rows: 1

   * - reset
     - forced to 0 by the pin
     - on the clock
     - after the release
   * - ``core_rst_n``
     - ``mem_req_valid``, ``mem_rsp_ready``
     - ``host_rx_ready`` and ``fab_rx_credit`` low from the third or fourth
       edge of their link clock, a message begun on ``host_tx`` or
       ``fab_tx`` finishes, and none starts after the fourth edge of that
       link's clock
     - tag banks and home cache swept in 256 cycles, HOME_READY 0, credits
       of discarded fabric flits returned, ``host_rx_ready`` high within 320
       core_clk cycles
   * - ``host_rst_n``
     - ``host_rx_ready``
     - ``host_tx_valid`` low within three ``host_clk`` edges
     - replies to earlier requests discarded, ``host_rx_ready`` high within
       8 host_clk cycles
   * - ``fab_rst_n``
     - ``fab_rx_credit``
     - ``fab_tx_valid`` low within three ``fab_clk`` edges
     - 8, 16 and 8 credits returned on VC 0, 1 and 2, cut messages lost

No port accepts a transfer while the logic behind it is in reset, and an
access in the first cycle after a release is not accepted and must be held by
its sender.

.. list-table:: Reset simulation of the routed netlist (make signoff of a5c481f)
   :header-rows: 1

   * - case
     - result
   * - forced outputs, at assertion and at the end of the pulse
     - 0 after power-up and after each reset alone
   * - ``host_rx_ready`` high after the power-up release
     - 248.5 ns (320 core_clk cycles are 304.6 ns)
   * - ``host_rx_ready`` high after ``core_rst_n`` alone
     - 249.5 ns
   * - ``host_rx_ready`` high after ``host_rst_n`` alone
     - 4.1 ns (8 host_clk cycles are 6.7 ns)
   * - fabric credits after power-up and after ``fab_rst_n`` alone
     - 8, 16 and 8 on VC 0, 1 and 2

The simulation applies pulses of 8 ns.

Reset pins in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``kdir`` has three reset pins, ``core_rst_n``, ``host_rst_n`` and
``fab_rst_n``. Each is active low, asserted asynchronously and released
through a two-flop ``kdir_reset_sync`` in every clock domain that uses it, so
no flop of the block has an asynchronous clear. Some logic sees a raw pin as
well. ``host_rst_n`` forces ``host_rx_ready`` low and reaches the host receive
framing and queue pointers through the accept, ``fab_rst_n`` forces
``fab_rx_credit`` low and reaches the fabric credit counters, and
``core_rst_n`` forces ``mem_req_valid`` and ``mem_rsp_ready`` low and reaches
the memory response capture. Besides its synchronizers, each pin reaches
only registers whose contents its own reset discards. ``core_rst_n`` reaches
no register of the link adapters.

Sign-off bounds assertion inside the block by one exception and leaves
release out of the hold checks (``constraints/kdir_func.sdc``):

.. code-block:: tcl

   set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n fab_rst_n}]
   set_false_path -hold -from [get_ports {core_rst_n host_rst_n fab_rst_n}]

The 800 ps are one ``fab_clk`` period. The bound runs from the pin to the D
pin of each register, plus its setup time, and to each output less its output
delay. The clock trees are not counted.

Paths inside the block
^^^^^^^^^^^^^^^^^^^^^^

The worst register path of each pin ends at a fabric credit counter
(``u_fab_link.in_use``), at the host receive framing
(``u_host_link.rx_ready_q``) or, for ``host_rst_n`` at SS, at the write
pointer of the host response header queue. It sets the pin's slack everywhere
except for ``host_rst_n`` at FF, where the combinational path to
``host_rx_ready`` has less. The figures are those that ``make reset_paths``
prints, timed on the hand-off netlist, SPEF and constraints of each corner.

.. list-table:: Worst reset paths in ps, routed netlist with the hand-off SPEF (make reset_paths on the hand-off of a5c481f)
   :header-rows: 1

   * - corner
     - pin
     - register
     - arrival
     - slack
     - output
     - arrival
     - slack
   * - SS
     - ``core_rst_n``
     - ``u_fab_link.in_use[0][4]``
     - 639.8
     - 134.8
     - ``fab_rx_credit[2]``
     - 382.7
     - 456.8
   * - SS
     - ``host_rst_n``
     - ``u_host_link.u_response_header_fifo.write_gray[1]``
     - 333.8
     - 439.5
     - ``host_rx_ready``
     - 164.9
     - 620.4
   * - SS
     - ``fab_rst_n``
     - ``u_fab_link.in_use[0][4]``
     - 610.4
     - 164.2
     - ``fab_rx_credit[2]``
     - 356.3
     - 483.1
   * - TT
     - ``core_rst_n``
     - ``u_fab_link.in_use[0][4]``
     - 444.0
     - 339.8
     - ``mem_rsp_ready``
     - 165.5
     - 459.9
   * - TT
     - ``host_rst_n``
     - ``u_host_link.rx_ready_q``
     - 230.4
     - 549.3
     - ``host_rx_ready``
     - 114.1
     - 602.3
   * - TT
     - ``fab_rst_n``
     - ``u_fab_link.in_use[0][3]``
     - 421.4
     - 355.5
     - ``fab_rx_credit[2]``
     - 250.9
     - 521.0
   * - FF
     - ``core_rst_n``
     - ``u_fab_link.in_use[0][3]``
     - 329.0
     - 453.8
     - ``mem_rsp_ready``
     - 126.4
     - 461.8
   * - FF
     - ``host_rst_n``
     - ``u_host_link.rx_ready_q``
     - 176.1
     - 609.2
     - ``host_rx_ready``
     - 85.3
     - 595.3
   * - FF
     - ``fab_rst_n``
     - ``u_fab_link.in_use[0][3]``
     - 322.3
     - 460.4
     - ``fab_rx_credit[2]``
     - 191.6
     - 545.1

Each input is driven by a ``BUFx2_ASAP7_75t_R``, as in the hand-off
constraints.

The ``core_rst_n`` rows end at paths that the current RTL no longer has,
because ``core_rst_n`` now reaches only the reset synchronizers and the memory
port. Its worst paths and slack will change at the next hand-off.

What the views carry
^^^^^^^^^^^^^^^^^^^^

Each Liberty view (``kdir_SS.lib``, ``kdir_TT.lib``, ``kdir_FF.lib``) has at
each reset pin:

- a setup arc against each clock whose registers the pin reaches (all three
  clocks at ``core_rst_n``, ``core_clk`` and ``host_clk`` at ``host_rst_n``,
  ``core_clk`` and ``fab_clk`` at ``fab_rst_n``)
- combinational arcs to the outputs that the pin forces low:
  ``host_rx_ready`` at ``host_rst_n``, ``fab_rx_credit[2:0]`` at
  ``fab_rst_n``, and ``mem_rsp_ready`` and ``mem_req_valid`` at
  ``core_rst_n``
- no hold, recovery or removal arc

A setup arc holds the whole path from the pin to the register and the setup
time, taken at the routed clock slew of the register of the worst path. It
holds none of the block's clock tree. The views take these arcs from a second
model written with ideal clocks. In release 1.0 the arcs were written like
those of a clocked input, counted from the block's clock pin, so the
insertion delay at the capture register was taken off them, and the hand-off
of release 1.0 found up to 259 ps more setup slack at the pins in the views
than in the netlist.

.. list-table:: Setup slack at the reset pins in ps, Liberty model against the netlist (make handoff of a5c481f)
   :header-rows: 1

   * - corner
     - pin
     - netlist
     - model
   * - SS
     - ``core_rst_n``
     - 134.8
     - 134.7
   * - SS
     - ``host_rst_n``
     - 439.5
     - 430.2
   * - SS
     - ``fab_rst_n``
     - 164.2
     - 163.6
   * - TT
     - ``core_rst_n``
     - 339.8
     - 340.1
   * - TT
     - ``host_rst_n``
     - 549.3
     - 543.6
   * - TT
     - ``fab_rst_n``
     - 355.5
     - 357.9
   * - FF
     - ``core_rst_n``
     - 453.8
     - 454.3
   * - FF
     - ``host_rst_n``
     - 595.3
     - 595.1
   * - FF
     - ``fab_rst_n``
     - 460.4
     - 460.9

The model lies within 9.3 ps of the netlist at every pin and corner. It is
pessimistic by that much at ``host_rst_n`` at SS and optimistic by at most
2.4 ps (``fab_rst_n`` at TT).

The model times the pins behind a wrapper with the block's own constraints.
``make handoff`` fails when the worst slack of a port group differs between
the model and the netlist by more than 10 ps.

What the chip must apply
^^^^^^^^^^^^^^^^^^^^^^^^

A Liberty view cannot hold a path exception, so the 800 ps bound and the hold
exception must be applied by the chip. With the block placed as ``u_kdir``:

.. code-block:: tcl

   set kdir_resets [get_pins {u_kdir/core_rst_n u_kdir/host_rst_n u_kdir/fab_rst_n}]
   set_max_delay 800 -ignore_clock_latency -through $kdir_resets
   set_false_path -hold -through $kdir_resets

The reasons are these:

- ``-through`` covers the paths that end at the setup arcs of the views and
  those that go on through the combinational arcs to the ready and credit
  outputs. On the SS view of the release 1.0 layout behind the wrapper it
  gave the same slack at the three pins as the block's own ``-from`` form
  (134.6, 161.2 and 409.1 ps). The hand-off of ``a5c481f`` times only the
  ``-from`` form.
- ``-ignore_clock_latency`` must stay. The setup arcs hold none of the
  block's tree, so a chip that times a reset pin against a clock with its
  latency reads the path too pessimistic by the insertion delay at the
  capture register (about 320 ps at SS).
- The bound counts from the chip's reset source. The chip's own net to each
  pin must therefore fit in the slack that the views give at the pin, at SS
  134.7 ps for ``core_rst_n``, 163.6 ps for ``fab_rst_n`` and 430.2 ps for
  ``host_rst_n`` (``make handoff`` of ``a5c481f``).
- Release must not be checked for hold. The synchronizers take up any release
  edge, and on every other path the released pin meets a register that the
  synchronized reset still holds at 0 (``rx_ready_q``, ``credit_q``, and the
  synchronized core reset in the memory port's response room), so no register
  sees it change.
- At assertion, a register that sees a raw pin can take a wrong or metastable
  value when the edge falls in its setup window. The same reset clears every
  such register (the host queue pointers through the link clear that follows
  it) and also resets the socket link layer, the fabric neighbour or the
  memory controller at the other end of the port, so the value does not
  outlive the reset.

In shift mode the tester holds the three pins high. The views are written in
functional mode and carry nothing for shift mode.


Scan
----

Two modes are constrained and signed off. In shift mode each clock mux
selects ``scan_clk``, clock gates are transparent and the reset synchronizers
are held released. ``scan_mode`` is static.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``scan_clk``
     - functional clocks
     - reset pins
   * - func
     - 0
     - 0
     - held low
     - running
     - in use
   * - shift
     - 1
     - 1
     - 10 ns
     - not used (the shift test holds them low)
     - held high

The ``scan_en`` pin drives one buffer, and that buffer drives the scan-enable
tree. Placement splits the 25,319 scan-enable pins of the block (scan flops
and clock gates) into tiles of 40 um, 47 tiles in this build, and gives each
tile a buffer at the centre of its loads. Design-rule repair then builds the
trunk from the port buffer to the tiles. The tree is repaired with
``scan_en`` and ``scan_mode`` free, because both modes hold them constant and
the timer computes no slew on a constant net. The flow's final stage counts
no slew, capacitance or fanout violation that way in either mode.

The 16 chains are cut by clock domain. Ports ``scan_in[0:1]`` and
``scan_out[0:1]`` serve host_clk, ``[2:13]`` core_clk and ``[14:15]``
fab_clk, which gives the shortest longest chain. Both stages of each
synchronizer (``kdir_sync``, ``kdir_reset_sync``) stay plain flops outside
the chains. A chain starts at the end nearer its ``scan_in`` pin and leaves
through a buffer to its ``scan_out`` pin.

The scan flops have only an inverting output, and the bit inverts at each
flop. Whether a chain inverts from end to end follows from the number of
flops and of inverters on it in the routed netlist. Lengths and polarity
come from tracing each chain through the routed netlist, with the tracer of
the scan shift test.

.. generated table: scan_chains (make pin_tables)

.. list-table:: Scan chains (routed layout of a5c481f)
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - end to end
   * - 0, 1
     - host_clk
     - 1,712
     - not inverting
   * - 2, 5, 12
     - core_clk
     - 1,579
     - inverting
   * - 3, 4, 6 to 11, 13
     - core_clk
     - 1,578
     - not inverting
   * - 14
     - fab_clk
     - 1,425
     - inverting
   * - 15
     - fab_clk
     - 1,424
     - not inverting
   * - 0 to 15
     - all
     - 25,212 in total
     -

.. end of generated table

A full load takes as many ``scan_clk`` cycles as the longest chain holds
flops.

Power grid
----------

The supply pins are the M7 straps of the grid. ``VDD`` and ``VSS`` have 28
vertical straps each, 0.544 um wide at a pitch of 10.8 um, and each VSS strap
lies 0.736 um west of its VDD strap. The 19 pairs of the west leg run the full
height, and the 9 pairs of the east leg stop below the notch. The grid has no
part in the notch, and nothing is drawn above M7. The chip grid lands on the
M7 straps from M8.

.. generated table: supply_pins (make pin_tables)

.. list-table:: Supply pins, um (routed layout of a5c481f)
   :header-rows: 1

   * - net
     - strap centres (k from 0 to 27)
     - west leg, k 0 to 18
     - east leg, k 19 to 27
   * - ``VDD``
     - x 4.516 + 10.8 k
     - y 1.071 to 274.329
     - y 1.071 to 137.628
   * - ``VSS``
     - x 3.780 + 10.8 k
     - y 1.071 to 274.329
     - y 1.071 to 137.628

.. end of generated table

.. list-table:: Grid, um
   :header-rows: 1

   * - layer
     - shape
     - width
     - spacing
     - pitch
     - offset from the core edge
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     -
     -
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps, the supply pins
     - 0.544
     - 0.192
     - 10.8
     - 2.7
   * - M5 over the macros
     - straps on the macros' M4 stripes, joined to M6
     - 0.12
     - 0.072
     - 4.0
     - 1.0

The vias from M6 to M7 use a cut pitch of 0.078 um. The default array puts
the cuts 34 nm apart, under the 45 nm spacing of the rules.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is taken at the typical corner in func mode on the sign-off workload
(13.9 us simulated), and the static IR drop at that power with each net fed at
its M7 pins. The SRAM macros count by their Liberty plus a fixed power for
each instance, and the figures below are estimates.

.. list-table:: Power and IR drop, estimates (whole sign-off run of make signoff, a5c481f)
   :header-rows: 1

   * - figure
     - value
   * - power on the workload
     - 155.7 mW
   * - of it SRAM macros
     - 102.3 mW
   * - of it sequential cells
     - 25.3 mW
   * - of it combinational cells
     - 14.9 mW
   * - of it clock network
     - 13.2 mW
   * - static IR drop on VDD
     - 1.01% (7.1 mV of 0.70 V)
   * - static IR drop on VSS
     - 1.00% (7.0 mV)

The limit is 3% a rail. The worst drop on both rails lies at the low line
staging macro (``u_line_stage.u_low.u_macro``), so it depends on the fixed
macro power below.

.. list-table:: Macro power added to the Liberty power
   :header-rows: 1

   * - macro
     - use
     - instances
     - each
     - total
   * - ``fakeram_256x128``
     - tag banks
     - 16
     - 2.0 mW
     - 32.0 mW
   * - ``fakeram_256x64``
     - home cache
     - 2
     - 1.0 mW
     - 2.0 mW
   * - ``fakeregfile_128x64``
     - line staging
     - 2
     - 1.4 mW
     - 2.8 mW

Fabric link layer at the notch
------------------------------

The fabric link layer is placed in the notch, 100 x 137.7 um, and abuts the
block on both inner edges. Its south edge lies on y 137.7, above the east leg
of the block with banks 6 and 7, and its west edge on x 202, beside the north
bank row. The block puts no cell, wire or grid in the notch. The notch is
outside the die in the layout and outside the obstructions of the abstract
view, so it belongs to the parent.

- The fabric pins face the notch on the two edges in the pin tables, and each
  stops 0.096 um inside the notch edge. The link layer's wires must reach
  them on the same layer and at the same position along the edge, across that
  gap.
- The obstructions of the abstract view stop 0.096 um short of both notch
  edges, at y 137.604 below the horizontal edge and x 201.904 beside the
  vertical one. The strip between the pins and the notch edge holds no shape
  of the block, so the parent's wires can reach the pins from the notch.
- The core, and with it the nearest block cell, is 1.08 um inside each
  notch edge. The M7 straps of the east leg end 0.072 um below the notch.
- The core side of the fabric adapter is planned in the inside corner
  (x 170 to 301, y 101 to 137), next to the notch pins (Design plan, section
  "Floorplan").
- ``fab_clk`` and ``fab_rst_n`` enter on the south edge at x 299.54 and
  300.01. The link layer takes its clock from the same chip tree and is
  balanced to the fab_clk mean arrival, as in "What the chip must match".

The router takes the area outside the die at the notch as a wide obstruction
on every layer. The wide-metal spacing is 72 nm on M4 to M7, so the pins are
set back two M4 pitches (96 nm), and the router then reports no violation at
the notch. The routing check of the whole sign-off run of ``a5c481f`` finds
no violation and no short either. Spacing between the notch pins and the
shapes of the link layer can only be checked on the abutted pair.

.. generated table: notch_insets (make pin_tables)

.. list-table:: Notch edges (routed layout of a5c481f)
   :header-rows: 1

   * - figure
     - value
   * - inset of the notch pins from the notch edge
     - 0.096 um
   * - inset of the abstract's obstructions from the notch edge
     - 0.096 um
   * - router violations after routing and after the ECO
     - 0

.. end of generated table

Hand-off
--------

``make handoff`` writes every view from the final database of the flow into
one folder, with an MD5 manifest that lists exactly these files. The
checksums of release 1.0 are in the release note.

.. list-table:: Hand-off folder
   :header-rows: 1

   * - file
     - content
   * - ``kdir.gds``
     - layout, the SRAM macros as empty cells because the PDK ships no
       layout for them
   * - ``kdir.def``, ``kdir.v``, ``kdir.odb``
     - routed layout, netlist and database
   * - ``kdir.lef``
     - abstract view
   * - ``kdir_SS.lib``, ``kdir_TT.lib``, ``kdir_FF.lib``
     - timing model of each corner, from the routed netlist with that corner's
       parasitics and constraints
   * - ``kdir_SS.spef``, ``kdir_TT.spef``, ``kdir_FF.spef``
     - parasitics of the routed layout, one extraction per corner
   * - ``kdir_func_SS.sdc`` to ``kdir_shift_FF.sdc``
     - constraints of each mode and corner that read alone
   * - ``kdir_skew_schedule.sdc``
     - the scheduled offsets of the macro clock pins as clock latencies
   * - ``kdir_liberty_vs_netlist.txt``
     - slack at each port, Liberty model against the routed netlist with its
       parasitics, setup and hold at each corner
   * - ``kdir_handoff_summary.txt``
     - read-back results, mean arrivals against sign-off's, routed offsets of
       the scheduled pins and the worst port slack by group

The constraints give each port delay as a plain number. An input delay is the
budget plus that corner's routed mean arrival of the clock, and an output
delay the budget less it, so the files need no reference pin inside the
block. The mean arrivals used are written at the top of each file. The skew
schedule is meant for timing with ideal clocks. With propagated clocks the
routed trees carry the offsets and the timer ignores these latencies.

Note the following when the views are used:

- The Liberty models leave out the driving cells of the constraints, because
  the parent adds its own driver on each pin. A model built with them would
  count the driver twice (25 ps on a clock pin).
- The extraction rules of the PDK hold a single model, so the three SPEF
  files carry the same parasitics. The corners differ in their cell libraries
  only.
- Each view is read back once by the open timer, and a warning while a view
  is read fails the hand-off.
- ``make views`` and ``make handoff`` write the same abstract view, with the
  obstructions set back 0.096 um from the notch edges. An abstract from
  an earlier build that draws them up to the notch edges covers the strip in
  front of the notch pins and must not be used in the parent.

Open items at hand-off
----------------------

The build of ``a5c481f`` passed the whole sign-off run of ``make signoff``
(SIGNOFF PASS, and 9 of 9 own scripts) and the release run, which applies the
release bars and compares the figures with the committed record (SIGNOFF
PASS, see "Release 1.1"). ``make handoff`` on it read every view back clean.
Nothing is open on the sign-off list. These items stand:

.. list-table:: Open items (build of a5c481f)
   :header-rows: 1

   * - item
     - figure
     - run
   * - thin margins
     - func setup +27.0 ps at SS, hold +6.1 ps (func) and +5.8 ps (shift)
       at FF
     - whole sign-off
   * - macro timing, power and IR drop
     - estimates, on the typical-only SRAM views
     - whole sign-off
   * - L utilization after routing
     - 69.19%, against the 70% that our own layout figures allow
     - layout figures

Release 1.0 also listed the clock arrivals of the hand-off SPEF and the reset
pins in the Liberty views. Both are closed on this build, because the
hand-off mean arrivals equal sign-off's and the views lie within 9.3 ps of
the netlist at the reset pins. The worst func setup path no longer ends at an
SRAM macro. The paths into the line staging macros keep 39.3 ps at SS and
rest on the typical-only view.
