Hand-off from the matched extraction
====================================

We rebuilt the hand-off of the release 1.0 layout (the routed build of
``5f81359``) with the scripts of ``ab0df92`` and ``3d7c499``, against the
release sign-off run of that build in ``build/signoff_release``
(``SIGNOFF_OUT=build/signoff_release``). Every run below used
``FLOW_THREADS=1`` and ``make -j6`` with ``-o`` on the final stage files.

Clock arrivals
--------------

The hand-off SPEF came from the router's extractor, which reads the
technology LEF with no resistance on the cut layers. The mean clock arrivals
in the hand-off constraints were therefore 13 to 23 ps below those of
sign-off's extraction. The hand-off now extracts each corner in the open
timer with the cut resistances of the settings, as sign-off does, and the
result equals sign-off's ``parasitics/CORNER.spef`` apart from the date
line:

.. code-block:: text

   kdir_SS.spef equals sign-off's build/signoff_release/parasitics/SS.spef.
   kdir_TT.spef equals sign-off's build/signoff_release/parasitics/TT.spef.
   kdir_FF.spef equals sign-off's build/signoff_release/parasitics/FF.spef.

A new step measures the mean arrivals again on sign-off's SPEF
(``SIGNOFF_OUT``), in a session like that of the constraints, and the summary
fails beyond 2 ps. We first fed it the router's SPEF of release 1.0. Every
figure failed and ``make`` stopped without a summary:

.. code-block:: text

   func  core_clk  SS         343.9     366.7      -22.8  FAIL
   func  host_clk  SS         303.5     316.9      -13.4  FAIL
   func  fab_clk   SS         304.0     319.5      -15.6  FAIL
   shift scan_clk  SS         334.1     353.0      -18.9  FAIL
   FAIL func core_clk SS: hand-off 343.9 ps, sign-off 366.7 ps, -22.8 ps beyond 2 ps
   make: *** [flow/handoff.mk:160: build/handoff_bad/kdir_handoff_summary.txt] Error 1

A missing sign-off SPEF stops ``make`` at the arrival step
(``FAIL .../parasitics/SS.spef is missing``), and the summary alone fails on
it too. A figure that does not parse fails as ``unparsed line 'host_clk
nan'``.

.. list-table:: Mean clock arrival in ps
   :header-rows: 1

   * - mode
     - clock
     - corner
     - router SPEF
     - matched SPEF
     - sign-off
   * - func
     - ``core_clk``
     - SS
     - 343.9
     - 366.7
     - 366.7
   * - func
     - ``core_clk``
     - TT
     - 268.7
     - 291.2
     - 291.2
   * - func
     - ``core_clk``
     - FF
     - 228.6
     - 251.3
     - 251.3
   * - func
     - ``host_clk``
     - SS
     - 303.5
     - 316.9
     - 316.9
   * - func
     - ``host_clk``
     - TT
     - 233.9
     - 247.9
     - 247.9
   * - func
     - ``host_clk``
     - FF
     - 197.4
     - 212.1
     - 212.1
   * - func
     - ``fab_clk``
     - SS
     - 304.0
     - 319.5
     - 319.5
   * - func
     - ``fab_clk``
     - TT
     - 236.1
     - 251.8
     - 251.8
   * - func
     - ``fab_clk``
     - FF
     - 200.5
     - 216.5
     - 216.5
   * - shift
     - ``scan_clk``
     - SS
     - 334.1
     - 353.0
     - 353.0
   * - shift
     - ``scan_clk``
     - TT
     - 258.7
     - 277.6
     - 277.6
   * - shift
     - ``scan_clk``
     - FF
     - 218.4
     - 237.8
     - 237.8

Sign-off's own register latencies (``sink`` lines of
``timing/MODE/CORNER/sta.tsv``) average within 0.6 ps of these figures, for
example 367.3 ps for ``core_clk`` at SS. Sign-off reads the sequential
Liberty with the clock gates' ``when`` conditions removed, which the hand-off
sessions keep. We did not check whether that accounts for the difference.

Reset pins in the Liberty views
-------------------------------

The views read the reset pins with up to 274 ps more setup slack than the
netlist. The model's setup arcs at these pins count from the block's clock
pin, so each holds the data path less the insertion delay at the capture
register:

.. code-block:: text

   pin("core_rst_n") ... related_pin : "fab_clk"; timing_type : setup_rising;
    values("365.42,366.54,367.65, ...      (release 1.0, SS)

Sign-off times these paths by ``set_max_delay 800 -ignore_clock_latency``,
so the netlist counts the whole 630.1 ps from ``core_rst_n`` to
``u_fab_link.in_use[1][4]`` plus 35.8 ps of setup. Behind the wrapper the
model's clock pin has no latency to ignore, and the tree's 290 ps or so went
missing. ``flow/views.tcl`` now writes a second model with ideal clocks, each
at the routed clock slew of the register of its worst reset path, and takes
the reset pins' setup arcs from it. At a zero clock slew the setup time read
5 ps long. The combinational arcs to the ready and credit outputs were right
before and are kept.

The summary now fails when the worst slack of a port group differs by more
than 10 ps between the model and the netlist. With the old views and the
matched extraction it failed at every corner:

.. code-block:: text

   SS     setup reset inputs               3    134.0    408.2    274.2  core_rst_n  FAIL
   FAIL SS setup reset inputs: model 408.2 ps against netlist 134.0 ps, +274.2 ps beyond 10 ps

.. list-table:: Reset inputs, worst setup slack in ps
   :header-rows: 1

   * - corner
     - netlist
     - model before
     - model after
     - largest port difference
   * - SS
     - 134.0
     - 408.2
     - 134.6
     - +0.5
   * - TT
     - 334.1
     - 470.6
     - 334.7
     - +0.7
   * - FF
     - 446.0
     - 470.0
     - 446.2
     - -0.3

Every other port group moved by less than 0.1 ps and stays within 10 ps
(largest group difference 2.7 ps, ``memory outputs`` setup at SS). On the
router's SPEF the new views agree as well, with the largest port
differences +0.5, +0.7 and -0.3 ps.

Run time
--------

``make handoff`` took 883 s with every step rerun and 734 s for the last
run, which left the arrival steps standing, both beside other jobs on the
machine. The open timer's read-back of the netlist with the 308 MB SPEF is
the longest step, 393 to 541 s against 160 to 213 s for release 1.0. Each
extraction takes 194 to 234 s, against 8 s for the router's. Each view takes
117 to 153 s, against 80 to 91 s with one model on the same SPEF.

Release 1.1 build
-----------------

``make -j 3 handoff`` on the clean clone of ``a5c481f``, after its
``make signoff`` and beside its release run, took 16 minutes. It compared
the arrivals with the ``make signoff`` run's own SPEF (the default
``SIGNOFF_OUT``) and passed::

    handoff: 20 files in build/flow/handoff/MANIFEST.md5
    func  core_clk  SS         346.2     346.2        0.0
    shift scan_clk  FF         228.5     228.5        0.0
    kdir_SS.spef equals sign-off's build/signoff/kdir/parasitics/SS.spef.
    6981 port checks compared, 0 timed on one side only.

Every port group agrees within 5.4 ps (``memory inputs`` hold at SS). Port
by port the model is at most 2.8 ps optimistic and 13.5 ps pessimistic, the
latter at ``mem_rsp_rdata[212]`` hold at SS. The reset pins lie between
+2.4 ps (``fab_rst_n`` at TT) and -9.3 ps (``host_rst_n`` at SS), wider than
the 0.7 ps on the release 1.0 layout. The netlist's worst reset path of
``host_rst_n`` at SS now ends at ``u_host_link.u_response_header_fifo.write_gray[1]``
(``make reset_paths``), and the model reads that pin 9.3 ps pessimistic.
The cause of the gap was not traced.

The pin tables of the integration notes, rewritten by ``make pin_tables``
from this build, are the same as those of release 1.0 but for the caption.
The ECO stage of this build passed its design through and ran no router, so
the script now takes the router count of the stage before it in that case.

Build of b8e1946
----------------

``make handoff`` (one job, two threads) on the clean clone of ``b8e1946``,
after the flow and views of its ``make signoff`` and beside that run's whole
sign-off, from 23:20 to 00:05 on 2026-12-24 and 25. The views, extractions
and constraints were written by ``make signoff``'s build step; this run
added the read-backs, the arrival measurements on the sign-off run's SPEF,
the comparison and the manifest, and passed::

    handoff: 20 files in build/flow/handoff/MANIFEST.md5
    func  core_clk  SS         359.2     359.2        0.0
    shift scan_clk  FF         226.6     226.6        0.0
    kdir_SS.spef equals sign-off's build/signoff/kdir/parasitics/SS.spef.
    6981 port checks compared, 0 timed on one side only.

Every mean arrival of both modes at SS, TT and FF equals sign-off's
(0.0 ps). Every view read back clean. Every port group's worst slack in the
Liberty model lies within 6.3 ps of the routed netlist's, the widest being
the reset inputs' setup at SS (289.7 ps in the netlist, 283.4 in the model,
at ``fab_rst_n``); the next port by port is ``mem_rsp_valid`` hold at SS,
5.3 ps, both with the model the more pessimistic. The routed
offsets of the scheduled macro clock pins at SS are -102.5 to -95.0 ps
(intended -100), -55.2 to -54.9 (-60) and -67.1 to -60.0 (-70). The
netlist read-backs took 373 to 456 s each, the extractions 145 to 213 s.

Build of 1173222
----------------

``make handoff`` (one job, two threads) on the clean clone of ``1173222``,
the layout of the gather mend, after the flow and views of its ``make
signoff`` and beside that run's whole sign-off, from 07:55 to 08:13 on
2026-12-25. As for ``b8e1946``, the views, extractions and constraints came
from ``make signoff``'s build step; this run added the read-backs, the
arrival measurements on the sign-off run's SPEF, the comparison and the
manifest, and passed::

    handoff: 20 files in build/flow/handoff/MANIFEST.md5
    func  core_clk  SS         323.3     323.3        0.0
    shift scan_clk  FF         214.7     214.7        0.0
    kdir_SS.spef equals sign-off's build/signoff/kdir/parasitics/SS.spef.
    6981 port checks compared, 0 timed on one side only.

Every mean arrival of both modes at SS, TT and FF equals sign-off's
(0.0 ps). Every view read back clean. Every port group's worst slack in the
Liberty model lies within 5.6 ps of the routed netlist's, the widest being
the fabric inputs' hold at SS (80.1 ps in the netlist, 74.6 in the model, at
``fab_rx_vc[0]``, the model the more pessimistic), then ``mem_rsp_valid``
hold at SS (4.3 ps); the reset inputs' setup lies within 2.0 ps at every
corner. The routed offsets of the scheduled macro clock pins at SS are -94.7
to -90.7 ps (intended -100), -54.0 to -49.8 (-60) and -74.3 to -56.5 (-70).
The netlist read-backs took 244 to 253 s each, the extractions 109 to 136 s.
The same run on the working build of the same layout, against the slack
check's extraction of ``signoff run --only slack``, gave the same figures.

Not checked
-----------

- On the release 1.0 layout no ``make signoff`` folder existed, so the
  default ``SIGNOFF_OUT`` was first exercised on the release 1.1 build.
- The chip constraints in the reset note were tried on the SS view only.
- The views were written in the router's session. With ``VIEWS_RUN`` set to
  the open timer they were not run.
