Socket requests starved by fabric requests
==========================================

A socket request is admitted only with ``ENTRY_RESERVE`` + 2 general entries
and ``SLOT_RESERVE`` + 2 staging slots free, a fabric request with three
entries and one slot. Nothing kept fabric requests off the entries that a
waiting socket request needed, so other nodes that kept reading home lines
could hold the node's sockets for as long as they went on. At ``TXN_DEPTH``
16 this starts at seven open fabric requests (twelve general entries less
seven leaves five), at 48 and 64 at about 23, where the 28 general staging
slots run out first.

Test
----

The bench run ``socket_wait`` (also called at the end of ``table_full``)
reproduces the case at the ports with NODE_ID 9, HOME_READY 1 and
EDIT_TIMEOUT 0x100. Nodes 1, 2, 3, 5, 17, 33 and 62 keep fabric requests open
on home lines of their own (``F_UNLINK`` from a member, ``F_RD_SHARED``
otherwise), each ``F_DONE`` 60 ns after the answer. The number open is held
for 800 cycles at each of four levels: 5 to 8 at 16, 21 to 24 at 48 and 64.
The sockets send one request at a time (``H_RD_SHARED``, or ``H_EVICT`` of a
line they hold) on four other home lines. The wait runs from the request on
``host_rx`` to the first answer flit on ``host_tx``. The run fails above the
bound of the interface specification (500 cycles up to 8 open, 1,000 up to
24) and when a request is still open 500 or 1,000 cycles after the fabric
requests stop.

On the RTL of ``6f48835`` the run failed at both depths::

    BENCH FAIL 3573.269 ns socket wait: a socket request waited 1603 core_clk cycles for its answer, the limit is 500
    BENCH FAIL 3642.765 ns socket wait: a socket request waited 1896 core_clk cycles for its answer, the limit is 1000

Those requests were answered only after the fabric requests stopped.

Fix
---

The table now registers the general entries and staging slots held by
fabric requests. The dispatcher sets ``fab_hold`` for the next cycle while a
socket request is short, fabric requests hold at least ``ENTRY_RESERVE`` + 2
entries, and the free counts plus what fabric requests hold would cover the
socket request. No fabric request is admitted while it is set. It ends the
cycle after a socket request issues, and ``fab_owed`` keeps the next one off
until a waiting fabric request has issued. The design plan, section "Socket
request wait", gives the reasons why this neither deadlocks nor starves
fabric requests, and the derivation of the bound.

Results
-------

Worst socket wait in core_clk cycles at the default seed, with the socket
and fabric requests answered in each 800-cycle window:

===============  ========================  ========================
Fabric open      Before (``6f48835``)      After
===============  ========================  ========================
16: 5            170 (10, 20)              170 (10, 20)
16: 6            136 (10, 30)              137 (11, 30)
16: 7            1,603 (1, 39)             179 (7, 36)
16: 8            none answered (0, 46)     200 (7, 44)
64: 21           1,251 (3, 47)             241 (5, 47)
64: 22           1,896 (1, 55)             274 (6, 53)
64: 23           none answered (0, 62)     263 (6, 61)
64: 24           none answered (0, 82)     293 (3, 88)
===============  ========================  ========================

Over seeds 1 to 10 the worst wait after the fix was 231 cycles at 16 and 417
at 64. At 48 seeds 1, 2, 3 and 9 gave the same waits as at 64. Before the fix
seeds 1 to 3 all failed at 16 and at 64.

The parts of the derivation were read with probes on the table entries that
are not part of the bench (seeds 1 to 10, longest values): 251 and 513 cycles
from a fabric request's allocation to its release at 16 and 64, 141 and 302
from a socket request's issue to its answer, and 125 and 115 from its
arrival to its issue.

The fabric request share in the ``protocol`` run at 16, seeds 1 to 4, moved
from a worst wait of 123 to 134 cycles and 6 per 100 to 132 to 142 cycles and
5 to 6 per 100. Trial synthesis at 16 (timed with ideal wires) put the worst
dispatcher endpoint at ``bank_issued_1`` from the request window in both
versions (-198.4 ps before, -208.6 ps after). The paths from ``fab_hold``
end at -110.6 ps, ``fab_hold`` and ``fab_owed`` themselves have +225 and
+539 ps, ``host_issued_1`` and ``req_issued_1`` -123 and -136 ps (the
existing ``gen_issued_1`` and ``req_turn`` -169 and -164 ps), and the new
table counts +213 and +236 ps. A first version that added the fabric flags
under a condition inside the count loop left the slot count at +0.2 ps, and
the counts now sum a flag vector.

Whole bench
-----------

=========  =============================================  =============================================
Depth      Before (``6f48835``)                           After
=========  =============================================  =============================================
16         12 of 12 pass                                  11 of 12 pass, ``memory`` fails
64         fail: table_full, reset_fab, memory, config,   the same six fail, each with the same
           protocol, cases                                messages as before
=========  =============================================  =============================================

The ``memory`` run at 16 fails in its fabric send burst::

    BENCH FAIL 9128.922 ns fabric data: fab_tx busy in 291 of 379 fab_clk cycles while replies wait, expected at least 78%

No hold is up during the burst, and the send path is unchanged. Earlier
parts of the run hold fabric requests back, which changes the random stream
and the state the burst starts from. The check sits at the edge of what the
RTL of ``6f48835`` gives: over seeds 1 to 8 it failed at seeds 2, 3, 4, 6
and 8 before the fix (76.4 to 80.8% busy) and at seeds 1, 2 and 4 after it
(76.8 to 80.8%). It is listed as a miss and left as it is.

At 64 ``table_full`` still fails only on its count of local misses (23 held,
43 expected), and its socket wait part passes (worst 341 cycles).

Commands
--------

::

    make bench BENCH_TESTS=socket_wait
    make bench BENCH_TESTS=socket_wait BENCH_DEPTH=64
    make bench BENCH_TESTS=socket_wait BENCH_DEPTH=48 BENCH_SEED=N BENCH_ARGS=+seed=N
    make bench
    make bench BENCH_DEPTH=64
    make bench BENCH_TESTS=memory BENCH_SEED=N BENCH_ARGS=+seed=N
    make bench BENCH_TESTS=protocol BENCH_SEED=N BENCH_ARGS=+seed=N
    make synth FLOW_THREADS=4 FLOW_BUILD=build/flow_new

The runs before the fix used a copy of the tree with ``rtl/`` of
``6f48835`` and the new testbench. The synthesized netlists were timed in
OpenSTA with the functional constraints and no wires.

Not run
-------

The protocol models, layout, equivalence, the gate-level simulations and
sign-off were not run. The bound at 48 rests on four seeds. Nothing checks
the bound with forwards arriving, with several socket requests open or with
fabric requests that share a line.
