Whole sign-off runs
===================

First run
---------

``signoff run signoff/oboe_gmp.toml``, whole, in func and shift at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, on the routed layout of the RTL at commit 91cf7c5 and the configuration of
commit c47d188. It took 40 minutes on six cores. Verdict: SIGNOFF FAIL, 25 checks passed.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       34 of 34 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    4 of 6 items passed
           fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
           fail unread_input: 1 unread inputs not listed ...: htrans[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2289 crossings with no [[crossing]] entry
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 8 of 'npc.2 : min. npc spacing ...' at (2822.18, 958.93) ...
   ERROR record       runs/signoff.csv has no row for oboe_gmp

==========================  ==============
Figure                      Value
==========================  ==============
setup slack (all modes)     +0.553 ns
hold slack (all modes)      +0.096 ns
utilization                 55.67%
power (workload, tt)        298 mW (estimate: typical-only SRAM views)
static IR drop              0.17% (3.1 mV)
synthesized cells           90,391
router violations           0
==========================  ==============

What followed:

* structure and crossings: the lockup latches and ``htrans[0]`` are now listed under
  ``[[allow]]``, and each crossing under ``[[crossing]]`` with its scheme, in commit a218072. Not
  yet seen passing in a whole run.
* mutants: the baseline failed because Yosys reads products inside part-select indices with the
  wrong width (the parser stored only the top bytes of the correctionField). The RTL now uses
  case selects and 32-bit indices (commits 43e60e9 and cfcde13). The mutant run on that RTL
  caught 18 of 30 drawn mutants (bar 85%) and 16 of 20 control mutants (bar 70%); the miss is
  listed in signoff/pending.
* drc: eight npc.2 markers, the tie cell's spacing rule that the machine notes describe. The fix
  is placement padding on ``sky130_fd_sc_hd__conb_1`` before each legalization; it has not been
  made yet, so the row stays in signoff/pending.
* record: ``runs/signoff.csv`` needs a run with ``--record`` once the run is clean enough to keep.

Not run on the layout of the frozen RTL: the whole run. On that layout the layout checks that CI
runs (placement, grid, macros, slack, routing) passed, as did the scan flush of all 16 chains and
both equivalence proofs.

Layout of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The flow rebuilt from the frozen RTL (commit cfcde13) in about 13 minutes. Extracted at the end
of routing: core_clk setup +0.847 ns at ss, func hold +0.118 ns and shift hold +0.049 ns at ff,
91,453 synthesized cells (1.067 mm2), 1.447 mm2 of final cells and 55.6% utilization. With the
same configuration pointed at that layout, ``--only sdc,constrained,exceptions,macros,grid,
placement,routing,slack`` passed every item, and ``--early`` on its placed DEF passed lock,
placement, exceptions, constrained and sdc. The floorplan check failed only on utilization.

Second run: utilization and DRC settled, electrical failed
----------------------------------------------------------

After the utilization changes (runs/area.rst) the flow rebuilt the layout at commit 863eb63
(``build/flow``, placement, tree and routing of the settings tried as flow4b). The whole run
(``full2``, 39 minutes on eight jobs) passed 26 checks. DRC was clean: the eight npc.2 markers of
the first run had been ``and2_0`` cells abutting ``o21ai`` and ``buf_1`` cells on their left, not
tie cells, and the one-site padding that now covers ``and2_0`` removed them. drc failed only on
its pending row, which had nothing left under it. structure and crossings passed with the
configuration of commit a218072.

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 23 pins over; worst load_slew76336/A 2.077 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew76335/X 392.9 fF (at most 353.4)
           fail slew/func/tt_025C_1v80: 9 pins over; worst _096298_/B 1.439 ns (at most 1)
   OPEN  mutants      fail all: 60 % (at least 85), 18 of 30 caught

The slew misses sat on buffers that the routed stage's own electrical repair had added. The
router then took their nets round a crowded spot beside column B: the net from
``load_slew76335`` to ``load_slew76336``, two cells 378 um apart, ran out to x = 2579 um and up
to the die's north edge. A new ECO stage after routing (``flow/eco.tcl``) extracts, counts the
pins over a slew or load limit in both modes, and repeats repair, incremental routing and
extraction until none is left. On this layout one round took 50 pins to none, and setup and
hold were unchanged (core_clk +0.605 ns at ss, hold +0.081 ns at ff in the flow's own timing).
CI's layout checks now include electrical.

The mutant bar was met with two new bench runs (ptp_bursts and scan_mode, commit 86957bf):
26 of 30 drawn mutants are caught.

Third run: every check but its record
-------------------------------------

``full3`` ran on the ECO layout at commit 81f539d with ``--record``, in 41 minutes on eight
jobs (DRC took 41 of them). Verdict: SIGNOFF FAIL, 29 checks passed, and record failed only
because its pending row had nothing under it once the run had written ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       34 of 34 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       fail pending/*: nothing fails under the pending row oboe_gmp:record
           note: 15 figures were written to runs/signoff.csv, not compared

=========  ============  ========  ========  ========  ========
Mode       Check         ss        tt        ff        Unit
=========  ============  ========  ========  ========  ========
func       setup         +0.808    +2.560    +3.242    ns
func       hold          +0.364    +0.171    +0.098    ns
shift      setup         +13.737   +16.841   +17.448   ns
shift      hold          +0.364    +0.141    +0.085    ns
=========  ============  ========  ========  ========  ========

==========================  ==============================================
Figure                      Value
==========================  ==============================================
synthesized cells           91,453 (25,970 registers)
placed cells                106,207
cell area                   1.354 mm2 by sign-off's count, 1.427 mm2 with taps
macro area                  2.373 mm2
core, die                   6.939 mm2, 6.998 mm2
utilization                 54.77%
lines, branches covered     99.4%, 99.3%
mutants, drawn and control  26 of 30 (87%), 16 of 20 (80%)
power (workload, tt)        293 mW, 97 mW of it in the SRAMs (estimate)
static IR drop              0.17% (3.1 mV)
router and DRC violations   0, 0
==========================  ==============================================

The surviving drawn mutants, and what became of each after the closure work:

* 6, the parser's ``start0`` stuck at 1: it ends a frame at every control character in a gap,
  so marks there pop early. The specification now defines closely spaced starts and SFDs
  (Parser, Starts and SFDs close together), and the bench run ``line_errors`` sends them on
  lanes 1, 4 and 6. With the mutant copied by hand into lane 4, the frame after two stray SFDs
  comes out corrected where it must not be, and the run fails (two frames and the EVENTS count
  of lane 4). Not yet seen dead in a sign-off mutant run.
* 21, ``read_valid`` inverted in the correction stage's hold: still survives, and the argument
  is now checked. A check bound into every correction stage fails a run if a cf word reaches
  stage 2 before its entry is ready, or fewer than 16 words after its filing. The sign-off
  bench may not bind into the design, so the residence margin check compiles it with every
  bench run. The PTP runs see at least 253 words, but resets_together with seed 1 saw 31, so
  the earlier "at least 32 words" was a little too strong. ``+entry_lead_words=300`` makes the
  check fail.
* 28, the GMP engine's entry offset compared with 12 instead of 8: still survives, and the
  argument is now checked in the same way. The wider compare would overwrite unread bytes only
  if a block found five or more in the framer buffer, and the check fails a run when a block
  finds more than four. The runs see at most three. ``+framer_fill_bytes=2`` makes it fail.
* 1, ``take_kind_q`` never reset: still survives, because no port can show it in func mode.
  The sign-off mutant does not hold the register through a reset but loads it at every
  core_clk edge from the end of the slot line, which the core reset clears, and the core reset
  synchronizer keeps that reset for two edges after ``rst_n`` rises, so the register is zero
  before any later stage runs (only a pulse that sees no clock edge, possible in scan mode
  alone, would leave it stale). The core_reset and resets_together runs now decode every GFP-T
  frame from the first ODU0 frame after each reset, and with them the earlier hand copy, which
  held the old kind through the reset, fails resets_together on the first frame's superblock
  CRC-16, while the sign-off netlist with ``+signoff_mutant=1`` passes both runs.

Fourth run: SIGNOFF PASS
------------------------

With ``runs/signoff.csv`` committed and the pending list empty, ``full4`` ran on the same layout
at commit 94d2f7a in 45 minutes on eight jobs and ended ``SIGNOFF PASS oboe_gmp: 30 passed;
not applicable: frozen, rebuilt, levels, faults``. Its figures equal those of ``full3`` above,
and record passed all 17 items. The same run with ``--release`` at commit 70a18db (44 minutes)
also ended ``SIGNOFF PASS oboe_gmp: 30 passed``.

The project's own checks passed on the same layout: floorplan and scan (utilization 54.8%,
aspect 1.5000, macros, pin sides, 16 chains of 1,623 to 1,624 flops), scan flush of all 16
chains, restart phase (60 ns against 80 ns), four-state reset, residence margin (14 cycles
against 3), clock report (core_clk 3.978 to 4.479 ns at ss, skew 0.500 ns) and equivalence of
the synthesized and final netlists.

Release 1.0: the designed clock trunk
-------------------------------------

The layout was rebuilt with the core_clk trunk of ``flow/clock_trunk.tcl`` (runs/clock_tree.rst).
Each candidate was made by ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of its
commit, with an empty build folder, and the project's own checks ran beside sign-off.

* ``rel2`` (commit 1e220b2): every check passed but clocks. With a slew aim of 0.35 ns at the
  slow corner, 396 of 25,978 clock pins saw more than 150 ps at the typical corner (worst
  176.17 ps). The aim became 0.25 ns, and the balance stopped padding every region to within a
  cell of the latest, which had let the regions creep to 4.16 ns.
* ``rel3`` (commit 6eacb77): ``SIGNOFF FAIL oboe_gmp (not signed off): 28 passed; failed:
  electrical``. Two pins were over the 1 ns slew limit at ss, ``_122639_/A`` at 1.006 ns and
  ``_109840_/B`` at 1.005 ns, which the layout tool's extraction, with far less via
  resistance, put at 0.856 ns. The own checks passed, with core_clk at 3.632 to 4.000 ns and skew
  0.368 ns. The ECO's electrical rounds now count a pin from 0.85 ns and repair to 20% under the
  limit; on the same routed design the first round found 384 such pins and the second 18.
* ``rel5`` (commit 8c9ff55, the release): the stages up to routing were those of ``rel3``,
  whose inputs are unchanged in content, and the ECO, GDS, hand-off views and sign-off were made
  again. It ended ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record`` in 40 minutes, and every project check passed
  (floorplan and scan 14 of 14, scan flush of 16 chains, clock report, restart phase 60 ns,
  four-state reset, residence margin 14 cycles and read-to-pin 33 cycles against 44).
  ``--record`` wrote its figures into ``runs/signoff.csv``, committed after it.

=================================  ==============================================
Figure, rel5                       Value
=================================  ==============================================
setup, func                        +0.552 ns (ss), +2.645 (tt), +3.333 (ff)
hold, func                         +0.419 ns (ss), +0.194 (tt), +0.092 (ff)
setup, shift                       +15.290 ns (ss), +16.933 (tt), +17.538 (ff)
hold, shift                        +0.349 ns (ss), +0.193 (tt), +0.092 (ff)
clock slew at registers, tt        at most 127 ps (limit 150)
cells (sign-off, no taps)          1.358 mm2, utilization 54.83%
mutants, drawn and control         27 of 30 (90%), 16 of 20 (80%)
coverage                           lines 99.4%, branches 99.3%
power (workload, tt)               291 mW, 97 mW of it in the SRAMs (estimate)
static IR drop                     0.17% (3.1 mV)
router and DRC violations          0, 0
=================================  ==============================================

The surviving drawn mutants are 1, 21 and 28, as described above; mutant 6 is now caught.

Release 1.1: one run from an empty build folder
-----------------------------------------------

``rel11`` was the first such run; the bench changed after it (core_reset's 1522-byte frame,
runs/bench_seeds.rst), so the release run was made again as ``rel12`` (below).

``rel11``: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit c0e412e, with
an empty build folder and only HOME, PATH and the kit's and flow's paths in the environment, built every stage from synthesis to the hand-off
views and ran sign-off and the project's checks beside it, in 57 minutes. Since release 1.0 only
the bench, the specification's text, the project's checks and the records had changed
(runs/bench_seeds.rst).

* ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
  The figures equal those recorded at ``rel5`` to the last digit, so ``--record`` left
  ``runs/signoff.csv`` unchanged, and the clock report is the same line for line.
* Project checks: floorplan and scan 14 of 14 (utilization 54.8%), scan flush of 16 chains of
  1,623 to 1,624 flops, clock report PASS, restart phase 60 ns (limit 80), four-state reset
  PASS, residence margin 14 cycles over 2,097 fields and read-to-pin 32 cycles (limit 44), now
  from sign-off's seed and equal to sign-off's bench figure.
* Afterwards in the same checkout: ``make handoff-check`` PASS (every setup and hold figure
  within 5.2 ps, SPEF capacitance within 0.01%), ``make equivalence`` EQUIVALENT for the
  synthesized, placed and final netlists, ``make bench-cases`` 11 of 11.
* Synthesis 91,453 cells (1.067 mm2); final cells 1.432 mm2 with taps; the route stage's first
  global route 2,709 tracks over adjusted capacity on 1,936 gcell edges, all with free tracks;
  routing and DRC clean.

The mutants (27 of 30, 16 of 20 in control logic) and their survivors are those of release 1.0;
``signoff run --only design,bench,coverage,mutants`` on the new bench (run ``fn12``) gave the
same survivors before the release run.

``rel12``, the release: the same command in a clean checkout of commit 86c6c98, with an empty
build folder and the same environment, in 54 minutes.

* ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
  Every figure of the report equals ``rel11``'s (and so ``rel5``'s) but the bench's simulation
  time, ``runs/signoff.csv`` is unchanged, and the clock report is the same line for line. The
  final DEF and netlist are byte for byte those of ``rel11``.
* Mutants 27 of 30 and 16 of 20 in control logic, with the same survivors (1, 21, 28); coverage
  lines 99.4%, branches 99.3%; gate-level bench on the synthesized and final netlists PASS.
* Project checks as in ``rel11``: floorplan and scan 14 of 14, scan flush 16 of 16 chains, clock
  report PASS, restart phase 60 ns, four-state PASS, residence margin 14 cycles over 2,097 fields,
  read-to-pin 32 cycles. Afterwards in the same checkout: ``make handoff-check`` PASS (within 5.2
  ps), ``make equivalence`` EQUIVALENT (synthesized, placed, final), ``make bench-cases`` 12 of 12.


Release 1.2: the capture mode
-----------------------------

Capture (``scan_mode`` 1, ``scan_en`` 0) joined the sign-off configuration as a third mode, with
``constraints/capture.sdc`` and its own ``scan_clk`` and port entries, no easier than shift's.
Run ``cap1`` timed it on release 1.1's layout and found no miss (runs/capture.rst), so no ECO
was made and the layout is release 1.1's.

``rel13``, the release: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
91085d7, with an empty build folder and only HOME, PATH and the kit's and flow's paths in the
environment, in 61 minutes.

* ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
  The slack check has 72 items (setup, hold, recovery, removal, pulse width, minimum period and
  output checks in three modes at three corners), all passed. Capture: setup +15.290 ns (ss),
  +16.933 (tt), +17.538 (ff); hold +0.349, +0.193, +0.092 ns, equal to shift's. Crossings 12 of
  12, with ``rst_n`` listed for capture as scheme ``other``.
* Every func and shift figure equals release 1.1's. ``--record`` changed two figures in
  ``runs/signoff.csv``: the timed endpoints (109,750 to 177,593) and the exceptions (10 to 12),
  since the third mode adds its endpoints and its two case analyses.
* The final DEF and netlist are byte for byte those of ``rel12``.
* Mutants 27 of 30 and 16 of 20 in control logic, survivors 1, 21 and 28 as before; coverage
  lines 99.4%, branches 99.3%.
* Project checks: floorplan and scan 14 of 14, scan flush 16 of 16 chains, clock report PASS
  (now with capture, whose ``scan_clk`` figures equal shift's), restart phase 60 ns, four-state
  PASS, residence margin 14 cycles over 2,097 fields, read-to-pin 32 cycles, and the capture
  crossing table PASS with no miss at any corner and ``scan_en`` settling within 14.124 ns at ss.

Release 1.3: rel14
------------------

``rel14``, the release: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
74e6eb1, with an empty build folder and only HOME, PATH and the kit's and flow's paths in the
environment, in 109 minutes. It built release 1.2's database from the unchanged RTL and
flow, then the functional ECO of ``eco/sync.patch`` on it, the hand-off views from the ECO
database, and signed off both, one after the other. Two earlier attempts were stopped: at 8dfd1bb
the project's clock report read scan_clk skew 0.663 ns at ss on the ECO layout (the clock buffers
of the new registers), and at de31562 the ECO configuration still excepted those buffers, which CI
then found matching nothing (runs/eco_sync.rst).

* Release 1.2's database: ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``. Its final DEF is ``rel13``'s byte for byte, and every figure is
  release 1.2's.
* The ECO database: ``SIGNOFF PASS oboe_gmp-sync: 30 passed; not applicable: rebuilt, levels, faults, record``.
  The slack check has 72 items, all passed: func setup +0.184 ns at ss (the
  synchronized flag of lane 3 to its parser's frame state, through the hold gate), hold +0.094 ns
  at ff; shift and capture setup +15.257 ns and recovery +14.794 ns at ss (``rst_n`` to a new
  synchronization register). Frozen 8 of 8 against release 1.2's final DEF (no start cell moved or
  removed, clock tree, pins, pin order, outline, met5 and via4 unchanged, with the 175 new clock
  sinks excepted). Goals: 2,141 cells added (at most 3,200), none removed or moved; 4,424 nets
  rerouted. Clock slew at tt at most 137 ps. Mutants 28 of 30 and 17 of 20 in control logic
  (survivors 1, 23, 99, 105, 111; every mutant drawn in the new logic was caught), coverage lines
  99.4%, branches 99.3%. Equivalence with the patched synthesis, crossings 12 of 12 (the moved
  bit with the FIFO words), DRC and LVS clean. ``--record`` added the configuration's 16 figures
  to ``runs/signoff.csv``.
* Project checks on the ECO layout: floorplan and scan 13 of 14 with utilization 55.1% listed in
  ``signoff/pending`` (chains 1,623 to 1,696, 4.5%), scan flush 16 of 16 chains, clock report
  PASS (core_clk 3.634 to 4.002 ns at ss, skew 0.367; scan_clk skew 0.488), capture crossings
  PASS (worst crossing +0.098 ns at ff), restart phase 60 ns, four-state PASS, residence margin
  14 cycles over 2,097 fields, read-to-pin 32 cycles.
* Afterwards in the same checkout: ``make equivalence`` EQUIVALENT five times (release 1.2's
  synthesized, placed and final netlists with its RTL; the patched synthesis with the patched RTL;
  the ECO netlist with the patched synthesis), ``make bench-cases`` 12 of 12 on the patched copy,
  and ``make handoff-check`` PASS (every figure within 6.3 ps, SPEF within 0.01%). The ECO netlist with the hold gate of lane 0 fed the lane reset on both
  inputs (a deliberately broken copy) was refused: the equivalence checker found a difference at the mapping buffer of lane 0 and exited 2, and the target failed.

Release 1.4, first declaration: rel15
-------------------------------------

``rel15``, the first release run of 1.4: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
298472d, with an empty build folder and only HOME, PATH and the kit's and flow's paths in the
environment, in 120 minutes. It built release 1.2's database from the unchanged RTL and flow, the
functional ECO on it, the area and power recovery on that (runs/recovery.rst), the hand-off
views from the recovered database, and signed off release 1.2's database and the recovered one,
one after the other. Release 1.3's database alone was not signed off again.

* Release 1.2's database: ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``, every figure release 1.2's.
* The recovered database: ``SIGNOFF PASS oboe_gmp-recovery: 30 passed; not applicable: rebuilt,
  levels, faults, record``. Slack 72 of 72: func setup +0.181 ns at ss (the synchronized flag of
  lane 3 to its frame state, as in release 1.3), hold +0.094 ns at ff; shift and capture setup
  +15.252 ns and recovery +14.790 ns at ss. Frozen 8 of 8 against release 1.3's final DEF with no
  change. Goals 9 of 9: none added, removed or moved, 1,939 resized, 4,584 nets rerouted, cell
  area 1,365,730 um2, power 292.845 mW. Electrical 28 of 28, DRC and LVS clean, equivalence with
  the patched synthesis, crossings 12 of 12, mutants 28 of 30 and 17 of 20 as before, coverage
  99.4% and 99.3%. ``--record`` added the configuration's 16 figures to ``runs/signoff.csv``.
* Project checks on the recovered layout: floorplan and scan 14 of 14 (utilization 54.9%), scan
  flush 16 of 16, clock report PASS (core_clk 3.634 to 4.004 ns at ss, skew 0.370; scan_clk skew
  0.486), capture crossings PASS (worst +0.102 ns at ff), restart phase 60 ns, four-state PASS,
  residence margin 14 cycles, read-to-pin 32 cycles.
* Afterwards in the same checkout: ``make handoff-check`` PASS (every figure within 6.4 ps of
  sign-off, SPEF within 0.01%), ``make equivalence`` EQUIVALENT six times, ``make bench-cases``
  12 of 12.

It was withdrawn as release 1.4 because the D-pin setup of shift and capture at ss fell 5.1 ps,
over the 5 ps that the recovery may cost (runs/recovery.rst).

Release 1.4: rel16
------------------

``rel16``, the release: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
8434a19 (the recovery's windows per path group), with an empty build folder and only HOME, PATH
and the kit's and flow's paths in the environment, in 118 minutes. It built and signed off what
``rel15`` did.

* Release 1.2's database: ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``, every figure release 1.2's.
* The recovered database: ``SIGNOFF PASS oboe_gmp-recovery: 30 passed; not applicable: rebuilt,
  levels, faults, record``. Slack 72 of 72: func setup +0.181 ns at ss, hold +0.093 ns at ff;
  shift and capture setup +15.264 ns and recovery +14.790 ns at ss, hold +0.352 ns at ss. Frozen
  8 of 8 against release 1.3's final DEF with no change. Goals 9 of 9: none added, removed or
  moved, 1,873 resized, 4,517 nets rerouted, cell area 1,366,094 um2, power 292.848 mW.
  Electrical 28 of 28, DRC and LVS clean, equivalence with the patched synthesis, crossings 12 of
  12, mutants 28 of 30 and 17 of 20 as before, coverage 99.4% and 99.3%. ``--record`` added the
  configuration's 16 figures to ``runs/signoff.csv``.
* Project checks on the recovered layout: floorplan and scan 14 of 14 (utilization 54.9%), scan
  flush 16 of 16, clock report PASS (core_clk 3.634 to 4.004 ns at ss, skew 0.370; scan_clk skew
  0.486), capture crossings PASS (worst +0.102 ns at ff), restart phase 60 ns, four-state PASS,
  residence margin 14 cycles, read-to-pin 32 cycles.
* Afterwards in the same checkout: ``make handoff-check`` PASS (every figure within 6.4 ps of
  sign-off, SPEF within 0.01%), ``make equivalence`` EQUIVALENT six times, ``make bench-cases``
  12 of 12.

Release 2.0 development runs: g20b and g20c
-------------------------------------------

Both are ``make gated-signoff`` in the development checkout, on the gated layout in
``build/gated`` under ``signoff/oboe_gmp_gated.toml`` (runs/clock_gating.rst). Neither is a release.

* ``g20b`` (commit ``ba4bf50``, 987 gates in name order): ``SIGNOFF FAIL oboe_gmp-gated (not signed
  off): 28 passed; failed: frozen, clocks, record``. Frozen: 340 signal pins moved and 311 changes
  of pin order. Clocks: 1,429 of 26,153 register clock pins over 150 ps at tt, 232.1 ps at worst.
  Record: no row for the configuration yet. Power 244.302 mW.
* ``g20c`` (commit ``89e2c11``, 1,549 gates over compact groups, release 1.4's pins, front ends
  ungated), with ``--record``: ``SIGNOFF PASS oboe_gmp-gated: 30 passed; not applicable: rebuilt,
  levels, faults, record``. Slack 72 of 72: func setup +0.802 ns at ss, hold +0.119 ns at ff;
  shift and capture setup +15.239 ns at ss, hold +0.085 ns at ff. Frozen 5 of 5. Goals 6 of 6:
  power 255.377 mW, cell area 1,311,468 um2. Clocks 39 of 39 (slew 132 ps at tt). DRC, LVS,
  routing and antennas clean, IR drop 0.16%. ``--record`` added the configuration's 16 figures to
  ``runs/signoff.csv``.
* ``g20d`` (commit ``ad5aab6``, a clean clone with an empty environment): ``SIGNOFF PASS
  oboe_gmp-gated: 30 passed; not applicable: lock, rebuilt, levels, faults``, on a final DEF and
  netlist identical to g20c's, with ``record`` 18 of 18 against g20c's figures.

Release 2.0: rel20
------------------

``rel20``, the release: ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of commit
``98a4b2b`` with an empty build folder and an empty environment, 63 minutes in all, with release 2.0
as the shipped design (runs/clock_gating.rst). ``SIGNOFF PASS oboe_gmp-gated: 30 passed; not
applicable: rebuilt, levels, faults, record``. Lock 2 of 2, frozen 5 of 5 against release 1.4's
final DEF as rebuilt in the same run, goals 6 of 6 (power 255.377 mW against at most 258.65, cell
area 1,311,468 um2 against at most 1,366,094), slack 72 of 72 with the figures of g20c, clocks 39
of 39, DRC, LVS, routing and antennas clean, IR drop 0.16%. Every project check of ``make
signoff`` and the read-back of the hand-off views passed. Release 1.4's sign-off was not run
again; its chain was rebuilt to its final DEF, equal to ``rel16``'s (``make release14-check``).

Excerpt of its log (``build/gated/signoff/signoff.log``), one line a check, in the order they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        24 of 24 items passed, 58 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  frozen       5 of 5 items passed, 491 s
   PASS  antenna      1 of 1 items passed, 560 s
   PASS  placement    4 of 4 items passed, 619 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  electrical   28 of 28 items passed, 719 s
   PASS  macros       11 of 11 items passed, 737 s
   PASS  slack        72 of 72 items passed, 743 s
   PASS  corners      15 of 15 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  crossings    12 of 12 items passed, 844 s
   PASS  exceptions   3 of 3 items passed, 1059 s
   PASS  constrained  26 of 26 items passed, 1061 s
   PASS  clocks       39 of 39 items passed, 1062 s
   PASS  sdc          41 of 41 items passed, 1062 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  power        11 of 11 items passed, 1096 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  lvs          11 of 11 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 2323 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oboe_gmp-gated: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.1: rel21
------------------

``rel21``: ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of commit ``7ccd9cb`` with an
empty build folder and an empty environment (runs/release_2.1.rst). Release 2.1 has no ``[frozen]``
table; the project's pin checks passed. ``clocks`` failed 3 of 39 items, the clock slew at
registers at tt in each mode (170.5 ps against 150, four rx-side registers of lane 1), which
``signoff/pending`` lists. Excerpt of its log (``build/gated/signoff/signoff.log``) as it stood
3,614 s into the run, when ``drc``, ``goals`` and ``record`` had not
ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  bench        24 of 24 items passed, 1012 s
   PASS  placement    4 of 4 items passed, 1137 s
   PASS  grid         7 of 7 items passed, 1154 s
   PASS  antenna      1 of 1 items passed, 1379 s
   PASS  coverage     3 of 3 items passed, 1403 s
   PASS  crossings    11 of 11 items passed, 1624 s
   PASS  macros       11 of 11 items passed, 1940 s
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  parasitics   3 of 3 items passed, 2111 s
   PASS  electrical   28 of 28 items passed, 2110 s
   PASS  slack        72 of 72 items passed, 2120 s
   PASS  corners      15 of 15 items passed, 2122 s
   PASS  power        11 of 11 items passed, 2264 s
   PASS  rtl          7 of 7 items passed, 2265 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  exceptions   3 of 3 items passed, 2880 s
   PASS  constrained  26 of 26 items passed, 2883 s
   FAIL  clocks       36 of 39 items passed, 2885 s
   PASS  sdc          41 of 41 items passed, 2885 s
   PASS  lvs          11 of 11 items passed, 3156 s
   PASS  ir           2 of 2 items passed, 3170 s
   PASS  routing      6 of 6 items passed, 3614 s

Release 2.1: rel22 and rel23
----------------------------

``rel22``: ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of commit ``b39fcff``, the
ECO stage with its leaf split (runs/release_2.1.rst). ``clocks`` passed every item but the one
that asked for the clock-slew row of ``signoff/pending`` to go, and ``goals`` failed on the
power. Excerpt of its log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 832 s
   PASS  bench        24 of 24 items passed, 920 s
   PASS  gatesim      24 of 24 items passed, 2065 s
   PASS  mutants      2 of 2 items passed, 2202 s
   PASS  power        11 of 11 items passed, 2285 s
   PASS  slack        72 of 72 items passed, 2366 s
   FAIL  clocks       39 of 40 items passed, 3262 s
           fail pending/slew/*: nothing fails under the pending row oboe_gmp-gated:clocks:slew/*: remove the row
   PASS  lvs          11 of 11 items passed, 3291 s
   PASS  ir           2 of 2 items passed, 3468 s
   PASS  routing      6 of 6 items passed, 3874 s
   PASS  drc          3 of 3 items passed, 5442 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 263.29 (at most 258.65)
   SIGNOFF FAIL oboe_gmp-gated (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

``rel23``: the same in a clean worktree of ``553e8c0``, where the clock-slew row is gone. The
layout and every figure are ``rel22``'s. Excerpt:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1114 s
   PASS  bench        24 of 24 items passed, 1462 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  power        11 of 11 items passed, 2506 s
   PASS  slack        72 of 72 items passed, 2672 s
   PASS  lvs          11 of 11 items passed, 3354 s
   PASS  clocks       39 of 39 items passed, 3550 s
   PASS  ir           2 of 2 items passed, 3709 s
   PASS  routing      6 of 6 items passed, 4085 s
   PASS  drc          3 of 3 items passed, 5625 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 263.29 (at most 258.65)
   SIGNOFF FAIL oboe_gmp-gated (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` lists the power from ``88b2a97`` on, so the same results now read SIGNOFF
OPEN. ``runs/signoff.csv`` holds ``rel23``'s figures.
