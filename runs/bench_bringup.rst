Testbench bring-up on the RTL
=============================

The testbench was written from the interface specification and run against
the RTL as each unit landed. Its first complete set at TXN_DEPTH 16 failed
every run. The faults split into three groups.

Specification and testbench out of step
---------------------------------------

The fabric receive depths (8, 16 and 8 flits) and the limit of two
outstanding write-backs were set after the testbench was written, so bring-up
waited for 16 credits on every channel and the sockets sent a third H_WB,
which the host adapter's assertion stopped. The socket model also offered a
request only every other host_clk cycle, which held the workload at 1571. The
testbench now follows the specification, and a reply frees its outstanding
slot at once.

RTL faults found at the ports
-----------------------------

=====  ==========================================  =====================================
Case   Seen at the ports                           Cause and fix
=====  ==========================================  =====================================
F3     H_WB data lost when a forward crossed it    fixed in the table's write-back path
F4     a purge meeting an eviction returned the    the purge now takes the snooped dirty
       data from before a socket's write           data from the eviction's staging slot
F7     mem_req_valid high for three edges into     valid and ready are forced low by the
       a core reset                                reset pin
F8     a socket still held M when its line was     the line is written to the remote
       snooped                                     cache before the tag and the reply
F9     a table assertion fired at 0 ns from a      the checks wait for four cycles of
       random start                                reset
F10    after a fabric reset an H_DATA carried      a response lookup cut by the reset is
       another line's data                         dropped
F12    a socket request was never answered         a wait on an entry released in the
                                                   last four cycles replays
=====  ==========================================  =====================================

Results
-------

==============================  ============  ============
Run set                         Before        After
==============================  ============  ============
Default seed, 12 runs           0 passed      11 passed
Workload figure                 1071          1984
Seeds that showed F10 and F12   failed        pass
==============================  ============  ============

Still open:

- Workload: 1984 requests per 1000 cycles against 2000. The fabric side runs
  at one forward a cycle. The host side stays at 32 open requests with a
  round trip of 32.5 core cycles. Removing one register stage in the host
  adapter's request queue moved the figure by one, so the limit lies in the
  core's loop, not the adapter.
- F11 (protocol run, seed 3): an H_WB is answered before its data has left the
  host adapter's two-line queue, so a socket that sends its next H_WB at once
  can meet a full queue. The reply must wait until the data has been moved to
  line staging.
