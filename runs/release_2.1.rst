Release 2.1: defects at the ports mended, and a new layout
===========================================================

Simulation of release 2.0's RTL at its ports, against the specification, the interface
description and the standards that they claim, showed ten defects. Six of them corrupted client
data or PTP corrections, or kept a link down, in normal operation. Each was mended at its cause
in the RTL, each got a check in the testbench (and a rule in the reference model where the
model covers it) that fails on release 2.0's RTL and passes on release 2.1's, and the
specification, interface description and integration notes now state the new behaviour. The
item 7 stimulus showed an eleventh defect on the same input, which was mended too. The commit
messages hold each defect's story in full. Release 2.0's RTL here is commit ``72a3e4f``: release
1.2's RTL with ``eco/sync.patch`` applied, which the sources now hold directly.

Defects, causes and mends
-------------------------

===  ==========================================  ==========================================  ==========================================
No.  Defect and cause                            Mend                                        Test (bench run), release 2.0 and 2.1
===  ==========================================  ==========================================  ==========================================
1    JC bytes sent Cm in binary in every         C1 to C14, II and DI are formed as G.709    ``ppm``: every frame's JC1 and JC2 of the
     frame and set II or DI only for a step      Annex D.3 (Table D.2) encodes the step:     +100 ppm lanes decoded by Annex D against
     of one (``gmp_engine``, JC registers).      the old Cm with the increment or            the model's Cm. Fails on 2.0 (frame 2 of a
                                                 decrement pattern inverted for steps of     +4 step sent E1 2C); passes on 2.1 (E1 2F;
                                                 1 or 2, the new Cm with II = DI = 1         4B B6 for 14407 to 14408). The model's
                                                 for larger steps.                           ``jc_bytes`` follows Annex D, so every run
                                                                                             compares it.
2    64B/65B control bytes carried the           The leading bit is 1 while another          ``scan_mode``: the idle block is
     last-control flag inverted                  control byte follows in the block and       85 A5 C5 65 50 50 50 50 (05 25 45 E5 on
     (``transcoder`` stage 8).                   0 on the last (G.7041 clause 8.1.1,         2.0). The model's ``transcode_block``
                                                 checked against G.709 Annex B's 513B        changed too, so every run compares it.
                                                 flag continuation bit).
3    A lane never aligned on ``/C/`` ordered     An alignment candidate survives one word    ``odd_offsets``: lanes 2 and 4 start with
     sets, since a word without a comma          without a comma, so a comma seen twice at   ``/C1/ /C2/`` at offsets 6 and 12 for
     cleared the candidate (``lane_frontend``).  one new offset with one comma-less word     40 us. On 2.0 they never map; on 2.1 they
                                                 between moves the offset.                   write from 0.89 us and map the ordered
                                                                                             sets exactly.
4    After a loss or lane reset while mapping,   The frame choices have their own line,      ``ptp_headers``: five losses of
     one more GFP-T frame of one stale framer    cleared with the lane; a cut GFP-T frame    synchronization on lanes 3 and 4, every
     byte left, and the cut frame was finished   keeps its blocks that have begun to leave   GFP-T frame decoded with its flags and
     with it (``gmp_engine``, late sequencer     and is completed with code-error (10B_ERR)  CRC-16, no character that the line did not
     replaying ``slot_line_q``).                 blocks and the flags and CRC-16 of what     carry. Fails on 2.0 (bad CRC-16, malformed
                                                 was sent, then idle frames.                 blocks, stale characters); passes on 2.1.
5    A MAP_ENABLE stop overran the buffer,       Clearing MAP_ENABLE, or a write that        ``ptp_headers``: MAP_ENABLE of lane 2
     which dropped words, shifted every later    finds the buffer full, stops the lane's     cleared for 15 to 25 us under event
     correction by one timestamp and spliced     mapping as a loss of synchronization does;  traffic. On 2.0 the correction stage's
     frames (``map_buffer`` drop at 511).        it re-acquires and maps again from the set  assertion fires after the resume; on 2.1
                                                 point.                                      every later frame is exact and the fill
                                                                                             stays below 511.
6    A second SFD mark one word after a          The early bit travels in the FIFO word      Event messages with 02 55 D5 after the SFD
     frame's own overwrote its early bit, an     with its mark, and the ToD is captured on   in five runs, comma offsets 0 to 19. On 2.0
     unqualified crossing                        the marked word's read; the SFD toggle      offsets 1 to 10 are off by 11 to 20 ns;
     (``lane_frontend``, ``lane_ingress``).      and its synchronizer are gone.              on 2.1 every frame is exact.
7    An event message whose SFD has no           A new SFD clears the sof flag of every      ``line_errors``: 36 runts of 0 to 2 bytes
     preamble byte was corrected with the        older pending mark.                         ended by an event frame without a
     runt's timestamp (``lane_parser``, sof                                                  preamble byte. 12 of 36 exact on 2.0, 36
     flag of the pop).                                                                       of 36 on 2.1.
8    IPv6 Annex E octets at an odd UDP offset    The correction stage reads the UDP          ``ptp_headers``: UDP lengths 55 and 57,
     were edited at the wrong place or with      length's parity and adds the adjustment     both preamble lengths, UDP checksum of
     the wrong value (``ptp_correction``         byte-swapped at an odd offset, in place.    every IPv6 datagram checked.
     stage 3).
9    A checksum or trailer edit of a frame       Every checksum and trailer write checks     ``ptp_headers``: IPv4 frames ending in the
     that ends inside it turned the ending       the character's data mark, and a frame      checksum, IPv6 frames ending after the
     character into data (``ptp_correction``     ending in its checksum word still gets      first octet, with ``/T/`` and with a code
     stage 3).                                   its new FCS.                                error.
10   IPv6 event messages without the Annex E     Such a message (UDP length under 8 +        ``ptp_headers``: messages without room for
     octets were corrected, so their UDP         messageLength + 2) is left unchanged and    the octets. 21 of 154 directed frames
     checksum failed.                            not counted in EVENTS (IEEE 1588 Annex E).  exact on 2.0, 154 of 154 on 2.1.
11   Two SFDs in one ODU0 word (a runt of 0      Each SFD gives its own egress event; the    ``line_errors`` and the residence margin
     data bytes and the next frame's) counted    second follows one cycle later without a    check: on 2.0 the ``egress_before_field``
     as one egress event, so the correction      ToD capture, so no exit time moves.         assertion fires and LATENCY reads 255; on
     stage's count stayed one too high                                                       2.1 they pass.
     (``gmp_engine``, ``odu_framer``).
===  ==========================================  ==========================================  ==========================================

The PTP checks of items 8 to 10 also check every frame to port 319 on the output alone: a zero
IPv4 UDP checksum, a valid IPv6 UDP checksum over each whole datagram, an FCS that is good exactly
when it came in good, and no changed byte outside the checksum, correctionField, Annex E octets
and FCS, the ending character included.

Layout runs
-----------

Before any change, ``make signoff`` at commit ``d9f088b`` in a clean worktree (run ``base20``)
rebuilt release 2.0 on this machine: the final DEF, the power (255.377 mW), every slack (func setup
+0.802 ns at ss) and the verdict (``SIGNOFF PASS oboe_gmp-gated: 31 passed``) came out as in run
``rel20``, and the hand-off read-back passed. Its final DEF (sha256 ``b0885cf1...``) gave
``constraints/supply_pins.def``. The sources folded with ``eco/sync.patch`` (``72a3e4f``) synthesize
to a netlist byte for byte that of release 2.0's patched synthesis.

Three trial layouts, each through the ECO stage with the flow's own extraction (``make ci-flow``),
judged the mends on the way:

==============================  ==========  ==========  ===========  ============  ===========
Trial                           Cells       After CTS   core_clk ss  Hold (worst)  Utilization
                                (synth.)    setup ns    setup ns     ns            (flow)
==============================  ==========  ==========  ===========  ============  ===========
release 2.0 (rel20, sign-off)   91,678      n/a         +0.802       +0.085        54.2%
items 2, 3, 6, 7 (0548b74)      91,693      -0.677      +0.831       +0.070        54.2%
and items 1, 4 (0b19f9f)        94,784      -0.958      +0.157       +0.049        54.7%
all items (6ce015b)             95,158      -0.424      +0.582       +0.103        54.7%
==============================  ==========  ==========  ===========  ============  ===========

The GMP engine's mends of items 1 and 4 add about 3,100 cells and 525 registers (the JC step
registers, the frame-choice line and the code-error completion of a cut frame, about 75 registers
a lane). In the second trial the worst core_clk paths started at a lane's ``lane_reset`` register
in the ingress, whose synchronous clear reaches the parser's status counters and the timestamp
store's write arbiter through about 3 ns of buffered wire; the same path was within 0.8 ns in
release 2.0. It is a placement effect of the larger netlist, not new logic on the path, and the
third trial, with every mend, placed it differently and ended at +0.582 ns. No setting of the flow
was changed for release 2.1.

Release run rel21
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of commit ``7ccd9cb`` with an empty
build folder and an empty environment: the flow built synthesis to the hand-off
views (about 29 minutes, slowed by CI running beside it), and the sign-off started at 13:32.

* Sign-off, by the time this record was written (3,614 s into the run): 26 checks passed, among
  them slack (72 of 72), corners, electrical, gatesim, equiv, rtl, bench, coverage, mutants,
  crossings, power, placement, grid, antenna, sdc, lvs, routing and ir (0.17%, 3.00 mV on
  ``vccd1``); ``clocks`` failed 3 of 39 items; ``drc``, ``goals`` and ``record`` had not
  ended.
* The failing items are the clock slew at registers at tt in func, shift and capture: 170.5 ps
  against 150 at ``g_lane[1].u_frontend.u_rx_reset.stage_q[1]``, 166.5 ps at ``rx_toggle`` and
  at ``u_monitor_reset.stage_q[0]`` and ``[1]`` of the same lane, read from the timer sessions'
  register table. Release 2.0's worst was 132.05 ps. These registers sit on lane 1's rx_clk leaf
  beside the monitor, so the mend is a buffer or a larger driver there by a scripted ECO on the
  routed database; it has not been written, and the row stands in ``signoff/pending``.
* Worst slacks from the timer sessions (ns): func setup +0.725 (ss, the 10 ns bound from
  ``rst_n`` to lane 1's reset bypass; +0.809 between core_clk registers, in ``g_lane[0].u_gmp``'s
  sigma register), +2.632 (tt), +3.289 (ff); func hold +0.503 (ss), +0.238 (tt), +0.125 (ff),
  removal +0.152 (ff); shift and capture setup +15.354 (ss), hold +0.281 (ss), +0.080 (ff).
* Own checks of ``make signoff``, all PASS: floorplan 14 of 14 (utilization 54.7%), scan flush 16
  of 16 (chains of 1,669 or 1,670), clock report (core_clk 3.765 to 4.210 ns at ss, skew 0.445),
  capture crossings (worst +0.080 ns at ff), signal pins equal to ``constraints/pins.def``,
  supply pins equal to ``constraints/supply_pins.def`` (142 met5 ports a net), restart phase 60 ns,
  four-state, residence margin 14 cycles over 2,525 edited fields with a worst read-to-pin of 32
  cycles.
* Mutants: 26 of 30 (86.7%) and 15 of 20 of the control draw (75%). The survivors are listed in
  the README's open items.

CI (``.ci/run`` in a clean clone of ``7ccd9cb``, empty environment, beside ``rel21`` on the same
machine): ``ci: every check passed``
in 3,871 s (64.5 minutes), over the 30-minute aim because it shared the machine with ``rel21``.
Equivalence proved the RTL's synthesis (74 s) and the gated synthesis (103 s) equal to the RTL and
the final netlist equal to the gated synthesis (9 s).

Two later commits change the bench and the model only: ``18bd5bc`` (a break that the checker
meets at a frame's ``/S/`` now aligns on that frame, which seed 10 of ``ptp_headers`` needed) and
``cff1d26`` (the model holds a lane's synchronization at loss while MAP_ENABLE is 0, as the
specification states). With them every bench run passed at seeds 1 to 4, 48 of 48.

Clock slew at lane 1's rx registers (runs rel22 and rel23)
----------------------------------------------------------

The four registers that missed in ``rel21`` hang on one rx_clk leaf of lane 1, a ``clkinv_16``
that the tree builder placed at (1008.8, 1743.5) um between its loads: three registers of the
clock monitor stand beside the core at x = 1097 to 1113 um, and the rx reset synchronizer's second
stage beside the lane at x = 236 um, 840 um away. The flow's nominal extraction read 149 ps at the
pin and sign-off 170.5 ps, while on short leaves the flow reads up to 10 ps more than sign-off.
Release 2.0's worst was 132 ps.

The ECO stage now reads the typical Liberty and the nominal extraction rules, and lists every
register clock pin over 125 ps there, a margin for that difference. A leaf whose loads form groups
more than 200 um apart gets a copy of its driver, the same cell on the same input net, at the
centre of each group but the nearest, and the driver moves to the centre of the group it keeps.
A leaf of one group is left alone, and so is one driven by a clock gate. On ``rel21``'s routed
database this split lane 1's leaf and nothing else (31 leaves read 125 to 140 ps in the flow and
are single groups). The stage took 759 s instead of 151 s.

==================================================  ============  ============
Figure (sign-off, tt unless named)                  rel21         rel22
==================================================  ============  ============
Worst clock slew at a register                      170.5 ps      130.5 ps
Lane 1 reset synchronizer, second stage             170.5 ps      52.6 ps
Lane 1 monitor registers and ``rx_toggle``          166.5 ps      61.4 ps
rx_clk_1 insertion at ss (clock report)             1.395-1.525   1.395-1.525
Worst func removal, ff                              +0.152 ns     +0.129 ns
Worst func recovery, ss                             +1.539 ns     +1.518 ns
==================================================  ============  ============

``rel22`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of ``b39fcff``. Its
``clocks`` check passed every item but one, which asked for the pending row to go, and every
other check passed but ``goals``: the workload's power is 263.29 mW against 258.65 mW. ``drc``
passed (236 rules, 5,442 s into the run) and so did ``routing``, ``lvs`` and ``ir`` (0.17%, 3 mV).
Cell area is 1,350,200 um2 against the goal of 1,366,093.

The power goal was set in release 2.0 from its gating prediction (245.691 mW and an allowance of
12.958 mW). Sign-off's power tables give the instances 213.29 mW in ``rel22`` against 205.38 mW in
``base20``, with the same 50 mW of macro power on top:

==========================  ==========  ==========  =========
Instances (sign-off, tt)    2.0 (mW)    2.1 (mW)    change
==========================  ==========  ==========  =========
Flops                       75.50       78.47       +2.96
SRAMs (Liberty)             46.50       46.50       0
Clock buffers, inverters    39.40       40.13       +0.73
Data buffers, inverters     23.29       25.74       +2.46
Other logic                 11.94       13.51       +1.57
Clock gates                 8.28        8.41        +0.12
==========================  ==========  ==========  =========

By module, the GMP engines rose 2.44 mW and the cells outside any module (trees, repair buffers)
4.82 mW, 0.76 of it in 204 more balance delay cells. The row stands in ``signoff/pending``; no
recovery has been tried yet.

Release run rel23
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of ``553e8c0``, which differs from
``b39fcff`` only in ``signoff/pending`` (the clock-slew row went), with an empty build folder and
an empty environment, beside CI and the later bench's partial run. The layout is ``rel22``'s: the
final DEF is byte for byte the same, and so is every sign-off figure but the RTL simulation's
time.

* Sign-off: ``SIGNOFF FAIL oboe_gmp-gated (not signed off): 28 passed; failed: goals``, the power
  alone (263.29 mW against 258.65). ``clocks`` passed 39 of 39, ``drc`` 3 of 3 at 5,625 s. With the
  power row of ``signoff/pending`` (commit ``88b2a97``) every failure is pending.
* Own checks of ``make signoff``, all PASS: floorplan 14 of 14 (utilization 54.7%), scan flush 16
  of 16, clock report (core_clk 3.765 to 4.210 ns at ss, skew 0.444; rx_clk at most 2.086 ns, skew
  at most 0.162), capture crossings (worst +0.080 ns at ff), signal and supply pins, restart phase
  60 ns, four-state, residence margin 14 cycles over 2,525 fields with a worst read-to-pin of 32.
* The read-back of the hand-off views failed: func ss hold read 0.504 ns against sign-off's 0.424,
  a removal check on lane 1's rx_clk. The stand-alone func SDC set ``set_propagated_clock`` after
  core_clk alone, so every rx_clk and hclk was ideal in it, as in every func SDC since the
  stand-alone SDCs came in (``a0a3f9a``). ``7ca07da`` mends the SDC and makes the read-back fail
  on an ideal clock. On ``rel23``'s build the new read-back failed on the old SDC, and after
  ``make handoff`` wrote the SDCs again with the mended script it passed with every slack equal to
  sign-off's. The SDCs were written again in that build only; the release run has not been
  repeated.
* Mutants 26 of 30 (86.7%) and 15 of 20 (75%), as in ``rel21``.

CI (``.ci/run`` in a clean clone of ``17878e2``, empty environment, beside ``rel23``):
``ci: every check passed or is listed in signoff/pending`` in about 92 minutes, over the 30-minute
aim because ``rel23`` shared the machine.

Later bench
-----------

``e5d0306`` and ``17878e2`` add checks to bench runs ``scan_mode`` and ``ptp_headers`` that catch
mutants 0, 92 and 97 (README, open items). ``signoff run --only bench,coverage,mutants`` at
``17878e2`` (run ``mutchk``): bench 24 of 24, lines 99.48%, branches 99.39%, mutants 27 of 30 (90%)
and 17 of 20 of the control draw (85%). The survivors are 1, 22, 28, 91, 101 and 108.
``make bench-seeds`` at ``b39fcff``, before these checks, passed 1,200 of 1,200 runs
(runs/bench_seeds.rst).

Three more defects at the ports
-------------------------------

A second check of release 2.1's RTL at the ports found three defects that the first round left.
Each is mended at its cause in the same layout run that closes the sign-off, with a check that
fails on the RTL of ``239b336`` and passes after the mend.

===  ==========================================  ==========================================  ==========================================
No.  Defect and cause                            Mend                                        Test, before and after
===  ==========================================  ==========================================  ==========================================
12   A runt whose SFD and ``/T/`` share a word   The FCS insert takes the word's own tags    ``line_errors``: IPv4 and IPv6 event
     got a new FCS when the frame before it      and cut, and the earlier frame's state      frames on lanes 1, 4 and 6 followed at once
     was corrected: the insert read              only in a word without an SFD               and after six ``/I/`` words by
     ``edited_q`` and ``cut_q`` of the earlier   (``5ceb9ff``).                              ``[/S/ 55] [D5 /T/] [/R/ /R/]``. On 2.1
     frame (``ptp_correction``).                                                             eight stream errors a lane (the ``/R/``
                                                                                             after the corrected frame left as 0xC0);
                                                                                             every character unchanged after.
13   IPv6 event messages with UDP length 8 +     The parser tags cf and v6trail over IPv6    ``ptp_headers``: messageLength 5 to 19
     messageLength + 2 below 34 put the Annex    only from a UDP length of 34, so the        with the smallest UDP length, UDP lengths
     E octets less than eight bytes after        octets start at least four words after      32 to 35, each followed by an event frame,
     correctionField or inside it, before the    the field; other such messages pass         and EVENTS read. On 2.1 the
     adjustment was ready, and the correction    unchanged and are not counted in EVENTS     ``trail_after_field`` assertion stops the
     stage's assertion failed (``lane_parser``   (``6ac098b``, tag table and Egress list).   run (and EVENTS reads 17 too many); the
     ``trail_room_q``).                          The model's tagging has the same rule.      directed frames are exact after.
14   LATENCY read one to three cycles low with   A 48-bit register marks each SFD in         ``ptp_bursts`` sends bursts of 4 to 15
     more than four SFDs in flight: the age      flight by its age; the oldest mark gives    runts on every lane, and
     queue had four slots and dropped the        the age at a pop (``ee0cbf9``). It is       ``tests/sfd_latency`` times every SFD and
     push when full (``ptp_correction``).        clocked only while it holds a mark, and     compares LATENCY at every edge. With the
                                                 an SFD past 49 cycles would set LATENCY     four-slot queue it fails (19,556
                                                 to 255.                                     mismatching edges, lane 0 reads 30 against
                                                                                             31); after the mend it passes (21,731
                                                                                             SFDs, up to 7 in flight, worst 38).
===  ==========================================  ==========================================  ==========================================

The bench first compared LATENCY through references into the correction stages, which sign-off's
design check refuses (``bench/inside``), so the exact comparison went to the bound monitor of
``tests/sfd_latency`` (``5aa1322``) and the bench keeps the bursts and the 44-cycle bound. The
specification's LATENCY section now says that a stop clears the look-ahead words and the SFDs in
flight with the lane; it had said that they wait and count up to 255.

Power recovery
--------------

Release 2.1's first layout drew 263.29 mW against the goal of 258.65 mW. Ungated flops drew
68.3 mW in sign-off's power table against 10.2 mW for the gated ones, and the largest ungated banks
loaded on every edge although only a few of those loads count. They now sit behind clock gates of
the RTL (``3203e6e``, ``2b274af``):

==========================================  ======  =========  ===============================================
Bank (per lane)                             Bits    mW, 2.1    Change
==========================================  ======  =========  ===============================================
ingress ``capture_tod_q``                   64      1.89       removed: ``adjust_q`` takes the ToD tap less one
                                                               cycle's ToD, which the spine's compensation
                                                               already assumes
ingress ``adjust_q``                        64      1.90       loads only for a marked word
correction ``new_cf_q``                     64      1.79       loads the cycle after the entry or egress bank
parser ``field_value_q``                    69      1.34       loads while the field passes
parser ``write_word``                       32      1.04       loads with a valid word
parser FRAMES, BAD_FCS, CODE_ERRORS         64      1.06 (1)   load only when they count
correction SFD ages (``age_q``)             32      1.05       48-bit mark register, clocked while it holds a
                                                               mark (item 14)
==========================================  ======  =========  ===============================================

The figures in the third column are sign-off's for the seven lanes together in ``rel23``; (1) is FRAMES alone.

Timing and routing of the new layout
------------------------------------

The first layout of these banks (trial ``36a``) missed setup by 0.596 ns at 22 endpoints after
routing. Every path started at lane 0's ``lane_reset`` register, which the placer had put with the
clock monitors of the other lanes 1.6 mm from lane 0, near the ``scan_mode`` pin that their
reset synchronizers share; the clear then ran through the parser counters' carry chains and the
timestamp arbiters. Two changes keep the clear off the long paths without changing a cycle of
behaviour (``2b274af``, ``de70408``): the counters load behind gates whose enables take the
clear, and the mapping side's hold has a register of its own, loaded with the next lane reset and
synchronized flag, which the placer puts among the lane's loads. A later placement missed the gate
screen's 0.85 ns lead at seven gates of lane 2's parser, on a 16-bit borrow chain in front of the
UDP position compares; ``da29b11`` compares with the shifted constants instead. With all three the
placed design met the gate screen at all 1,669 gates and core_clk setup after clock trees read
+0.206 ns (trial ``e2``, estimated wires), against -2.256 ns in ``36a`` and -0.668 ns in ``rel23``.

In ``e2`` the detailed route after the electrical repair on extracted wires left 18 shorts in the
channel between the column-B mapping buffer and the south-west corner of the timestamp macro
``u_ram_high`` (more nets than tracks), and the extraction that follows refuses a layout with
shorts. The first detailed route of the same stage, after a full global route, was clean. The
incremental global route after the repair reports up to 3 passes and an overflow of 599, and it
does not take a larger ``-congestion_iterations``. Further calls from the same wires gave 18 again,
``finish_route`` left the count as it was, and calls with new router seeds gave 11, 5, 4 and then
none at the fifth (release attempt ``rel27``, commit ``9c259be``), but that route detoured a net of
lane 4's egress ToD bank round the spot (0.38 pF on one ``buf_4``), and setup missed by 0.223 ns
after routing, at ``new_cf_q[63]``.

``flow/extraction.tcl`` now has ``route_clean``, which counts the violations in the router's
report and, while any remain, calls ``finish_route`` and routes again with a new seed. The route
stage's electrical repair and every routed edit of the ECO stage run inside a trial
(``begin_trial``, ``end_trial``): when three calls leave violations, ``end_trial -undo`` takes the
edit back with its wiring (``ab69db5``). A test on ``e2``'s design gave back the exact count of
violations from before the trial. In release attempt ``rel28`` the route stage's repair was taken
back after 18, 11 and 5, and core_clk setup after routing read +0.490 ns.

Release attempts
----------------

``rel24`` (``3e5c25c``) and ``rel25`` (``dbf8bb3``) were stopped at the route stage when ``e2``,
the same layout, showed that their routes would not close; ``rel26`` was restarted at once as
``rel27`` when the power row left ``signoff/pending`` (``9c259be``), since a goal met with its
row still listed fails sign-off as a stale row. ``rel27`` closed its route on the fifth call and
missed setup as above; it was stopped in its ECO stage, where each electrical round needed several
calls of its own. ``rel28`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of
``ab69db5`` with an empty build folder and an empty environment.

CI at ``696c047`` (``.ci/run`` in a clean clone, empty environment, alone on the machine but for
the first minutes): the flow took 1,689 s in the route stage, where the electrical repair was
taken back after three calls, and 3,616 s in the ECO stage, whose four electrical rounds ended with
402 pins over the flow's 0.85 ns and whose worst register clock pin read 1.129 ns at tt
(``g_lane[2].u_parser.bad_fcs[13]``).

* Function: bench 24 of 24, coverage 3 of 3, mutants 25 of 30 (83.3%, open by its row); bench
  cases 12 of 12; early checks passed.
* Layout: slack 72 of 72, routing 6 of 6, macros 11 of 11, placement, grid, sdc, constrained and
  exceptions passed;
  ``electrical`` failed 12 of 28 items, the worst the counter gates' GCLK (464.4 fF against 334.2
  at ss) and their clock pins (2.104 ns at ss in capture), and ``antbuf79461/A`` (1.478 ns at tt).
* Own checks: the floorplan check of the final DEF failed on utilization, 55.0% against 55%
  (cells 1.443 mm2), which stopped the rest of ``ci-own`` and ``ci-equivalence``. Run by hand on
  that build afterwards: signal pins and supply pins passed, the scan flush passed 16 of 16 chains,
  and ``make equivalence`` proved all three comparisons (RTL with its synthesis and with the gated
  copy, the final netlist with the gated synthesis).

The three failures stand in ``signoff/pending`` with their reasons, so that the mends land; none
of them is met.

Counter gates and release run rel38
-----------------------------------

CI at ``7c48c62`` stopped after 6,230 s with three layout checks in error: the machine's disk was
full, so the layout tool could not write ``final.odb`` for the checks. Old build folders were
removed, and nothing in the sources changed for it.

The clock slew at the parser's counters came from their gates. BAD_FCS and CODE_ERRORS had a gate
of 16 flops each, and the tree builder takes a gate of at most ``LEAF_GATE_SINKS`` (16) flops as a
leaf, so it built no tree under them. ``500bc54`` puts both counters behind one gate of 32 flops,
open when either counts, and each counter adds its own step, zero when it does not count. The tree
builder now gives the gate a copy in each of two or three regions. Release run ``rel38`` is
``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of ``500bc54`` with an empty build folder
and an empty environment. Synthesis to the end of the ECO stage took about 16 minutes on this
machine (route 174 s, ECO 558 s), against 1,689 s and 3,616 s for those two stages in CI at
``696c047``:

====================================  =====================  =====================
Stage                                 rel28 / CI at 696c047  rel38
====================================  =====================  =====================
route stage's electrical repair       taken back             kept, route clean
ECO: worst register clock pin, tt     1.129 ns               0.145 ns
ECO: pins over slew or load           402 after 4 rounds     0 after 2 rounds
core_clk setup after the ECO, ss      -                      +0.226 ns (flow)
utilization, final                    55.0%                  54.8%
====================================  =====================  =====================

Sign-off in ``rel38`` passed every check but ``electrical``, whose only failures were the twelve
rows of ``signoff/pending`` with nothing left under them, and ``mutants`` (25 of 30, listed). The
power goal is met: 253.13 mW against 258.65 (clock 57.85 mW, macros 96.50 mW), and the cell area
reads 1,356,974 um2 against the goal of 1,366,093. Worst setup at ss is +0.364 ns, on lane 1's
CODE_ERRORS carry chain. The project's own checks passed but the clock report: scan_clk's skew at
ss reads 0.686 ns in shift and capture against 0.6 ns.

Mutant 29 (lane 0's parser frame flag set instead of cleared in a lane hold) is caught by a new
case of run ``ptp_headers`` (``70521eb``): at every second loss of synchronization on six lanes,
three stray SFD marks come just before the ``/I/`` word that synchronizes the lane, so the pop of
the third drops the timestamp of the event frame behind it. With the mutant applied to a copy of
the RTL the run fails at sign-off's seeding and at seeds 2 and 3 (20 of 24 cases exact); on the
RTL it passes at seeds 1 to 3. ``signoff run --only lock,design,bench,coverage,mutants`` at
``70521eb`` then caught 26 of 30 (86.7%) and 17 of 20 in control logic. Mutant 14 (lane 1's egress
gate held open in test) changes no output: the pipeline puts a frame's entry at the head before
the frame's egress (in the twelve runs at least 27 cycles before), so ``new_cf_q`` takes its last
load before the field from an egress event. A run
of all twelve bench runs at sign-off's seeding, hashing every output port each cycle, matched the
RTL exactly. The same experiment found an SFD right after synchronization counted from the
look-ahead read, which the specification's LATENCY section now states.

Scan clock skew
~~~~~~~~~~~~~~~

In shift, scan_clk reaches each functional tree through that tree's mux, and the tree stage pads
the muxes' scan inputs so that the trees' mean arrivals meet, on estimated wires. On ``rel38``'s
final layout the extraction of the hand-off (the one sign-off makes) puts the rx trees of lanes 2
to 6 at 6.525 to 6.634 ns, core_clk's at 6.631 to 7.120 ns and hclk's at 6.859 to 7.211 ns. The
layout tool's own extraction of the same layout gives a skew of 0.431 ns: it reads the long
core_clk and hclk trees 0.19 and 0.27 ns faster than sign-off's, and the rx trees within 0.07 ns.

A rebalance in the ECO stage (trial ``t38``, not in the flow) read each tree's mean at about a
hundred of its registers on sign-off's extraction, run on the stage's DEF, and padded the muxes
with ``clkbuf_2`` cells towards the latest mean. Padding towards the latest mean of each round
climbed by a buffer a round; a fixed target (hclk's 6.975 ns) brought the tree means within
0.13 ns of each other after one round. The hold repair that follows then found -0.210 ns at lane
6's front end, where three buffers had overshot, and its buffers with the slew repair after it
lengthened the CODE_ERRORS path, which missed setup by 0.200 ns at ss. The hold repair alone
left setup at +0.259 ns; the slew repair after it put three more buffers on the net from the
stage-1 code errors to the counter. A setup repair after the electrical rounds, with the limits
read again after it, took the flow's setup to +0.050 ns with no pin over a limit, and the clock
report on the hand-off extraction of that layout read:

==========================  ==========================  ==========================
scan_clk at ss              rel38                       trial t38 with setup repair
==========================  ==========================  ==========================
earliest register           6.525 ns (lane 6)           6.784 ns
latest register             7.211 ns (hclk)             7.272 ns
skew                        0.686 ns                    0.488 ns
core_clk skew, func ss      0.489 ns                    0.488 ns
==========================  ==========================  ==========================

The trial came after release run ``rel39`` had started, and a second release run would not have
finished in time, so the skew stays open in ``signoff/pending`` for this release and the trial's
ECO steps are not in the flow yet. On the trial's layout, ``signoff run --only slack,electrical``
passed slack (72 of 72, worst setup +0.145 ns, hold +0.106 ns) and every electrical item; the
other sign-off checks were not run on it.

Release run rel39
~~~~~~~~~~~~~~~~~

``rel39`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of ``2c32bd6`` with an
empty build folder and an empty environment. Its flow inputs are ``rel38``'s, and its final DEF is
byte for byte the same. Sign-off ended::

    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        11 of 11 items passed
    PASS  drc          3 of 3 items passed, 4620 s
    SIGNOFF PASS oboe_gmp-gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are ``rel38``'s but for the mutants (26 of 30, 86.7%, and 17 of 20). The own checks of
``make signoff`` passed (floorplan at 54.8%, scan flush of 16 chains, capture crossings, pins,
restart phase, four-state reset, residence margin over 2,561 fields, SFD latency over 21,770
SFDs, and the read-back of the hand-off views within 50 ps), but for the clock report's scan_clk
skew, which ``signoff/pending`` lists, so ``make signoff`` returned success. ``make equivalence`` on
``rel38``'s build, the same layout, proved all three comparisons.

Scan clock balance in the ECO stage and release run rel40
---------------------------------------------------------

Trial ``t38``'s steps went into the ECO stage (``d4df7e2``): after the leaf splits the stage
writes its DEF, runs the hand-off's extraction on it at ss (``SIGNOFF_EXTRACT``), reads the
mean shift arrival of each clock mux's tree at about a hundred of its registers, and pads each
mux's scan input with ``clkbuf_2`` cells towards the latest mean of that first reading, one
buffer for every 0.16 ns that it lies early. The hold and slew repairs follow as before, and a
setup repair follows them when the worst setup slack has less than 20 ps in hand, with the
slew and load limits read again after it. ``signoff/pending`` has been empty since ``5a63f3b``.

``rel40`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of ``2e19b64`` with an
empty build folder and an empty environment. The stage padded 8 of the 9 muxes with 14 buffers
in one round, towards hclk's 6.975 ns:

.. code-block:: text

   clock balance: g_lane\[6\].u_rx_clk_mux.u_mux in shift, 100 pins sampled of 300, mean 6.558 ns, 6.553 to 6.564
   clock balance: u_hclk_mux.u_mux in shift, 98 pins sampled of 1075, mean 6.975 ns, 6.912 to 7.177
   scan_clk_eco balance: target 6.975 ns, 8 inputs padded
   clock balance: g_lane\[6\].u_rx_clk_mux.u_mux in shift, 100 pins sampled of 300, mean 7.109 ns, 7.103 to 7.115
   eco: worst hold slack -0.210 ns
   eco: 0 pins over a slew or load limit after 3 rounds
   eco: worst setup slack -0.201 ns
   eco: worst setup slack 0.050 ns after its repair, 0 pins over a slew or load limit

The ECO stage took 940 s (558 s in ``rel38``); the flow's figures match the trial's exactly. The
project's clock report on the hand-off SPEF:

==========================  ==========================  ==========================
scan_clk at ss              rel39                       rel40
==========================  ==========================  ==========================
earliest register           6.525 ns (lane 6)           6.784 ns
latest register             7.211 ns (hclk)             7.272 ns
skew, shift and capture     0.686 ns                    0.488 ns
core_clk skew, func ss      0.489 ns                    0.488 ns
==========================  ==========================  ==========================

Sign-off ended::

    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  electrical   28 of 28 items passed, 1865 s
    PASS  slack        72 of 72 items passed, 1872 s
    PASS  power        11 of 11 items passed, 1882 s
    PASS  clocks       39 of 39 items passed, 2558 s
    PASS  drc          3 of 3 items passed, 4052 s
    SIGNOFF PASS oboe_gmp-gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed, the clock report included: floorplan (54.8%), scan
flush of 16 chains, capture crossings (worst +0.161 ns at ff), pins and supply pins, restart
phase (60 ns), four-state reset, residence margin (14 cycles over 2,561 fields, read-to-pin 32),
SFD latency (21,770 SFDs, worst 38 cycles) and the read-back of the hand-off views within 50 ps.
Against ``rel39`` the worst func setup at ss fell from +0.364 to +0.145 ns, on the same
CODE_ERRORS carry chain that the repairs after the balance lengthen, and shift setup rose from
+13.595 to +13.917 ns. Hold, power (253.24 mW against 253.13), cell area (1,356,950 um2), clock
slew (143.5 ps) and IR drop (0.16%) barely moved. Mutants and coverage are ``rel39``'s.

Bench checks after rel40
~~~~~~~~~~~~~~~~~~~~~~~~

Three checks that had run only in unit testbenches or with forced signals moved into the bench
and ``tests/sfd_latency``, with no change to the RTL:

==============================  ===============================  ==================================
Check                           Seen to fail on                  Clean RTL
==============================  ===============================  ==================================
``odd_offsets``: every lane     a front end whose candidate      lanes map again 4.55 to 4.70 us
slips through all 20 offsets    survives a comma-less word only  after each slip (bound 5.472 us)
with ``/C1/ /C2/`` (d90563d)    at even offsets (seeds 1, 2)
``restart``: lane 1's rx_clk    overrun taken off the resync     stop 48 to 50 us after the rate
8% fast until the buffer        input (lane still maps 54.1 us   change, maps again 4.9 to 5.8 us
overruns (81fe4b6)              after the change)                later, other lanes exact
``tests/sfd_latency``: owed     the decrement removed and the    at most 1 owed (``ptp_bursts``,
egress events at most 2         stage's own assertion taken out  ``line_errors``)
(626aa34)                       ("owes 3 egress events")
==============================  ===============================  ==================================

``signoff run --only lock,design,bench,coverage,mutants`` at ``39b43b4`` passed: bench 24 of 24,
lines 99.48% (1,733 of 1,742; the fast lane reaches the Cm clamp at 14424), branches 99.27%,
mutants 26 of 30 and 17 of 20 with the same survivors. ``signoff run --only gatesim`` at
``f27e068`` on ``rel40``'s build passed 24 of 24. The bench cases of
``tests/cases/bench_seeds.txt`` passed 12 of 12. The bench has never owed a second egress event,
so the new assertion has not met the case that it guards, and the overrun is reached only with a
line far outside the specification, without PTP traffic on it.
