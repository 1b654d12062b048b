Register reduction for area
===========================

The first routed layout at seven lanes (RTL of commit 8e448d9) reached 57.3% utilization, with
1.565 mm2 of cells on a die that already sits at the 7 mm2 outline, against the required 55%.
The plan's synthesized budget is 0.92 mm2 and synthesis gave 1.121 mm2. Registers were the
largest share (28,075 of 94,084 cells before scan), so we removed banks that held copies of
values kept elsewhere, without changing any port behaviour.

================================================  =========  =====================================
Change                                            Registers  How
================================================  =========  =====================================
GMP engine calendar delay line                    784        five bits a slot, a second copy of
                                                             the sequencer replays them
Correction stage old field and egress copy        1,001      16-bit one's-complement running sum;
                                                             the egress cycle comes from the tap
ToD spine taps                                    320        one ingress and one egress tap per
                                                             row, shared by its two lanes
================================================  =========  =====================================

=====================  =============  =============
Synthesis              Before         After
=====================  =============  =============
Standard cells         94,084         90,391
Registers              28,075         25,970
Standard cell area     1.121 mm2      1.064 mm2
Slack by the estimate  +0.29 ns       +0.13 ns
=====================  =============  =============

All nine bench runs passed with unchanged logs. On the next routed layout (commit c47d188's
flow) the cells came to 1.452 mm2 and utilization to 55.7%, still 0.7 points over.

The largest remaining bank, the 984-bit status mirror on the AHB side, cannot go without a
second wait state on reads during a snapshot update, which the interface does not allow. The
64-bit timestamp stages of the ingress and the parser were not changed, because merging them
lengthens the 64-bit subtract stages. The area miss stays open in signoff/pending.

Utilization under 55%
---------------------

The layout of the frozen RTL ended at 1.447 mm2 of cells and 55.6%. Counting the cells of that
layout by the step that made them showed where the area went after synthesis:

=================================  =======  =========  ===========================================
Cells                              Count    mm2        Made by
=================================  =======  =========  ===========================================
rebuffer*                          14,712   0.075      the placer's own timing repair, on ideal
                                                       clocks, kept in the netlist
taps                               57,569   0.072      tapcell, 14 um checkerboard
clock tree                         1,530    0.026      tree builder
hold*                              2,394    0.023      hold repair after the tree and on routes
=================================  =======  =========  ===========================================

Three changes followed, each judged on a whole trial run (``build/flow3``, ``build/flow4a``,
``build/flow4b``):

* The placer keeps none of its timing buffers (``-keep_resize_below_overflow 0``). Electrical
  repair after placement then added 6,347 buffers in 3,585 nets in their place, so the cells after
  the tree fell only from 1.432 to 1.429 mm2. Setup after the tree was +0.24 ns estimated.
* The setup repair after the tree sized every cell for slack and upsized 15,000 cells on paths
  that met (+0.7% area). With ``-few_cells`` it changes failing paths only; the 11 endpoints that
  still failed (-0.82 ns on the placement's estimate) were repaired on the global routes. The
  repair on global routes keeps no setup margin now, since it read 0.15 ns where extraction later
  read 0.6 ns, and its 0.1 ns margin had upsized 3,400 cells.
* The core reaches 5.5 um from the die's edges (it was 8.5 to 15.4 um). The grid has no ring and
  the pins need no more room, so the core grows by 1.0% at the same 7 mm2 outline.

====================  ============  ============  ============  ============
Routed, extracted     frozen RTL    flow3         flow4a        flow4b
====================  ============  ============  ============  ============
placer buffers kept   yes           no            no            no
repair after tree     all cells     all cells     all cells     few cells
setup margin on GR    0.1 ns        0.1 ns        0             0
core margin           8.5-15.4 um   8.5-15.4 um   5.5 um        5.5 um
cells mm2             1.447         1.457         1.447         1.427
utilization           55.6%         55.7%         55.1%         54.8%
core_clk setup, ss    +0.847        +0.607        +0.162        +0.341
hold, ff              +0.049        +0.069        +0.076        +0.081
====================  ============  ============  ============  ============

Trial runs with the same settings differ by about 0.02 mm2 of cells from one placement to the
next, so the margin under 55% is small. The flow keeps the settings of flow4b.
