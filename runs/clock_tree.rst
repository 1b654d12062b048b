core_clk trunk
==============

Until commit 5ee6327 the core_clk tree was the tree builder's own, built at three load ratios with
the earliest kept. It was 15 to 18 cells deep, and at the slow corner it reached the registers
3.978 to 4.479 ns after the pin with the layout tool's extraction. With the extraction that
sign-off makes (``flow/handoff_spef.tcl``, which counts each via's resistance) the same layout
reads 4.145 to 4.683 ns, over the 4.5 ns limit that matches the ODU multiplexer. We replaced it
with the trunk that the plan describes, built by ``flow/clock_trunk.tcl``:

* a clkbuf_16 at the core_clk pin drives the trunk down the column gap to the middle channel;
* two clkinv_16 spine drivers there feed the channels above and below;
* in every channel a clkinv_8 branch driver sits on the trunk and a clkbuf_16 repeater halfway
  to each tap region (west band, gap, the free foot of column B, three parts of the east band);
* a clkbuf_16 tap at the centre of each region's sinks, two where a region holds more than 900,
  and one beside every SRAM clock pin;
* one copy of each clock gate per tap region that its registers occupy, fed where the taps are,
  so a gate and its small tree stand in for a tap and its tree.

The tree builder works only below the taps and gates, with a slew aim of 0.35 ns at the
registers. Delay cells in front of early taps, gates and scan_clk branches then balance the
regions (``flow/clock_balance.tcl``).

Trials at the tree stage
------------------------

Each trial built the tree on the placed design of commit 5ee6327 and balanced it; the figure is
the latest region's mean arrival at the slow corner on the placement estimate, which runs about
0.1 ns below the routed and extracted figure. The tree builder reported 4.18 to 4.28 ns for its own
tree on the same estimate.

=====  ===========================================================  ==============
Trial  Change                                                       Latest region
=====  ===========================================================  ==============
e1     clkbuf_16 root, centre and drive points, one branch net per  6.78 ns
       channel, gates as leaves (their trees not balanced)
e3     gate copies beside the taps, branch driver and repeater,     4.70 ns
       spine split in two
e4     drive point per channel left out                             4.33 ns
e5     spine, branch and repeater as clkinv_16                      4.00 to 4.13
e6     root and repeater buffers again (an inverter loads the mux   4.01 to 4.07
       with 0.04 pF), clkinv_8 branch drivers, regions over 900
       sinks split
e7     regions split at 450 or 300 sinks                            3.94 to 4.20
e8     slew aim 0.30 or 0.35 ns, or clusters of 40                  3.87 to 4.06
e9     three spine drivers, slew aim 0.35 or 0.40 ns                3.97 to 4.09
=====  ===========================================================  ==============

At the slow corner a clkbuf_16 takes 0.45 to 0.75 ns to drive 0.2 to 0.5 pF of branch, so every
stage of the trunk counts. Smaller regions loaded the repeaters with more taps and gained
nothing, and a higher slew aim let the leaves drive more registers, so the trees below the taps
came out a level shallower. e8 with the 0.35 ns aim and two spine drivers was kept.

Two faults on the way
---------------------

The first routed trial (``build/tree2``) named each trunk net after its cell. A SPEF reader then
takes the net's nodes for the cell's pins and drops the net's parasitics, so the trunk read 1 ns
faster than it is. The nets now end in ``_net``. A later clock report read a SPEF extracted
from the DEF of the run before, whose names did not match the netlist, and again read 2.9 ns;
its 81,892 warnings gave it away. The figures below come from matching files only.

Balancing and the slew aim
--------------------------

The first release trial (``rel2``, commit 1e220b2) padded every region to within one delay cell
of the latest in each round. The overshoot of one round then set the next round's latest, and
the regions crept from 3.86 to 4.16 ns over eight rounds. A fixed target (the first round's
latest) stopped the creep but left the cells' undershoot, and the scan_clk branches ended 0.611
ns apart. The balance now fills four fifths of each gap and pads only regions more than 0.25 ns
early (0.15 ns for the scan_clk branches), as in the trial layout ``build/tree2``.

``rel2`` also failed sign-off's clocks check, and nothing else: with the slew aim of 0.35 ns at
the slow corner, 396 of 25,978 clock pins saw more than 150 ps at the typical corner (worst 176
ps at ``g_lane[4].u_frontend.entry_q[6][20]``). The aim is now 0.25 ns.

================================  ================  ================  ================
Layout, slow corner               tree2 (aim 0.35)  rel2 (aim 0.35,   935a910 (fixed
                                                    creeping target)  target)
================================  ================  ================  ================
core_clk insertion                3.606 to 3.965    4.042 to 4.316    3.619 to 4.071
core_clk skew                     0.359             0.274             0.452
scan_clk skew (shift)             0.505             0.486             0.611
================================  ================  ================  ================

Result
------

Before is the release of commit 70a18db (sign-off run ``release``, the builder's tree), after is
release 1.0 (run ``rel5``, commit 8c9ff55). Insertion and skew are from the project's clock
report on sign-off's extraction, clock power and slack from sign-off, clock cells from
sign-off's power table (buffers, inverters, delay cells, gates and muxes on clock nets).

=================================  =======================  =======================
Figure                             before                   after (release 1.0)
=================================  =======================  =======================
core_clk insertion, ss             4.145 to 4.683 ns        3.631 to 3.999 ns
core_clk skew, ss                  0.538 ns                 0.368 ns
core_clk insertion, ff             1.497 to 1.667 ns        1.312 to 1.507 ns
rx_clk insertion, ss               at most 2.741 ns         at most 2.451 ns
hclk skew, ss                      0.056 ns                 0.128 ns
scan_clk skew, ss (shift)          0.763 ns                 0.457 ns
clock cells                        2,676, 0.033 mm2         2,031, 0.040 mm2
clock power, tt (estimate)         54.1 mW                  51.9 mW
setup, func ss / shift ss          +0.808 / +13.737 ns      +0.552 / +15.290 ns
hold, func ff / shift ff           +0.098 / +0.085 ns       +0.092 / +0.092 ns
utilization                        54.8%                    54.8%
=================================  =======================  =======================

The trunk meets the aims of the specification at the slow corner, 4.0 ns of insertion and 0.4 ns
of skew, with the SRAM clock pins on taps of their own and balanced with the registers. It has a
quarter fewer clock cells and 4% less clock power, but 0.007 mm2 more clock cell area, which the
strong trunk cells, the delay cells of the balance and the gate copies take.

Leaves split in the ECO
-----------------------

Release 2.1's first layout (run ``rel21``) put one rx_clk leaf inverter of lane 1 between three
registers beside the core and one beside the lane, 840 um apart, and sign-off read 170.5 ps of
clock slew at tt there. The ECO stage now gives such a leaf a copy of its driver for each group of
loads that stands more than 200 um from the rest, on the same input net, so depth and polarity
stay the same (``flow/eco.tcl``, runs/release_2.1.rst). In run ``rel22`` the lane 1 registers read
53 and 61 ps, the design's worst 130.5 ps, and rx_clk_1's insertion at ss stayed at 1.395 to
1.525 ns.

