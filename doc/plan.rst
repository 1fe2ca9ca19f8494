Design plan
===========

``kdir`` is the directory engine of the node controller. It keeps the
linked-list sharing state of every line that crosses the node boundary, serves
the node's two sockets from the DRAM remote cache, and acts as home for the
lines of the node's own DRAM. It is one flat level in ASAP7, closed at
1.05 GHz on ``core_clk``, with about 90,000 standard cells at ``TXN_DEPTH`` 16
and 20 SRAM macros.
What is seen at the ports, the message formats and the register map are in
the interface specification (``doc/interface.rst``). This note covers how the
block does it and why.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - memories
     - work
   * - host link adapter
     - ``kdir_host_link``
     - host_clk, core_clk
     - none
     - async FIFOs, message framing, request and response queues
   * - fabric link adapter
     - ``kdir_fab_link``
     - fab_clk, core_clk
     - none
     - three VCs with credits, async FIFOs, configuration packets
   * - configuration
     - ``kdir_config``
     - core_clk
     - none
     - register map, ``F_CFG_ACK``
   * - dispatcher
     - ``kdir_dispatch``
     - core_clk
     - none
     - decode, bank hash, link windows, replays, admission
   * - tag bank (x8)
     - ``kdir_tag_bank``
     - core_clk
     - 2 x 256x128
     - 256 sets x 4 ways, SEC-DED, compare, update, write-back buffer
   * - transaction table
     - ``kdir_txn_table``
     - core_clk
     - none
     - ``TXN_DEPTH`` entries (16), match, wait queues, timeouts
   * - home directory cache
     - ``kdir_home_cache``
     - core_clk
     - 2 x 256x64
     - 512 home entries, 256 sets x 2 ways, write-back
   * - line staging
     - ``kdir_line_stage``
     - core_clk
     - 2 x 128x64 two-port
     - 32 lines of 64 bytes
   * - memory port
     - ``kdir_mem_port``
     - core_clk
     - none
     - beat requests, read tags, reply ready
   * - message builder
     - ``kdir_msg_out``
     - core_clk
     - none
     - outgoing messages per link and VC, credit checks

Every cell that is not plain logic sits in a wrapper: ``kdir_sram_256x128``,
``kdir_sram_256x64``, ``kdir_sram_2p_128x64``, ``kdir_clock_gate``,
``kdir_clock_mux``, ``kdir_sync``, ``kdir_reset_sync`` and
``kdir_async_fifo``.

Protocol
--------

The protocol is a doubly linked sharing list per line with the list head as
forwarding copy, close to the shared-forwarding state of *A Shared-Forwarding
State Based Multiple-Tier Cache Coherency Protocol*, section 2. The background
on MESI variants with a forwarding state is in *Cache Coherence Protocol
Evolution Survey*, section 1.2.

States
~~~~~~

A remote line held by this node has a tag entry with a node state (MESI), the
list pointers ``fwd`` and ``bwd``, and one sharer bit per local socket. A home
line has a home entry with a home state (UNCACHED, FRESH, GONE), the head node
and the local sockets' bits. The home states mean:

- UNCACHED: no remote copy. Memory is valid unless a local socket owns the
  line.
- FRESH: one or more remote copies, all S, linked from the head. Memory is
  valid.
- GONE: exactly one remote copy, in E or M. Memory may be stale.

Messages and virtual channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - VC
     - messages
     - takes a table entry
     - can wait for
   * - 0 request
     - ``F_RD_SHARED``, ``F_RD_OWN``, ``F_UNLINK``
     - general
     - the line at the home, a general entry
   * - 1 forward
     - ``F_INSERT``, ``F_PURGE``, ``F_NEIGHBOUR``, ``F_RECALL``
     - forward
     - local snoop responses only
   * - 2 response
     - ``F_HEAD``, ``F_DATA``, ``F_ACK``, ``F_DONE``, ``F_ERR``,
       ``F_CFG_WR``, ``F_CFG_ACK``
     - none
     - nothing

The dependency order is request, then forward, then response. A request can
wait for forwards and responses, a forward waits only for the node's own
sockets, and a response never waits. This is what makes the fabric free of
deadlock, provided that no forward waits behind a local edit (DR-3) and that
fabric requests always find a general entry (see Entry pools).

Edits
~~~~~

Every list edit of a line is serialized at the line's home. The home's entry
for the line stays busy from the request until the requester's ``F_DONE``.
The requester does the list work, so the home never waits for more than one
message per edit. The read miss, ownership and eviction edits are given
message by message in the interface specification. Writing the message model
settled these points:

- The home matches an ``F_DONE`` by line and requester. While a home edit is
  open no other edit of that line can start anywhere, so at a grant the list
  is quiet, and every pointer that a requester reads is current.
- A requester's edit ends when its ``F_DONE`` has been handed to the message
  builder. The home releases the line when the ``F_DONE`` arrives.
- A purged member returns the line when it held E or M. In GONE the home sends
  ``F_HEAD`` without data, so a clean E head is the only source of the line.
  Without this the ownership edit ends with no data (counterexample of the
  message model, fault 2).
- An evicting node snoop-invalidates its own sockets before it sends
  ``F_UNLINK``, so that dirty socket data reaches the remote cache before the
  unlink decides whether ``F_DONE`` carries data.
- A forward is served at once, also while a local edit holds the line or its
  way. The local edit reads the entry again when it next needs it. Two
  neighbours unlinking one line deadlock otherwise: each one's
  ``F_NEIGHBOUR`` waits behind the other's unlink (fault 1, DR-3).
- A socket with an ``H_WB`` outstanding answers a snoop with the data. The
  ``H_WB`` itself can wait behind the edit that sent the snoop, so without
  this the only copy of the dirty line is lost (fault 3).
- A sharer bit clears when the snoop is sent, not when it is answered. An
  ``H_UPGRADE`` that is served while its socket has a snoop outstanding is
  then answered with ``H_DATA`` (M) instead of an acknowledgement for a copy
  that is being invalidated.
- An edit that reads the node's copy waits until no snoop of the line is
  outstanding, also a snoop that a forward sent. A socket in E may hold newer
  data than the remote cache until its snoop response arrives.
- The home grants E to a remote reader only when no local socket keeps a
  copy. With a local sharer it answers ``F_DATA`` (S, last = 1) and goes to
  FRESH with the reader as head.
- An ownership edit's ``F_DONE`` carries no data, because memory may be stale
  in GONE.

Collision rules
~~~~~~~~~~~~~~~

The outcome of every case where two requests meet on one line or resource is
given in the interface specification, section "Where requests meet". In short:
requests for one line are served in arrival order at the table (or at the
home, for list edits), forwards go first and never wait, and a socket request
that finds its sharer bit clear is served as if the socket had no copy. From
release 1.2 on, forwards go first only up to ``FORWARD_RUN`` grants while a
fabric request waits (section "Fabric request share").

Entry pools
~~~~~~~~~~~

The table has ``TXN_DEPTH`` entries, split into a forward pool and a general
pool. The forward pool has ``TXN_DEPTH`` / 6 entries and never fewer than four,
because the throughput workload keeps four forwards in flight (one a cycle,
each held from S2 to S5).

Local requests (socket requests and the evictions inside them) are admitted
only while at least ``ENTRY_RESERVE`` + 2 general entries are free, counting
the entries issued in the last two cycles. ``ENTRY_RESERVE`` equals the
forward pool size. Local requests therefore hold at most
general - ``ENTRY_RESERVE`` - 1 entries, and fabric requests always find one.
Without the cap two nodes whose sockets miss on lines homed at the
other fill both general pools with local misses, and neither can take the
other's ``F_RD_SHARED`` (second review case 1, message model fault 4). The
fabric forward channel has its own dispatcher window, so a stalled request VC
never holds a forward back.

The cap does not work the other way. Fabric requests are admitted down to two
free general entries and one free staging slot, so they can keep a socket
request out for as long as they keep coming. A socket request that waits
therefore holds fabric requests back while they hold more than their share
(section "Socket request wait").

.. list-table::
   :header-rows: 1

   * - ``TXN_DEPTH``
     - forward pool
     - general pool
     - ``ENTRY_RESERVE``
     - local requests at most
   * - 16
     - 4
     - 12
     - 4
     - 7
   * - 48
     - 8
     - 40
     - 8
     - 31
   * - 64
     - 10
     - 54
     - 10
     - 43

At 16 the sockets can keep 32 requests outstanding, but at most seven of them
hold table entries. The others wait in order in the host adapter's request
queue, which holds 32. Waiters hold entries like owners and count against
their own class.

Models
~~~~~~

Two Murphi models check the protocol and the pipeline before the table and
bank RTL are written. ``make model`` runs them. Each run checks ownership
(single writer among sockets, list state against home state), data (every
copy and every read hold the last write), order (arrival order on a line) and
deadlock (once new requests stop, every open request finishes). A message that
a state does not expect is an error.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - configuration
   * - ``list``
     - message model, three nodes, one line homed at node 0, node 1 with two
       sockets and node 2 with one, two general entries with a local cap of
       one, one forward entry, two request-VC slots and one slot on the other
       VCs
   * - ``home``
     - message model, two nodes, one line, the home with two sockets (local
       requests at the home, recalls, home purges)
   * - ``full``
     - message model, two nodes, two lines homed one at each node, one socket
       each asking only for the remote line. A socket request waiting behind
       an eviction of the same line fills both general entries, so both
       tables can be full at once.
   * - ``pipeline``
     - pipeline model, one set of two ways, three lines, three general
       entries and one forward entry, five host requests
   * - ``pipeline_forwards``
     - the same with three host requests and two forwards
   * - ``pipeline_ecc``
     - the same with a single-bit error possible on every macro read
   * - ``pipeline_stuck``
     - the same with a stuck bit in way 0

``make model-faults`` runs each model with one fault put back, and passes only
when every run finds its counterexample:

.. list-table:: Counterexamples
   :header-rows: 1

   * - run
     - fault
     - found
   * - ``fault_forward_waits``
     - a forward waits while its line has a local eviction open
     - deadlock: two neighbours unlinking one line
   * - ``fault_purge_no_data``
     - a purged member in E returns no data
     - an ownership edit ends without data
   * - ``fault_wb_not_snooped``
     - a socket answers a snoop without the data of its outstanding ``H_WB``
     - the last write is lost
   * - ``fault_no_local_cap``
     - local requests may take every general entry
     - deadlock with both tables full
   * - ``fault_wake_one``
     - a release wakes only the line queue
     - deadlock: the victim's and the set's waiters never run
   * - ``fault_waiter_commits``
     - a waiter's lookup commits its update
     - one request commits twice (DR-1)
   * - ``fault_ecc_bypass``
     - a corrected lookup replays once through S1 and relies on the bypass
     - a stuck bit makes the request replay twice (second review case 4)
   * - ``fault_buffer_count``
     - admission counts only the write-back buffer, not the lookups in S2
       and S3
     - write-back buffer overflow (DR-5)

The message model leaves out timeouts, error replies, ECC, configuration,
link resets, HOME_READY, bank disable, transaction tags (replies are matched
by line, which is exact while no edit times out), memory and staging (values
travel with the messages), the home cache, replacement choice (an eviction can
start at any time on any held line), and more than one request per socket. The
fabric delivers messages of one VC in any order, which covers any
point-to-point order of the real fabric.

The pipeline model leaves out the link windows and bank conflicts (one bank,
one request per link), double ECC errors, timeouts, home lines, the edit's
fabric work (an open edit ends at an arbitrary cycle), snoops, and LRU
(replacement takes the lowest free way). Its runs are bounded by the number of
requests given in the table above.

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - S0
     - adapter
     - first core_clk cycle of the message at the async FIFO output register
   * - S1
     - dispatcher
     - decode and bank hash. Each link has a window of four requests and
       issues the oldest whose bank is free. The forward channel has its own
       window. Replays go first, and the links alternate on a conflict.
       Admission needs a free entry of the request's class and room in the
       bank's write-back buffer.
   * - S2
     - table, flight
     - match against every entry (own line and victim) and allocation in one
       cycle. The address flies to the bank and is applied to the SRAM at the
       end of S2.
   * - S3
     - bank
     - SRAM read, SEC-DED syndrome and way compare on raw bits in parallel,
       state and pointer update. The S2 verdict arrives during S3 and gates
       the commit into the write-back buffer.
   * - S4
     - flight
     - bank result back to the table
   * - S5
     - table
     - the entry becomes an edit, holds its reply until the builder has
       credit, waits, or is released. A release wakes waiters, which replay
       from S1.

An uncontended request is decided within six cycles (S0 to S5).

Match and allocation (S2)
~~~~~~~~~~~~~~~~~~~~~~~~~

A request is matched against the line and the victim address of every entry.
When it matches, it is linked behind the youngest older entry of its line, or
behind the edit that holds its line as victim, and its lookup is read-only.
Otherwise it is the line's owner. The next cycle's match sees this cycle's
allocation, so a second request to a line always waits.

The S2 match also sees the releases of the same cycle. A release is known at
the start of the cycle from S5's register, so the table takes it out of the
match. A request for a line whose only entry is leaving becomes the owner,
and one whose line has waiters is linked behind the last of them, which keeps
arrival order.

Forwards are never linked. They take a forward entry, look up the bank and
update the entry even when the way is busy.

Busy ways and wait queues
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss reserves a way in S3: an invalid way if there is one, otherwise the
least recently used way that is not busy. The reservation is committed into
the tag entry itself (busy bit and owning entry number), and a valid victim is
unlinked inside the missing request's edit. The table learns the victim's
address in S5, two cycles later. A lookup that hits a busy way in those two
cycles is not caught by the S2 match. It sees the busy bit in S3 and waits on
the owning entry. Without the bit in the tag entry such a lookup would update
a line whose unlink has already begun.

Every entry has three wait queues:

- line: requests for the entry's own line
- victim: requests for its victim line, from the S2 match or from a busy hit
- set: misses that found every way of the set busy

A release wakes the head of each queue, and each woken head takes over the rest
of its queue, so arrival order holds (second review case 2, fault
``fault_wake_one``). A request whose holder has ended while the result was in
flight replays at once.

Write-back buffer and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a write-back buffer of ``BUFFER_DEPTH`` = 4 entries in front of
its macros. The S3 update is registered for timing and enters the buffer one
cycle later, and the next lookup bypasses from that commit register. The
buffer is a queue: the oldest write drains first, in a cycle with no SRAM
access, and the youngest matching entry wins the bypass into S3.

A lookup is admitted only while the buffer entries, the commit register and
the bank's lookups issued in the last two cycles are fewer than four. When no
lookup of the bank is in S2, a buffered write drains in that cycle for
certain, and one more lookup is allowed. Lookups of one bank are kept two
cycles apart. The bank therefore never stalls (DR-5, fault
``fault_buffer_count``).

Every lookup of the throughput workload commits, so a bank can take at most
one lookup every two cycles. With eight banks and two requests a cycle the
SRAM ports are half used. The workload run gives 1,998 requests per 1,000
cycles with three entries and the commit register, and 2,000 with four.

ECC
~~~

A tag entry is 57 data bits and 7 check bits (SEC-DED over 64 bits). In S3 the
way compare runs on raw bits, in parallel with the syndrome check of all four
ways. A lookup that sees a single error commits the corrected macro word as a
scrub through the write-back buffer and is replayed once as a corrected
lookup. The corrected lookup registers the corrected ways, then compares and
updates from those registers. The bank is closed until the corrected ways are
compared and the scrub is written.

The corrected result never depends on the bypass or on a clean macro read, so
a stuck bit costs one replay a lookup of that set and never a second one
(second review case 4, fault ``fault_ecc_bypass``). A double error poisons the
way, ends the request with status ECC and sends a report.

Credits at S5
~~~~~~~~~~~~~

Every outgoing message waits in its table entry until the message builder has
credit for all its flits, so S5 never waits (DR-4). The builder sends host
messages in the order in which their requests passed S5. A grant that waits
for credit is therefore never passed by a snoop that a later forward sent for
the same line.

Transaction table
-----------------

.. list-table:: Entry fields
   :header-rows: 1

   * - field
     - bits
     - use
   * - valid, class
     - 2
     - free, general local, general fabric, forward
   * - state
     - 3
     - in pipeline, edit, waiting, reply held, timed out
   * - generation
     - 2
     - upper bits of the ``txn`` of block-issued messages
   * - line
     - 40
     - request line
   * - victim valid, victim line
     - 41
     - line being unlinked inside this edit
   * - way
     - 2
     - reserved way
   * - requester
     - 15
     - node, ``txn``, socket
   * - wait queues
     - 3 x 12
     - head and tail entry of the line, victim and set queues
   * - next
     - 6
     - next entry in the queue this entry waits in
   * - staging slot
     - 6
     - reserved slot (valid and number)
   * - reads outstanding
     - 2
     - memory reads not yet returned
   * - timer
     - 2
     - timeout epoch boundaries passed while waiting
   * - message
     - about 30
     - the reply or request waiting for credit

Timeouts and late replies
~~~~~~~~~~~~~~~~~~~~~~~~~

A free-running counter marks an epoch boundary every EDIT_TIMEOUT x 64
cycles. An edit that waits for a fabric reply, a snoop response or a memory
read times out at the second boundary after its wait began, which is between
one and two periods, and ends with an error reply and a report. Its generation
count advances, so a later fabric reply with the old ``txn`` is dropped.

The 6-bit memory tag has no room for a generation, so a timed-out entry keeps
its staging slot (and with it its memory tags, which are {slot, beat}) reserved
until every outstanding memory read has returned. The entry itself can be
reused at once, and only the slot waits (second review case 3, DR-14).

Memories and formats
--------------------

Tag entry
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 28:0
     - tag (line bits 39:11)
   * - 30:29
     - node state (I, S, E, M)
   * - 36:31
     - ``fwd``
   * - 37
     - tail (``fwd`` null)
   * - 43:38
     - ``bwd``
   * - 44
     - head (``bwd`` null)
   * - 46:45
     - socket sharer bits
   * - 47
     - busy (reserved by an edit)
   * - 48
     - poisoned
   * - 50:49
     - age of the way, for least-recently-used replacement
   * - 56:51
     - owning entry while busy
   * - 63:57
     - SEC-DED check bits

Ways 0 and 1 of a set are in one 256x128 macro and ways 2 and 3 in the other.
There is no socket owner bit. A socket that is the only sharer of a line the
node holds in E or M is treated as a possible owner and is snooped before the
other socket is served. This snoops in every case where the message model's
owner bit is set, and in a few more, which costs a snoop but never coherence.

Home cache
~~~~~~~~~~

The home cache holds 512 home entries as 256 sets of two ways in two 256x64
macros, one macro per way. A way word is the 64-bit home entry of the
interface specification with its tag (line bits 33:8, 26 bits) and a dirty and
valid bit in bits 63:36, which are zero in DRAM. It is write-back: an evicted
dirty entry is written to its DRAM lane with an 8-byte mask.

Line staging
~~~~~~~~~~~~

Line staging holds 32 lines in two 128x64 two-port macros, each line as four
128-bit words across both macros (two 64-bit halves). Every memory read lands
in a slot, and its tag is {slot, beat}. Slots are reserved before a read or a
data message is expected:

- 4 slots bound to the first four forward entries, for forwards that return
  data (``F_INSERT`` to E or M, ``F_PURGE``, ``F_RECALL``)
- 28 general slots for edits, ``H_WB`` data and home-entry reads

A local request takes a general slot only while at least six are free, so four
stay for fabric requests. ``H_WB`` data waits in the host adapter, which holds
two lines (one per allowed outstanding write-back), until its request has a
slot.

The write port is shared by memory replies and both links, so
``mem_rsp_ready`` drops when a link writes in the same cycle (DR-6).

Resets
------

Each domain's reset is released through ``kdir_reset_sync`` and used as a
synchronous reset. A reset from another domain is synchronized into the
running domain on both edges: assertion and release each pass two flops of the
running clock (second review case 5). A FIFO clear is a handshake: each side
first stops its transfers, tells the other side through a synchronizer, and
only clears its pointers when both have stopped. The minimum reset pulse of
8 ns covers the two-flop synchronizers of the slowest clock and the handshake.

After a core reset the tag banks and the home cache are swept (256 cycles, all
banks in parallel), so every remote tag entry is invalid and no stale home
entry is on chip. HOME_READY is 0, and every coherent request, local or from
the fabric, is refused until software has rebuilt this node's home entries in
DRAM and removed other nodes' links to this node, then writes HOME_READY
(second review case 6). Remote requests from this node wait for the same
write, because the other homes may still list this node.

Floorplan
---------

The outline is an L: a bounding box of 302 x 275.4 um with the fabric link
layer's notch at x 202-302, y 137.7-275.4, outside the die. The L holds
69,401 um2 and its core (1.08 um inside the die edge) 68,158 um2. The size
comes from the synthesis at RTL freeze (see "RTL freeze" below).

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - north bank row
     - y 190-274, x 1-201
     - banks 0 to 3, each a facing pair (MY macro, 16.5 um channel, R0 macro)
       with its pipeline in the channel. Pairs abut back to back,
       4 x 49.94 = 199.8 um.
   * - south bank row
     - y 17-101, x 101-301
     - banks 4 to 7 the same way. Banks 6 and 7 lie under the notch.
   * - memory row
     - y 17-60, x 1-101
     - home cache macros face to face across a 16.5 um channel, staging
       macros likewise
   * - south band
     - y 0-17
     - memory port registers next to their pins
   * - west strip
     - x 0-40, y 60-190
     - host adapter
   * - centre band
     - y 101-190, x 40-201
     - transaction table and dispatcher
   * - inside corner
     - x 170-301, y 101-137
     - fabric adapter core side, next to the notch pins

Macro pins are on the west edge on M4 and face a channel, never the die edge.
Every channel is at least 16.5 um, so its rows are 14 um or more and get taps.
A 256x128 macro is 16.72 x 84 um, so a bank pair is 2 x 16.72 + 16.5 =
49.94 um wide. The bank rows need a west leg of 200 um, which keeps the
bounding width at 300 um or more whatever the final area. The notch is left
out of the die where the database takes a rectilinear outline, and otherwise
gets placement and routing blockages on every layer and no power grid.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - length
     - pins
     - length a pin
     - pitch on each of two layers
   * - west (host link)
     - 250 um
     - 260
     - 0.96 um
     - 1.92 um
   * - notch inner edges (fabric link)
     - 125 + 100 = 225 um
     - 268
     - 0.84 um
     - 1.68 um
   * - south (memory, clocks, resets, scan)
     - 300 um
     - 643
     - 0.47 um
     - 0.93 um

The south count is 602 memory port pins, 7 clock and reset pins and 34 scan
pins. Every edge has at least 0.45 um a pin on two layers.

Clocking
--------

Each functional domain has one clock tree that starts after its scan mux
(``kdir_clock_mux``). The insertion delay is at most 380 ps in each domain,
including the mux, and the unscheduled skew at most 60 ps. Scheduled offsets
are within 120 ps of the tree's mean arrival and each has a reason. Port
registers never carry an offset, because the port budgets count from the mean
clock arrival at the port registers (DR-11).

.. list-table:: Skew schedule (intended values)
   :header-rows: 1

   * - group
     - offset
     - reason
   * - tag bank macros (16)
     - -60 to -100 ps
     - moves time from the S2 address flight into the S3 loop, which starts
       with 240 ps of derated SRAM access. Also covers most of the 50 ps hold
       at the macro inputs.
   * - home cache and staging macros (4)
     - -60 to -100 ps
     - the same read-to-register path and input hold
   * - S3 loop registers (write-back buffer, corrected words, S4 launch)
     - set from placed timing, within +-120 ps
     - balance the loop through the bypass against the flight to the table
   * - S2 match registers in the table
     - set from placed timing, within +-120 ps
     - the east banks are the farthest from the table, across the inside
       corner
   * - port registers of every interface
     - 0
     - port budgets assume the mean arrival

The final values, the reason for each and the routed values (within 25 ps of
intent) go into the offset table of the run records.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

``TXN_DEPTH`` can be set from 16 to 64, and the block is signed off at 16. A
table entry costs about 1,450 cells. Trial synthesis of the whole block (SS,
registers kept) gave about 200,000 cells at 48 and 138,000 at 16, while the
sign-off flow takes about 110,000 synthesized cells in one flat level. The
smallest depth is used, and the units are held to these budgets:

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized cells
   * - tag banks
     - 8 x 3,500 = 28,000
   * - transaction table
     - 24,000
   * - link adapters
     - 14,000
   * - message builder
     - 6,000
   * - dispatcher
     - 6,000
   * - memory port
     - 5,000
   * - home cache, line staging, response input, configuration
     - 4,000
   * - total
     - 87,000

Area and utilization
~~~~~~~~~~~~~~~~~~~~

- Outline: 300 x 250 - 100 x 125 = 62,500 um2.
- Macros: 16 x 1,404 + 2 x 702 + 2 x 281 = 24,430 um2.
- Standard cells: 90,000 x 0.14 um2 = 12,600 um2 (estimate from the instance
  count).
- Utilization with macros: (24,430 + 12,600) / 62,500 = 59%.

The outline is re-derived from the measured cell area at RTL freeze for 62%
starting utilization and fixed there. At the estimate this needs
(24,430 + 12,600) / 0.62 = 59,730 um2, which at a width of 300 um and a notch
of half the height is a height of 59,730 / 250 = 239 um. Whether the centre
band still holds the table at that height is checked at freeze.

Timing budgets
~~~~~~~~~~~~~~

The period is 952 ps. Setup uncertainty is 30 ps, 5% OCV applies to every
cell and net and 10% to the SRAMs, which leaves about 810 ps for logic and
wires. The SRAM figures come from a typical-only model and are estimates.

.. list-table:: S3 loop
   :header-rows: 1

   * - step
     - ps
   * - SRAM clock to output (218, derated)
     - 240
   * - syndrome (200) in parallel with raw compare (150)
     - 200
   * - update and bypass mux
     - 120
   * - total
     - 560
   * - left of 810, before the early macro clock
     - 250

.. list-table:: S2 match and allocation
   :header-rows: 1

   * - step
     - ps
   * - address fanout to 96 comparators (48 lines, 48 victims)
     - 80
   * - 40-bit compare
     - 150
   * - OR of 48
     - 100
   * - owner or waiter decision
     - 60
   * - write enables
     - 80
   * - total
     - 470
   * - left of 810
     - 340

The figures are for 48 entries. At 16 the fanout and the OR are a third as
wide, so they are an upper bound. The verdict then has the whole of S3 to
reach the bank (about 230 um to banks 6 and 7), where it gates only the commit
at the end of 650 ps of loop logic. A corrected lookup compares and updates
from registers, 270 ps.

Port budgets leave about 400 ps inside for the host (330 ps outside), the
fabric (280 ps) and the memory port (450 ps), with the port registers within
50 um of their pins.

Hold
~~~~

The macros need 50 ps of hold at 2,644 inputs. An early macro clock of 60 to
100 ps covers it at the macro inputs without buffers. The outputs of an early
macro reach the S3 registers sooner, which costs hold margin there at FF.
Hold buffers must stay under 7% of cell area, which is 882 um2 at the
estimate, or about 10,000 of the smallest buffers (0.087 um2).

Fabric request share
~~~~~~~~~~~~~~~~~~~~

From release 1.2 on, lane 1 counts the forward grants it makes while its
request window holds a request. After ``FORWARD_RUN`` (3) of them the turn goes
to the request window and stays there until a request issues. While the turn is
up and a request is admissible, the forward offers are masked (first and second
choice) and lane 0 gives way on a bank conflict, which matters because every
fabric request and every socket request for a home line wants the home
directory cache. ``F_DONE`` keeps first place and is not counted. A request that
is not admissible leaves the turn up and lets forwards go, so forwards never
wait behind a request that cannot enter the table.

The output path needed a change of its own. A data answer (``F_DATA``, five
flits) waits for room for all its flits in the fabric send queue, and one-flit
answers of the same channel entered that queue every cycle, so the room never
showed. A gathered data message now holds back the one-flit messages of its
channel until it is sent. Other channels go on, so responses never wait behind
requests.

The interface figures follow from the path of one request, in core_clk
cycles, with four requests open and the forward channel full. Leaving out
the table's replay passes, the path is:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - fabric receive queue and synchronizer
     - 4
   * - turn at the dispatcher: three requests ahead, each after at most three
       forward grants, one ``F_DONE`` each, and one idle cycle per grant for
       bank room
     - 40
   * - S1 to S5 and the home directory cache
     - 6
   * - memory request queue, behind the other three reads
     - 30
   * - memory latency (the memory's usual bound)
     - 40
   * - gather from the staging buffer, room for five flits, send queue
     - 40
   * - base path
     - 160

The table adds the wait of its replay passes. A read or ownership request at
the home makes four passes before its answer is built (``P_HOME``,
``P_SNOOP``, ``P_HOME2`` and ``P_HREPLY``), and an ``F_UNLINK`` three. The
table has a single replay candidate. It picks the entries that wait for a pass
round robin and offers at most one every second cycle, so a pass waits about
two cycles for every other edit that wants one. A replay that lane 0 cannot
take at once (no bank room, or the fabric request turn) costs a cycle more,
which the count covers by taking every open edit, not only those that wait
for a pass: the socket requests that hold entries, the other three fabric
requests and the forward pool. Each socket request for a home line takes a general staging
slot, and a local request is given one only while six are free, so at most 23
socket requests hold entries at any depth, and fewer where the local entry cap
is lower (section "Entry pools").

.. list-table::
   :header-rows: 1

   * - ``TXN_DEPTH``
     - 16
     - 32
     - 48
     - 64
   * - socket requests holding entries
     - 7
     - 21
     - 23
     - 23
   * - open edits (with four fabric requests and the forward pool)
     - 15
     - 30
     - 35
     - 37
   * - wait of one pass, two cycles for each other open edit
     - 28
     - 58
     - 68
     - 72
   * - four passes
     - 112
     - 232
     - 272
     - 288
   * - total with the base path
     - 272
     - 392
     - 432
     - 448
   * - interface bound
     - 280
     - 400
     - 440
     - 450

The open edits grow with the depth, so a depth between two columns takes the
bound of the larger. The memory queue keeps its 30 cycles. Memory jobs are
also served round robin, and the socket requests seldom have more than a few
pending at once (at most five in the runs below).

Each of the four requesters gets an answer at least once per bound, while
lane 1 grants at most one forward a cycle, so at least four requests are
answered per bound's worth of forwards: 1.4 per 100 at 16, 1.0 at 32, 0.9 at
48 and 0.8 at 64.

The bench's fabric share case measures a worst wait of 132 to 142 cycles and
a share of 5 to 6 per 100 at ``TXN_DEPTH`` 16 (seeds 1 to 4), with socket hits
on 16 lines; its sockets do not reach 32 open requests. Runs outside the bench,
not kept in this repository, with the sockets kept at 32 open requests
(``H_RD_SHARED``, ``H_EVICT`` and ``H_WB``) on 16 other home lines over 10,000
cycles, gave a worst wait of 205 to 225 cycles at 16 and 315 to 351 at 64, and
a share of 4.9 to 5.2 and 2.2 to 2.3 per 100. Monitors in a private copy of the
bench, one run per depth at seed 1 and timing figures only, gave 302 cycles at
32 and 251 at 48, a pass of a fabric request waiting at most 16 cycles at 16
and 42 to 46 at 32 to 64, at most 19 entries waiting for a pass at once, and a
fabric read waiting at most 19 cycles for the memory port. The bound is thus
an engineering bound: two cycles per open edit stands for about 2.4 cycles per
edit that actually waits, with at most 19 of 36 waiting at once in those runs.

The protocol models were not run again for this change. The pipeline model
lets S1 serve either link in any cycle both wait, and its fabric input carries
forwards only, so it holds every choice the request turn can make and has no
fabric request to starve. The message model has no dispatcher. The bound is
therefore covered by the bench case alone.

Socket request wait
~~~~~~~~~~~~~~~~~~~

Socket requests need ``ENTRY_RESERVE`` + 2 free general entries and
``SLOT_RESERVE`` + 2 free staging slots, fabric requests three entries and one
slot. Fabric requests alone leave a socket request short from 7 open at
``TXN_DEPTH`` 16 (the general entries less ``ENTRY_RESERVE`` + 1) and from 23
at 48 and 64, where the 28 general staging slots run out first. The dispatcher
therefore gives a waiting socket request a turn, built from these signals:

- ``socket_short``: a socket request waits in the host window or at its input,
  and the host test on entries or slots fails.
- ``fab_room``: fabric requests hold at least ``ENTRY_RESERVE`` + 2 general
  entries, and the free entries and slots plus those held by fabric requests
  reach the socket thresholds. The table registers the latter
  (``gen_fab_held``, ``slot_fab_held``) in the same cycle as the free counts.
  Fabric requests admitted in the last two cycles are missing from them, which
  can only start a hold later.
- ``fab_hold`` (register): set for the next cycle when both hold, no socket
  request issued in the last cycle and no fabric request is owed. While it is
  set no fabric request is admitted. Forwards, ``F_DONE`` and replays go on.
- ``fab_owed`` (register): set while a hold is up and a fabric request waits,
  cleared once a fabric request issues or none waits. No hold starts while it
  is set.

Every condition comes from registers and the free counts, so admission sees
only ``fab_hold``, through one more AND in ``gen_ok_fab``. In a trial
synthesis at 16 the worst dispatcher path still ends at ``bank_issued_1`` from
the request window, and the paths from ``fab_hold`` end about 100 ps earlier.

The hold cannot deadlock two nodes. A fabric request is always for a home
line. Its edit waits for memory, for forwards that other nodes serve from
their forward entries, for its requester's ``F_DONE``, and behind home-line
edits of the same line, which wait for the same things. None of these needs
an admission here, so the edits that a hold waits for always end, and then
``fab_room`` leaves the socket request its entries and slots. It issues and
the hold ends. Local edits that wait at other homes are not counted: with
local requests at their cap, free plus fabric-held entries come to at most
``ENTRY_RESERVE`` + 1, ``fab_room`` is false and fabric requests are admitted
as before, so the two nodes of the second review's case 1 still serve each
other. Fabric requests do not starve either. A hold ends at the first socket
admission and the next one waits for a fabric admission, so under a stream of
socket requests the two alternate at worst. With four fabric requests open,
as the fabric request share assumes, a hold needs two more fabric entries,
which are there only while earlier ``F_DONE`` messages are on their way. The
figures of that section are measured with the turn in place.

A requester that never sends its ``F_DONE`` keeps its entry until
``EDIT_TIMEOUT`` ends the edit. With ``EDIT_TIMEOUT`` 0 such entries count
towards ``fab_room`` for good, and a socket request that they keep short holds
fabric requests back until it is answered.

The wait of a socket request has three parts: until the hold is up, until the
fabric edits release what it needs, and its own edit. The fabric edits that
hold entries when the hold starts run side by side, each on its own line, so
all of them end within one fabric edit's life from admission to release. That
life and the socket request's own edit both grow with the number of open
edits, because the table serves replay passes and memory jobs round robin: a
pass of the socket request waited about 8 cycles with 8 open and about 50
with 24. The table takes the longest fabric edit life and own edit that the
bench measured over seeds 1 to 10, with the life raised by 37 cycles for an
``F_DONE`` at 100 cycles instead of the bench's 63 (core_clk cycles):

.. list-table::
   :header-rows: 1

   * - part
     - 16, 8 open
     - 48 and 64, 24 open
   * - host receive queue and synchronizer
     - 4
     - 4
   * - turn taken up: window slot, registered hold, fabric requests of the
       last two cycles, one owed fabric request
     - 6
     - 6
   * - release of what it needs, one fabric edit life (251 and 513 measured)
     - 288
     - 550
   * - its own edit, to the first flit on ``host_tx``
     - 141
     - 302
   * - total
     - 439
     - 862

The interface states 500 and 1,000 cycles. The bench measured a worst wait of
231 cycles at 16 (5 to 8 open) and 417 at 64 (21 to 24 open) over seeds 1 to
10, and the same waits at 48 on the seeds run there. The protocol models were
not run again for this change. The pipeline model has no fabric requests and
the message model no dispatcher, so the turn rests on the argument above and
on the bench runs ``socket_wait`` and ``table_full``.

Table occupancy and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request holds an entry from S2 to S5, four cycles, so two requests a
cycle keep eight entries busy. At 16 the workload's forwards, one a cycle,
keep all four forward entries busy, and the host requests keep four general
entries. That leaves eight general entries for edits that wait on the fabric
or memory, three of them for local requests (DR-13). The workload's requests
end in S5 and open no edit, so they need none of them. The forward pool has no
slack at this rate, and the throughput figure is measured at 16.

A data-less request costs one flit each way. The fabric link carries
1.25 / 1.05 = 1.19 flits a core cycle and the host link 1.2 / 1.05 = 1.14, so
both links can run at one request a core cycle. Each bank lookup of the
workload commits an update, and the bank's single SRAM port takes one read
and one write for it. With eight banks drawn at random each bank sees 0.25
lookups a cycle and its port is half used. The link windows of four let S1
go around a bank that is busy, so the target of 2000 requests per 1000 cycles
is an estimate that the workload run must confirm.

RTL freeze
----------

The RTL is frozen at commit ``7bc689a``. Changes after it need a reason from a
report, a review or a failing test, and are listed here.

The outline is derived from the synthesis of the frozen RTL at TXN_DEPTH 16
(126,535 cells, 25,408 registers):

- Standard cells: 17,791 um2. Macros: 16 x 1,404.5 + 2 x 702.2 + 2 x 280.9 =
  24,438 um2. Together 42,229 um2.
- At 62% starting utilization the L's core must hold 42,229 / 0.62 =
  68,112 um2.
- The width stays at 302 um, which the four bank pairs of the north row
  (199.8 um) and the notch (100 um) need. The notch is 100 um wide and half
  the height H, and the core lies 1.08 um inside the die, so the core's area
  is 299.84 (H/2 - 2.16) + 199.84 H/2 = 249.84 H - 647.6 um2.
- That gives H = 275.2 um, rounded up to whole rows of 0.27 um: 1,020 rows,
  H = 275.4 um, notch from y 137.7. The core then holds 68,158 um2 and the
  starting utilization is 62.0%.

The bounding box is 302 x 275.4 um. The north bank row lies at y 190.3 to
274.3 and the south row at y 17.3 to 101.3, which leaves a centre band of
89 um for the transaction table and the dispatcher.

Changes after freeze:

- Two writes to a variable part-select (the message builder's gather buffer
  and the tag bank's updated pair) are written as constant slices. Yosys
  read them as shifts by a negative amount, so every testbench run failed on
  the RTL as the mutant check builds it. The behaviour is unchanged.
- The request turn of the dispatcher and the data reserve of the message
  builder (section "Fabric request share").
- Four mends at the ports: the socket request turn (section "Socket request
  wait"), the link outputs no longer forced by ``core_rst_n`` (interface
  specification, section "Resets"), the evicting edit's forward answer and
  ``F_DONE`` by tag state, and ``src`` = NODE_ID on a forwarded error report.
  The run records are ``runs/fault_socket_wait.rst``,
  ``runs/fault_reset_phase.rst`` and ``runs/fault_evict_purge.rst``.

The outline is kept. Synthesis of ``e00921b`` gives 126,688 cells, against
129,196 at release 1.1.

Timing is flat
--------------

The block is one flat level. Sign-off timing already sees every path with its
extracted parasitics, so no separate flat-timing script is needed.

Test plan
---------

Each model counterexample and each decision above is a testbench case. The
block is the device under test, and the testbench plays the sockets, the other
nodes and the memory. Unless a case says otherwise, node IDs are 1 for the
block, 2 and 3 for other nodes, and HOME_READY is written 1 after reset.

.. list-table::
   :header-rows: 1

   * - case
     - source
     - stimulus and check
   * - neighbour unlink pair
     - message model fault 1, DR-3
     - The block holds remote line L (home 2) as a middle member, list
       3 -> 1 -> 4. Start an eviction of L in the block (five misses to L's
       set) so that it sends ``F_UNLINK``, and hold the home's ``F_ACK``.
       Meanwhile send ``F_NEIGHBOUR`` (state 1, ptr null) from node 4 as if
       it were unlinking. Check that the block answers ``F_ACK`` at once,
       then, after the ``F_ACK`` from the home, sends ``F_NEIGHBOUR`` only to
       node 3 with last = 1.
   * - purge of a clean E head
     - message model fault 2
     - Socket 0 sends ``H_RD_OWN`` for remote line L. The home answers
       ``F_HEAD`` (ptr 3). Node 3 answers ``F_PURGE`` with ``F_ACK`` (state E,
       last = 1, has_data). Check ``H_DATA`` (M) carries node 3's data. In the
       other direction, the block holds L in E, gets ``F_PURGE`` and must
       answer ``F_ACK`` with has_data and the remote-cache line.
   * - write-back crossing a snoop
     - message model fault 3
     - Socket 0 holds remote line L in M. It sends ``H_WB`` with data D while
       node 3 sends ``F_PURGE`` for L. The socket answers the snoop with D
       (state M). Check that ``F_ACK`` to node 3 carries D, that ``H_WB``
       gets ``H_ACK`` when it is served before the purge and ``H_ERR``
       (REFUSED) when it is served after, and that no later write puts older
       data into the remote-cache slot.
   * - both tables full
     - message model fault 4, second review case 1
     - Send 32 socket misses to remote lines whose homes do not answer. Check
       that exactly seven fabric requests leave (the local limit at
       ``TXN_DEPTH`` 16), then send ``F_RD_SHARED`` for a home line from
       node 2 and check that it is answered. Release the homes and check that
       all 32 socket requests complete.
   * - upgrade crossing a snoop
     - message model decision
     - Socket 0 holds remote line L in S and sends ``H_UPGRADE`` while node 3
       purges L. Check that socket 0 gets ``H_DATA`` (M), not ``H_ACK``.
   * - remote read with a local sharer
     - message model decision
     - A home line is held S by socket 1. Node 2 sends ``F_RD_SHARED``. Check
       ``F_DATA`` (S, last = 1) and that a later ``F_RD_SHARED`` from node 3
       gets ptr = 2.
   * - waiters on line, victim and set
     - pipeline model fault ``fault_wake_one``, second review case 2
     - Fill a set with lines A to D. Miss on E, which takes the LRU victim A,
       and hold its home. Send requests for E and A. Then miss on F, G and H
       in the same set, holding their homes too, and miss on I. Release the
       homes. Check that E, A and I are all answered and that requests to
       one line are answered in arrival order.
   * - waiter lookup is read-only
     - pipeline model fault ``fault_waiter_commits``, DR-1
     - While the unlink of victim A is open, send ``H_UPGRADE`` for A from a
       socket that holds A in S, then ``H_EVICT`` for A. Check that the tag
       entry of A changes only once each request is served.
   * - busy way hit in flight
     - pipeline model decision
     - A miss on E picks victim A, and one cycle later the other link sends a
       request for A. Check that it waits for the unlink and is answered as a
       miss.
   * - stuck bit
     - pipeline model fault ``fault_ecc_bypass``, second review case 4
     - Force one bit of a way word stuck in the SRAM model. Run lookups of
       that set back to back from both links. Check correct answers, no
       error reply and at most one replay a lookup.
   * - single and double errors
     - DR-10
     - Arm ECC_INJECT for one bit, then two, in bank 3. Check that the single
       error is corrected and scrubbed, and that the double error gives
       status ECC, one report to MGMT_NODE and a poisoned way.
   * - one bank from both links
     - pipeline model fault ``fault_buffer_count``, DR-5
     - Both links send updating requests that all hash to bank 3, with
       forwards to held lines. Check every update in the tag entries at the
       end and the buffer assertion.
   * - reply without credit
     - DR-4
     - Withhold ``fab_tx_credit`` on the response VC while forwards arrive,
       and ``host_tx_ready`` while sockets send requests. Check that lookups
       go on, that replies leave when credit returns, and that host messages
       keep their order.
   * - late memory reply
     - second review case 3, DR-14
     - Set EDIT_TIMEOUT to 1 and delay one memory reply past the timeout.
       Check the timeout error, that the staging slot and tag are not reused
       until the late reply has arrived, and that the late data goes nowhere.
   * - each reset alone
     - second review case 5, DR-8, DR-9
     - Assert each reset for 8 ns in mid-traffic, also in mid-message in both
       directions. Check that the outputs forced by the reset pins go low at
       once and the others within three clock edges, the cut message is
       dropped whole, credits for discarded flits return (8, 16 and 8), and an
       access in the first cycle after the release is held off and then
       accepted.
   * - core reset at a link clock phase
     - interface
     - Let the socket and the neighbour take ``host_rx_ready`` and
       ``fab_rx_credit`` 0.3 ns before their clock edge. In mid-traffic, drop
       ``core_rst_n`` 0.04 to 0.28 ns ahead of a ``host_clk`` edge that ends a
       cycle with a data flit of ``H_WB`` or ``H_SNP_RSP``, and ahead of a
       ``fab_clk`` edge that ends a cycle with a credit pulse. Check that the
       neighbour holds 8, 16 and 8 credits when idle and that every later
       socket request is answered.
   * - core reset and HOME_READY
     - second review case 6
     - After a core reset, check that socket requests and ``F_RD_SHARED``
       are refused (REFUSED) until HOME_READY is written, and served after.
   * - bank disable
     - DR-15
     - Disable bank 5 under traffic. Check that misses in bank 5 are
       refused, hits in it are served, and other banks are not affected.
   * - configuration with the table full
     - interface
     - With every entry in use, write each register and check each
       ``F_CFG_ACK``.
   * - memory replies back to back
     - DR-6
     - Return line reads back to back with ``mem_rsp_valid`` held high,
       as many as 16 entries can hold in flight (at least 14 beats). Check
       every byte.
   * - throughput
     - DR-7
     - The workload of the interface specification at ``TXN_DEPTH`` 16, banks
       drawn at random. Print the figure.
