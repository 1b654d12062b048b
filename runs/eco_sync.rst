Functional ECO of release 1.3
=============================

Release 1.3 adds code-group synchronization to every lane (R18 to R22 of the design review) as a
functional ECO on release 1.2's routed database. The RTL, testbench and model change stands in
``eco/sync.patch``; make applies it to a copy in ``build/sync/src``, synthesizes that copy, and
``scripts/eco_netlist`` compares the patched netlist with the routed one. ``flow/functional_eco.tcl``
then edits the routed database, and ``signoff/oboe_gmp_sync.toml`` signs the result off under
the same limits. Release 1.2's own database, built from the unchanged RTL and flow, is signed off
beside it under ``signoff/oboe_gmp.toml``.

How the netlist is changed
--------------------------

Registers keep their names through synthesis and layout, so a register that only the patched
netlist has is new. There are 175 of them, 25 a lane: 14 on the lane's ``rx_clk`` (the moved bit
of each of the 8 FIFO entries, the offset of the previous cycle and the moved bit beside the
aligned word) and 11 on ``core_clk`` (the moved bit out of the FIFO and into stage 1, the two
registered comma patterns, the six state bits and the synchronized flag). Each becomes the scan
flop of its kind, with the fan-in cones of its data and enable pins copied from the patched
netlist down to registers that exist already. Where a copied net drives the same pin of an
unchanged register, the routed net is used instead.

The lane hold, ``lane_reset | !synced``, is one ``or2b`` beside each lane's reset register. The
lane reset reaches about 550 nets of its lane through its buffer tree and the clear logic. The
plan sorts every register that these nets reach as held (the parser's frame, field and filing
state and its writes, the mapping buffer, correction, transcoder, GMP engine and the lane's part
of the timestamp store, clock gate enables included) or as still on the lane reset (front end,
FIFO read side, clock monitor, decoders, synchronization state, timestamp pops, counters, register
file). A pin on a net that reaches only held registers moves to the hold net, and a gate whose
output reaches both kinds is cloned: 53 to 81 pins and 24 to 41 clones a lane.

Each new register follows the nearest existing register on its clock in that register's scan
chain, and takes its reset from the nearest register on the same reset. No chain may grow past
4.5% over the shortest, so the chains stay within 5%. Once placed, each new register joins the
leaf net of the nearest old register on the same clock root, with the same polarity and no clock
gate between, at most two new sinks a leaf where the leaves within 60 um allow it.

What failed on the way
----------------------

The stage was tried on release 1.2's database before the release run, and each trial was read
at its worst paths and limits:

* The first edits had no timing repair, and new logic 200 um from its registers gave -22.4 ns at
  ss on the synchronization state. Repair on new cells and touched nets only, with every old cell
  and untouched net held (dont_touch), brought it to -1.05 ns: the state machine was 18 gates deep,
  two steps of a state machine behind the comma and error compares. The comma pattern is now a
  register beside stage 1 (from the FIFO word, not the decoders, whose copy would have doubled the
  logic), and the synchronized flag has a register of its own for the hold gate. After that and
  one repair round on extracted wires, setup was +0.09 to +0.27 ns.
* Sign-off's equivalence found 448 registers different: the 64-bit ``head_q`` of every lane's
  correction stage, whose clock gate enable holds the lane clear. The plan had counted a clock
  gate's enable as a scan pin. It now counts as data, and equivalence passed.
* Sign-off's clock slew at tt failed on new sinks at the end of long leaf wires (167, then 252 ps
  against 150), since the plan had picked each clock leaf near the new register's planned place
  and the placer had put some registers up to 190 um away. A clock buffer for each new register
  beside its leaf kept the leaves as they were and met sign-off's clock checks, but delayed the
  new registers: the project's clock report read scan_clk skew 0.663 ns at ss against 0.6
  (release 1.2: 0.457), in the first release attempt at ``8dfd1bb``. The buffers are gone: after
  placement each new register takes the leaf of its nearest old neighbour on the same clock, and
  the trial read core_clk 3.634 to 4.001 ns and scan_clk skew 0.485 ns.
* The own floorplan check found the chains 5.1% apart, as the rx flops of five lanes all went into
  chain 0. The 4.5% cap now sends lane 1's into chain 1.
* Sign-off found three new cells more than 15 um from a well tap, in short rows at the macro
  halos, and the scan enable pins of new registers at 2.0 ns slew: the flow's own limit count held
  ``scan_en`` constant. New cells more than 13 um from a tap now go back beside one, and the limit
  count sets ``scan_en`` and ``scan_mode`` free as sign-off does. A later trial found an old cell
  18.9 um from a tap: antenna repair legalizes its diodes and had moved a tap, since old cells were
  locked only around the placer. They now stay locked from the edits to the written views.

The new bench checks on release 1.2's RTL
-----------------------------------------

The bench of the patch was built once against release 1.2's RTL (``rtl/`` and the file list of
release 1.2, with the patch's testbench and model) and run at seed 1. Every new check failed, in
the three runs that hold them, and the other nine runs passed:

.. code-block:: text

   +test=core_reset
   40263.3 ns ERROR FRAMES 13 before rst_n and 8 14.396 us after, with 7 frames sent since
   248943.3 ns ERROR lane 0: the Sync misread before the first comma was written to the mapping buffer
   248943.3 ns ERROR lane 0 FRAMES since the first word synchronized is 0xbe, expected 0xbd
   +test=restart
   125283.3 ns ERROR lane 5 MAP_STATUS 0x110a3847 1.5 us after a bit slip
   396103.3 ns ERROR lane 3: the Sync misread before the first comma was written to the mapping buffer
   396103.3 ns ERROR lane 5 Cm '{'h3847, 'h3847, 'h3848, 'h384a}: MFAS 3 must carry 14407 after a frame unsynchronized
   396103.3 ns ERROR lane 5: PSI[2] CSF is 0
   +test=odd_offsets
   20043.3 ns ERROR LANE_STATUS 0x00007f00 at 20 us, lane 6 has no comma
   210043.3 ns ERROR lane 6 FRAMES without a comma is 0xb1, expected 0x0
   210043.3 ns ERROR lane 6 carried 399 GFP-T frames without a comma
   210043.3 ns ERROR lane 5: first characters mapped are from stream index -1, expected 1024

That run used the patch's testbench before two later changes: scan_mode now drives each lane's scan
stream at the lane's own offset, and the start check compares up to the first edited field. Neither
adds a check, and the later testbench was not run again on release 1.2's RTL. One new check cannot
fail on release 1.2 by its nature: that the slipped lane maps again once commas return, since
release 1.2 never stops mapping.
