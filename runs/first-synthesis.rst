First synthesis and the lane count
==================================

Run on commit 4475af5 (RTL of every unit), with the flow's synthesis script at the mission
clock, the slow corner (ss_100C_1v60) for the cells and the SRAMs' typical views, registers
kept as written. One run for each lane count, everything else equal.

=====  ============  =========  =============  ============  =====================
LANES  Std cells     Registers  Std cell area  Macro area    Slack by the estimate
=====  ============  =========  =============  ============  =====================
8      107,626       31,946     1.280 mm2      2.658 mm2     +0.25 ns
7      94,088        28,075     1.121 mm2      2.373 mm2     +0.30 ns
6      80,351        24,076     0.961 mm2      2.089 mm2     +0.17 ns
=====  ============  =========  =============  ============  =====================

The plan sets LANES to the value between 5 and 8 whose cell count comes nearest 90,000.
Seven lanes give 94,088 (4,088 away), six give 80,351 (9,649 away), so LANES is 7. The
floorplan keeps its two macro columns and leaves the fourth row of column B to logic.

The synthesized area misses the plan. At seven lanes the logic is 1.121 mm2 against a
budget of 0.92 mm2 (R12). The registers alone (28,075, about 0.6 mm2 before scan) take
two thirds of the budget. By unit, a lane holds about 810 registers in the correction stage
(six 64-bit banks: entry, entry plus one cycle, egress ToD, new field, field copy, old field),
880 in the GMP engine (byte-source delay line and framer buffer), 560 in the parser, 420 in
the transcoder, 320 in the ingress (two 64-bit queue entries, capture and adjust stages) and
280 in the front end (the 8-entry FIFO). The shared units hold about 2,350 registers in the
AHB side (a 984-bit status snapshot and its mirror) and 1,664 in the ToD spine.

With scan (about 5.6 um2 more per register), taps and the tree, the final cells would come to
about 1.42 mm2, and with the macros the core at 55% to about 6.9 mm2. That is the plan's core,
with no margin. The register banks above are where area can be recovered without losing
function, and that work is listed as open.

The estimated slack was met at every lane count. The latest paths ran through the 64-bit
subtracts (correction ``new_cf``, parser ``file_value``), each already in a stage of its own.
