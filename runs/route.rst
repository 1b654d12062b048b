First routed layouts
====================

The flow ran from synthesis to GDS at seven lanes in about 12 minutes on four threads
(placement 13 s, clock tree 350 s, routing 167 s, GDS 103 s).

Clock tree and shift hold
-------------------------

The first tree, built from an SDC derived from func.sdc with ``scan_en`` left free, passed the
flow's own timing but sign-off's shift mode failed hold by 0.59 ns at ss on 105 rx-to-core
synchronizer paths (``sfd_toggle`` to ``u_sfd_sync.meta_q``). In shift every register runs on
``scan_clk``, so those crossings become timed paths between trees that func never sees. The
stages now time four scenes with the project's own SDCs (func and shift, ss and ff) and repair
hold in both modes.

==========================  =========  ===================  ===================  ===========
Stage                       core_clk   Worst hold ff        scan_clk hold        Utilization
                            setup ss   (func)               ss / ff
==========================  =========  ===================  ===================  ===========
placed, ideal clocks        +0.103     n/a                  n/a                  54.6%
tree, before repair         -0.670     -0.166               -0.442 / -0.268      55.3%
after tree and repair       +0.501     +0.150               +0.349 / +0.150      55.5%
routed, extracted           +0.393     +0.131               +0.456 / +0.065      55.7%
==========================  =========  ===================  ===================  ===========

The detailed router left no DRC marker. Global routing reported 1,294 tracks over the
adjusted capacity on 829 gcell edges, all with free physical tracks.

Clocks
------

==========  ======  ==============  ======  =================
Clock       Corner  Insertion ns    Skew    Limit
==========  ======  ==============  ======  =================
core_clk    ss      4.171 to 4.560  0.389   4.5 ns, 0.6 ns
rx_clk_*    ss      1.50 to 2.39    <=0.17  3.5 ns, 0.6 ns
hclk        ss      2.80 to 2.89    0.085   0.6 ns skew
scan_clk    ss      6.85 to 7.29    0.440   0.6 ns skew
==========  ======  ==============  ======  =================

core_clk insertion misses its 4.5 ns limit by 60 ps at ss. The same tree settings gave 4.19 ns
on the RTL before the register reduction, so the result moves by about 0.5 ns with placement:
the gated correction-stage registers of each lane spread over about 1 mm. Not tried yet: a
hand-built trunk down the column gap, or keeping each lane's correction registers together.
