Sizing synthesis and first placement
====================================

The first synthesis of the complete RTL was run at three transaction-table depths, with the
slow-corner LVT and RVT libraries, every register kept and the functional constraints. Area
includes the 20 macros (24,438 um2).

=========  =======  =========  ========  ==============  ==========================
TXN_DEPTH  Cells    Registers  Area um2  Cell area um2   core_clk estimate at synthesis
=========  =======  =========  ========  ==============  ==========================
16         137,818  29,886     44,538    20,100          -382 ps
48         205,760  37,528     53,303    28,865          -847 ps
64         236,359  41,320     57,594    33,156          -1,440 ps
=========  =======  =========  ========  ==============  ==========================

Every depth is well above the 80,000 cells of the estimate. At 48 the registers split as
u_table 12,315, u_host_link 8,090, u_fab_link 7,651, u_msg_out 1,465, u_mem_port 1,369,
u_dispatch 1,125, 626 in each tag bank and 253 in the home cache. The link adapters alone hold
15,700 flops, and each flop brings an inverter, because the kit's flops with a scan twin have
only an inverted output. Depth 16 is the nearest to the estimate, so the flow is sized for it.

Outline
-------

At 16 the cells and macros take 44,538 um2. For 62% starting utilization the L needs a core
of 71,830 um2. We keep the width at 302 um, which the bank rows need, and the notch at a third
of the width and half the height, which gives a die of 302 x 290.25 um with the notch above
(202, 145.26). The first outline, 302 x 251.64 um, would start at 72%.

First placement at depth 16
---------------------------

The first placement kept the synthesized logic in timing repair (no pin swaps, no rebuilt
cones) and used LVT and RVT only. Almost every unit missed core_clk::

    slack core_clk: wns -281.3 ps, tns -624506.0 ps, 4960 failing endpoints

The worst paths are deep logic inside one cycle: u_table.cand_entry to u_table.rep_line
(-281 ps), the tag banks' write-back buffer to its data (-189 ps in every bank), and the host
adapter's response queue to the staging macros (-234 ps). Allowing SLVT in layout, and then pin
swaps and rebuilt cones in timing repair, brought the placed design within the stage target.

====================================  ========  ===========  =========  ======
Placement                             WNS ps    TNS ns       Failing    SLVT
====================================  ========  ===========  =========  ======
LVT, RVT, logic kept                  -281.3    -624.5       4,960      0%
LVT, RVT, SLVT, logic kept            -106.6    -27.7        1,614      26%
LVT, RVT, SLVT, pins swapped, cones   -27.2     -4.1         492        24%
====================================  ========  ===========  =========  ======

The last row is the flow as it stands. Placed utilization of the L is 68.4% with 168,119
cells, taps and port buffers included, and host_clk and fab_clk meet.

Later revisions of the RTL at the same depth synthesize to about 140,000 cells and 26,900
registers. The last one (140,111 cells) placed with the same flow gives::

    slack core_clk: worst -4.5 ps, tns -11.6 ps, 4 failing endpoints
    slack host_clk: worst 64.2 ps, tns 0.0 ps, 0 failing endpoints
    slack fab_clk: worst 59.3 ps, tns 0.0 ps, 0 failing endpoints

It has 172,892 placed cells at 67.4% of the L, 18.9% of them SLVT, and 16 scan chains of
1,424 to 1,712 flops (12 in core_clk, 2 each in host_clk and fab_clk, the best split of 26,719
flops, with the longest 1.20 times the shortest). These are placement figures with ideal clocks
and no routing. The bank loop has yet to gain the early macro clocks of the clock-tree stage,
and hold is not repaired yet.
