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
