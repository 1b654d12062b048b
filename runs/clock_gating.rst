Clock gating (release 2.0)
==========================

Release 2.0 is a new base layout of release 1.3's function (the patched RTL) in which the enable
banks are clocked through gates. Release 1.4 clocks 10,749 enable flops on every edge as scan flops
with an enable, and on the sign-off workload 167 mW of its 292.848 mW is the clock network
(52.254 mW) and the registers (115.094 mW). Its recovery showed that resizing cannot move that.
The figures below come from development runs in ``build/gated``, named where they are given, and
from the release run ``rel20`` (`Release run rel20`_), which built the same layout byte for byte.

Where gating pays
-----------------

The prediction comes from release 1.4's sign-off power run (run rel16): the workload's activity of
every net and the power of every instance, with the typical Liberty that the power check reads.
``scripts/gating_prediction`` matches each gated register of a gate table to its enable flop in
release 1.4 by name, takes the enable's duty as the bank's on time, and prices what changes:

* the flops' clock pins and their share of the leaf net switch only while the bank is enabled,
* the register trees lose the buffers and upper nets that fed those flops,
* the multiplexer of each bit goes (a scan flop without enable in place of one with it),
* each gate costs its clock pin at the full clock rate, its output at the on rate and its leakage,
* the gate taps' trees, which feed the gates at the full clock rate, cost buffers and wire.

Before the first layout the table was the gated synthesis's (990 gates for 10,189 flops in 393
banks). With the allowance below, that set the power goal of ``signoff/oboe_gmp_gated.toml``:

======================  =====  ======  =====  ========  =========
Unit                    Banks  Bits    Gates  Mean off  Saving mW
======================  =====  ======  =====  ========  =========
``u_correction``        28     1,533   133    0.473     4.962
``u_frontend``          56     1,232   112    0.875     4.162
``u_gmp``               140    1,855   203    0.961     9.919
``u_ingress``           21     1,050   98     0.901     5.469
``u_parser``            77     1,743   182    0.867     8.685
``u_transcoder``        70     2,744   259    0.854     13.960
``u_regs``              1      32      3      0.997     0.097
Total                   393    10,189  990    0.826     47.254
======================  =====  ======  =====  ========  =========

By term, the flops' clock pins gave 31.8 mW, the leaf nets 8.0 mW, the register trees 6.7 mW and
the multiplexers 12.4 mW, and the gates cost 3.9 mW with 7.9 mW for the trees that feed them: a
prediction of 245.594 mW, and 245.691 mW once the AHB read data was left out (below). The first full
layout with those gates (trial g20b) drew 244.302 mW at sign-off, 1.4 mW under the prediction.

Minimum width. A bit saves 4.77 uW of clock pin and leaf net times its off time (0.800 on average),
0.67 uW of register tree and 1.24 uW of multiplexer, and 10.01 um2 (``sedfxtp_1`` against
``sdfxtp_1``). A gate with its share of the tap tree costs 9.3 to 12.5 uW and 26.5 to 28.9 um2.
Power pays from 2 bits and area from 3, so the least bank is 3 bits. The flow gates from 4 bits
(``GATED_BITS`` in ``gated.mk``); no bank has 3 or 4 bits, so both settings gate the same banks.

Error allowance. The flop model reproduces sign-off's internal power of all enable flops within
0.04%, a gate's gated clock toggles at the clock rate times its enable's duty within 0.01%, and the
gate cells of the 24 RTL gates are predicted within 1%. The rest is estimated: the gate taps'
buffers (3.5 mW, over the range of release 1.4's trees of that load), the wire to the gates
(3.7 mW), the split of leaf wire (2.9 mW) and the register trees' slope (2.8 mW). Summed, the
allowance is 12.958 mW, and the goal is ``power_mw`` at most 258.65 mW (245.691 + 12.958).

Left out of the gating, with their reasons:

==============================  ======  ===========================================================
Registers                       Bits    Reason
==============================  ======  ===========================================================
Synchronizer, reset             0       named in ``GATED_EXCEPT``, though none of them (271 plain
synchronizer, clock monitor             flops) loads on an enable
toggle and history
``u_map_buffer``                511     spread along the SRAM pins: in the first layout their gates
                                        drove nets of up to 1,560 um, 1.1 to 1.4 ns from clock pin
                                        to flops (about 1.0 mW forgone)
``u_regs.hrdata_q``             32      spread along the north edge: 0.17 pF of wire on one gate,
                                        0.86 ns of slew at ss after the ECO (0.1 mW forgone)
``u_frontend``                  1,232   the rx trees: their gates needed taps of their own in the
                                        short rx trees, and scan_clk's skew in shift came to
                                        0.784 ns at ss (limit 0.6) in trial g20b (4.2 mW forgone)
Banks of 1 or 2 bits            49      narrower than the least bank
==============================  ======  ===========================================================

Gates in the netlist
--------------------

Synthesis does not gate any register of this design. It gates only registers whose clock comes from
a port, and every register here is clocked through the RTL's clock mux cell
(``tests/cases/clock_gate_behind_mux`` shows it on two banks, and tools/README.rst gives the run).
Asking for gating also changed which registers took an enable cell (9,895 in place of 10,749), so
release 1.3's patched synthesis stays as it is and ``scripts/gate_netlist`` puts the gates in:
every bank of enable flops that share a clock and an enable net, from 4 bits, becomes plain flops
behind ``sdlclkp_4`` gates, at most 12 flops a gate in name order. The gate's enable is the old
enable net and its test enable is ``scan_en``, as in the RTL's own gates. With the exclusions above
that makes 875 gates for 8,925 flops in 336 banks, and 92,562 cells against the patched synthesis's
91,687.

After global placement ``flow/gate_regroup.tcl`` cuts each bank's flops into compact groups, each
with a gate of its own at its centre: a group is halved across the longer side of its box until it
holds at most 10 flops within 60 um (``GATE_FLOPS``, ``GATE_SPAN``), which keeps a gate's load near
40 fF, where ``sdlclkp_4`` reaches 150 ps at tt. A group of one or two flops joins the nearest group
of its bank. The gates of a bank share clock, enable and test enable, so the function does not
change, and the names stay ``<bank>_gate<n>`` (``g_lane[0].u_correction.crc_after_q_gate2``).

The gates of the layout (trial g20c, ``scripts/gate_table`` on its final netlist):

======================  =========  =====  ======  ==============
Unit                    Registers  Banks  Gates   Gated flops
======================  =========  =====  ======  ==============
``u_correction``        4,662      28     285     1,533
``u_gmp``               5,390      140    345     1,855
``u_ingress``           2,268      21     208     1,050
``u_parser``            3,969      77     270     1,743
``u_transcoder``        3,045      70     441     2,744
Others                  6,811      0      0       0
Total                   26,145     336    1,549   8,925
======================  =========  =====  ======  ==============

A gate drives 5.8 flops on average: 124 gates drive 10, 89 drive 9, 271 drive 8, 27 drive 7,
346 drive 6, 157 drive 5, 312 drive 4, 48 drive 3, 99 drive 2 and 76 drive one. The RTL's 24
gates stay, with the trunk's copies of them in each tap region. Power and area would favour fewer
gates with more flops, but one ``sdlclkp_4`` reaches the 150 ps limit at about 40 fF; a trial that
joined the groups of one or two flops to a neighbour (1,425 gates) left the ECO with two pins over
their limits and one path 94 ps short, and was dropped.

``make equivalence-gated`` proves the gated synthesis equal to the patched RTL, with the gates taken
as enables (34 s), and the gated layout's netlist equal to the gated synthesis register by register
(6 s on trial g20c). The second check rejects a copy in which one gate takes another bank's enable
(exit 1), a target of its own in tools/equivalence.mk.

Enable screen at the first placement
------------------------------------

A gate's clock pin sees the clock one gate delay before its flops, so its enable must arrive that
much earlier than the multiplexer path did. ``flow/gate_screen.tcl`` takes every gate's setup slack
at its enable pin on the placed design (slow corner, ideal clocks, wires estimated) and fails the
flow where that slack is less than a lead of 0.85 ns, the figure with a buffer level below the gate.
On the first placement (990 gates) all 1,014 gates with the RTL's passed, the least slack being
2.933 ns (margin 2.083 ns, on ``g_lane[3].u_parser.message_length_q_gate0``). With a lead of 3.0 ns
the stage failed on two gates. In the layout the gate delay was 0.49 ns at ss on the median and
0.55 ns at the 90th percentile, so the screen's lead holds with room.

Clock trees
-----------

A gate stands where a leaf buffer stands and drives its flops with no buffer below it. In each of
core_clk's tap regions the gates get taps of their own (``flow/clock_trunk.tcl``), each over a
compact group of at most 16 gates within 150 um that it drives straight, and these taps hang on
repeaters of their own, at most six taps a repeater, beside the registers' repeater on the same
branch driver. The tree builder builds only below the registers' taps: it would even the gates'
clock pins out with the registers' and put the gate's delay on top. The region balance then pads
whichever branch is early, measuring the flops behind the gates.

The project's clock report on trial g20c's hand-off SPEF, against release 1.4 (run rel16), at ss:

====================  ==============================  ==============================
Clock                 Release 1.4                     Trial g20c
====================  ==============================  ==============================
core_clk              3.634 to 4.004 ns, skew 0.370   3.694 to 4.189 ns, skew 0.495
hclk                  2.994 to 3.120 ns, skew 0.127   3.186 to 3.303 ns, skew 0.116
rx_clk (all lanes)    1.413 to 2.504 ns, skew 0.134   1.270 to 2.324 ns, skew 0.190
scan_clk (shift)      skew 0.486                      6.559 to 7.054 ns, skew 0.495
====================  ==============================  ==============================

core_clk's insertion stays within the 4.5 ns limit and its 4.2 ns aim, and its skew within the
0.6 ns limit but over the 0.4 ns aim. Of the 1,549 gate outputs, 6 were over 0.25 ns at ss after
the ECO (0.37 ns at worst), and sign-off's clock slew check passed at tt.

What failed on the way
----------------------

=====================================================  ==========================================
Attempt                                                Result (tree stage, core_clk's latest region)
=====================================================  ==========================================
Gates as plain sinks of the tree builder               gated flops 0.5 ns later than the rest,
                                                       4.55 ns
Each gate moved up one level after the tree            parent nets overloaded, 5.06 ns, and hclk
                                                       4.52 ns; through an inverting cell the
                                                       gate lost the clock's rising edge
Gate outputs given to the tree builder                 a buffer below each of 1,064 gates, the
                                                       level that R25 rules out
One gate tap a region, with a tree                     deep trees over spread gates (1.3 to 1.8 ns
                                                       below the tap), 4.50 ns
Gate taps ahead of the repeater, cut by x              the branch driver slowed, 4.47 ns
Gate taps of 16 gates within 150 um, no tree           trunk repeaters overloaded, 4.39 ns
The same with a repeater for a region's gate taps      4.30 ns
A repeater for each group of six gate taps             3.93 to 3.99 ns (release 1.4: 3.90)
=====================================================  ==========================================

The first full trial (g20b, 987 gates in name order, the front ends gated) passed 28 checks of
sign-off and failed three: ``frozen`` (``place_pins`` had moved 340 signal pins, since it places
them by the cells they meet; the floorplan now copies them from release 1.4's final DEF),
``clocks`` (1,429 of 26,153 register clock pins over 150 ps at tt, 232 ps at worst, behind gates
whose flops were spread; hence the regrouping), and ``record`` (no row yet). The project's clock
report failed scan_clk's skew in shift (0.784 ns at ss), hence the front ends' exclusion. It drew
244.302 mW.

Sign-off of trial g20c
----------------------

Trial g20c was ``make gated-signoff SIGNOFF_FLAGS=--record`` in the development checkout at commit
``89e2c11``, with release 1.4's chain rebuilt first, and ended ``SIGNOFF PASS oboe_gmp-gated: 30
passed; not applicable: rebuilt, levels, faults, record``. Frozen passed 5 of 5 against release
1.4's final DEF (pins, pin order, outline, met5 and via4) and the goals 6 of 6 (power 255.38 mW against at most 258.65, cell area 1.3115e6 um2 against
at most 1.3661e6). The same layout passed
every project check: floorplan and scan 14 of 14, scan flush 16 of 16, the clock report, capture
crossings (worst +0.149 ns), the supply pins against release 1.4's DEF and LEF (142 met5 ports on
each net), and both equivalence checks. ``make gated-handoff-check`` read the hand-off views (LEF with supplies
``vccd1`` and ``vssd1``, Liberty and SPEF of each corner) back within 15.5 ps of sign-off's slack
and 0.00% of its wire capacitance; it names release 1.4's DEF as sign-off's, because the
configuration's frozen start is the first DEF among its inputs. It is a development run, not a
release.

Against release 1.4 (run rel16), from sign-off's figures:

================================  ====================  ====================
Figure                            Release 1.4           Trial g20c
================================  ====================  ====================
Power of the workload             292.848 mW            255.377 mW
  clock network                   52.254 mW             58.383 mW
  registers                       115.094 mW            75.520 mW
  other cells                     28.998 mW             24.970 mW
  macros (estimate)               96.502 mW             96.504 mW
Cell area (without taps)          1,366,094 um2         1,311,468 um2
Utilization (project's check)     54.9%                 54.2%
Synthesized cells                 91,678                92,553
Clock slew at registers, tt       137 ps                132 ps
Static IR drop                    0.17%                 0.16%
func setup ss / tt / ff           +0.181 / +2.630 /     +0.802 / +2.600 /
                                  +3.330 ns             +3.298 ns
func hold ss / tt / ff            +0.419 / +0.197 /     +0.393 / +0.196 /
                                  +0.093 ns             +0.119 ns
shift and capture setup           +14.791 / +16.918 /   +15.239 / +16.886 /
ss / tt / ff                      +17.536 ns            +17.505 ns
shift and capture hold            +0.352 / +0.193 /     +0.439 / +0.202 /
ss / tt / ff                      +0.093 ns             +0.085 ns
================================  ====================  ====================

Cell area by class (``scripts/area_report`` on trial g20c's DEFs and netlists, against release 1.3's
layout in runs/recovery.rst, which release 1.4's recovery changed by 8,566 um2 of resizing):

===============================================  ===============  ===============
Class                                            Release 1.3      Trial g20c
===============================================  ===============  ===============
Scan flops and lockup latches                    819,739 um2      730,382 um2
Clock buffers, inverters, gates and muxes        39,970 um2       75,449 um2
  of which clock gates (RTL's and new, copies)                    36,057 um2
Synthesized logic at its synthesized size        415,144 um2      417,061 um2
Slew and capacitance buffers, placement          48,613 um2       43,234 um2
Slew and capacitance buffers, later stages       13,927 um2       12,562 um2
Hold buffers and delay cells                     17,285 um2       23,386 um2
Well taps                                        73,374 um2       73,374 um2
Total with taps                                  1,448,034 um2    1,384,842 um2
===============================================  ===============  ===============

The workload's power fell by 37.471 mW, against 36.831 mW predicted for the gates that the layout
has (256.017 mW, ``scripts/gating_prediction`` with the layout's gate table) and 47.157 mW for the
gates of the synthesis that set the goal. The difference from the latter lies where the layout
departed from the synthesis: the front ends' 1,232 flops kept their enables (4.2 mW), and cutting
the banks by place into groups that one gate drives within 150 ps took 875 gates to 1,549 (about
6 mW more in gates and the trees that feed them). The registers fell by 39.6 mW, while the clock
network rose by 6.1 mW, since the gates and their taps belong to it. The power rests on the
SRAMs' typical-only views and the limits' flat macro power, so it is an estimate.

Trial g20d repeated it in a clean clone at commit ``ad5aab6`` with an empty environment, after CI
had built release 1.4's chain there: ``make gated-signoff`` built the gated layout from synthesis to
GDS (seven minutes of stages) with the same final DEF and netlist, byte for byte, as g20c, and ended
``SIGNOFF PASS oboe_gmp-gated: 30 passed; not applicable: lock, rebuilt, levels, faults``, its
``record`` check finding all 18 figures equal to g20c's row in ``runs/signoff.csv`` (47 minutes in
all). The lock check does not apply in a clone outside the project's folder.

Release run rel20
-----------------

Run ``rel20`` was the release: ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of
commit ``98a4b2b`` with an empty build folder and an empty environment, with 2.0 as the shipped
design. It took 63 minutes: the 2.0 flow from the patched synthesis to the hand-off views and
pictures (10 minutes, the floorplan reading release 1.4's pins from ``constraints/pins.def``),
release 1.4's chain to its recovered layout for the frozen check (11 minutes) and its LEF for the
supply pin check, the sign-off run (39 minutes, DRC the longest of its checks) with the own checks
beside it, and the read-back of the views. Release 1.4's own sign-off was not run again.

* Sign-off: ``SIGNOFF PASS oboe_gmp-gated: 30 passed; not applicable: rebuilt, levels, faults,
  record``, lock included. Every figure equals g20c's; ``--record`` rewrote the configuration's row
  in ``runs/signoff.csv`` with the same values.
* The final DEF and netlist are byte for byte g20c's and g20d's.
* Own checks: floorplan and scan 14 of 14 (utilization 54.2%, chains of 1,634 or 1,635 flops),
  scan flush 16 of 16, the clock report (limits met in every mode and corner), capture crossings
  (worst +0.085 ns at ff in the whole design, +0.149 ns across domains), supply pins (142 met5
  ports a net in DEF and LEF, equal to release 1.4's), restart phase 60 ns, four-state, residence
  margin 14 cycles and read-to-pin 32 cycles.
* Read-back of the hand-off views: every slack within 15.5 ps of sign-off, SPEF within 0.01%.
* Afterwards in the same worktree: ``make release14-check`` (release 1.4's seven digests and the
  pin file), ``make equivalence-gated`` (EQUIVALENT in 24 s and 3 s) and ``make bench-cases`` (12
  of 12) passed.

With that, release 2.0 is declared and shipped: ``make flow``, ``make signoff``, ``make handoff``
and CI build and check it, and release 1.4's chain keeps targets of its own (``release14-*``).
