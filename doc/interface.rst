Interface specification
=======================

The block ``kdir`` is the linked-list coherence directory engine of the node
controller. It joins the node's two sockets (host link, west edge) to a fabric
of up to 64 nodes (fabric link, notch edges) and to the node's DRAM controller
(memory port, south edge). Names and encodings come from
``rtl/kdir_pkg.sv``, and the internal design is in the plan
(``doc/plan.rst``).

Addresses are 46-bit physical byte addresses with 64-byte lines, so a line
address ``LA`` is 40 bits (PA[45:6]).

.. list-table:: Line address fields
   :header-rows: 1

   * - field
     - bits of LA
     - use
   * - home node
     - 39:34
     - node that keeps the home entry and the DRAM copy
   * - bank
     - 2:0 xor 13:11
     - tag bank of a remote line (never changes with BANK_ENABLE)
   * - set
     - 10:3
     - set within the bank
   * - tag
     - 39:11
     - 29-bit remote-cache tag

A line is a *home line* when its home field equals NODE_ID, otherwise a
*remote line*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 952 ps (1.05 GHz)
     - all logic except the link sides of the two adapters
   * - ``host_clk``
     - 833 ps (1.2 GHz)
     - host link ports
   * - ``fab_clk``
     - 800 ps (1.25 GHz)
     - fabric link ports
   * - ``scan_clk``
     - 10 ns
     - every register, in shift mode only

The three functional clocks are mutually asynchronous. Every port is sampled
and driven on the rising edge of the clock given in the port tables.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every register is clocked by ``scan_clk`` and shifts from
       ``scan_in[i]`` to ``scan_out[i]`` (16 chains). Clock gates are
       transparent and reset synchronizers are held released.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``host_clk``, ``fab_clk``, ``scan_clk``
     - in
     - 1
     - 
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host link reset, active low, shared with the socket link layer
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric link reset, active low, shared with the fabric link layer
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs, don't care in func mode

Host link
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``host_rx_valid``
     - in
     - 1
     - host_clk
     - socket to block flit valid
   * - ``host_rx_ready``
     - out
     - 1
     - host_clk
     - block takes the flit
   * - ``host_rx_flit``
     - in
     - 128
     - host_clk
     - flit
   * - ``host_tx_valid``
     - out
     - 1
     - host_clk
     - block to socket flit valid
   * - ``host_tx_ready``
     - in
     - 1
     - host_clk
     - socket link layer takes the flit
   * - ``host_tx_flit``
     - out
     - 128
     - host_clk
     - flit

A flit is transferred on a rising ``host_clk`` edge with valid and ready both
high. Valid must not depend on ready. Both sockets share the link and are told
apart by the header's ``socket`` bit.

Fabric link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fab_rx_valid``
     - in
     - 1
     - fab_clk
     - flit from the fabric
   * - ``fab_rx_vc``
     - in
     - 2
     - fab_clk
     - its virtual channel
   * - ``fab_rx_flit``
     - in
     - 128
     - fab_clk
     - flit
   * - ``fab_rx_credit``
     - out
     - 3
     - fab_clk
     - bit v pulses for one cycle per freed receive slot of VC v
   * - ``fab_tx_valid``
     - out
     - 1
     - fab_clk
     - flit to the fabric
   * - ``fab_tx_vc``
     - out
     - 2
     - fab_clk
     - its virtual channel
   * - ``fab_tx_flit``
     - out
     - 128
     - fab_clk
     - flit
   * - ``fab_tx_credit``
     - in
     - 3
     - fab_clk
     - bit v pulses for one cycle per slot of VC v freed by the neighbour

Memory port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - core_clk
     - request valid
   * - ``mem_req_ready``
     - in
     - 1
     - core_clk
     - controller takes the request
   * - ``mem_req_write``
     - out
     - 1
     - core_clk
     - 1 write, 0 read
   * - ``mem_req_addr``
     - out
     - 41
     - core_clk
     - 32-byte beat address in node DRAM (byte address >> 5)
   * - ``mem_req_tag``
     - out
     - 6
     - core_clk
     - read tag, returned with the data
   * - ``mem_req_wdata``
     - out
     - 256
     - core_clk
     - write data, bits 8i+7..8i are byte i of the beat
   * - ``mem_req_wmask``
     - out
     - 32
     - core_clk
     - byte enables of a write, bit i for byte i
   * - ``mem_rsp_valid``
     - in
     - 1
     - core_clk
     - read data valid
   * - ``mem_rsp_ready``
     - out
     - 1
     - core_clk
     - block takes the read data
   * - ``mem_rsp_tag``
     - in
     - 6
     - core_clk
     - tag of the read
   * - ``mem_rsp_rdata``
     - in
     - 256
     - core_clk
     - read data

Message format
--------------

A message is one header flit, followed by four data flits when ``has_data`` is
1. The flits of one message are consecutive on a link: no flit of another
message, on any VC, comes between them. Data flit k carries line bytes
16k+15 to 16k (flit bits 8j+7..8j hold byte 16k+j). The block sends a
message's flits on consecutive cycles. A sender may leave gaps between the
flits of one message, and every flit of a fabric message carries the same VC.

.. list-table:: Header flit (``kdir_pkg::header_t``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:78
     - ``spare``
     - zero, except configuration data in 127:96
   * - 77
     - ``has_data``
     - four data flits follow
   * - 76:75
     - ``status``
     - 0 OK, 1 ECC, 2 TIMEOUT, 3 REFUSED
   * - 74
     - ``socket``
     - local socket on the host link, zero on the fabric
   * - 73:72
     - ``state``
     - granted, reported or home state (per opcode)
   * - 71
     - ``last``
     - ``ptr`` is null (end of list or empty list)
   * - 70:65
     - ``ptr``
     - node pointer
   * - 64:25
     - ``line``
     - line address LA
   * - 24:17
     - ``txn``
     - transaction tag of the message that opened the exchange
   * - 16:11
     - ``dst``
     - destination node (fabric)
   * - 10:5
     - ``src``
     - source node (fabric)
   * - 4:0
     - ``opcode``
     - see the opcode tables

Line states are I, S, E, M (0 to 3). Home states are UNCACHED (0), FRESH (1)
and GONE (2). On the host link ``src`` and ``dst`` are ignored on input, and
the block drives ``src`` = NODE_ID and ``dst`` = 0. Fields that an opcode does
not use are driven zero and ignored on input.

Every message that replies to another copies its ``line`` and ``txn``. The
``txn`` of a message the block starts (``H_SNP_INV``, fabric requests and
forwards) is {generation[1:0], table entry[5:0]}. A reply whose ``txn`` matches
no open exchange, or an older generation of one, is dropped without effect.

Host link messages
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - dir
     - data
     - fields used
     - reply
   * - 0x01
     - ``H_RD_SHARED``
     - socket to block
     - no
     - socket, line, txn
     - ``H_DATA`` (S or E)
   * - 0x02
     - ``H_RD_OWN``
     - socket to block
     - no
     - socket, line, txn
     - ``H_DATA`` (M)
   * - 0x03
     - ``H_UPGRADE``
     - socket to block
     - no
     - socket, line, txn
     - ``H_ACK`` (M), or ``H_DATA`` (M) when the socket no longer holds the
       line
   * - 0x04
     - ``H_WB``
     - socket to block
     - yes
     - socket, line, txn
     - ``H_ACK``, or ``H_ERR`` (REFUSED) when the node no longer holds the
       line in E or M
   * - 0x05
     - ``H_EVICT``
     - socket to block
     - no
     - socket, line, txn
     - ``H_ACK``
   * - 0x06
     - ``H_SNP_RSP``
     - socket to block
     - if the socket held M
     - socket, line, txn (of the snoop), state (socket's state before the
       snoop, not used by the block)
     - none
   * - 0x11
     - ``H_DATA``
     - block to socket
     - yes
     - socket, line, txn, state (granted S, E or M)
     - 
   * - 0x12
     - ``H_ACK``
     - block to socket
     - no
     - socket, line, txn, state (M for an upgrade, else I)
     - 
   * - 0x13
     - ``H_ERR``
     - block to socket
     - no
     - socket, line, txn, status; state 3 and ptr for a forwarded error report
     - 
   * - 0x14
     - ``H_SNP_INV``
     - block to socket
     - no
     - socket, line, txn
     - ``H_SNP_RSP``

Rules for the sockets:

- The two sockets together keep at most 32 requests (``H_RD_SHARED``,
  ``H_RD_OWN``, ``H_UPGRADE``, ``H_WB``, ``H_EVICT``) without their reply, and
  at most 2 of them ``H_WB``. A socket keeps at most one request per line
  outstanding.
- A socket answers every ``H_SNP_INV``, also for a line it does not hold
  (state I, no data). It must answer without waiting for any reply from the
  block, and ``host_tx_ready`` must not wait for ``host_rx_ready``.
- A socket that has sent ``H_WB`` for a line and has not had its reply
  answers a snoop of that line with the written-back data (state M,
  ``has_data`` = 1).
- A socket may drop a clean line (S or E) silently. ``H_EVICT`` is optional.
- A socket given E may write the line without telling the block.

The block keeps at most 8 snoops outstanding. Messages to the host leave in
the order in which their requests passed the last pipeline stage, so a grant
or acknowledgement always reaches the socket before a snoop that a later
request or forward sends for the same line.

Fabric link messages
~~~~~~~~~~~~~~~~~~~~

Every fabric message has ``src`` = sender and ``dst`` = receiver. The
receiving node of a request is the line's home.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - VC
     - data
     - fields used
     - reply
   * - 0x01
     - ``F_RD_SHARED``
     - 0 request
     - no
     - line, txn
     - ``F_DATA`` or ``F_HEAD``, then the requester sends ``F_DONE``
   * - 0x02
     - ``F_RD_OWN``
     - 0 request
     - no
     - line, txn
     - ``F_DATA`` or ``F_HEAD``, then ``F_DONE``
   * - 0x03
     - ``F_UNLINK``
     - 0 request
     - no
     - line, txn
     - ``F_ACK``, then ``F_DONE``
   * - 0x08
     - ``F_INSERT``
     - 1 forward
     - no
     - line, txn (new head's)
     - ``F_DATA`` (S) when the old head held E or M, else ``F_ACK``
   * - 0x09
     - ``F_PURGE``
     - 1 forward
     - no
     - line, txn
     - ``F_ACK`` with ptr, last, state, and data when the member held E or M
   * - 0x0a
     - ``F_NEIGHBOUR``
     - 1 forward
     - no
     - line, txn, ptr, last, state (1 set fwd, 0 set bwd)
     - ``F_ACK``
   * - 0x0b
     - ``F_RECALL``
     - 1 forward
     - no
     - line, txn
     - ``F_DATA`` (S)
   * - 0x10
     - ``F_HEAD``
     - 2 response
     - no
     - line, txn, ptr (head), state (GONE)
     - none
   * - 0x11
     - ``F_DATA``
     - 2 response
     - yes
     - line, txn, state (granted), ptr and last (old head)
     - none
   * - 0x12
     - ``F_ACK``
     - 2 response
     - if a purged member held E or M
     - line, txn, ptr, last, state (member's state before a purge)
     - none
   * - 0x13
     - ``F_DONE``
     - 2 response
     - when memory must be written
     - line, txn (of the request), state (new home state, or 3 for no
       change), ptr (new head), last (list empty)
     - none
   * - 0x14
     - ``F_ERR``
     - 2 response
     - no
     - line, txn, status; state 0 for an error reply, 3 for an error report
       (ptr = node whose edit failed)
     - none
   * - 0x1e
     - ``F_CFG_WR``
     - 2 response
     - no
     - line[7:0] register address, bits 127:96 write data, txn
     - ``F_CFG_ACK``
   * - 0x1f
     - ``F_CFG_ACK``
     - 2 response
     - no
     - line[7:0] echoed, bits 127:96 the register's new value, txn echoed,
       dst = the write's src
     - none

Link flow control
-----------------

Host link
~~~~~~~~~

``host_rx_ready`` is 0 while ``host_rst_n`` is asserted, from early in a core
reset (section "Resets") until the core has finished its sweep after it.
Otherwise the
block can hold it low at any flit when its request queue is full. Responses
(``H_SNP_RSP``) are always sunk. Requests never block responses, because the
adapter keeps them in separate queues behind the link. The outstanding limit of
32 requests keeps the request queue from filling for long.

Fabric link
~~~~~~~~~~~

The fabric link carries three virtual channels (0 request, 1 forward,
2 response). A sender needs one credit of the flit's VC for every flit, and
gets one credit for every pulse of that VC's credit bit. The block sends a
message only when it holds credits for all its flits. After a reset of the
link both sides hold zero credits, and each receiver returns its full depth,
one pulse per cycle per VC. ``fab_rx_credit`` is 0 while ``fab_rst_n`` is
asserted and from early in a core reset (section "Resets") until the core is
up again. A flit received without a credit breaks the
protocol, and the outcome is undefined.

.. list-table:: Block's receive depth
   :header-rows: 1

   * - VC
     - slots of one flit
   * - 0 request
     - 8
   * - 1 forward
     - 16
   * - 2 response
     - 8

On the transmit side the block counts whatever credits the neighbour returns,
up to 31 per VC.

Responses and configuration packets never wait for a table entry, and
forwards never wait behind a local edit, so the response VC and the forward VC
always drain. The request VC can stall while the block's general table entries
are all in use.

Protocol
--------

Every remote line that this node caches has a tag entry: MESI state, ``fwd``
(toward the tail), ``bwd`` (toward the head), head and tail flags (pointer
null), and one sharer bit per local socket. The line's data sits in this node's
DRAM remote cache. Every home line has a home entry in DRAM (cached on chip):
home state, head node, local socket sharer bits and a local owner bit.

.. list-table:: Home states
   :header-rows: 1

   * - state
     - remote copies
     - memory
   * - UNCACHED
     - none (local sockets may hold the line)
     - valid unless a local socket owns the line
   * - FRESH
     - one or more, all S, linked from the head
     - valid
   * - GONE
     - exactly one, in E or M
     - may be stale

Every list edit of a line is serialized at the line's home. The home's table
entry for the line stays busy from the request until the requester's
``F_DONE``, and later requests for the line at the home wait in arrival order.
The requester does the list work.

Read miss (requester X, home H, remote line)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. X sends ``F_RD_SHARED`` to H.
2. H snoops a local socket that owns the line and writes any dirty data to
   memory. It answers ``F_DATA`` (E, last = 1) when UNCACHED and no local
   socket keeps a copy, ``F_DATA`` (S, last = 1) when UNCACHED with a local
   sharer, ``F_DATA`` (S, ptr = old head P) from memory when FRESH, and
   ``F_HEAD`` (ptr = P) when GONE.
3. With an old head P, X sends ``F_INSERT`` to P. P sets ``bwd`` = X. When P
   held E or M, P snoop-invalidates its sockets, goes to S and answers
   ``F_DATA`` (S) with the line. Otherwise it answers ``F_ACK``.
4. X installs the line (``fwd`` = P or null, ``bwd`` = null), writes its
   remote cache, answers its socket with ``H_DATA`` and sends ``F_DONE`` to H:
   GONE for E, FRESH for S, ptr = X, with data when the data came from P in
   GONE.

Ownership (requester X)
~~~~~~~~~~~~~~~~~~~~~~~

``H_RD_OWN``, and ``H_UPGRADE`` that is not a hit on a node state of E or M,
start an ownership edit.

1. X sends ``F_RD_OWN`` to H.
2. H snoops every local sharer and writes dirty data to memory. It answers
   ``F_DATA`` (M, last = 1) when UNCACHED, ``F_DATA`` (M, ptr = P) when
   FRESH, and ``F_HEAD`` (ptr = P) when GONE.
3. X purges the list from P: ``F_PURGE`` to each member in turn. The member
   snoop-invalidates its sockets, goes to I and answers ``F_ACK`` (ptr = its
   ``fwd``, last = it was the tail, state = its old state). The ``F_ACK``
   carries the line whenever the member held E or M, because in GONE the home
   sent ``F_HEAD`` without data and a clean E head is then the only source.
   X skips itself when it is a member and takes its own ``fwd`` as the next.
4. X is then the only member, in M, answers its socket and sends ``F_DONE``
   (GONE, ptr = X) without data, because memory may be stale in GONE.

Eviction (victim V)
~~~~~~~~~~~~~~~~~~~

A miss in a full set chooses a victim V and unlinks it inside the missing
request's edit, before the fetch.

1. This node sends ``F_UNLINK`` (line V) to V's home. The home answers
   ``F_ACK`` when the line is free there.
2. When V is still a member: ``F_NEIGHBOUR`` to ``bwd`` (state 1, "set your
   ``fwd`` to ptr", last = 1 when V was the tail) and to ``fwd`` (state 0,
   "set your ``bwd`` to ptr", last = 1 when V was the head). Missing
   neighbours get no message. Both ``F_ACK`` are awaited.
3. ``F_DONE`` to the home: when V was the head, ptr = V's ``fwd`` and state
   FRESH, or UNCACHED when the list is now empty. When V was not the head,
   state 3. Data goes with it when V held M.
4. When V was purged while its ``F_UNLINK`` waited at the home, ``F_DONE``
   carries state 3 ("no change") and no data.

Home H, requests at the home
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Remote ``F_RD_SHARED`` and ``F_RD_OWN``: fetch the home entry, snoop local
  sockets, reply as above, wait for ``F_DONE`` and apply it (home state, head
  and, with data, memory).
- ``F_UNLINK``: ``F_ACK``, wait for ``F_DONE``, apply it.
- Local ``H_RD_SHARED``: when the other socket owns the line it is snooped
  first and dirty data is written to memory. UNCACHED or FRESH, read memory
  and answer ``H_DATA``
  (E when there is no remote copy and the other socket has no copy, else S).
  GONE: ``F_RECALL`` to the head, which snoops its sockets, goes to S and
  answers ``F_DATA`` (S). H writes memory, goes to FRESH and answers
  ``H_DATA`` (S).
- Local ``H_RD_OWN`` and ``H_UPGRADE``: snoop the other socket. FRESH: purge
  the list from the head. GONE: ``F_PURGE`` to the head (data when it held M,
  written to memory). Then UNCACHED with the local owner bit set, and
  ``H_DATA`` (M) or ``H_ACK`` (M).
- ``H_WB``: write memory, clear the socket's bits, ``H_ACK``. ``H_EVICT``:
  clear the socket's bit, ``H_ACK``.

Local sockets, remote lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``H_RD_SHARED`` hit: read the remote cache and answer ``H_DATA`` (S, or E
  when the node holds E or M and the other socket has no copy). When the other
  socket may own the line (granted E or M), it is snooped first and dirty data
  goes to the remote cache. Miss: read-miss edit.
- ``H_RD_OWN`` hit on E or M: snoop the other socket, node state M, ``H_DATA``
  (M). Hit on S, or miss: ownership edit. ``H_UPGRADE`` is the same with
  ``H_ACK``.
- ``H_WB``: write the remote cache, node state M, clear the socket's bits,
  ``H_ACK``. When the node no longer holds the line in E or M, ``H_WB`` is
  answered ``H_ERR`` (REFUSED) and its data is dropped. ``H_EVICT``: clear the
  socket's bit, ``H_ACK``, whatever the node holds.
- A socket request that finds the socket's sharer bit already clear is served
  as if the line were not in that socket: ``H_UPGRADE`` gets ``H_DATA`` (M),
  ``H_WB`` on a line the node holds in E or M is acknowledged and its data
  discarded, ``H_EVICT`` is acknowledged. The sharer bit clears when a snoop
  is sent, so a socket with a snoop outstanding for the line counts as not
  holding it.
- The victim's sockets are snoop-invalidated before its ``F_UNLINK`` is sent,
  and dirty data from them goes to the remote cache first.
- An edit that reads the node's copy of a line waits until no snoop of that
  line is outstanding, also a snoop sent by a forward.

Forwards at a node
~~~~~~~~~~~~~~~~~~

A forward is served at once, also when the line's tag entry or way is held by
a local edit. The local edit sees the forward's result when it next reads the
entry. A forward that finds no tag entry for its line is answered ``F_ERR``
(REFUSED). This cannot happen while every list edit is serialized at the home,
so it only follows an earlier error (timeout, uncorrectable ECC, core reset).

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - status
     - reply
     - report
   * - edit waits too long for a fabric reply, a snoop response or a memory
       read
     - TIMEOUT
     - ``H_ERR`` or ``F_ERR`` to the requester
     - ``F_ERR`` to MGMT_NODE
   * - link reset while an edit waits for a message on that link
     - TIMEOUT
     - as above, at once
     - ``F_ERR`` to MGMT_NODE
   * - uncorrectable tag entry (double error)
     - ECC
     - ``H_ERR`` or ``F_ERR`` to the requester
     - ``F_ERR`` to MGMT_NODE
   * - miss that needs a new way in a disabled bank
     - REFUSED
     - ``H_ERR`` or ``F_ERR``
     - none
   * - coherent request while HOME_READY = 0
     - REFUSED
     - ``H_ERR`` or ``F_ERR``
     - none
   * - forward for a line this node does not hold
     - REFUSED
     - ``F_ERR``
     - none
   * - ``H_WB`` for a line the node does not hold in E or M
     - REFUSED
     - ``H_ERR``, the data is dropped
     - none

An edit times out between one and two EDIT_TIMEOUT periods (EDIT_TIMEOUT x 64
core_clk cycles each) after it starts waiting. An error ends the edit and
leaves the lists as they stand. The home entry keeps
its last applied value. Repair is left to the management software. An error
reply to a socket ends that socket's request. An error report is an ``F_ERR``
with state 3, ptr = the node whose edit failed and the failing request's line
and ``txn`` (for a socket's request, the socket's ``txn``). A report received
by this block is passed to socket 0 as ``H_ERR`` with state 3 and the same
ptr, line and status. It is not a reply and does not count against the
outstanding limit.

The home matches ``F_DONE`` by line, ``src`` and ``txn``. An ``F_DONE`` that
matches no open edit (a late one after a timeout) is dropped.

Configuration
-------------

Configuration packets arrive as ``F_CFG_WR`` on the response VC and are served
at any time after reset, also while the table is full. Each is answered with
``F_CFG_ACK``. A write to an address not in the map has no effect and is
acknowledged with value 0. There is no read command: writing a register
returns its new value. A write takes effect for every request whose lookup
starts after the ``F_CFG_ACK`` is sent. A request already in flight sees
either value.

.. list-table:: Register map
   :header-rows: 1

   * - addr
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - NODE_ID
     - 5:0
     - 0
     - this node's ID
   * - 0x01
     - BANK_ENABLE
     - 7:0
     - 0xFF
     - bit b enables tag bank b to take new lines
   * - 0x02
     - EDIT_TIMEOUT
     - 15:0
     - 0x0100
     - edit timeout in units of 64 core_clk cycles, 0 = never
   * - 0x03
     - MGMT_NODE
     - 5:0
     - 0
     - node that receives error reports
   * - 0x04
     - RC_BASE
     - 27:0
     - 0
     - remote-cache region, beat address RC_BASE << 13
   * - 0x05
     - DIR_BASE
     - 27:0
     - 0
     - home-entry region, beat address DIR_BASE << 13
   * - 0x06
     - ECC_INJECT
     - 31, 10:8, 6, 5:0
     - 0
     - 31 arm, 10:8 bank, 6 double, 5:0 bit p
   * - 0x07
     - HOME_READY
     - 0
     - 0
     - 1 = home entries valid, coherent requests are served

Unused bits read as zero. ``F_CFG_ACK`` carries ``src`` = NODE_ID after the
write.

BANK_ENABLE
  A disabled bank takes no new line. Lookups of lines it holds are still
  served, forwards to them included, and its lines stay until they are
  evicted by a request on an enabled bank's set or unlinked by a purge. A miss
  that needs a new way in a disabled bank is answered with REFUSED. The bank
  hash never changes. Home lines use no tag bank and are not affected.

ECC_INJECT
  When armed, the next tag-entry write into that bank stores bit p of the
  64-bit way word inverted (and bit (p+1) mod 64 when bit 6 is set), and bit 31
  then clears. Bits 56:0 of the way word are data and 63:57 the check bits.
  The error is seen by the first lookup of that set that reads the macro, not
  the write-back buffer. A single error is corrected and written back with no
  visible effect. A double error in any way of the looked-up set ends the
  request with status ECC, marks that way invalid and poisoned until it is
  next written, and sends a report.

HOME_READY
  Reset to 0 by every core reset. While it is 0 every request from the
  sockets and every ``F_RD_SHARED``, ``F_RD_OWN`` and ``F_UNLINK`` is answered
  with REFUSED. Software writes 1 after it has rebuilt this node's home entries
  in DRAM and removed other nodes' links to this node. Forwards and
  configuration packets are served whatever its value.

Memory port
-----------

One request is one 32-byte beat, transferred when ``mem_req_valid`` and
``mem_req_ready`` are both high. A read carries a tag. The reply
(``mem_rsp_valid``, ``mem_rsp_tag``, ``mem_rsp_rdata``) may come at any
latency and in any order and is transferred when ``mem_rsp_ready`` is high.
The block keeps at most one read per tag in flight and reissues a tag only
after its reply has arrived, also after a timeout. The tag of a read is
{staging slot[4:0], beat}. The controller must complete requests to one beat
in the order issued, so a read returns the data of every earlier write to its
beat.

.. list-table:: Address map (beat addresses)
   :header-rows: 1

   * - region
     - beat address
   * - home line LA, beat b
     - (LA[33:0] << 1) | b
   * - home entry of LA
     - (DIR_BASE << 13) + (LA[33:0] >> 2), 64-bit lane LA[1:0]
   * - remote-cache slot (bank, set, way), beat b
     - (RC_BASE << 13) + ((((bank x 256 + set) x 4 + way) << 1) | b)

Beat b holds line bytes 32b+31 to 32b. A home-entry write has ``wmask`` set on
the eight bytes of its lane only. Line writes have every mask bit set.

.. list-table:: Home entry word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - home state (0 UNCACHED, 1 FRESH, 2 GONE)
   * - 7:2
     - head node
   * - 9:8
     - local socket sharer bits (bit 8 socket 0)
   * - 10
     - a local socket owns the line (E or M)
   * - 63:11
     - zero

A never-written home entry reads as zero, which is UNCACHED with no local copy.
The on-chip home cache is write-back, so a DRAM home entry can lag the home
state until its cache entry is evicted.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously
to its own clock. Every reset pulse must last at least 8 ns with every clock
running at the period given under Clocks and modes. Four outputs are forced to 0 directly by a reset pin, with no clock
edge needed:

- ``host_rx_ready`` by ``host_rst_n``
- ``fab_rx_credit`` by ``fab_rst_n``
- ``mem_req_valid`` and ``mem_rsp_ready`` by ``core_rst_n``

The same reset clears the state on both sides of the port that counts its
transfers (the socket link layer, the fabric neighbour's credits and the
memory controller are reset with it), so a transfer that the pin edge cuts
is forgotten on both sides. Every other output reaches its reset value
within three rising edges of its clock after the assertion, because the reset
first passes a two-flop synchronizer, and must be ignored while its own reset
is asserted.

``core_rst_n`` does not force ``host_rx_ready`` or ``fab_rx_credit``, because
the host receive framing and the count of fabric receive credits outlive a
core reset and must stay equal to the socket's and the neighbour's. Both
outputs are 0 from a rising edge of their own link clock on: the third after
``core_rst_n`` falls, or the fourth when the pin falls inside the setup window
of the first. Up to that edge a flit on ``host_rx`` is taken and a credit
pulse on ``fab_rx_credit`` is given as in any other cycle, and both sides
count it.

No port accepts a transfer while the logic behind it is in reset. The flits
that ``host_rx`` takes after ``core_rst_n`` falls go to the link side of the
host adapter, which ``core_rst_n`` does not reset, and are discarded there. A
reset of any domain clears both sides of every link FIFO that touches that
domain, and both sides stop before either side's pointers are cleared.

.. list-table:: One reset alone
   :header-rows: 1

   * - reset
     - during the reset
     - after it ends
   * - ``core_rst_n``
     - ``mem_req_valid`` and ``mem_rsp_ready`` are 0. ``host_rx_ready`` and
       ``fab_rx_credit`` are 0 from their third or fourth link clock edge on,
       as given above. A message that the block has begun on ``host_tx`` or
       ``fab_tx`` is finished, and no message starts later than the fourth
       rising edge of that link's clock after ``core_rst_n`` falls. Flits
       received on the fabric and flits taken on ``host_rx`` are discarded,
       and so are the messages queued in the block. The host receive framing
       goes on counting the socket's flits, so a message that the socket has
       begun is finished after the reset. Fabric transmit credits are kept.
     - The tag banks and home cache are swept (256 cycles). Every tag entry
       is invalid and HOME_READY is 0. Credits for every discarded fabric flit
       are returned, so the neighbour again holds 8, 16 and 8 whatever the
       phase of the pin edge. The socket's next message is framed from its
       header. ``host_rx_ready`` rises after the sweep, within 320 core_clk
       cycles of the release. Registers hold their reset values.
   * - ``host_rst_n``
     - ``host_rx_ready`` is 0 and ``host_tx_valid`` is 0.
     - The core drops any message cut by the reset. Replies to requests
       accepted before the reset are discarded. An edit waiting for a snoop
       response takes the timeout path. ``host_rx_ready`` rises within 8
       host_clk cycles of the release.
   * - ``fab_rst_n``
     - ``fab_rx_credit`` is 0 and ``fab_tx_valid`` is 0.
     - Both sides start with zero credits and the block returns 8, 16 and 8
       credits on VC 0, 1 and 2. Messages cut by the reset and messages not
       yet sent are lost.
       Edits waiting for a fabric message take the timeout path, and their
       reports are sent once the link is up.

A core reset also clears the remote state of this node, so the sockets' and
other nodes' copies of this node's lines are no longer tracked. This is why
HOME_READY gates service. The memory controller must be reset with
``core_rst_n``, so that no reply to a read issued before the reset arrives
after it.

An access in the first cycle after a reset ends is not accepted on a ready
port (ready is still 0 behind the synchronizer) and must be held by its
sender. A pulse on ``fab_tx_credit`` in the first fab_clk cycle after
``fab_rst_n`` rises is not counted, so the neighbour starts returning its
credits one cycle later. A fabric neighbour cannot send before it has
credits. A message whose head was cleared by a core reset is dropped whole on
the link side, also its flits that arrive after the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests for one line from the two links (or the two sockets)
     - Served one after the other in the order they reach the table. Within
       one link, requests for one line keep arrival order. Between the links
       the order is free, and each is answered as if served alone in that
       order.
   * - requests for one home line from several nodes
     - Served at the home one after the other in arrival order at the home.
       The home's own sockets' requests take part in the same order.
   * - forwards and fabric requests waiting together
     - Forwards go first, but from release 1.2 on a waiting fabric request
       is served after at most ``FORWARD_RUN`` (3) forwards, as section
       "Fabric requests under a full forward channel" states. ``F_DONE``
       still goes ahead of both.
   * - forward meeting a local edit on the same line
     - The forward is served first, at once. The local edit continues from
       the new entry (for example a member that is purged while its own
       upgrade waits then needs the data, and gets it from the home or the
       purge walk).
   * - ``H_WB`` crossing a snoop of the same line
     - The socket answers the snoop with the data and state M. The later
       ``H_WB`` finds the sharer bit clear. It is acknowledged and its data
       discarded when the node still holds the line in E or M, and answered
       ``H_ERR`` (REFUSED) when the node has lost the line (a purge or an
       eviction).
   * - ``H_EVICT`` or ``H_UPGRADE`` crossing a snoop
     - The snoop is answered without data. ``H_EVICT`` is acknowledged.
       ``H_UPGRADE`` is answered ``H_DATA`` (M).
   * - two neighbours unlinking one line
     - The home grants one unlink at a time. The second sees the pointers
       left by the first (its ``F_NEIGHBOUR`` messages go to its new
       neighbours), and the list stays whole.
   * - unlink of a member that is purged meanwhile
     - ``F_DONE`` with state 3, no data.
   * - staging slot and memory tag reuse
     - A slot or tag is reused only after every read into it has returned.
       After a timeout the edit's slot and tags stay reserved until then.
   * - bank disable under traffic
     - Misses that start after ``F_CFG_ACK`` are refused. Lines already in the
       bank stay and are served.
   * - table full
     - New requests wait (``host_rx_ready`` low, request-VC credits not
       returned). Local requests hold at most a fixed share of the general
       entries, so fabric requests always find one. A socket request that
       waits holds fabric requests back, as section "Socket requests under
       fabric requests" states. Forwards use their own entries. Responses
       and configuration packets are never held.
   * - two requests from one socket for one line
     - Not allowed (one outstanding request per line per socket).

Fabric requests under a full forward channel
--------------------------------------------

From release 1.2 on, fabric requests keep a bounded share of the fabric lane
while forwards keep arriving. The bound holds under these conditions:

- the forward channel is kept full, and the neighbour returns every credit at
  once;
- the home memory is ready (``mem_req_ready`` high) and answers within its
  usual latency;
- at most four fabric requests for lines homed here are open at a time, each
  for its own line, a request being open from its first flit until its
  ``F_DONE`` arrives;
- the node's sockets may send requests for home lines at the same time, up
  to their limit of 32 open requests, including requests that hit the home
  directory cache.

Under these conditions the wait of a fabric request, from its last flit on
``fab_rx`` to the first flit of the home's answer on ``fab_tx``, and the
fabric requests answered per 100 forwards answered, with four kept open, are
bounded by ``TXN_DEPTH``:

.. list-table::
   :header-rows: 1

   * - ``TXN_DEPTH``
     - wait of a fabric request
     - fabric requests answered per 100 forwards
   * - 16
     - at most 280 core_clk cycles
     - at least 1.4
   * - 17 to 32
     - at most 400 core_clk cycles
     - at least 1.0
   * - 33 to 48
     - at most 440 core_clk cycles
     - at least 0.9
   * - 49 to 64
     - at most 450 core_clk cycles
     - at least 0.8

The dispatcher serves at most ``FORWARD_RUN`` forwards (3) on the fabric lane
while a fabric request is admissible and waits, and a data answer is never held
behind a stream of one-flit answers. Release 1.1 gives no such bound: with the
forward channel kept full, a fabric request can wait until the forwards stop.

Socket requests under fabric requests
-------------------------------------

Socket requests keep a bounded wait while other nodes keep the table busy with
requests for lines homed here. The bound holds under these conditions:

- the home memory is ready (``mem_req_ready`` high) and answers within its
  usual latency;
- every requesting node sends its ``F_DONE`` within 100 core_clk cycles of the
  last flit of the home's answer on ``fab_tx``, and returns every credit at
  once;
- each open fabric request is for a home line of its own, and no forwards
  arrive;
- the sockets keep one request open at a time, for a home line that no other
  node holds.

Under these conditions:

.. list-table::
   :header-rows: 1

   * - ``TXN_DEPTH``
     - fabric requests open
     - wait of a socket request, from its last flit on ``host_rx`` to the
       first flit of its answer on ``host_tx``
   * - 16
     - at most 8
     - at most 500 core_clk cycles
   * - 48 and 64
     - at most 24
     - at most 1,000 core_clk cycles

A socket request that finds too few general entries or staging slots holds
new fabric requests back until it is admitted. It does so only while fabric
requests hold more general entries than the share that socket requests never
take, and only when their release alone would make room. After such a hold a
waiting fabric request is admitted before the next hold starts, so fabric
requests are never held behind a stream of socket requests.

Throughput
----------

With data-less requests on both links (``H_EVICT`` and ``H_UPGRADE`` hits on
the host link, ``F_NEIGHBOUR`` to held lines on the fabric) and banks drawn
uniformly at random, the block accepts at least 2000 requests per 1000
core_clk cycles in steady state. Each such request costs one flit in and one
flit out. The figure assumes a fabric neighbour with 16 response-VC slots that
returns each credit within eight fab_clk cycles. Against a neighbour with 8
response slots, as this block has, the credit round trip of about ten fab_clk
cycles holds ``F_ACK`` to about 0.9 a core cycle.
