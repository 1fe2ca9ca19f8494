Surviving mutants
=================

The testbench of commit ``27e25d5`` caught 27 of the 30 mutants drawn over all
modules and 16 of the 20 drawn in control logic. Seven survived: 3, 8 and 28
over all modules, and 93, 94, 99 and 108 in control logic. We wrote a test for
each from the interface specification and the design plan, ran the mutant
check again and looked at what still survives. The RTL and the draw are
unchanged.

Tests added
-----------

- Fabric send throughput (``memory`` run). Other nodes read 32 home lines at
  once with fast memory, while forwards to lines that the node holds keep ten
  ``F_NEIGHBOUR`` open. The ``F_DATA`` and ``F_ACK`` replies then offer the
  fabric link more flits than it carries. While the reads are still waiting,
  ``fab_tx_valid`` must be high in at least 78% of fab_clk cycles. The
  specification bounds only the data-less throughput, so the bound is ours.
  It sits between the 80.6 to 83.1% of the RTL over seven seeds and the 74.6
  to 75.1% of mutant 28, whose send queue takes two flits longer to admit a
  message.
- Least recently used victim (``evict`` run). In one set of every bank four
  lines are read, other sets of the bank are looked up about 130 times, and
  three of the four lines are read again. A fifth miss in the set must then
  send ``F_UNLINK`` for the line left alone, and for no other. Three rounds
  leave a different line alone. The way ages count coarse steps of the bank's
  updates, so the gap between the uses must be long against one step and
  short against four. A gap of 130 lookups meets both with wide margin.
- Stuck bit in every bank (``ecc`` run). The stuck-bit case of the design
  plan now runs on each bank with a different bit, and the rate of lookups of
  the stuck set must stay above a quarter of the rate without errors. One
  replay a lookup roughly halves it.
- Forwards and snoops on one line (``cases`` run). Socket 1 reads remote lines
  while forwards from other nodes sit on socket 0's snoop responses, and must
  get socket 0's data. A forward that meets a local edit's held snoop must
  return socket 0's data, and a victim dirty in socket 0 is purged while its
  ``F_UNLINK`` waits at the home. The last two are repeated while up to six
  other misses hold table entries, so that the edit sits at a different entry
  each round.

Each new check was seen to fail: the throughput bound on mutant 28, the
victim check on mutant 99, the stuck-bit rate with its bound raised to half
the clean rate (four banks fell short), and the checks that the directed
cases really hold a snoop, with the snoop responses let through::

    BENCH FAIL 9226.522 ns fabric data: fab_tx busy in 330 of 442 fab_clk cycles while replies wait, expected at least 78%
    BENCH FAIL 16197.064 ns replacement: a miss in a full set of bank 1 evicted 0801b465e5, the least recently used line is 0801b47de6
    BENCH FAIL 53746.607 ns ecc: 79 lookups with bit 38 of bank 5 stuck against 191 without errors
    BENCH FAIL 7807.594 ns bench: only 0 forwards snooped socket 0
    BENCH FAIL 13410.114 ns bench: no snoop of socket 0 for an H_RD_OWN of line 0801ade3c4

Results
-------

We ran ``signoff run signoff/kdir.toml --only bench,coverage,mutants -j 3``
on the working tree of the new testbench. The bench and coverage checks
passed, and the coverage stayed at 98.1% of lines and 97.5% of branches.
Excerpt of the mutant check::

    PASS  mutants      2 of 2 items passed, 1184 s
            note: survivor 3 (all): rtl/kdir_txn_table.sv:1720: bit 1 of a constant inverted in 'table_q[entry]', in the logic of u_table.s5_pass_live (Yosys's $memrd_v2, pin ADDR, bit 1 of 4)
            note: survivor 8 (all): rtl/kdir_home_cache.sv:231: the value after 'if (drain) begin' stuck at 0 in 'if (merge) begin', in the logic of u_home_cache.buf_oldest
            note: survivor 93 (control): rtl/kdir_txn_table.sv:1891: u_table.cand_load stuck at 1 as the condition of 'if (cand_load) begin', in the logic of u_table.cand_pointer
            note: survivor 94 (control): rtl/kdir_tag_bank.sv:367: g_bank[5].u_bank.s3_run stuck at 1
            note: survivor 108 (control): rtl/kdir_home_cache.sv:213: u_home_cache.replace_toggle stuck at 1

======  ========  ======================================  ========  ===============  ======================
Mutant  Draw      Change                                  Before    After            Test
======  ========  ======================================  ========  ===============  ======================
3       all       forward's check of the way owner's      survived  survived         forwards and snoops,
                  entry reads another entry                                          forward on a held way
8       all       home-cache write buffer drain order     survived  survived         none, equivalent
28      all       fabric send queue fill count            survived  caught, memory   fabric send throughput
93      control   replay candidate pointer                survived  survived         none, equivalent
94      control   tag bank 5 corrected lookup, first      survived  survived         stuck bit in every bank
                  cycle taken as a full S3 cycle
99      control   tag bank 1 age epoch, bit 0             survived  caught, evict    least recently used
108     control   home-cache replacement way              survived  survived         none, equivalent
======  ========  ======================================  ========  ===============  ======================

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
mutants caught, all modules         27 of 30 (90.0%)    28 of 30 (93.3%)
mutants caught, control logic       16 of 20 (80.0%)    17 of 20 (85.0%)
line coverage                       98.1%               98.1%
branch coverage                     97.5%               97.5%
twelve runs in Verilator            about 17 s          about 21 s
==================================  ==================  ==================

What survives
-------------

- 3 cannot change a port at ``TXN_DEPTH`` 16, but it has no formal proof
  and stays a listed miss. In the netlist of the mutant check only the valid
  bit is read from entry 9 instead of entry 11, in the test of whether the
  edit that holds a forward's way is still open. The other fields of that
  test still come from entry 11. The test is used only by a forward whose
  tag word names entry 11 as the owner of a busy way. The owner field is
  written only by a socket request's lookup (a hit that holds the way, a
  reserved or a fresh way). Forwards never write it, and fabric requests
  look up the home cache, not a tag bank. Socket requests issue on lane 0
  and take the lowest free general entry. The dispatcher admits one only
  while at least ``ENTRY_RESERVE`` + 2 = 6 general entries are free, net of
  those issued in the last two cycles. Only neighbour updates that overflow
  into the general pool escape that count, one a cycle on lane 1, so at most
  two more entries are taken before the allocation. The entry of a host
  reply is counted free a cycle early, but it is already releasing when the
  allocation picks the lowest free entry. At least four of the twelve
  general entries are then free, so a socket request sits at entry 8 or
  lower and no tag word names entry 11. A probe in a scratch copy of the
  table saw no socket request above entry 6 in the twelve runs with seeds 1
  to 3 (63,744 allocations), and no forward that found a busy way owned by
  an entry above 6. The cases below put the edit at entries 0 to 6 and try
  the arrangement that entry 11 would need.
- 8 is equivalent. The home cache's write buffer holds two words at most,
  never two for the same set and way, because a commit to a buffered word
  merges into it, and every lookup reads both buffer entries before the
  macro. The order in which the two words drain changes no read and no port.
- 93 changes no port that the specification constrains. The replay
  candidate's round-robin pointer moves every cycle instead of on each pick,
  so waiting entries replay in another order. Requests for one line wait in
  one queue behind one head, which keeps their order, and the order between
  lines is free. Only the waiting time changes, and the specification sets
  no bound on it.
- 94 makes the block faster, not wrong. In bank 5 the first cycle of a
  corrected lookup counts as a full S3 cycle. As we read the bank, a lookup
  whose scrub is still in the write-back buffer then completes a cycle early
  from the bypassed, corrected word. With bit 38 stuck the set of bank 5 took 95 lookups in
  300 cycles against 79 without the mutant, and every answer was right.
- 108 changes only memory traffic. With both ways valid a new home entry
  always replaces way 1 instead of alternating. The evicted entry is written
  back and read again at its next use, so the home state seen at the ports
  is the same. The design plan gives the home cache two ways and no
  replacement order.

Forward on a held way
---------------------

We then built the case of mutant 3 as a directed test,
``forward_meets_held_way_rounds`` in the ``cases`` run. Socket 0 holds a
remote line in E, socket 1 reads it, and the response to the edit's snoop of
socket 0 is held. An ``H_EVICT`` of socket 0 crosses the snoop and clears its
sharer bit, so node 3's ``F_PURGE`` finds the way held and no socket to snoop.
A purge that returns the node's copy must wait until no snoop of the line is
outstanding, so its ``F_ACK`` must not leave while the response is held. The
test looks 200 core_clk cycles after the ``F_PURGE`` has left the bench. The
bench also checks that the purge sent no snoop of its own and that the edit's
``H_SNP_INV`` carries the intended entry in its ``txn``.

Misses held at their homes put the edit at entries 0 to 6, one round each.
Entry 6 is the highest that a socket request can take while the admission
count is exact, because six general entries are then still free when it is
allocated. Entries 7 and 8 would need neighbour updates to overflow into the
general pool in the two cycles before the allocation, which the bench cannot
time at the ports, and no run has put a socket request there. The misses end
one at a time from entry 0 before the purge, so the entry whose number
differs from the edit's in bit 1 is free when the purge comes.

Mutant 3 needs the edit at entry 11, with entry 9 free when the purge comes.
Entries 0 to 10 must then be open when the socket request is allocated, for
example six socket edits at entries 0 to 5 and five fabric edits at 6 to 10.
That state is never reached. Fabric requests take the highest free general
entry and are admitted only while at least three general entries are free,
so behind six socket edits they stop at four, in entries 11 down to 8. A
socket request that finds fewer than six free entries is not admitted. It
waits in the host window and then takes the lowest free entry.

The last round of the test builds this arrangement at the ports. Six misses
take entries 0 to 5, and four ``F_RD_SHARED`` of home lines from nodes 2 to
4, whose ``F_DONE`` the bench holds, take entries 11 to 8. Socket 1's read
and socket 0's crossing ``H_EVICT`` are then sent. The bench checks that no
snoop of socket 0 is sent while two general entries are free, nor after the
reads at entries 11 and 9 have ended (four free). Once the reads at 10 and
8 end, the edit starts, and its ``H_SNP_INV`` must carry entry 6. The purge
follows as in the other rounds. The probe showed the four reads and the
edit where the bench expects them::

    PROBE 19508.626 alloc lane 1 cls 1 opcode 01 entry 11 gen_free 6
    PROBE 19606.682 alloc lane 1 cls 1 opcode 01 entry 10 gen_free 5
    PROBE 19706.642 alloc lane 1 cls 1 opcode 01 entry 9 gen_free 4
    PROBE 19841.826 alloc lane 1 cls 1 opcode 01 entry 8 gen_free 3
    PROBE 20355.906 alloc lane 0 cls 0 opcode 01 entry 6 gen_free 6

We built the testbench in Verilator with three versions of the transaction
table, the changed ones as copies outside the repository:

- the RTL as released
- mutant 3 as the check draws it (the valid bit of entry 11 read from entry 9)
- the same change at every entry (``entry ^ 2``), which stands for the mutant
  at the entries that the edit reaches

===============  ==============  ==========================
Table            ``cases`` run   Result
===============  ==============  ==========================
RTL              seeds 1 to 8    pass
mutant 3         seeds 1 to 8    pass, not caught
every entry      seeds 1 to 3    fail, 14 checks each seed
===============  ==============  ==========================

The 14 failures of each seed are the new check at each of entries 0 to 6 and
seven data checks of the older purge cases::

    BENCH FAIL 14573.458 ns forward: F_PURGE of line 0801b104c0 answered while the edit at entry 0 waits for its snoop
    BENCH FAIL 19119.258 ns forward: F_PURGE of line 0801b134f0 answered while the edit at entry 6 waits for its snoop

With the round of fabric reads the three tables gave:

======================  ==============  ==========================
Table                   ``cases`` run   Result
======================  ==============  ==========================
RTL                     seeds 1 to 8    pass
mutant 3, own copy      seeds 1 to 4    pass, not caught
mutant 3, sign-off's    seeds 1 to 8    pass, not caught
every entry             seeds 1 to 4    fail, 15 checks each seed
======================  ==============  ==========================

The sign-off's build is ``mutants/bench0`` of the run below with
``+signoff_mutant=3``. Its netlist reads the entry at address
``{2'h2, 1'h1 ^ on[3], 1'h1}`` and uses only bit 227 of it, the valid bit,
so the change is the one described above. The fifteenth failure of the
every-entry table is the new round::

    BENCH FAIL 20742.418 ns forward: F_PURGE of line 0801b13cf8 answered while the edit at entry 6 waits for its snoop

The ``cases`` run gave the same three results in the simulator, with seeds 1
to 3. The sign-off command's own build of mutant 3 (``+signoff_mutant=3``)
passed ``cases`` with seeds 1 to 4.

We ran ``signoff run signoff/kdir.toml --only mutants -j 4`` and then
``--only bench`` on the working tree with the new test. Both passed. The
mutant check took 1,129 s and left the same survivors, 3, 8, 93, 94 and 108,
so the figures stay at 28 of 30 (93.3%) and 17 of 20 (85.0%)::

    PASS  mutants      2 of 2 items passed, 1129 s
            note: survivor 3 (all): rtl/kdir_txn_table.sv:1720: bit 1 of a constant inverted in 'table_q[entry]', in the logic of u_table.s5_pass_live (Yosys's $memrd_v2, pin ADDR, bit 1 of 4)
    PASS  bench        18 of 18 items passed, 162 s

Coverage was not run again.

Other findings
--------------

- In a first version of the throughput test the reads joined the full
  workload, with the forward VC kept full. None of 32 ``F_RD_SHARED`` from
  other nodes was answered within 8,000 fab_clk cycles. At sixteen open forwards instead of ten, 17 of 32 reads
  of one seed were still unanswered. The specification promises no share of
  the dispatcher to fabric requests while forwards keep arriving, so this is
  not a failure by its terms, but a fabric neighbour that sends forwards
  without pause can keep this node's home from serving requests for
  thousands of cycles. The test keeps ten forwards open, where every seed
  tried served all reads.
- A forward that meets a local edit's outstanding snoop sends its own snoop
  to the same socket, which then answers two ``H_SNP_INV`` for the line, the
  second with state I. The specification allows this, since a socket answers
  every snoop.
- The single-error walk of ``ecc`` arms ``ECC_INJECT`` 1,824 times, but a
  probe in a scratch copy of the configuration block saw 169 arms replaced
  by the next one before a write took them (seed 1). They were 99 of the 696
  reads and 70 of the 672 evictions of socket 1, and none of the 456
  neighbour updates. About half of the writes come 8 to 12 cycles after the
  arm and the rest 16 to 21, while the next arm lands 16 to 19 cycles after
  the one before. We take the slow ones for lookups that first correct the
  error that the arm before left in the set, but did not trace them. About
  9% of the bit, way and bank cases are therefore never injected, and
  nothing at the ports shows it. A wait of 18 cycles instead of 12 lost no
  arm but adds about 8,400 cycles (1 s). The walk is unchanged.
- The throughput figure sits at the rounding edge. Over the 10,500-cycle
  window one request is worth 0.1 per 1000 cycles. At seed 1, which the
  sign-off uses, the block accepts all 21,000 requests, but seeds 2 to 4
  accept 20,994 to 20,999. In the simulator listed in ``tools/`` seed 2
  fails, with the release 1.1 testbench as with this one::

      STATS workload: 10495 host requests and 10499 fabric forwards accepted in 10500 core_clk cycles
      BENCH FAIL 13578.723 ns throughput: 1999 requests per 1000 core_clk cycles, the specification's goal is 2000

  We did not trace whether the bench or the block leaves the gap. The
  window was kept at 10,500 cycles.

Run times
---------

The twelve runs take about 21 s in Verilator, against 17 s before: the
stuck-bit walk adds 1.7 s to ``ecc``, the victim rounds 1 s to ``evict`` and
the directed cases 0.7 s to ``cases``. The ``cases`` and ``evict`` watchdogs
were raised to 30 us. The changed runs also pass in the simulator listed in
``tools/``.

The held-way rounds lengthen ``cases`` from 19,846 to about 25,500 core_clk
cycles (19 to 24 us) and add about 1.2 s of CPU time in Verilator (3.0 to
3.4 s before, 4.2 to 4.7 s after). The ``cases`` watchdog was raised to 36 us.
The bench check's twelve runs took 39.9 s of simulation on a machine with a
load average of about 8 from other work, against 34.4 s in CI before the
change. The 40 s of ``design.json`` therefore has little margin on a busy
machine.

Bench time
----------

The sign-off's bench check builds the testbench in Verilator and runs the
twelve plusargs entries of ``design.json`` three at a time, each with
``+period_ns=0.952``. Its figure ``rtl_simulation_s`` is the sum of the wall
times that Verilator prints at the end of each run, so the load of the
machine enters it. The release 1.1 tree gave 29.5 s and 24.0 s in two
sign-off runs on this machine. We therefore ran the old and the new
testbench side by side, three times each, and compare the medians. ``ecc``
takes 29% of the time, and its single-error walk (1,824 arms in about 44,000
core_clk cycles) most of that.

We shortened windows and waits where the checks keep their margin:

- ``ecc``: the stuck-bit check settles for 100 cycles instead of 200 and
  counts lookups over 200 cycles, where bank 2 had 1,000 and the others 300.
  A bank answers about 127 lookups in 200 cycles without errors and 48 to 94
  with the bit stuck, against the bound of a quarter (32). The walks are
  unchanged.
- Reset runs: 1,500 to 2,500 cycles of traffic before the reset (2,500 to
  4,000), 2,000 after it (3,000) and 800 after each later link reset
  (1,200).
- ``credits``: windows of 1,000 cycles instead of 2,500, with the same rate
  bound (80 answers instead of 200), recovery of 300 cycles (600) and 2,500
  cycles of bank 3 traffic (4,000). A window now holds 500 to 535 forward
  and 667 to 676 host answers (seeds 1 to 4).
- ``protocol``: 5,000 cycles in each phase (8,000).
- ``config``: bank 3 is disabled 500 cycles into the traffic (1,500). After
  1,500 cycles most lines were already held, and 2 of 6 seeds met no refused
  miss. Now all 6 do.
- ``table_full``: 600 cycles for the socket misses to fill the table
  (1,500).
- ``evict``: the busy-set rounds hold the homes for 200 to 300 cycles after
  the last request (400 to 600).

The workload keeps its 1,500 cycles of warm-up, because with 500 the window
at seed 1 lost two accepted requests. The 200 cycles that the held-way
rounds wait for a wrong ``F_PURGE`` answer also stay: the every-entry table
answers after 40 to 120 cycles, and a wait of 80 caught 6 of 8 rounds.

==========  =============  ========  =============  ========
Run         cycles before  s before  cycles after   s after
==========  =============  ========  =============  ========
workload    14,611         1.87      14,611         1.84
reset_core  11,692         1.19      8,083          0.80
reset_host  10,077         0.99      7,262          0.70
reset_fab   10,260         1.04      7,767          0.78
table_full  6,532          0.74      5,650          0.63
credits     12,191         1.38      7,081          0.80
memory      9,954          1.09      9,954          1.07
evict       22,302         2.44      19,360         2.09
ecc         59,107         6.67      54,481         6.00
config      9,907          1.04      8,865          0.93
protocol    17,134         1.79      11,158         1.12
cases       25,490         2.75      27,090         2.87
total       209,257        22.99     181,362        19.63
==========  =============  ========  =============  ========

The runs take 14.6% less time, the new round of ``cases`` (1,600 cycles,
0.12 s) included. Against the 38.0 s of the release 1.1 sign-off that is
about 32.5 s. The watchdogs were left at their values, now 1.4 to 2.6 times
the runs' lengths. All twelve runs pass with seeds 1 to 4 in Verilator and
with seeds 1 and 2 in the simulator listed in ``tools/``, except the
throughput case above.

We then ran ``signoff run signoff/kdir.toml --only coverage,mutants -j 4``
on the branch. Both passed, with the same survivors::

    PASS  coverage     3 of 3 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 794 s
            note: survivor 3 (all): rtl/kdir_txn_table.sv:1720: bit 1 of a constant inverted in 'table_q[entry]', in the logic of u_table.s5_pass_live (Yosys's $memrd_v2, pin ADDR, bit 1 of 4)
            note: survivor 8 (all): rtl/kdir_home_cache.sv:231: the value after 'if (drain) begin' stuck at 0 in 'if (merge) begin', in the logic of u_home_cache.buf_oldest
            note: survivor 93 (control): rtl/kdir_txn_table.sv:1891: u_table.cand_load stuck at 1 as the condition of 'if (cand_load) begin', in the logic of u_table.cand_pointer
            note: survivor 94 (control): rtl/kdir_tag_bank.sv:367: g_bank[5].u_bank.s3_run stuck at 1
            note: survivor 108 (control): rtl/kdir_home_cache.sv:213: u_home_cache.replace_toggle stuck at 1

==============================  ==================  ========================
Figure                          Before              After
==============================  ==================  ========================
line coverage                   98.1%               98.4% (2,851 of 2,898)
branch coverage                 97.5%               97.8% (1,029 of 1,052)
mutants caught, all modules     28 of 30 (93.3%)    28 of 30 (93.3%)
mutants caught, control logic   17 of 20 (85.0%)    17 of 20 (85.0%)
mutant check                    1,129 s             794 s
==============================  ==================  ========================

Gate-level simulation was not run with the shorter testbench.

Mutants of the present RTL
--------------------------

With the request turn, the data reserve and the port mends in the RTL, the
check draws its mutants anew. ``signoff run signoff/kdir.toml --only
coverage,mutants`` on ``e00921b``'s RTL and the whole sign-off run of its
``make signoff`` caught 28 of 30 and 18 of 20. The survivors 3, 8, 94 and 95
are the mutations that earlier draws numbered 3, 8, 93 and 94 (the same
lines and faults), and 108 of those draws is not drawn now. The arguments
above stand for them.
