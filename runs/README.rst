Runs
====

One row for each run that decided something. Slack is at the slow corner for setup and the
fast corner for hold, after extraction where the stage is routed. The records beside this file
give the paths, causes and fixes.

=======  ==========================  =========  ==========  ========  ========  =========  =====  ==========  ==========================
Commit   Run                         Stage      WNS ns      TNS ns    Hold ns   Overflow   DRC    Cell mm2    Record
=======  ==========================  =========  ==========  ========  ========  =========  =====  ==========  ==========================
4475af5  first synthesis, 8 lanes    synthesis  +0.25 est.  0         n/a       n/a        n/a    1.280       first-synthesis.rst
4475af5  first synthesis, 7 lanes    synthesis  +0.30 est.  0         n/a       n/a        n/a    1.121       first-synthesis.rst
860a1be  first placement, 8 lanes    placed     -0.148      -0.292    n/a       n/a        n/a    1.579       first-synthesis.rst
8e448d9  first route, 7 lanes        routed     +0.334      0         +0.127    not kept   0      1.565       route.rst
91cf7c5  after register reduction    synthesis  +0.13 est.  0         n/a       n/a        n/a    1.064       area.rst
91cf7c5  route, four timing scenes   routed     +0.393      0         +0.065    1,294      0      1.452       route.rst
91cf7c5  whole sign-off run          sign-off   +0.553      0         +0.096    not kept   0      1.380       signoff.rst
cfcde13  route of the frozen RTL     routed     +0.847      0         +0.049    not kept   0      1.447       signoff.rst
cfcde13  trial flow3                 routed     +0.607      0         +0.069    not kept   0      1.457       area.rst
cfcde13  trial flow4a                routed     +0.162      0         +0.076    not kept   0      1.447       area.rst
863eb63  trial flow4b, kept          routed     +0.341      0         +0.081    not kept   0      1.427       area.rst
863eb63  whole sign-off full2        sign-off   +0.299      0         +0.083    not kept   0      1.354       signoff.rst
32131a5  ECO on extracted wires      routed     +0.605      0         +0.081    not kept   0      1.427       signoff.rst
81f539d  whole sign-off full3        sign-off   +0.808      0         +0.085    not kept   0      1.354       signoff.rst
94d2f7a  whole sign-off full4, PASS  sign-off   +0.808      0         +0.085    not kept   0      1.354       signoff.rst
5ee6327  trunk trials e1 to e9       tree       n/a         n/a       n/a       n/a        n/a    n/a         clock_tree.rst
5ee6327  trunk trial build/tree2     routed     +0.221      0         +0.075    not kept   0      1.424       clock_tree.rst
1e220b2  whole sign-off rel2         sign-off   met         0         met       not kept   0      n/a         signoff.rst
6eacb77  whole sign-off rel3         sign-off   +0.626      0         +0.092    2,709      0      1.358       signoff.rst
8c9ff55  whole sign-off rel5, 1.0    sign-off   +0.552      0         +0.092    2,709      0      1.358       signoff.rst
42543a5  bench, seeds 1 to 100       bench      n/a         n/a       n/a       n/a        n/a    n/a         bench_seeds.rst
c0e412e  whole sign-off rel11        sign-off   +0.552      0         +0.092    2,709      0      1.358       signoff.rst
b1c3620  bench, seeds 1 to 100       bench      n/a         n/a       n/a       n/a        n/a    n/a         bench_seeds.rst
86c6c98  whole sign-off rel12, 1.1   sign-off   +0.552      0         +0.092    2,709      0      1.358       signoff.rst
329c8bd  capture timing cap1         sign-off   +0.552      0         +0.092    n/a        n/a    n/a         capture.rst
91085d7  whole sign-off rel13, 1.2   sign-off   +0.552      0         +0.092    2,709      0      1.358       signoff.rst
4236fdb  ECO trials run1 to run5     ECO        -22.4 to    n/a       +0.089    n/a        0      1.448       eco_sync.rst
                                                +0.092
148135c  ECO trials run6 to run16    ECO        +0.101 to   0         +0.066    n/a        0      1.449       eco_sync.rst
                                                +0.268
de31562  ECO trial run19, kept       ECO        +0.107      0         +0.087    n/a        0      1.448       eco_sync.rst
74e6eb1  whole sign-off rel14, 1.3   sign-off   +0.184      0         +0.094    2,709      0      1.375       signoff.rst
9e64215  recovery trial rec1 (so1)   sign-off   +0.230      0         +0.082    n/a        0      1.362       recovery.rst
9e64215  recovery trial rec3 (so3)   sign-off   +0.225      0         +0.094    n/a        0      1.366       recovery.rst
9e64215  recovery trial rec6 (so6)   sign-off   +0.184      0         +0.093    n/a        0      1.366       recovery.rst
9e64215  recovery trial rec8 (so8)   sign-off   +0.181      0         +0.094    n/a        0      1.366       recovery.rst
298472d  whole sign-off rel15        sign-off   +0.181      0         +0.094    2,709      0      1.366       recovery.rst
8434a19  recovery trial rec9 (so9)   sign-off   +0.181      0         +0.093    n/a        0      1.366       recovery.rst
8434a19  whole sign-off rel16, 1.4   sign-off   +0.181      0         +0.093    2,709      0      1.366       recovery.rst
ba4bf50  2.0 tree trials cts1-11     tree       n/a         n/a       n/a       n/a        n/a    n/a         clock_gating.rst
ba4bf50  2.0 whole sign-off g20b     sign-off   +0.812      0         +0.112    n/a        0      1.279       clock_gating.rst
d189ac5  2.0 trials gx12 to gx17     routed     +0.824      0         +0.110    n/a        0      n/a         clock_gating.rst
dfa02c4  2.0 trial gx18, dropped     routed     -0.094      -0.094    +0.075    n/a        0      n/a         clock_gating.rst
89e2c11  2.0 whole sign-off g20c     sign-off   +0.802      0         +0.085    n/a        0      1.311       clock_gating.rst
ad5aab6  2.0 sign-off g20d, clone    sign-off   +0.802      0         +0.085    n/a        0      1.311       clock_gating.rst
98a4b2b  whole sign-off rel20, 2.0   sign-off   +0.802      0         +0.085    n/a        0      1.311       clock_gating.rst
d9f088b  2.0 again, run base20       sign-off   +0.802      0         +0.085    n/a        0      1.311       release_2.1.rst
0548b74  2.1 trial, items 2 3 6 7    routed     +0.831      0         +0.070    n/a        0      1.388       release_2.1.rst
0b19f9f  2.1 trial, and items 1 4    routed     +0.157      0         +0.049    n/a        0      1.426       release_2.1.rst
6ce015b  2.1 trial, all items        routed     +0.582      0         +0.103    n/a        0      1.424       release_2.1.rst
7ccd9cb  whole sign-off rel21, 2.1   sign-off   +0.725      0         +0.080    n/a        n/a    1.424       release_2.1.rst
b39fcff  whole sign-off rel22        sign-off   +0.725      0         +0.080    n/a        0      1.350       release_2.1.rst
b39fcff  bench, seeds 1 to 100       bench      n/a         n/a       n/a       n/a        n/a    n/a         bench_seeds.rst
553e8c0  whole sign-off rel23, 2.1   sign-off   +0.725      0         +0.080    n/a        0      1.350       release_2.1.rst
17878e2  bench, coverage, mutants    sign-off   n/a         n/a       n/a       n/a        n/a    n/a         release_2.1.rst
=======  ==========================  =========  ==========  ========  ========  =========  =====  ==========  ==========================

The overflow column counts tracks over the global router's adjusted capacity in the route
stage's first global route (the first GRT-9010 line of its log). For rel3, rel5, rel11, rel12 and
rel13 it is 2,709 tracks on 1,936 gcell edges (rel14's, rel15's and rel16's release database too); the route stage's later global routes read 2,310 after
repair and antenna diodes and 14 before the last detailed route, and rel11's ECO read 6. Every
such edge still had free physical tracks, and detailed routing finished without markers. "not
kept" means that the run's log was not kept, so its figure was not recorded. Cell area is the
flow's count (taps included) on routed rows and sign-off's count (no taps) on sign-off rows.
