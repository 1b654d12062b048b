Area and power recovery of release 1.4
======================================

Release 1.3 met every sign-off limit but left the layout at 55.1% utilization against the
outline's 55%, because the functional ECO added about 0.017 mm2 of cells to a core that cannot
grow. Release 1.4 takes area back from the routed database of release 1.3 without a change of
function. ``flow/recovery.tcl`` (stage ``recovery_layout`` of ``eco/recovery.mk``) sets cells with
spare slack one size down in place, the router mends the ways into their new pins, and
``signoff/oboe_gmp_recovery.toml`` signs the result off against release 1.3's final DEF.

Where the area and power are
----------------------------

The tables come from ``scripts/area_report`` on release 1.3's build (run rel14), which compares the
final DEF with the DEFs of every stage and with the synthesized netlist. A cell belongs to the
stage where it first appears, and the area that a stage added by resizing a synthesized cell is a
row of its own. Its total, less the 58,643 well taps, is sign-off's ``cell_area_um2`` to the square
micron, and with the macros it gives the floorplan check's 55.07%.

=====================================================  =======  ===========  =========
Class, release 1.3                                     Cells    Area (um2)   Share (%)
=====================================================  =======  ===========  =========
Scan flops and lockup latches                           26,153    819,738.7      56.61
Clock buffers, inverters, gates and muxes                2,032     39,969.5       2.76
Synthesized logic at its synthesized size               65,434    415,144.4      28.67
Resizing of synthesized logic, net of all stages                    3,128.0       0.22
Slew and capacitance buffers, placement                  6,392     48,612.9       3.36
Slew and capacitance buffers, later stages               2,196     13,927.1       0.96
Hold buffers and delay cells                             2,212     17,285.3       1.19
Port buffers and delay cells                               394      2,528.7       0.17
Antenna buffers and diodes                                 493      3,190.5       0.22
Functional ECO: own logic, clones and repair             1,966     10,717.9       0.74
Tie cells                                                  111        416.6       0.03
Well taps                                               58,643     73,374.1       5.07
Total                                                  166,026  1,448,033.8     100.00
=====================================================  =======  ===========  =========

By clock domain (a register by its clock's port, a gate by the registers that it feeds),
core_clk holds 1,206,975 um2, the seven rx_clk lanes 93,017, hclk 51,678 and logic that reaches
only scan pins 15,644. Sign-off's power check on the bench workload gives 52.2 mW for the clock
network, 115.1 mW for the registers, 29.3 mW for the other cells and 96.5 mW for the macros (46.5 mW
from the SRAM views and the 50 mW that the limits add for them). All the repair buffers together
draw about 14 mW, 10.3 mW of it in the placement's slew buffers.

Endpoint slack at sign-off's corners (hand-off SPEF, a timer session for each mode and corner):

=================  =========  ======  ======  =====  ======  ======  ======
func at ss, setup  Endpoints  < 0.5   0.5-1   1-2    2-5     >= 5    Worst
=================  =========  ======  ======  =====  ======  ======  ======
core_clk              37,466      26     101  2,333  10,324  24,682  +0.184
rx_clk, 7 lanes        3,563       0       0      4      15   3,544  +1.448
hclk                   1,322       0       0      0       1   1,321  +2.752
=================  =========  ======  ======  =====  ======  ======  ======

======================  =========  ======  =======  =======  ======  ======
Hold at ff              Endpoints  < 0.1   0.1-0.2  0.2-0.5  >= 0.5  Worst
======================  =========  ======  =======  =======  ======  ======
func, core_clk             37,133       3    1,528   17,506  18,096  +0.094
func, rx_clk, 7 lanes       3,507       0      170    1,697   1,640  +0.132
func, hclk                    458       0        0      178     280  +0.203
shift and capture          68,340       4    2,974   44,924  20,438  +0.094
======================  =========  ======  =======  =======  ======  ======

Shift and capture have at least 14.79 ns of setup slack everywhere, and the two modes give the
same tables, since the sky130 scan flops' Liberty times D and SCD in both.

What this says:

* Over half the area is scan flops, and almost all synthesized logic is at the smallest drive
  that is not a size 0. Neither can shrink without a change of function or of the flop library.
* The repair buffers hold 86,000 um2. The placement's slew and capacitance buffers are the largest
  share (48,600 um2), and 2,585 of them have 5 ns or more of setup slack, because they were sized
  for wires before the clock tree and the routes existed.
* 1,348 synthesized cells are larger than synthesized, by 4,584 um2 (3,128 um2 net of the cells
  that stages made smaller). Most came from routing's repair and now have 1 to 2 ns of slack.
* Setup is tight only on a few hundred core_clk paths. The rx_clk and hclk logic has several
  nanoseconds to spare, but holds only 145,000 um2, most of it flops.
* Hold is the real bound. 4,500 endpoints are within 0.2 ns of their limit at ff, so a resized
  cell must also leave the paths beside it alone: a smaller cell loads its driver less, and every
  other path through that driver gets faster.
* Power follows the clock and the flops. Downsizing repair buffers can save a few mW at most.

The guards
----------

The stage times with its own extraction, the sign-off SDCs and both corners. Per endpoint, on
release 1.3's layout, it differs from sign-off's timing (hand-off SPEF) as follows, sign-off
minus stage:

=====================  =========  ======  ======  ======  ======
Check                  Endpoints  Least   1%      Median  Most
=====================  =========  ======  ======  ======  ======
func setup at ss       127        -0.113  -0.104  +0.118  +0.328
func hold at ff        7,232      -0.041  -0.031  -0.005  +0.051
shift hold at ff       27,160     -0.105  -0.028  -0.005  +0.078
shift setup at ss      75         -0.050  -0.050  -0.012  +0.199
=====================  =========  ======  ======  ======  ======

(endpoints under 1 ns of setup slack, 0.3 ns of hold slack, and 16 ns in shift). So the stage can
read up to 0.113 ns too much setup slack and up to 0.105 ns too much hold slack. The on-chip
variation derates are in the SDCs, so both timers apply them.

* Setup: every path through a resized cell, and through every net at its pins, keeps 0.4 ns at
  ss as the stage reads it. That is at least 0.287 ns at sign-off, clear of the worst path
  (+0.184 ns). Paths within 0.4 ns of the worst of their path group are not touched at all, in
  every scene: each clock's setup, and the recovery checks, keep their own worst. A cell is only
  tried with 0.8 ns, twice the guard, so that a step that costs up to 0.4 ns still ends at it.
* Hold: every path through the cell and the nets at its pins keeps 0.2 ns in every scene, the
  worst sign-off hold (+0.094 ns) plus the largest disagreement (0.105 ns). Paths within 0.12 ns
  of the worst hold of their path group, in every scene, are not touched. The nets at the input pins count because of the
  lighter load above.
* Slew at most 0.8 ns (the SDC's 1.0 ns with the flow's 20% margin) at every load, and load at
  most 90% of the cell's limit, counted with scan_en and scan_mode set free as sign-off counts
  them. A cell that drives a macro or more than 0.1 pF of wire keeps its size, since its net is
  long and a detour of the rerouted net nearly doubled one such wire (net72028, 0.18 to 0.32 pF).
* A new size must be at least two sites narrower, so that every net that is touched buys area.
* After the resizing, a path group whose worst path has fallen below its start takes back every
  resized cell on that path or loading a net of it. In the trial and the release this found
  nothing to take back.

The clock network (found from the clock ports through buffers, inverters, muxes and clock gates),
registers, lockup latches, clock gates, delay cells, taps, ties and diodes keep their cells, and so
do the drivers of the scan data and enable pins and of the scan ports.

How the layout is changed
-------------------------

Four rounds take each candidate one size down together, time the design again, and put back each
cell that broke a guard or a limit. The trial run rec9 (at 8434a19, on rel14's database), which
the release reproduced cell for cell:

=====  =====  =========  =========================================
Round  Tried  Put back   Note
=====  =====  =========  =========================================
1      3,972  2,096      most for the setup guard or a slew limit
2        647    186
3        184     78
4         64     25
=====  =====  =========  =========================================

1,873 cells ended smaller (after a pass that put back 3 for slew with scan_en free), for 8,566
um2. The largest groups: 350 ``buf_4`` to ``buf_2``, 252 ``buf_6`` to ``buf_2``, 156 ``fa_2`` to
``fa_1``, 145 ``buf_6`` to ``buf_4``, 117 ``nand2_2`` to ``nand2_1``. By class, upsized
synthesized logic gave back 3,475 um2, placement slew buffers 2,591, routing slew buffers 1,139,
routing antenna buffers 1,006 and the functional ECO's cells 259.

Each cell keeps its origin, so nothing moves and no cell is added or removed. The 4,568 nets at
resized cells keep their wires and their global routes, and the detailed router mends the ways
into the new pins, which rerouted 4,517 nets in part. Antennas are mended by metal bridges and
diodes only, so no repeater or load gate joins the logic; none was needed. Fill goes into the gaps,
and both corners are extracted again. The stage fails on a worst slack that falls before routing,
on wiring faults, and on any slack below zero or limit missed after extraction. It takes about
95 s.

Release 1.4
-----------

Release run rel16 (``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 8434a19 with an
empty build folder, 118 minutes) rebuilt release 1.2's layout, the functional ECO and the
recovery. Release 1.4 was first declared at 298472d from run rel15, whose stage kept its windows
per scene; that run is below under what failed.

* Release 1.2's database: ``SIGNOFF PASS oboe_gmp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``, every figure as in ``rel13`` and ``rel14``.
* The recovered database: ``SIGNOFF PASS oboe_gmp-recovery: 30 passed; not applicable: rebuilt,
  levels, faults, record``. Frozen 8 of 8 against release 1.3's final DEF with no change (logic,
  placement, clock tree, pins, pin order, outline, met5 and via4). Goals 9 of 9: no cell added,
  removed or moved, 1,873 resized, 4,517 nets rerouted, cell area 1,366,094 um2 (at most
  1,374,659) and power 292.848 mW (at most 293.16).
* The recovery stage gave the same 1,873 cells and 8,565.7 um2 as the trial rec9.
* Project checks on the recovered layout: floorplan and scan 14 of 14 (utilization 54.9%, chains
  1,623 to 1,696), scan flush 16 of 16, clock report PASS, capture crossings PASS (worst crossing
  +0.102 ns at ff, ``scan_en`` settling within 14.143 ns at ss), restart phase 60 ns, four-state
  PASS, residence margin 14 cycles over 2,097 fields, read-to-pin 32 cycles.
* Afterwards in the same checkout: ``make handoff-check`` PASS (every figure within 6.4 ps of
  sign-off), ``make equivalence`` EQUIVALENT six times (the recovered netlist with the patched
  synthesis among them), ``make bench-cases`` 12 of 12. The recovered netlist with one ``nand2_1``
  (``_067151_``) made a ``nor2_1`` was refused by ``make eqcheck-recovery-final`` (on rel15's
  netlist): ``s8_bytes_q[7]`` of lane 2's transcoder differs, exit 2.

=====================================  ===================  ===================  ========
Figure (sign-off, rel14 and rel16)     Release 1.3          Release 1.4          Change
=====================================  ===================  ===================  ========
Cell area without taps                 1,374,660 um2        1,366,094 um2        -8,566
Utilization, cells and taps + macros   55.07%               54.95%               -0.12
Power of the workload, tt              293.161 mW           292.848 mW           -0.313
  clock network                        52.241               52.254               +0.014
  registers                            115.104              115.094              -0.010
  other cells                          29.314               28.998               -0.317
  macros (estimate)                    96.502               96.502               0
func setup ss / tt / ff                +0.1841 / 2.6268 /   +0.1807 / 2.6304 /   -3.4 /
                                       3.3275 ns            3.3301 ns            +3.6 /
                                                                                 +2.6 ps
func hold ss / tt / ff                 +0.4188 / 0.1982 /   +0.4187 / 0.1965 /   -0.1 /
                                       0.0937 ns            0.0929 ns            -1.7 /
                                                                                 -0.9 ps
shift and capture setup, D, ss / tt    +15.2568 / 16.9148   +15.2641 / 16.9184   +7.3 /
/ ff                                   / 17.5336 ns         / 17.5362 ns         +3.6 /
                                                                                 +2.6 ps
shift and capture recovery, ss         +14.7936 ns          +14.7905 ns          -3.1 ps
shift and capture hold ss / tt / ff    +0.3553 / 0.1961 /   +0.3517 / 0.1930 /   -3.7 /
                                       0.0937 ns            0.0929 ns            -3.1 /
                                                                                 -0.9 ps
core_clk insertion, skew, ss           3.634 to 4.002,      3.634 to 4.004,
                                       0.367 ns             0.370 ns
hclk insertion, skew, ss               2.982 to 3.109,      2.994 to 3.120,
                                       0.127 ns             0.127 ns
rx_clk skew, ss, at most               0.135 ns             0.134 ns
scan_clk insertion, skew, ss           6.488 to 6.976,      6.490 to 6.976,
                                       0.488 ns             0.486 ns
Clock slew at registers, tt            136.7 ps             136.7 ps
IR drop                                0.172%               0.172%
=====================================  ===================  ===================  ========

Every worst slack is within 3.7 ps of release 1.3's, the largest change being shift hold at ss
on ``u_regs.mirror_q[858]``. The worst paths are release 1.3's, which no resized cell touches, so
the changes come from wires beside them that the router moved when it mended the new pins; they
were not traced wire by wire in this run. Power fell by 0.313 mW, all of it in the logic, since the
clock network and the registers, which draw 57% of it, are untouched.

What failed on the way
----------------------

The trials ran on working versions of the stage before 9e64215 (rec8 is that commit's stage, and
rec9 that of 8434a19), on rel14's database, each followed by ``signoff run --only slack,electrical`` (and ``frozen`` from
so6), numbered soN after their trial.

* The place-and-route tool's own power recovery (``repair_timing -recover_power 100``) changed no
  cell in two trials, with and without the clock network held.
* Guarded by the worst slack of all scenes together, the first rounds (trial rec1) let the shift
  scene's worst setup fall from 14.81 to 11.74 ns before routing, on the reset tree that the shift
  mode times from rst_n. The guards now keep each scene's own worst.
* The same trial lowered shift hold at ss from 0.429 to 0.368 ns although no resized cell was on
  the path: a lighter load made a shared driver faster. The nets at a cell's inputs now count.
* Sign-off found 187 pins over the slew limit (so1), all on nets that the stage did not time,
  because scan_en is constant in every mode. A ``buf_6`` that drives 800 um of scan_en wire had
  gone to ``buf_4``. The limits are now checked with scan_en and scan_mode set free.
* Reading the SDCs again to hold scan_en once more moved the port budgets (func hold at ff 0.103 to
  0.095 ns with no change made). The case analysis is now set back by hand.
* Antenna repair on the rerouted nets inserted 35 repeaters and 8 load gates. It now uses bridges
  and diodes only.
* With the touched nets' wires removed and routed anew, the router moved clock and reset wires
  beside them. Sign-off then read shift hold at ss 18.2 ps and at tt 8.8 ps lower (so3: ``hclk`` tree
  net ``clknet_0__000578_`` 14 ps slower on the worst mirror path), and six pins over the slew
  limit where rerouted long nets took detours.
* Listing clock and near-worst nets to be routed first and give way last changed little (29 clock
  nets moved instead of 31).
* Making those nets special wiring for the route shut 34 pins in (DRT-0073).
* Keeping the wires but giving the touched nets new global routes still moved 19 clock nets, and
  sign-off read the shift recovery check on ``g_lane[2].u_parser.u_sync.current_q[2]`` 16.1 ps and
  shift hold at ss 8.1 ps lower (so6). One reset net beside a rerouted net, ``net70189``, gained
  3.6 fF. Keeping the global routes too (rec8, so8) held every worst slack within 3.4 ps.
* The first release run, rel15 at 298472d, passed sign-off with 1,939 cells and 8,930 um2 back,
  but the D-pin setup of shift and capture at ss fell 5.1 ps (+15.2568 to +15.2517 ns). A reset
  buffer on ``rst_n``'s path to ``u_regs.u_core_running_sync.meta_q/D`` went one size down, and
  that path, +15.772 ns before, became the worst. It lay 0.98 ns above the shift scene's worst,
  the recovery check at +14.79 ns, and so outside the window that the stage kept around each
  scene's worst. The windows now go by path group and check (rec9, so9: every worst within 3.7 ps,
  that path untouched).

Not run here: the testbench on the recovered netlist (the function is the patched synthesis's, which
equivalence proves), and ATPG.
