Release 2.2: LATENCY for an SFD among the look-ahead words
==========================================================

Release 2.2 is release 2.1 with one defect mended and a recovery stage added to the flow. The
defect stopped a simulation of the RTL on the correction stage's own assertion for a legal input,
an event message whose SFD follows the word that synchronizes the lane.

Defect, cause and mend
----------------------

After a lane clear (a lane reset, a loss of code-group synchronization, a MAP_ENABLE clear or a
buffer overrun) the mapping buffer reads three look-ahead words as soon as it holds them, long
before the lane maps. The first word written is the ``/I/`` word that completes the acquisition,
so a frame that starts right behind the third ``/I/`` word, ``[/I/] [/S/ 55] [55 D5]``, has its SFD
among them. In release 2.1 ``ptp_correction`` marked that SFD at its read. The mark aged through
the refill to the set point, reached the top of the 48-bit mark register, LATENCY went to 255 until
``rst_n``, and the assertion ``age_within_span`` failed. The frame itself and every later one left
exact.

The mend (``1ba8ec3``) stops the marks from the third fresh read after a lane clear to the fourth,
which is the first block's read of its word 3. An SFD in word ``p`` of the first block is then
timed as read 3 - ``p`` cycles before that read, so the wait before mapping is not counted, as after
a stop, and LATENCY for it is 19 - ``p`` + ``D``, at most 35 (specification, Read-to-pin time). A
3-bit count of fresh reads per lane holds the state, and a new assertion, ``no_egress_in_pause``,
checks that no egress event comes while the marks stand still. The mend adds three flops a lane.

Test
----

Bench run ``line_errors`` sends the input on lanes 0, 3 and 5, five times each: an 800-byte plain
frame, two words with four code groups that are in neither column of the code table, exactly three
``[K28.5 D16.2]`` words, then an event frame behind two, one or no preamble bytes, over IPv4 and
IPv6. It reads LATENCY 8 us after each such frame (at most 44), checks each frame against the
model, and checks that the lane's stream broke once per loss and resumed at the ``/I/`` word before
the frame. Run ``ahb_reset`` sends one such frame on lane 1 as the lane's first SFD after
``rst_n`` and requires LATENCY between 1 and 35. The SFD latency monitor (``tests/sfd_latency``)
times SFDs among the look-ahead words by the same rule, fails if none was timed in the twelve runs,
and fails if one took more than 35 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check, seed 1
     - Release 2.1 (RTL of ``2e19b64``)
     - Release 2.2 (``1ba8ec3``)
   * - ``ahb_reset``
     - stops at 125.3 us on ``age_within_span``; with assertions not stopping the run, LATENCY 255
     - passes, lane 1 reads 21
   * - ``line_errors``
     - stops at 111.8 us on ``age_within_span``; with assertions not stopping the run, 15 failures,
       LATENCY 255 on lanes 0, 3 and 5, every frame exact
     - passes, 15 frames exact, LATENCY 30 to 32 at the end
   * - ``tests/sfd_latency``
     - fails at ``ahb_reset`` on the assertion
     - passes, 21,675 SFDs, 16 of them among the look-ahead words, up to 21 cycles

The monitor of release 2.1 fails on release 2.2's RTL with the new bench (8,569 mismatches in
``ahb_reset``, 255 timed against LATENCY 21), and the new monitor fails with the old bench ("no SFD
among the look-ahead words was timed"). The reference model does not model LATENCY, so it has no
rule to change.

Weaknesses of the test: every SFD among the look-ahead words in the bench left 21 cycles after its
counted read, so nothing shows how close the bound of 35 is; the check against 35 runs once, on one
lane, since LATENCY keeps the worst since ``rst_n``; and the three ``/I/`` words are always
``[K28.5 D16.2]``.

Cell area and the recovery stage
--------------------------------

The first layout with the mend, run ``rel41`` (a clean ``make signoff SIGNOFF_FLAGS=--record`` of
``1ba8ec3``), passed every sign-off check but one goal: ``fail cell_area_um2: 1.3666e+06 (at most
1.3661e+06)``, ``SIGNOFF FAIL oboe_gmp-gated (not signed off): 28 passed; failed: goals``. Its own
checks all passed. The mend adds 21 flops and a few gates, but synthesis gave 97,326 cells and
1.1141 mm2 against 95,933 and 1.1069 mm2 for ``2e19b64``: the mapper of the whole flat design came
out differently (among others 647 more ``inv_1``, 348 more ``o21ai_0``, 78 more ``fa_1``, 222 fewer
``xnor2_1``). The goal had 9,143 um2 in hand in ``rel40``, and synthesis alone took 7,180 of it.

The flow's ECO stage leaves most cells with nanoseconds to spare. Release 1.4 took area back from
such a layout with ``flow/recovery.tcl``, which sets cells one size down in place under setup,
hold, slew and load guards and lets the router mend the nets at their pins. Commit ``4fc7de6``
runs it as a stage after the ECO stage, on the ECO stage's database and extraction, with release
1.4's guards, and takes the final DEF, netlist and hand-off from it. CI's flow runs through it.
The trial ``t42``, the stage on ``rel41``'s ECO database, resized as many cells for as much area
as the release run did.

==================================  ===================  ===================
Figure                              rel41 (``1ba8ec3``)  rel42 (``4fc7de6``)
==================================  ===================  ===================
Cells resized by the recovery       none                 1,576
Cell area, sign-off (um2)           1.3666e6             1,359,901
Setup func ss, sign-off (ns)        +0.421               +0.421
Hold, worst of all scenes (ns)      +0.121               +0.121
Power of the workload (mW)          251.62               251.44
Utilization, floorplan check        55.0%                54.9%
Recovery stage time                 none                 204 s
==================================  ===================  ===================

The stage took 6,720 um2 back in four rounds and two limit passes, rerouted the 4,024 nets at the
resized cells with 0 wiring faults, and moved no worst slack by more than a picosecond in the
flow's extraction (func ss setup 0.324 to 0.323 ns).

Release run rel42
-----------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of ``4fc7de6`` in a fresh worktree with an empty
build folder and an empty environment:

* ``SIGNOFF PASS oboe_gmp-gated: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record``; ``make signoff`` returned success with every own check passing and the hand-off read
  back (``PASS every view read; slack within 50 ps of sign-off, wire capacitance within 1%``).
* Slack: func setup +0.421 ns (ss), +2.630 (tt), +3.300 (ff); hold +0.424 (ss), +0.244 (tt),
  +0.131 (ff); removal +0.123 (ff); shift and capture setup +15.325 (ss), hold +0.121 (ff).
* Clocks (the project's clock report on the hand-off SPEF, ss): core_clk 3.762 to 4.263 ns, skew
  0.501; scan_clk 6.808 to 7.334, skew 0.526 in shift and capture; clock slew at registers 132.5 ps
  at tt.
* Goals: cell area 1,359,901 um2 (at most 1,366,093), power 251.44 mW (at most 258.65, an
  estimate on the SRAMs' typical views).
* Function: bench 24 of 24, gate-level bench 24 of 24, lines 99.5% and branches 99.3%, mutants 26
  of 30 and 18 of 20. IR drop 0.16% (2.95 mV). DRC, LVS, routing and antennas clean.
* Own checks: floorplan (54.9%), scan flush 16 of 16, capture crossings (worst +0.172 ns at ff),
  pins and supply pins, restart phase 60 ns, four-state, residence margin (14 cycles over 2,561
  fields, read-to-pin 32), SFD latency (21,675 SFDs, worst 38 cycles, 16 among the look-ahead
  words, up to 21).

CI, run here: ``.ci/run`` in a clean clone of ``4fc7de6`` with an empty environment ended ``ci:
every check passed or is listed in signoff/pending`` after 4,109 s, beside the release run. Its
``make equivalence`` gave EQUIVALENT three times. ``scripts/bench_seeds`` at seeds 1 to 100 on
``4fc7de6``: 1,200 of 1,200 runs passed (runs/bench_seeds.rst).

``make equivalence`` on ``rel42``'s own build after the run: EQUIVALENT three times (the RTL's
synthesis and its gated copy with the RTL, and the final netlist with the gated synthesis). Not run
for this release: ATPG, which the project does not have yet.
