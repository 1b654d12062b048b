Bench runs across seeds
=======================

Sign-off runs each of the bench's twelve runs once, from Verilator's seed 1. ``make
bench-seeds`` (``scripts/bench_seeds``) builds the same bench on the RTL and runs every run at
seeds 1 to 100 (``+seed=N``, which reseeds the bench's ``$urandom``, and ``+verilator+seed+N``),
eight runs side by side with one thread each, and judges each run as sign-off's bench check
does. It writes ``summary.txt`` and ``table.csv`` under ``build/flow/bench_seeds``; it is not part
of CI. The seeds that failed are named cases in ``tests/cases/bench_seeds.txt``, which CI runs
(``make ci-cases``).

Before: commit 0ca449c (release 1.0's bench)
--------------------------------------------

``scripts/bench_seeds --first 1 --last 20`` and ``--first 21 --last 100`` on the bench of
0ca449c: 1,189 of 1,200 runs passed.

================  ======  ======  ==============================
Run               Passed  Failed  Failing seeds
================  ======  ======  ==============================
restart           91      9       3 13 30 32 51 70 86 97 100
core_reset        98      2       40 51
the other ten     1,000   0
================  ======  ======  ==============================

core_reset, seeds 40 and 51
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check read lane 0's FRAMES two microseconds after ``rst_n`` and found 0. A trace of lane 0
(a wrapper that printed the front end's resets, comma finds, offset, SFD marks and the parser's
count) at seed 40:

==============  ==================================================================
Time            Event
==============  ==================================================================
25.063 us       SFD of frame 17; its gap runs from 25.799 to 25.879 us
25.206 us       ``rst_n`` falls (100 ns pulse); FRAMES clears
25.306 us       ``rst_n`` rises; the core leaves reset at 25.325 us
26.023 us       the clock monitor's 16 good windows are over and the rx side leaves
                reset (0.717 us after ``rst_n``), 0.144 us into a 300-byte frame
27.306 us       the old check reads FRAMES: 0
28.327 us       first comma after that frame; the offset moves to 3 at 28.343 us
28.471 us       SFD of the next frame; FRAMES counts 1 at 28.535 us (3.229 us after
                ``rst_n``)
==============  ==================================================================

Seed 51 is the same kind: the rx side left reset at 26.343 us, 48 ns after a gap, inside a
frame of 2.2 us, and FRAMES counted at 28.725 us, 3.059 us after ``rst_n``. The design did what
the specification says; the check's 2 us had no derivation. The specification now sums the time
to the first count after a core reset (section Resets, First frame counted after a core reset):
2.036 us + (L + 11) x 8 ns, with L the longest frame on the line, 4.524 us for the traffic mix's
300-byte frames. The bench reads FRAMES at that time (commit 08458a3); ``+frames_window_ns=2000``
fails it at seed 40 (FRAMES 0).

restart, nine seeds
~~~~~~~~~~~~~~~~~~~

Each failure was a stream mismatch on lane 3 at an output time just before the stop of its
``rx_clk``, where the scoreboard allowed no resync yet. The trace of the scoreboard around the
mismatch (seed 30) shows frame 90 leaving from 109.985 us, its first ten characters right, and
then wrong characters from 110.155 us: the lane reset (110.045 us, 45 ns after the stop at
110.000 us) cleared the GFP framer in the middle of a superblock, whose flags and CRC never left,
so the checker decodes that superblock wrongly (each run also reports the superblock's CRC error
as tolerated in the outage). The scoreboard meets the damage at the superblock's first character,
or at the ``/S/`` of a frame whose sequence number lies in it, before the stop:

=======  ==========  ==============  ==============
Seed     Stop, us    Mismatch, us    Before stop
=======  ==========  ==============  ==============
3        110.204     110.155         0.049 us
13       110.000     109.985         0.015 us
30       110.000     109.985         0.015 us
32       110.000     109.975         0.025 us
51       110.000     109.975         0.025 us
70       110.000     109.985         0.015 us
86       110.064     110.035         0.029 us
97       110.200     109.935         0.265 us
100      110.192     110.155         0.037 us
=======  ==========  ==============  ==============

A cut superblock is what the specification asks of a lane reset (the replacement signal follows
at once), so the fault was the scoreboard's window. It now opens 1 us before the stop, as the GFP
frame window beside it does: one superblock is 67 bytes, 0.46 us at the nominal Cm (commit
08458a3).

After: commit 42543a5
---------------------

``make bench-seeds`` (``scripts/bench_seeds --work build/flow/bench_seeds --first 1 --last 100
--jobs 8``) at commit 42543a5, 4 minutes for the runs:

====================  ======  ======
Run                   Passed  Failed
====================  ======  ======
workload              100     0
restart               100     0
core_reset            100     0
ahb_reset             100     0
resets_together       100     0
ptp_headers           100     0
ppm                   100     0
odd_offsets           100     0
ahb_map               100     0
ptp_bursts            100     0
scan_mode             100     0
line_errors           100     0
total                 1,200   0
====================  ======  ======

Figures over the 100 seeds: the workload's worst read-to-pin time was 32 cycles at 53 seeds and
33 at 47 (limit 44); the LATENCY registers read at most 40 cycles (ptp_bursts, 85 lane readings
of 40); the lowest lane's rate was 1.25006 Gbaud at every seed. ``make bench-cases`` repeats the
eleven failing seeds of 0ca449c; all pass.

core_reset with the longest frame: commit b1c3620
--------------------------------------------------

The bound for the first count was simulated only for the mix's 300-byte frames. core_reset now
queues a 1522-byte frame (12.3 us on the line) on lane 0 after the frame in flight, so that
``rst_n`` and the rx side's release fall inside it, checks that they did, and reads FRAMES at the
bound for L = 1522, 14.3 us. At seed 1 the count came between 7 and 9 us after ``rst_n``:
``+frames_window_ns=4524`` (the 300-byte bound) and 7000 read FRAMES 0 and fail.

The first sweep of this run (seeds 1 to 100 of core_reset, -O0 build) failed at seed 38: the check
then held FRAMES to the frames sent since ``rst_n`` (7), and it read 8. The trace of lane 0:
``rst_n`` rose at 25.766 us, the rx side left reset at 26.483 us inside the long frame, and
FRAMES counted 1 at 26.775 us with no SFD mark from the front end, long before the lane aligned
(32.771 us): the parser had found a ``/S/`` and 0xD5 in the stream read at the old offset. The
parser treats every stream alike, as the specification says, so the check was wrong; the
specification now states that a false start can count before a lane aligns (First frame counted
after a core reset), and the check compares FRAMES with its value just before ``rst_n`` (11 to 16
there over seeds 1 to 100, at most 8 after; one extra count, at seed 38). Seed 38 is a named
case.

``make bench-seeds`` at commit b1c3620: 1,200 of 1,200 runs passed, every run 100 of 100. The
workload's read-to-pin time (32 at 53 seeds, 33 at 47), the LATENCY registers (at most 40) and the
lane rate (1.25006 Gbaud) are as above.

Release 1.3: the patched copy
-----------------------------

From release 1.3 ``make bench-seeds`` runs the bench of the patched copy (``build/sync/src``, the
RTL, testbench and model of ``eco/sync.patch``). The first sweep of the patched bench, before the
patch's commit, failed 47 of 1,200 runs: core_reset at 27 seeds and odd_offsets at 20, all in the
new check that the first characters mapped after synchronization start at the model's first
synchronized word. At every failing seed the mapped characters matched the sent stream from that
word on for 50 to 63 characters, and then differed at the UDP checksum (cleared) and the
correctionField (updated) of a PTP event frame: the check compared 64 characters of the raw
stream, which the design edits. It now compares up to the first field that the design may edit,
requires one matching place, and requires the scoreboard's first aligned frame to start there.
With the expected place one word off it fails (seed 2, both runs).

``make bench-seeds`` on the patch of commit ``74e6eb1``: 1,200 of 1,200 runs passed, every run
100 of 100 seeds. ``make bench-cases`` and CI run the cases of tests/cases/bench_seeds.txt on the
patched copy.

Release 2.1
-----------

From release 2.1 the bench is the one in ``tb/`` and ``model/`` again, with release 2.1's mends
and their checks. ``scripts/bench_seeds --first 1 --last 100 --jobs 3`` at commit ``b39fcff``
(release 2.1's RTL, with the bench and model of ``18bd5bc`` and ``cff1d26``): 1,200 of 1,200 runs
passed, every run 100 of 100 seeds, 3,897 s of simulation in all and at most 9.8 s a run. The
workload's worst read-to-pin time was 32 cycles at 41 seeds and 33 at 59, and the lowest lane's
rate 1.25006 Gbaud at 95 seeds and up to 1.25015 at the others.

The same sweep at commit ``2e19b64`` (release 2.1's RTL with the mends of items 12 to 14 and the
shared counter gate, and the bench of ``70521eb``), six runs side by side: 1,200 of 1,200 runs
passed, every run 100 of 100 seeds, 2,750 s of simulation in all and at most 5.6 s a run. The
workload's worst read-to-pin time was 32 cycles at 41 seeds and 33 at 59, and the lowest lane's
rate 1.25006 Gbaud at 95 seeds and up to 1.25015 at the others.

Release 2.2
-----------

The same sweep at commit ``4fc7de6`` (release 2.2's RTL and the bench of ``5ec3bcf``, with event
frames right after a loss of synchronization in ``line_errors`` and ``ahb_reset``), four runs side
by side: 1,200 of 1,200 runs passed, every run 100 of 100 seeds, 3,282 s of simulation in all and
at most 9.9 s a run. The workload's worst read-to-pin time was 32 cycles at 41 seeds and 33 at 59,
and the lowest lane's rate 1.25006 Gbaud at 95 seeds and up to 1.25015 at the others. In
``ahb_reset`` lane 1's LATENCY read 21 cycles after its first SFD, one among the look-ahead words,
at every seed.
