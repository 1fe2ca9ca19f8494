Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: budgets, floorplan and pin counts, clocking, and the design's own
hazards. Every fault below was shown with its failing case. The first table is
the first review of the architecture plan, the second the later review of the
plan with its fixes. The result column gives the outcome of the covering runs: the protocol
models (``make model``), the testbench runs, and the flow and whole sign-off run of commit
``3446539`` (``runs/full_pass.rst``). The ``make signoff`` run of ``85ffc95``
(``runs/closure.rst``) passed them on the layout of the closure round, but for clocks, sdc,
constrained and exceptions, which it did not judge because their timing audit ran out of time.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-1
     - A request that the table later sends to wait has already written the
       bank. X misses in S3, evicts way V and installs X, then matches X's own
       open unlink at S5 and waits. V has left the bank without an unlink and
       X's tag stands with no data.
     - serious
     - Match and allocation in S2. The verdict gates the commit in S3, so a
       waiter's lookup is read-only.
     - pipeline model (``fault_waiter_commits``), bench case "waiter lookup
       is read-only"
     - pipeline model passes and its fault gives the counterexample; evict and cases runs pass
   * - DR-2
     - The table cannot see evictions. Five misses to one set drop the first
       line's tag while its home still lists this node, and a full remote
       cache needs an insert and an unlink per miss.
     - serious
     - Busy ways, kept in the tag entry with the owning entry. The unlink runs
       inside the missing request's edit, replacement skips busy ways, a hit
       on a busy way waits on its owner and a full set makes a miss wait.
     - pipeline model, bench cases "waiters on line, victim and set" and
       "busy way hit in flight"
     - pipeline model passes; evict and cases runs pass
   * - DR-3
     - Forwards wait for edits that wait for them. Two nodes each fill their
       table with edits that need a forward from the other, and two
       neighbours that unlink one line each queue the other's notice behind
       their own edit.
     - serious
     - Forwards never wait behind a local edit and have their own entry pool.
       Responses, acknowledgements and configuration packets take no entry.
     - message model (``fault_forward_waits``, ``list``, ``full``), bench
       cases "neighbour unlink pair" and "both tables full"
     - message model passes (list, full) and the fault deadlocks; table_full passes
   * - DR-4
     - S5 makes a reply when the outgoing channel has no credit, and either
       drops it or stalls the responses behind it in S1 to S4.
     - serious
     - Every outgoing message waits in its entry until the builder has
       credit, so S5 never waits.
     - pipeline model (credit withheld at any cycle), bench case "reply
       without credit"
     - pipeline model passes; credits run passes
   * - DR-5
     - Both links hit bank 3 with updates, the single update register is
       still full, and three requests reach the table's two search ports in
       one cycle.
     - serious
     - Four-entry write-back buffer behind a commit register, with bypass.
       Admission counts the buffer, the commit register and the bank's
       lookups in S2 and S3, so the bank never stalls.
     - pipeline model (``fault_buffer_count``), RTL assertion, bench case
       "one bank from both links"
     - pipeline model passes and the fault overflows; RTL assertion holds; credits run passes
   * - DR-6
     - Memory read data comes at 256 bits a cycle with no ready against a
       128-bit staging write port, so two line reads back to back lose 512
       bits.
     - serious
     - ``mem_rsp_ready``, and the staging write port is shared by memory and
       both links.
     - bench case "memory replies back to back"
     - memory run passes with the 20 to 22 beats in flight that 16 entries allow
   * - DR-7
     - Fixed fabric priority on bank conflicts caps random traffic at 1,875
       requests per 1,000 cycles, and a fabric burst to one bank stalls the
       host.
     - serious
     - A window of four requests per link, the oldest whose bank is free
       issues, and the links alternate on a conflict.
     - bench throughput run (at least 2000)
     - passes: 2000 requests per 1000 cycles
   * - DR-8
     - A link reset drops data flits 2 to 4 of a reply, and the core side
       takes the next header as data.
     - serious
     - The link reset reaches the core side's framing and the builder. A cut
       message is dropped whole and its edit takes the timeout path.
     - bench case "each reset alone", in mid-message both ways
     - reset_host and reset_fab pass
   * - DR-9
     - A core reset clears one side of each FIFO only. The host side sees 11
       stale entries, discarded flits never return credits, and
       ``host_rx_ready`` stays high two cycles into the reset.
     - serious
     - Both sides of every FIFO of a reset domain are cleared, credits for
       discarded flits return after the reset, and ready and credit outputs
       are forced low by the asynchronous reset.
     - bench case "each reset alone", four-state reset simulation
     - reset_core, reset_host and reset_fab pass; four-state reset simulation passes on the RTL and the routed netlist
   * - DR-10
     - A single-bit error that no write clears makes the raw compare replay
       the lookup for ever, and a double error has no corrected word.
     - serious
     - One replay as a corrected lookup from registered corrected ways, with a
       scrub. A double error poisons the way, reports and ends with an error
       reply.
     - pipeline model (``pipeline_ecc``), bench case "single and double
       errors"
     - pipeline_ecc passes; ecc run passes
   * - DR-11
     - Output budgets seemed to lose the launch clock's insertion delay.
     - minor
     - No fault. Budgets count from the mean clock arrival at the port
       registers, which carry no offset.
     - sign-off timing and the offset table
     - port budgets met at every corner with the tree built; no port register is offset
   * - DR-12
     - 14 um channels give rows under 14 um with no taps, and the memory row
       leaves 12.5 um channels.
     - serious
     - Channels of at least 16.5 um, bank pairs back to back (199.8 um a row),
       memory macros face to face, bounding width of 300 um or more.
     - early sign-off tap rule, floorplan check
     - early sign-off tap rule and floorplan check pass on the placed layout; the
       sign-off placement check (taps) passes on the routed layout
   * - DR-13
     - Each request holds an entry from S2 to S5, so at 16 entries only eight
       edits stay open at full rate.
     - minor
     - Stated in the plan. The block is signed off at 16 with a forward pool
       of four, and the throughput figure is measured at 16.
     - bench throughput run, synthesis at 16 and 64 in the run records
     - synthesis at 16, 48 and 64 recorded; workload at 16 reads 2000
   * - DR-14
     - A reply after a timeout can land in a reused entry or staging slot.
     - minor
     - Generation count in every entry for fabric replies. For memory replies
       see second review case 3.
     - bench case "late memory reply"
     - memory run passes
   * - DR-15
     - Moving a disabled bank's lines to another bank would alias 29-bit
       tags.
     - minor
     - The bank hash never changes with the enables.
     - bench case "bank disable"
     - config run passes (bank 3 disabled under traffic)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - case
     - failing case
     - severity
     - fix in the specification
     - covered by
     - result
   * - R2-1
     - Local edits fill two tables. The sockets of nodes A and B miss on lines
       homed at the other until both general pools are full, and each home's
       request needs a general entry, so neither drains.
     - serious
     - Local requests hold at most a capped share of the general entries (7
       of 12 at ``TXN_DEPTH`` 16), and the forward channel has its own
       dispatcher window.
     - message model (``full``, ``fault_no_local_cap``), bench case "both
       tables full"
     - message model passes and the fault deadlocks; table_full passes
   * - R2-2
     - An edit that evicts a victim has waiters on its line, its victim and
       its set, and its release wakes one of them. The others never run.
     - serious
     - Three wait queues per entry, and a release wakes the head of each.
     - pipeline model (``pipeline``, ``fault_wake_one``), bench case "waiters
       on line, victim and set"
     - pipeline model passes and the fault deadlocks; evict and cases runs pass
   * - R2-3
     - The 6-bit memory tag has no room for a generation, so a memory reply
       after a timeout can land in a reused staging slot.
     - serious
     - A timed-out edit keeps its staging slot, and with it the memory tags,
       until every outstanding read has returned.
     - bench case "late memory reply"
     - memory run passes
   * - R2-4
     - A stuck SRAM bit defeats the single ECC replay, because the
       write-back buffer has drained when the replay reaches S3 and the
       macro shows the error again.
     - serious
     - The lookup that sees the error writes the scrub through the write-back
       buffer and replays once as a corrected lookup from registered
       corrected ways. The bank is closed until the corrected ways are
       compared and the scrub is written. No dependence on the bypass.
     - pipeline model (``pipeline_stuck``, ``fault_ecc_bypass``), bench case
       "stuck bit"
     - pipeline_stuck passes and the fault replays twice; ecc run (stuck bit by repeated injection) passes
   * - R2-5
     - A link reset asserts asynchronously into logic with a synchronous reset
       that is still running on the other clock.
     - serious
     - Both edges of a foreign reset are synchronized into the running
       domain, the minimum reset pulse is 8 ns, and both sides stop FIFO
       transfers before either clears its pointers.
     - bench case "each reset alone", four-state reset simulation
     - reset runs pass; four-state reset simulation passes on the RTL and the routed netlist
   * - R2-6
     - After a core reset the block serves requests from stale home entries
       and other nodes still list it.
     - serious
     - After a core reset coherent requests are refused (REFUSED) until
       HOME_READY is written. The sweep leaves every remote entry invalid,
       and this node's remote requests wait for HOME_READY too.
     - bench case "core reset and HOME_READY"
     - reset_core passes

Functional ECO 1
----------------

The plan's section on the request turn was reviewed in the same way. The
change was first planned as an ECO on the routed database of release 1.1, and
rows ECO-2, ECO-3, ECO-5 and ECO-7 belong to that ECO. Its placed trials
missed setup (``runs/eco1.rst``), so the change entered the RTL and was laid
out by a new run, together with the port mends of ``runs/fault_*.rst``. The
ECO was not closed and its level was not signed off. The bench results below
come from the sign-off bench of the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - ECO-1
     - The bound fails whenever lane 0 uses the home directory cache. With
       the forward channel full and the turn up, the sockets' home-line
       lookups and the fabric request meet on the home cache, lane 1 gives way
       with a forward on a tag bank, and the request never issues.
     - serious
     - While the turn is up, lane 1 offers no forward as first or second
       choice and keeps its request on a conflict. Lane 0 takes its second
       choice or waits. The turn holds until a request issues.
     - bench case "fabric share" in the ``protocol`` run, with socket
       home-line hits throughout
     - passes on the patched RTL (worst wait 140 cycles, share 5 per 100);
       fails on release 1.1 (3,147 cycles, share 0)
   * - ECO-2
     - The new select arrives with the worst path of release 1.1, the count
       and turn are new deep endpoints, and copying whole fan-in cones would
       replace the repaired cells of the selection logic by raw synthesis
       output.
     - serious
     - Placed trial of the patched cones with every changed endpoint listed.
       The RTL change is written as a mask on the forward offers and an OR
       into ``lane0_yields``, kept through synthesis, so that the database
       can take the change at those nets.
     - placed trial (``flow/eco1.tcl``), sign-off goal on setup slack
     - the ECO was not closed: five placed trials missed by 113 to 279 ps at
       SS (``runs/eco1.rst``). The new run synthesizes the change without
       kept terms and meets setup at SS (README, "Targets and results")
   * - ECO-3
     - ``[frozen]`` placement fails in the frozen repair rounds, which resize
       old cells and run an unlocked detailed placement after the copy.
     - serious
     - Every start cell is dont_touch from the copy on and locked around
       each legalization of the ECO stage. Fill is named under ``except``.
     - ``frozen`` check of the ``kdir_eco1`` sign-off
     - not run, since the ECO was not closed
   * - ECO-4
     - The bound was stated in the dispatcher's terms, which a testbench
       written from the specification cannot see.
     - serious
     - Stated at the ports: worst wait and share of answers under a full
       forward channel, with the conditions and ``FORWARD_RUN``.
     - the same bench case, its figures as goals of ``kdir`` and ``kdir_eco1``
     - bench figures met and goals passed (``kdir_eco1``: design, bench and
       goals checks of ``13be3f4``; ``kdir``: whole sign-off run)
   * - ECO-5
     - The changed cones reach three clock-gate enables.
     - minor
     - Clock-gate cells stay and only their enables are rewired.
     - ``frozen`` check (clock_tree)
     - not run, since the ECO was not closed
   * - ECO-6
     - "Forwards keep three grants of four" was false, since ``F_DONE`` and
       second choices also take lane-1 grants.
     - minor
     - Restated as at most ``FORWARD_RUN`` forwards ahead of a waiting,
       admissible request, and as a share at the ports.
     - bench case "fabric share" (share figure)
     - passes
   * - ECO-7
     - Every scan flop's output is inverted, so an odd number of added flops
       inverts the rest of its chain.
     - minor
     - The scan shift test reads its expected values from the ECO netlist.
       The ECO stage writes the chain list with the new lengths.
     - scan shift simulation on the ECO netlist
     - not run, since the ECO was not closed
   * - ECO-8
     - Found by the new bench case: with the dispatcher fixed, a fabric read's
       ``F_DATA`` still waited thousands of cycles, because one-flit answers
       of the response channel entered the fabric send queue every cycle and
       the room for five flits never showed.
     - serious
     - A gathered data message holds back the one-flit messages of its
       channel until it is sent (``kdir_msg_out``, second patch).
     - bench case "fabric share"
     - passes with both changes; with the dispatcher change alone the first
       version of the case answered no fabric request in 3,000 cycles. The
       data reserve lowers fab_tx use in the memory run's data burst from 81
       to 83% to 77 to 81% (seeds 1 to 8), and that run's bound was set again
       at 75%
