Core reset at a link clock phase
================================

Cause
-----

Both link outputs were gated by the raw core reset pin:
``host_rx_ready = rx_ready_q && host_rst_n && core_rst_n`` and
``fab_rx_credit = credit_q & {3{fab_rst_n && core_rst_n}}``. The gated value
was also what the block counted: the host receive framing (``data_left``,
``message_response``, ``message_keep``) advances on the accept, and the fabric
credit count ``in_use`` subtracts the credit sent. Neither is cleared by a core
reset. The socket and the neighbour sample the pin output some time before
their clock edge, and inside the block the pin reaches the counter later than
the output (on the a5c481f hand-off, 639.8 ps to ``u_fab_link.in_use[0][4]``
against 382.7 ps to ``fab_rx_credit[2]`` at SS). A ``core_rst_n`` edge that
falls between the two samples leaves the two sides one flit or one credit
apart, and nothing clears the difference until the next link reset.

Zero-delay RTL simulation samples both sides at the same edge, so the bench
never showed it.

Test
----

The socket and neighbour models can now take ``host_rx_ready`` and
``fab_rx_credit`` 0.3 ns before their clock edge. The ``reset_phase`` run, also
called at the end of ``reset_core``, makes eight core resets in mid-traffic,
four aimed at each link. Each waits for a cycle in which a data flit of
``H_WB`` or ``H_SNP_RSP`` is offered with the ready high, or a credit pulse is
on ``fab_rx_credit``, and drops ``core_rst_n`` 0.04, 0.12, 0.20 or 0.28 ns
ahead of the edge that ends that cycle. After each reset the neighbour must hold 8, 16 and 8 credits when
idle and never more, and every later socket request must be answered.

On the old RTL the neighbour counts a credit that the block does not, and the
socket counts a flit that the block does not take:

.. code-block:: text

   NOTE 1151.320 ns core_rst_n asserted 0.040 ns before a fab_clk edge that ends a cycle with fab_rx_credit 100
   BENCH FAIL 1412.960 ns fabric credit: the block returns more than 8 credits on VC 2
   BENCH FAIL 1710.205 ns fabric credit: VC 2 holds 9 credits when idle, expected 8

   NOTE 1230.520 ns core_rst_n asserted 0.040 ns before a host_clk edge that ends a cycle with a data flit of H_SNP_RSP
   BENCH FAIL 4823.289 ns host reply: socket 0 request 01 for line 2400210848 (txn 21, sent at 1236.020 ns) has no reply

The framing took the socket's next header (the probe request) as the last
data flit of the cut message. The progress check then ends the run, so on the
old RTL only the first host round runs. The fabric lines come from the same
run with the host rounds left out.

Fix
---

``host_rx_ready`` is now gated by ``host_rst_n`` only and ``fab_rx_credit`` by
``fab_rst_n`` only. These pins also clear the state that counts the
transfers, and the far end is reset with them. A core reset lowers
``rx_ready_q`` and ``credit_q`` through ``host_stop`` and ``fab_stop``, which
follow the synchronized core reset, so both outputs are 0 from the third
rising edge of their link clock after ``core_rst_n`` falls (the fourth when
the pin meets the first edge's setup window). Everything that they carry
until then is counted by both sides. Flits taken on ``host_rx`` in those
cycles are written or dropped on the link side and cleared with the queues,
and the framing keeps counting them. The four-state reset test and the
models check the new rule (0 after the fourth edge and at the end of the
pulse).

Results
-------

The "before" column is the final testbench on the RTL of 6f48835.

===============================  =====  ======================  ==============
Run                              Depth  Before                  After
===============================  =====  ======================  ==============
``reset_phase``                  16     fail, 3 checks          pass
``reset_phase``                  64     fail, 3 checks          pass
``reset_core``                   16     fail, 3 checks          pass
``reset_core``                   64     fail, 3 checks          pass
``make bench``, 12 runs          16     12 pass                 12 pass
``make bench``, 12 runs          64     6 pass                  6 pass
``make reset_sim_rtl``           -      pass                    pass
===============================  =====  ======================  ==============

At depth 64 the same six runs fail before and after (``table_full``,
``reset_fab``, ``memory``, ``config``, ``protocol``, ``cases``), with the same
messages. At depth 16 every ``FIGURE`` line of the other runs is unchanged
(workload 2000 requests per 1000 cycles). ``reset_core`` grows from 8,175 to
14,003 core cycles and ``reset_phase`` alone takes 7,760 (7,900 at depth
64). The whole bench at depth 16 took 11.8 s with four jobs.

The first version of the rounds took about 2 us each, mostly waiting, and
made ``reset_core`` 24,758 cycles long. The rounds now skip the H_WB lines
on the fabric rounds and no longer wait after the restart.

With ``+seed=2``, ``5`` and ``7`` the old RTL fails ``reset_phase`` as well,
and with ``+seed=2``, ``5``, ``7`` and ``11`` the new RTL passes ``reset_phase``
and ``reset_core``. With ``+seed=3`` the ``memory`` run fails on both RTLs with
the same message (fab_tx busy in 289 of 374 cycles while replies wait), which
is not related to this change. The old four-state reset check, run on the new
RTL, fails on ``host_rx_ready 1`` just after ``core_rst_n`` falls, as the new
rule allows.

Commands:

.. code-block:: sh

   make bench BENCH_TESTS="reset_phase reset_core" BENCH_DEPTH=16
   make bench BENCH_TESTS="reset_phase reset_core" BENCH_DEPTH=64
   make bench BENCH_TESTS=reset_phase BENCH_DEPTH=16 BENCH_ARGS=+seed=5
   make bench BENCH_DEPTH=16
   make bench BENCH_DEPTH=64
   make reset_sim_rtl

Not run
-------

- The gate-level reset simulation with routed delays and the reset path
  timing (``make reset_paths``). The layout of ``e00921b`` exists, but
  neither was run on it.
- The crossing waivers for the raw pins were rewritten from the RTL. The
  crossing check of ``make signoff`` on ``e00921b`` then passed, with 30 paths
  from ``host_rst_n``, 18 from ``fab_rst_n`` and none from ``core_rst_n`` into
  the link adapters (``runs/runs.rst``).
- The bench models only the neighbours' input paths. The other direction, in
  which the block's own pin arrival at the counter trails its arrival at the
  output and the neighbour ends with 7 credits, is closed by the same change
  but is not provoked by any test.
