Faults at the ports: a demoted victim and the src of a forwarded report
=======================================================================

Two faults were seen at the block's ports with NODE_ID 9. Both are minor,
and both are mended in the RTL with a testbench case of their own. Every
figure below is from seed 1 in the simulator.

Victim demoted to S during its eviction
---------------------------------------

The interface specification (section "Forwards at a node") serves a forward
at once, and the local edit sees the forward's result when it next reads the
tag entry. F_PURGE carries data only when the member held E or M, and an
eviction's F_DONE only when the victim held M.

The case is a full set of four remote lines that socket 0 holds dirty in M,
with this node the only member. A fifth miss chooses victim V and snoops
socket 0, which answers with its data some 20 to 64 host_clk cycles later.
Node 2 reads V meanwhile, so the block gets F_INSERT and answers F_DATA (S)
with the snooped line. Node 3 then takes V. When its F_PURGE reaches the
block before the unlink is granted, the block answered F_ACK with state M and
the line. When the unlink was granted first, its F_DONE carried data.

::

  BENCH FAIL 616.160 ns fabric reply: node 3 takes line 0401c3c26b, F_PURGE sent at 580.960 ns:
    the node held S, got op 12 line 0401c3c26b txn 01 src 9 dst 3 ptr 0 last 1 state 3 status 0 socket 0 data 1
  BENCH FAIL 2068.160 ns fabric done: F_DONE of request 03 line 0401c5028b: the node leaves a line it holds
    in S, expected no data, got op 13 line 0401c5028b txn 80 src 9 dst 1 ptr 0 last 0 state 3 status 0 socket 0 data 1

The eviction keeps the snooped data in its staging slot until the home grants
the unlink, and its ``dirty`` flag stayed set after the F_INSERT had passed
that data on and set the tag entry to S. Two places read the flag as if the
node still held the line in E or M:

- The forward path (``P_FWD_DATA``, the branch for an evicting owner) set the
  member state to M and sent the slot's data whatever the forward's own
  lookup had found. It now takes that branch only when the lookup found E or
  M. An S member falls through to the normal answer, S without data.
- ``P_VDONE`` added data to F_DONE whenever ``dirty`` was set. The data now
  goes when the entry read at ``P_VREAD`` is M, or E with dirty socket data.

We checked the other uses of ``dirty`` in the table. The hit's final tag
write already sets M only when the entry is still E or M (``TOP_FINAL``),
``P_VREAD`` reads the remote cache only for an M entry without slot data, and
the write-back in ``P_SNOOP``, the forward's own purge data and the read
miss's F_DONE data all concern data that the edit's own snoop or F_INSERT
brought, which must be written or sent whatever the entry's state. None of
them needed a change.

The case ``evict_purge`` (in the evict run, and alone with
``+test=evict_purge``) builds the set on bank 3, sets 77 to 84, homed at
node 1, one set per round. Node 2 reads the victim 0 to 3 core_clk cycles
after the victim's snoop reaches socket 0. In rounds 0 to 3 node 3's
ownership request is posted at the home ahead of the unlink, and in rounds 4
to 7 after the unlink has arrived there. The snoop response is held 20, 34,
48 and 62 host_clk cycles in the first order and 64, 50, 36 and 22 in the
second. The fabric model now also fails an unlink's F_DONE that carries data
for a line the node holds in S. After the mend the purge is answered as
below, and both F_DONE carry state 3 without data.

::

  606.560 ns fabric in  vc 2 op 12 line 0401c3c26b txn 01 src 9 dst 3 ptr 0 last 1 state 1 status 0 socket 0 data 0

Error report passed on with src 0
---------------------------------

On the host link the block drives src = NODE_ID and dst = 0 (interface
specification, section "Message format"). A report received from the fabric
(F_ERR, state 3) is passed to socket 0 as H_ERR with the same ptr, line and
status (section "Errors"). The H_ERR arrived with src 0.

::

  BENCH FAIL 391.831 ns host message: src 0 dst 0, expected 9 and 0: op 13 line 0801c6e480 txn 5a src 0 dst 0
    ptr 1 last 0 state 3 status 2 socket 0 data 0

The response intake builds the report's header from the F_ERR with src and
dst zero, and the message builder sent it as it stood, while every other host
message gets NODE_ID from ``build()``. The builder now sets src = NODE_ID and
dst = 0 on the report as well. Replies and snoops already carried both values,
because every host message in the table is built with dst 0.

The socket model checked src and dst on replies only. It now checks them on
every host message, snoops and reports included. The case ``error_src`` (in
the cases run, and alone with ``+test=error_src``) sends reports from node 1
(TIMEOUT) and node 4 (ECC) and expects H_ERR on socket 0 with state 3, the
report's ptr, line and status, src 9 and dst 0. With the wider check the
config run's own two reports also failed before the mend.

Results
-------

"Before" is the RTL at 6f48835 with the new testbench, "after" is the mended
RTL. The counts are the failed checks of each run.

=================  =====  =====================================  =================================
Run                Depth  Before                                 After
=================  =====  =====================================  =================================
evict_purge        16     8 failed (4 F_ACK in M with data,      pass
                          4 F_DONE with data)
evict_purge        64     8 failed, as at 16                     pass
error_src          16     4 failed (src 0 on both reports)       pass
error_src          64     4 failed, as at 16                     pass
evict              16     8 failed, as evict_purge               pass
evict              64     8 failed, as evict_purge               pass
cases              16     4 failed, as error_src                 pass
cases              64     4 failed and the watchdog at 36 us     watchdog at 36 us, as at 6f48835
config             16     2 failed (src 0 on its reports)        pass
config             64     2 failed and 2 refusals                2 refusals, as at 6f48835
=================  =====  =====================================  =================================

Whole bench, twelve runs of design.json:

=====  ============================================  ============================================
Depth  6f48835 (old testbench)                       Mended RTL, new testbench
=====  ============================================  ============================================
16     12 passed                                     12 passed
64     6 passed, table_full, reset_fab, memory,      6 passed, the same six fail
       config, protocol and cases fail
=====  ============================================  ============================================

At depth 64 the failure lines of table_full, reset_fab, memory, config and
protocol are identical to those at 6f48835. Cases still ends at its watchdog
(36,000 ns), but with a different request open at that time, because
error_src runs earlier in the same run.

The evict run grows from 19,360 to 22,208 core_clk cycles at depth 16, and
its watchdog from 30,000 to 33,000 ns. The cases run grows from 27,270 to
27,348 cycles. Alone on this machine evict_purge takes 2.7 s and error_src
2.5 s, nearly all of it compilation, so the eight rounds add about 0.2 s to
the evict run (5.0 s).

Commands
--------

::

  make bench BENCH_TESTS="evict_purge error_src"
  make bench BENCH_TESTS="evict_purge error_src" BENCH_DEPTH=64
  make bench BENCH_TESTS="evict_purge evict error_src cases config"
  make bench BENCH_TESTS="evict_purge evict error_src cases config" BENCH_DEPTH=64
  make bench
  make bench BENCH_DEPTH=64

The baseline at depth 64 was taken on the unchanged tree with
``BENCH_DIR=build/base/depth64``.

Not run and open
----------------

- Only seed 1 was run. Synthesis, layout, equivalence, the gate-level
  simulations and sign-off were not run on the mended RTL, so the next layout
  must be rebuilt from it.
- An eviction that ends in an error after its snoop (a timeout of the unlink,
  for example) drops the socket data held in its slot, and the tag entry stays
  with the older remote-cache copy. This follows from the code and is not
  covered by a case. The specification leaves repair after an error to the
  management software.
