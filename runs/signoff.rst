First whole sign-off run
========================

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
------------------------

The flow rebuilt from the frozen RTL (commit cfcde13) in about 13 minutes. Extracted at the end
of routing: core_clk setup +0.847 ns at ss, func hold +0.118 ns and shift hold +0.049 ns at ff,
91,453 synthesized cells (1.067 mm2), 1.447 mm2 of final cells and 55.6% utilization. With the
same configuration pointed at that layout, ``--only sdc,constrained,exceptions,macros,grid,
placement,routing,slack`` passed every item, and ``--early`` on its placed DEF passed lock,
placement, exceptions, constrained and sdc. The floorplan check failed only on utilization.
