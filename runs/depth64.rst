Testbench at TXN_DEPTH 64
=========================

Sign-off runs the testbench at the default ``TXN_DEPTH`` of 16. ``make bench
BENCH_DEPTH=64`` runs the twelve runs at 64, the largest depth, through a
second top (``kdir_tb_depth``) that sets the design's depth by defparam. On
the RTL of ``e00921b`` (seed 1) six runs pass at 64 and six fail. The four
port fault cases (``socket_wait``, ``reset_phase``, ``evict_purge`` and
``error_src``) pass at 64 when run alone, and CI runs them so.

The six failures were traced in the simulator with monitors in a private
copy of the testbench, on the RTL of ``2fdf577`` to ``b871c7b``; the
failure lines stayed the same on the later RTL. None of them is mended here.
Two are faults of the design or misses of the specification, four are
assumptions of depth 16 in the testbench.

=============  ======================================================  ==========================
Run            Failure at 64                                           Class
=============  ======================================================  ==========================
reset_fab      socket 0 gets 32 bytes of another line with status OK   RTL fault, any depth
protocol       fabric share case: worst wait 240 cycles (limit 200)    miss of the specification
config         two H_ERR (REFUSED) that the socket model calls wrong   testbench timing
cases          watchdog at 36,000 ns, 19 host requests open            testbench, depth 16 counts
table_full     23 local misses held, 43 expected                       testbench, depth 16 counts
memory         46 beat reads in flight, 86 expected                    testbench, depth 16 counts
=============  ======================================================  ==========================

Faults and misses
-----------------

- reset_fab. The output path's gather buffer serves both links. When a
  fabric reset drops a fabric gather (``gather_drop``) while a staging read
  is still in flight, and a host gather starts in the next cycle
  (``host_start``), the count of rows in hand is cleared by the start and
  raised again by the read that was in flight (``kdir_msg_out.sv``, the
  ``gather_have`` updates). The H_DATA then leaves after two of its four
  rows, and its second beat holds the dropped gather's data. In the run,
  entry 55 was dropped at 5399.174 ns with one read in flight, the host
  gather started at 5400.126 ns and socket 0 received ``03ba28db..`` for a
  line whose value was ``cab8011f..``. The mechanism needs only the two
  events one cycle apart, so it can occur at depth 16 too; seeds 1 to 16 at
  16 and 2 to 16 at 64 did not show it. It breaks the interface
  specification's "Local sockets, remote lines" (the data of an ``H_DATA``)
  and "Resets" (a fabric reset loses fabric messages and nothing more).
- protocol. The fabric share case waits 240, 241 and 384 cycles at seeds 1
  to 3 against the 200 of "Fabric requests under a full forward channel",
  and two requests are still unanswered 200 cycles after the window. The
  time goes to the transaction table's single replay candidate, which serves
  waiting entries round robin at about 0.49 replays a cycle: 13.6 entries wait
  for a replay on average at 64 against 1.5 at 16, so each pass of a home
  request waits about 30 cycles. The specification's bound names no depth,
  and the derivation in the plan ("Fabric request share") has no term for the
  replay queue.

Testbench assumptions
---------------------

- config. Socket 0's ``H_RD_SHARED`` of a line in a disabled bank meets the
  state I that node 1's ``F_PURGE`` left, and is refused, as the
  specification says. The socket model allows the refusal only once the
  purge's ``F_ACK`` has left the block, which at 64 waits about 95 cycles
  behind seven ``H_DATA`` for the gather buffer.
- cases. ``forward_meets_held_way_rounds`` runs ``LOCAL_ENTRY_LIMIT`` rounds
  with a growing number of blockers, 43 at 64 against 7 at 16, so the run
  outgrows its watchdog. With a longer watchdog later rounds fail, because
  staging slots, not entries, cap local misses at 23 at this depth.
- table_full and memory. Both expect ``LOCAL_ENTRY_LIMIT`` (43) local misses,
  which 32 misses, or 40 line reads, cannot reach, and the staging slots cap
  them at 23.
- The memory run also ended one edit with TIMEOUT at 3832.7 ns while
  EDIT_TIMEOUT was 2, behind a long queue of ``F_DATA`` on the response
  channel. This looks like the same kind of timing assumption and was not
  confirmed.

Runs of 2026-12-25
------------------

On the RTL of ``7754829``, which mends the gather buffer (a staging read
granted in the cycle in which its gather ends is no longer counted in the
next gather), and the testbench of the same day, ``make bench
BENCH_DEPTH=64`` at seed 1 fails four runs: ``table_full``, ``memory``,
``config`` and ``cases``, with the same failure lines as above.
``reset_fab`` passes, with its new last rounds, which step a fabric reset
across an ``F_DATA`` gather while ``H_DATA`` messages wait for the buffer;
those rounds fail on the RTL before the mend at 16 (round 9) and at 64.
``protocol`` passes against the bound of 450 cycles and 0.8 per 100 that the
interface specification now gives at 64 (worst wait 240 cycles, 2 per 100).
At 16 all twelve runs pass.

Not run: depths other than 16 and 64, and seeds beyond those named.
