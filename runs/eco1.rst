Functional ECO 1, first trials
==============================

Release 1.2 takes the request turn on the fabric lane and the output-path fix
(``eco/dispatch_request_turn.patch``, ``eco/msg_out_data_reserve.patch``) into
the routed database of release 1.1 as a functional ECO. The start is the routed
database that ``make route`` rebuilt from ``809f85d`` on 2026-12-23 (DEF MD5
``c43c5f1da229fce0ba96f80dc0d439e4``, the release checksum). This record covers
the first five trials of the ECO stage. None of them reached routing with
timing near the aim, and the ECO has not been signed off.

Bench
-----

The bench case "fabric share" (in the ``protocol`` run) keeps the forward
channel full while four other nodes keep one request each open for home lines
and both sockets send home-line requests that hit the home directory cache.

``signoff run signoff/kdir_eco1.toml --only design,bench``, patched RTL and
bench::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        18 of 18 items passed, 81 s
    figures: bench_requests_per_kcycle=2000 bench_cycles=14611 bench_fabric_request_share_pct=5 bench_fabric_request_wait_max=140

The same bench on the RTL of release 1.1::

    FIGURE fabric_request_share_pct 0
    FIGURE fabric_request_wait_max 3147
    BENCH FAIL 15360.636 ns fabric share: 0 fabric requests answered per 100 forwards, at least 2 expected
    BENCH FAIL 15360.636 ns fabric share: a fabric request for line 240049a084 waited 3147 core_clk cycles for its answer, the limit is 200
    BENCH FAIL 15360.636 ns fabric share: 4 fabric requests unanswered 200 core_clk cycles after the window

Seeds 1 to 4 of the ``protocol`` run in Verilator gave a worst wait of 131 to
152 cycles and a share of 5 to 6 per 100 with both patches, and failed on
release 1.1 with waits of 2,863 to 3,597 cycles. The dispatcher patch alone
answered no fabric request in 3,000 cycles in the first version of the case:
the data answers waited in the output path, which the second patch mends.

The bench's twelve runs took 20.6 s in that sign-off run (``rtl_simulation_s``),
against 38.0 s for release 1.1's bench. The shorter runs are recorded in
``runs/mutants.rst``. Coverage and the mutant score held (98.4% of lines, 97.8%
of branches, 28 of 30 and 17 of 20 mutants).

ECO stage
---------

``scripts/eco_patch.py`` compares the routed netlist with the netlist
synthesized from the patched RTL. Registers, ports and macro pins are compare
points. A point whose simulated value differs has changed; a point that the new
registers reach is proved unchanged with a SAT solver or taken as changed. The
database then takes new cells for the changed points, reusing every start net
that is proved equal to a net of the new netlist, and sweeps the start cells
left without a load. ``flow/eco1.tcl`` applies the edits, places the new cells
with every start cell locked and dont_touch, repairs design rules and setup of
the new cells on placement estimates, and reports the setup slack of every
changed endpoint at SS beside the same figure of the start (the placed trial).

.. list-table::
   :header-rows: 1

   * - trial
     - patch
     - cells added
     - start cells swept
     - placed trial, worst setup at SS
     - failing endpoints
   * - 1
     - first RTL form, the new netlist's cones
     - 2,681
     - 2,819
     - -113.1 ps
     - 881
   * - 2
     - first RTL form, drivers rewired where an input's counterpart serves
     - 1,891
     - 2,122
     - not placed
     -
   * - 3
     - RTL with named terms, taken in at those nets, then the cones
     - 4,760
     - 3,369
     - -201.3 ps
     - 1,281
   * - 4
     - as 3, and the issue vectors of both lanes take the new ones
     - 3,361
     - 2,383
     - -257.7 ps
     - 1,284
   * - 5
     - as 4, and lane 0's take vector and the fabric send selects
     - 2,232
     - 1,686
     - -278.6 ps
     - 1,289

In the start, read the same way (placement estimates on the routed cells),
the worst of trial 3's endpoints was -20.8 ps and three were below zero; the
routed release 1.1 meets +27.0 ps at SS.

Trial 3 also went on to routing: its incremental route rerouted 11,687 nets
and the detailed route ended its first pass with 17,889 violations. The run
was stopped there.

Trial 1 went on to routing. Legalization moved 454 new cells by up to 9 um,
the incremental global route left an overflow of 199, and the detailed route
stopped with 14,091 violations, most of them "more nets than tracks" at
166 to 173 um by 145 to 147 um, over the dispatcher. Its first repair round
added 3,874 cells, and the run was stopped there.

Trial 4 named the issue vectors of both lanes as well (``issue0_onehot``,
``issue1_onehot``) and gave every start net equal to one of them, under the reset
state of the new registers, the new vector: 229 start nets. Its first pass added
599 cells and swept 274, after which 51,280 of 51,638 points equalled the new
netlist in random simulation. The SAT proofs of the second pass found 1,361
points still different in rare cases, and it copied 2,762 cells for them. The
placed trial legalized 245 cells over more than 12 rows (up to 31.8 um) and
missed by 257.7 ps; it was stopped before routing.

Trial 5 named lane 0's take vector and the three send selects of the output
path as well. Its first pass added 613 cells and swept 303, after which
50,751 points equalled the new netlist in simulation (fewer than in trial 4,
so some of the new substitutions take in terms that the routed netlist also
uses in their old sense, which the second pass then mends); the second pass
copied 1,624 cells for 1,211 points. The patch is the smallest so far, but the
placed trial missed by 278.6 ps at ``u_dispatch.bank_issued_1[0]``: the new
issue vectors come from copied, unrepaired selection logic and now drive the
routed windows and S2 registers over long wires. It was stopped before
routing.

Causes
------

- The change reaches 1,250 to 1,700 compare points. The request turn changes
  which slot each window takes, so every slot register of the three windows and
  every S2 register changes its next state. The output fix changes the send
  queue's words and the table's reply handshake.
- The new netlist was synthesized as a whole, so its selection logic shares no
  structure with the routed one. Of trial 3's 4,422 copied cells, 1,186
  compute functions that the start has but not as single nets.
- The copied cells are raw synthesis output. The start's selection logic was
  repaired by the whole flow, and the ECO's repair may size and buffer only the
  new cells.
- The dispatcher is the most crowded part of the die. With fill removed the
  free sites there are scattered, so legalization spreads the new cells over
  12 rows and more.
- Trial 3 shows where the change can enter. With the patched RTL's new terms
  named and kept through synthesis (the masked forward offers, the OR into lane
  0's yield, and the held one-flit sends), the first pass takes the change in
  with 43 cells and the three flops, and then 50,964 of 51,638 points already
  equal the new netlist (random simulation, 65,536 cycles). The other 674
  differ because the routed netlist also computes these terms in merged forms
  (the window takes and second choices) that the first pass does not reach.

Next
----

- Trace the points that trial 4's second pass still found different, from a
  counterexample of their proof, to the start terms that compute the selection
  outside the issue vectors, and name those terms too, so that the first pass
  takes in the whole change at nets of the start and the second pass has no
  cones left to copy.
- Trials 3 to 5 show that the patch shrinks as more terms are named, while
  the placed slack gets worse, because the copied selection logic is the
  slowest part of the design and is placed where sites are free. The new
  selection cells need the frozen flow's repair strength (sizing, SLVT,
  buffering of their large fanouts) and sites next to their loads, or a
  restructured turn logic that adds no depth to the issue vectors (the turn
  decided a cycle ahead from registered window state).
- Only then place and route. The placed trial must reach +20 ps at SS on every
  changed endpoint before detailed routing.

Own checks seen to fail
-----------------------

- The comparison's own check of the patched netlist failed on the netlists of
  earlier versions of the script, at 93, 271 and 13 points, before the causes
  (unproved net matches, a swept driver that a rewire still used, points
  missed by simulation) were mended. It passed on trials 3 and 4.
- ``scripts/eco_design.py`` stops when the copy lacks a file that the design
  description names (tried on a copy holding only ``design.json``).

What was not run
----------------

- No equivalence proof of the patched netlist. The script's own check (random
  simulation of every point with two seeds, SAT proofs of the points the new
  registers reach) passed on trial 3's netlist; the formal check is sign-off's.
- No frozen, timing, scan or sign-off run of an ECO layout.
