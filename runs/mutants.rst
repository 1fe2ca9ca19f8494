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
  those issued in the last two cycles. At most three more can be taken
  before the allocation (the entry of a host reply, which is counted free a
  cycle early, and two neighbour updates that overflow into the general
  pool). At least three of the twelve general entries are then free, so a
  socket request sits at entry 9 or lower and no tag word names entry 11. A
  probe in a scratch copy of the table saw no socket request above entry 6
  in the twelve runs with seed 1. The case below puts the edit at each
  entry that a socket request reaches.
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
These are all the entries that a socket request takes under the local limit
of seven. The misses end one at a time from entry 0 before the purge, so the
entry whose number differs from the edit's in bit 1 is free when the purge
comes.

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
