Integration notes
=================

Oboe-GMP goes to chip integration as one hard block, ``oboe_gmp``, 3240 x 2160 um on sky130hd,
with its grid on met1, met4 and met5 and signals on met1 to met4. ``make handoff`` writes every
view into ``build/gated/handoff``, and ``make handoff-check`` reads them back as a chip would.
The views are those of release 2.2: the layout of the RTL with clock gates on the register banks
that load on a shared enable, built by the same flow as release 2.0's with a recovery stage after
its ECO stage. Release 2.1 changed what the block does at its ports in the ways listed below, all
of them mends of defects in release 2.0 (the records hold them). Release 2.2 changes one thing more
at the ports: a lane's LATENCY field no longer counts the wait before mapping for an SFD right
after synchronization, which had set it to 255. It keeps release 1.4's outline, every signal pin's layer, box and place
and the pin order, and release 2.0's supply pin shapes, with the supply nets named ``vccd1`` and
``vssd1`` (`What releases 2.1 and 2.2 change for the chip`_). Most of what follows holds for any layout of
the block. The figures that change with each layout (pin spans, insertion delays, slack) are
collected in `Figures of release 2.2`_, so they can be refreshed in one place. Release 2.0's and
1.4's views are built at commit ``d9f088b`` of the repository.

What releases 2.1 and 2.2 change for the chip
---------------------------------------------

=========================  ===================================================================
Item                       Releases 2.1 and 2.2 against release 2.0
=========================  ===================================================================
Function at the ports      JC bytes follow G.709 Annex D (the old Cm with the increment or
                           decrement pattern inverted for steps of one or two); 64B/65B
                           control bytes carry 1 while another control byte follows; a lane
                           aligns on the ``/C/`` ordered sets of auto-negotiation and maps
                           them; a GFP-T frame that a lane stop cuts is completed with
                           code-error blocks; clearing MAP_ENABLE stops a lane as a loss of
                           synchronization does, and a buffer overrun does the same; PTP
                           corrections hold with 0x55 0xD5 after the SFD and after a runt,
                           IPv6 trailing octets at an odd offset keep the UDP checksum, an
                           IPv6 event message without them passes uncorrected, and a frame
                           that ends inside an edited field keeps its ending character. In
                           release 2.2 LATENCY counts an SFD right behind the word that
                           synchronizes a lane from the lane's first block, as the
                           specification's Read-to-pin time section states
Timing models              new Liberty models and SPEF for each corner, written from the new
                           layout; the port budgets and the constraints are unchanged, the
                           insertion delays differ (figures below)
Netlist                    a different netlist; the chip's timing and LVS must take the new
                           one
Power                      the figure below, from the new layout and the bench workload
Outline, pins, abstract    unchanged: the die, every signal pin's layer, box and place and the
                           pin order are release 1.4's, and the supply pins release 2.0's (the
                           project's pin checks compare the final DEF with both). The LEF
                           abstract's obstructions and antenna figures follow the new wiring
Test interface             unchanged: 16 chains, the same ports and modes
Stand-alone SDC            func now propagates every clock. Earlier func SDCs, release 2.0's
                           among them, left rx_clk and hclk ideal, which hid a removal check
                           on lane 1's rx_clk 80 ps tighter than their hold figure
=========================  ===================================================================

Views
-----

``MANIFEST`` in the hand-off folder lists every view with its size and SHA-256, the database it
was written from and the commit that the repository was at.

============================  ================================================================
File                          Use
============================  ================================================================
``oboe_gmp.gds``              layout for the chip's GDS merge and DRC; pin shapes are on both
                              the pin and the drawing datatypes, so chip wires meet them
``oboe_gmp.lef``              abstract for chip placement and routing: outline, signal pins,
                              supply pins ``vccd1`` and ``vssd1`` on met5, obstructions
``oboe_gmp.def``              routed layout, for flat views of the chip
``oboe_gmp.odb``              routed database of the place and route tool
``oboe_gmp.v``                netlist for chip timing, without fill cells
``oboe_gmp_power.v``          netlist with ``vccd1`` and ``vssd1`` connections, for chip LVS
``oboe_gmp_<corner>.spef``    parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``oboe_gmp_<corner>.lib``     timing model of ``func`` at each of the three corners
``oboe_gmp_func.sdc``         stand-alone constraints of func, for flat chip timing
``oboe_gmp_shift.sdc``        stand-alone constraints of shift
``oboe_gmp_capture.sdc``      stand-alone constraints of capture
============================  ================================================================

Each corner's SPEF comes from the same extraction that sign-off makes, with the kit's max,
nominal and min rules, so flat timing with these views reproduces sign-off's slack. The place and
route tool's own extractor finds about 8% more wire capacitance, and the flow's repair stages use
that one.

Each Liberty model is written in a session of its own, because a session with several corners
loaded gives the fast model the slow delays. There is no Liberty model of ``shift`` or
``capture``. A model holds the arcs of one mode, and the chip's block-level timing needs those of
``func``. Test-mode timing at the chip is run flat, with the netlist, the SPEF and
``oboe_gmp_shift.sdc`` or ``oboe_gmp_capture.sdc``.

The three SDC files are generated by ``flow/handoff_sdc.tcl`` from ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/capture.sdc`` and source nothing. In the block's own files the port budgets are
computed at run time by sign-off's helper, which picks the register clock pin nearest the mean
clock arrival. The generated files name that pin (``-reference_pin``) as the helper picks it on
the routed layout at ss_100C_1v60, give the mean arrival in a comment, and set every clock
propagated. Every exception keeps the comment that gives its reason. A chip that times the block
inside a hierarchy must prefix the pin and port names with the instance path.

Placement and pins
------------------

The block should sit with its west edge towards the SerDes and its east edge towards the ODU
multiplexer, because the port budgets below assume short wires outside. Every signal pin lies
on the die edge, on met3 (west and east) or met2 (north and south).

=======  =====  ==========================================================================
Edge     Layer  Pins
=======  =====  ==========================================================================
west     met3   ``rx_clk[i]`` with ``rx_data[20i+19:20i]``, lane 0 at the north. Each lane's
                pins lie in its own slot of one eighth of the core height (268.6 um), level
                with its mapping buffer.
east     met3   ``odu_valid[i]`` with ``odu_data[16i+15:16i]`` in the same slots as the
                lane's west pins; ``odu_fs`` at mid-height.
north    met2   ``core_clk`` above the column gap (x = 1167.2 um), then ``rst_n`` and
                ``tod`` over the gap; ``hclk`` and all AHB ports over the east band.
south    met2   ``scan_clk`` below the column gap (x = 1167.2 um), ``scan_mode`` and
                ``scan_en`` at the gap's east side, and ``scan_in[k]`` with ``scan_out[k]``
                in slot ``k`` of sixteen equal slots along the edge.
=======  =====  ==========================================================================

Within a slot the pin placer sets the order to shorten the wires inside, so bits are not in
numeric order. The LEF gives each pin's position.

Supplies
--------

The grid has no ring. It is met1 rails, met4 vertical straps (1.6 um wide, 27.2 um pitch) and
met5 horizontal straps (12 um wide, 30 um pitch) across the whole die and over every SRAM, whose
own ``vccd1`` and ``vssd1`` pins run up both sides on met4 and meet the met5 straps. The block
takes its supply only at the ends of the met5 straps. Each strap ends in a 4 um long supply pin
on the west and east edges, 71 pins of ``vccd1`` and 71 of ``vssd1`` on each edge, alternating.

The block's supply nets carry the chip's names, ``vccd1`` and ``vssd1``, as the SRAMs' pins do
(``VDD`` and ``VSS`` up to release 1.4). The chip connects them with met5 wires or a ring
that meets these pins at both edges, since the block's IR figure assumes supply at both. The
static drop budget is 2% of the supply for the whole chain. Sign-off gave the block 0.16%
(2.95 mV, run ``rel42``) in release 2.2 (0.16% in release 2.1 and in release 2.0), so the chip grid must keep its own
drop below the rest.

Keep-outs and halos
-------------------

The LEF obstructs met1 to met5 over nearly the whole die (met5 from y = 19.4 um to 2146.4 um),
so the chip routes nothing over the block. Inside, the SRAMs have 10 um halos and the core
starts 5.5 um inside the die edge, so no block cell lies within 5.5 um of the chip's shapes.
A chip-level channel along each edge must leave room for the 456 signal pins to be reached on
their own layers, and along the west and east edges for the met5 supply connection.

Clocks and modes
----------------

================  ===========  =========  ====================================================
Clock             Port         Period     Source and use
================  ===========  =========  ====================================================
``core_clk``      core_clk     10.0 ns    chip core clock, synchronous with the ODU
                                          multiplexer; insertion limit 4.5 ns at ss
``rx_clk_0..6``   rx_clk[i]    15.998 ns  recovered clock of each SerDes lane; may stop and
                                          restart at any time; insertion limit 3.5 ns
``hclk``          hclk         20.0 ns    AHB fabric clock
``scan_clk``      scan_clk     40.0 ns    tester clock, in shift and capture
================  ===========  =========  ====================================================

All functional clocks are asynchronous to each other inside the block. From release 2.0 most
registers that load on an enable are clocked through a clock gate (``sky130_fd_sc_hd__sdlclkp_4``)
at the leaf of the tree, and the insertion delays below are measured at the registers behind them. ``core_clk``'s insertion
delay is held at most 4.5 ns so that the multiplexer can take the ODU0 bus with the budget of
the specification. The measured insertion delays are in the figures table below.

In ``func`` mode ``scan_mode`` and ``scan_en`` must be tied to 0. In ``shift`` both are 1, and in
``capture`` ``scan_mode`` is 1 and ``scan_en`` 0.

Port budgets
------------

A budget counts from the mean clock arrival at the block's registers, not from the clock pin.
For example, at ss the mean ``core_clk`` arrival is about 3.92 ns, so a ``tod`` bit with its
5.0 ns input budget must arrive within 3.92 + 5.0 ns of the ``core_clk`` edge at the block's pin.
If the chip's launching register sees ``core_clk`` with the same insertion delay as the block's
registers, its clock-to-output and wire delay get the whole 5.0 ns. All inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and all ports
see 10 fF in both modes.

=============================  =========  ===================================================
Ports (func)                   Clock      Budget
=============================  =========  ===================================================
``rx_data`` of lane i          rx_clk_i   input 8.0 ns max, 4.5 ns min, from the ``rx_clk[i]``
                                          pin (source synchronous)
``tod``                        core_clk   input 5.0 ns max, 0 min
``hresetn``, ``hsel``,         hclk       input 9.0 ns max, 0 min
``hwrite``, ``hready``,
``haddr``, ``htrans``,
``hsize``, ``hwdata``
``hrdata``, ``hreadyout``,     hclk       output 8.0 ns max, 0 min
``hresp``
``odu_data``, ``odu_valid``,   core_clk   output 4.5 ns max, -0.3 ns min (changes no earlier
``odu_fs``                                than 0.3 ns after the edge)
``scan_in``                    core_clk   input 10.0 ns max, 0 min; idle in this mode
``scan_out``                   none       10 ns from any register, no hold
``rst_n``                      none       10 ns to every reset synchronizer, no hold
``scan_mode``, ``scan_en``     none       held at 0
=============================  =========  ===================================================

In ``shift`` and ``capture`` every input but the clocks, ``scan_mode`` and ``scan_en`` has a 10.0 ns
input budget on ``scan_clk`` (0 min), and every output a 10.0 ns output budget (0 min).

Resets
------

========================  ============================  =====================================
Reset                     Minimum length                Release
========================  ============================  =====================================
``rst_n`` (active low)    100 ns (ten core cycles)      any time; each domain leaves reset on
                                                        the second edge of its own clock
``hresetn`` (active low)  two hclk cycles (40 ns)       synchronously to ``hclk``, as AMBA
                                                        requires
========================  ============================  =====================================

``rst_n`` may be asserted at any time without a clock. It clears the core and every lane but not
the AHB side, and its minimum length assumes that ``core_clk`` and ``hclk`` run, since it must
also clear the settings handshake. ``hresetn`` clears only the AHB slave and the register file.

The two resets need no order. At power-up both are asserted while the clocks start, and either
may be released first. While the core is in reset, an AHB write waits with ``hreadyout`` low
until the core has left reset and taken all settings, so software may start as soon as
``hresetn`` is released. A lane whose ``rx_clk`` stops resets itself and recovers when the clock
returns, so the chip needs no reset per lane.

Lane synchronization
--------------------

From release 1.3 each lane holds its line back until it has code-group synchronization, in the
manner of the IEEE 802.3 clause 36 synchronization process (Oboe-GMP specification, Code-group
synchronization). The SerDes therefore needs no word alignment of its own: the lane finds the
commas, moves its offset and then needs three commas in character 0, each with valid data after
it, which one gap of five ``/I/`` words holds. The ``/C/`` ordered sets of IEEE 802.3 clause 37
auto-negotiation align and synchronize a lane in the same way, and the lane maps them, so the two
link partners can negotiate across the ODU0 path. What the chip sees of a lane that is not
synchronized, after a reset, a restart, a bit slip or a line without commas, and while its
MAP_ENABLE is 0:

* its ODU0 carries GFP idle frames at the nominal Cm of 14407 with CSF set in the PSI, as during
  a lane reset, and the frame, FAS, MFAS, PM and JC bytes go on unbroken;
* LANE_STATUS and MAP_STATUS show mapping 0 and CSF 1 but no lane reset, FRAMES and the event
  and bad-FCS counts stand still, and the code-error count goes on counting;
* nothing of its line reaches the mapping buffer, no frame starts and no timestamp is filed, and
  the other lanes are not affected.

A loss while the lane maps stops mapping at once and drops the buffer, so CSF is set before the
buffer could drain. The GFP-T frame in progress ends in code-error characters where its blocks
were dropped, with flags and CRC-16 that match what it carries, so a G.7041 demapper takes it as
a valid superblock and passes the code errors on. Clearing MAP_ENABLE and a write that would
overrun the mapping buffer stop the lane in the same way. Once synchronized again, the lane
refills its buffer to the set point and maps from the next GFP frame. After ``rst_n`` a lane
counts its first frame within 2.132 us + (L + 11) x 8 ns (14.4 us for 1522-byte frames), and
after a restart it maps again within 17.4 us of the clock's return.

Test interface
--------------

Every register is on one of 16 scan chains of 1,634 or 1,635 flops. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. In test mode the block needs:

* ``scan_mode`` at 1, which puts every clock root mux on ``scan_clk``, bypasses the reset
  synchronizers so that ``rst_n`` drives every asynchronous reset, and holds every SRAM chip
  select inactive, so the SRAMs are neither read nor written;
* ``scan_en`` at 1 during shift, which selects the scan data of every flop and opens every clock
  gate, and at 0 for the capture pulse, when every flop takes its functional input and every
  clock gate follows its own enable;
* ``scan_clk`` at 25 MHz (40 ns);
* ``rst_n`` and ``hresetn`` held high, since a low level clears the chains;
* the constraints of ``oboe_gmp_shift.sdc`` and ``oboe_gmp_capture.sdc``, 10 ns in and out on
  ``scan_clk``.

The clock roots are plain 2-input muxes, so ``scan_mode`` must change only while the functional
clocks and ``scan_clk`` are stopped low. A test session goes in this order:

#. Stop ``core_clk``, ``hclk`` and every ``rx_clk`` low, then set ``scan_mode`` to 1. Leave it
   at 1 until the last pattern has been unloaded.
#. For each pattern, set ``scan_en`` to 1 and shift the chains in, one ``scan_clk`` pulse per
   bit.
#. Set ``scan_en`` to 0 and give one ``scan_clk`` pulse to capture, then set ``scan_en`` to 1
   again and shift the response out while the next pattern goes in.
#. After the last pattern, stop ``scan_clk`` low, clear ``scan_en`` and then ``scan_mode``, and
   restart the functional clocks. ``rst_n`` must then be pulsed, since the registers hold the
   last pattern.

No mode times a change of ``scan_en`` itself, because each holds it constant. It reaches every
scan flop and clock gate through a buffer tree 1.36 to 18.11 ns after the pin at ss (0.43 to 6.10
ns at ff), while ``scan_clk`` reaches the registers 6.63 to 7.16 ns after its pin at ss. So
``scan_en`` must change on the falling edge of ``scan_clk`` (20 ns after the rising edge at the
pins). It has then settled 8.5 ns before the next rising edge reaches the first register at ss,
which covers the 1.2 ns clock uncertainty and the scan enable's setup time, and it is far from the
last edge's hold window. The clock gates take ``scan_en`` on their test enable, so
they open with it for shift and follow their own enables in capture.

The SRAMs take no part in capture. Their chip selects are held inactive for the whole of
``scan_mode``, so they are neither read nor written, and their outputs keep whatever the last
functional read left, which no pattern controls. A capture pattern must therefore take the
registers loaded from SRAM read data as unknown: ``stage_word_q`` of each lane's mapping buffer
(``g_lane[i].u_map_buffer.stage_word_q``) and ``u_ts_store.read_data_q``. The SRAM contents are
kept through a test session, but the block's state is not, so the chip resets it afterwards.

Capture is timed as a third mode, ``capture``, at every corner (figures below). Every crossing
between the functional domains becomes a path inside ``scan_clk`` there.

SRAM timing views
-----------------

The sky130 SRAM macros have a typical Liberty view only. At ss and ff the block's timing uses
that view with a 10% derate on the macros (5% on cells), so every slack, insertion delay and
model arc that involves an SRAM is an estimate at those corners.

Checking the views
------------------

``make handoff-check`` starts a fresh OpenROAD session for each mode at ss and ff. It reads the
technology, cell and SRAM LEFs, the cell and SRAM Liberty, ``oboe_gmp.v``, the SPEF of the corner
and the SDC of the mode, and compares the worst setup and hold slack with the newest sign-off
run's figures under ``build/signoff`` (or with ``HANDOFF_FIGURES``, a JSON file of stated
figures). It also sums each SPEF's net capacitance against sign-off's figure, and reads the
abstract LEF with the three Liberty models to check that every LEF signal pin is in each model.
It fails on a difference over 50 ps or 1%, on a name that matches nothing, and on any view that
cannot be read.

The check was seen to fail on two bad inputs. With the ff SPEF in place of the ss one, func setup
at ss came out 95 ps high, shift setup 619 ps high and the SPEF 18.5% low. With
``set_propagated_clock`` removed from the func SDC, three of the four func figures were off by
56 to 90 ps.

Figures of release 2.2
----------------------

These figures are from release 2.2, the layout that ``make`` builds from commit ``4fc7de6``
(sign-off run ``rel42``, every stage built in that run). Pins, pin order and outline are release
1.4's and the supply pins release 2.0's (the project's pin checks). Slack is the worst of each
check in sign-off's own timer sessions, from their reports. Insertion delays are from
``scripts/clock_report`` on the hand-off SPEF, which is sign-off's extraction.

===================================  ==================================================
Item                                 Figure
===================================  ==================================================
Worst setup slack, func              +0.421 ns (ss, lane 5's read hold into the mapping
                                     buffer's read pointer), +2.630 (tt), +3.300 (ff);
                                     recovery +2.003 ns (ss)
Worst hold slack, func               +0.424 ns (ss), +0.244 (tt), +0.131 (ff); removal
                                     +0.123 ns (ff)
Worst setup slack, shift             +15.325 ns (ss), +16.917 (tt), +17.506 (ff);
                                     recovery +16.431 ns (ss)
Worst hold slack, shift              +0.424 ns (ss), +0.235 (tt), +0.121 (ff)
Worst setup slack, capture           +15.325 ns (ss), +16.917 (tt), +17.506 (ff)
Worst hold slack, capture            +0.424 ns (ss), +0.235 (tt), +0.121 (ff); no
                                     crossing below +0.172 ns (ff)
core_clk insertion, ss               3.762 to 4.263 ns, skew 0.501 ns
rx_clk insertion, ss                 1.558 to 1.999 ns, skew at most 0.171 ns
hclk insertion, ss                   2.897 to 3.103 ns, skew 0.206 ns
scan_clk insertion, ss               6.808 to 7.334 ns, skew 0.526 ns (shift and
                                     capture)
Clock slew at registers, tt          at most 132.5 ps (limit 150)
Power, bench workload, tt            251.4 mW, 96.5 mW of it in the macros (estimate;
                                     255.4 mW in release 2.0)
Static IR drop                       0.16% (2.95 mV), the worse rail
Restart                              lane reset asserted at most 60 ns (6 core cycles)
                                     after the last rx_clk edge, at every phase (limit 8
                                     cycles); the lane maps again within the derived
                                     17.4 us; the other lanes stay exact against the
                                     model (bench run ``restart``)
Scan                                 16 chains of 1,647 or 1,648 flops, all flushed at
                                     25 MHz on the final netlist
===================================  ==================================================

The worst path of each setup and hold check, from sign-off's timer sessions:

====================  ========  ======================================================
Check                 ns        Path
====================  ========  ======================================================
func ss setup           +0.421  g_lane[5].u_correction.head_ready_q$_DFF_PN0_/Q to
                                g_lane[5].u_map_buffer.read_pointer_q[7]$_DFFE_PN0P_/D
func ss hold            +0.424  g_lane[5].u_map_buffer.write_data_q[30]$_DFFE_PP_/Q to
                                g_lane[5].u_map_buffer.u_ram.u_macro/din0[30]
func tt setup           +2.630  g_lane[4].u_map_buffer.u_ram.u_macro/dout1[2] to
                                g_lane[4].u_map_buffer.stage_word_q[2]$_DFFE_PP_/D
func tt hold            +0.244  g_lane[4].u_parser.s3_char0_q[0]$_DFF_P_/Q to
                                g_lane[4].u_parser.write_word[0]$_DFF_P_/D
func ff setup           +3.300  g_lane[2].u_map_buffer.u_ram.u_macro/dout1[22] to
                                g_lane[2].u_map_buffer.stage_word_q[22]$_DFFE_PP_/D
func ff hold            +0.131  g_lane[2].u_parser.frames[26]$_DFF_PN0_/Q to
                                u_regs.snapshot_q[299]$_DFF_P_/D
shift ss setup         +15.325  g_lane[4].u_map_buffer.u_ram.u_macro/dout1[2] to
                                g_lane[4].u_map_buffer.stage_word_q[2]$_DFFE_PP_/D
shift ss hold           +0.424  g_lane[5].u_map_buffer.write_data_q[30]$_DFFE_PP_/Q to
                                g_lane[5].u_map_buffer.u_ram.u_macro/din0[30]
shift tt setup         +16.917  g_lane[4].u_map_buffer.u_ram.u_macro/dout1[2] to
                                g_lane[4].u_map_buffer.stage_word_q[2]$_DFFE_PP_/D
shift tt hold           +0.235  g_lane[4].u_transcoder.s8_sfd_q[6]$_DFFE_PP_/Q to
                                g_lane[4].u_transcoder.s8_sfd_q[2]$_DFFE_PP_/SCD
shift ff setup         +17.506  g_lane[2].u_map_buffer.u_ram.u_macro/dout1[22] to
                                g_lane[2].u_map_buffer.stage_word_q[22]$_DFFE_PP_/D
shift ff hold           +0.121  g_lane[0].u_correction.s3_chars_q[10]$_DFFE_PP_/Q to
                                g_lane[0].u_correction.edited_q$_DFFE_PN0P_/SCD
capture ss setup       +15.325  g_lane[4].u_map_buffer.u_ram.u_macro/dout1[2] to
                                g_lane[4].u_map_buffer.stage_word_q[2]$_DFFE_PP_/D
capture ss hold         +0.424  g_lane[5].u_map_buffer.write_data_q[30]$_DFFE_PP_/Q to
                                g_lane[5].u_map_buffer.u_ram.u_macro/din0[30]
capture tt setup       +16.917  g_lane[4].u_map_buffer.u_ram.u_macro/dout1[2] to
                                g_lane[4].u_map_buffer.stage_word_q[2]$_DFFE_PP_/D
capture tt hold         +0.235  g_lane[4].u_transcoder.s8_sfd_q[6]$_DFFE_PP_/Q to
                                g_lane[4].u_transcoder.s8_sfd_q[2]$_DFFE_PP_/SCD
capture ff setup       +17.506  g_lane[2].u_map_buffer.u_ram.u_macro/dout1[22] to
                                g_lane[2].u_map_buffer.stage_word_q[22]$_DFFE_PP_/D
capture ff hold         +0.121  g_lane[0].u_correction.s3_chars_q[10]$_DFFE_PP_/Q to
                                g_lane[0].u_correction.edited_q$_DFFE_PN0P_/SCD
====================  ========  ======================================================

Open items
----------

* No mode times a change of ``scan_en``. The rule for the tester in Test interface rests on the
  project's own timer session (``make capture-crossings``), not on sign-off.
* Capture has been simulated on the RTL only (bench run ``scan_mode``). No ATPG patterns have been
  generated or simulated on the netlist.
* The Liberty models leave out the exceptions with ``-to`` (the 10 ns bound to ``scan_out`` and
  the bounds on clock crossings), so they are tighter than the block on those paths.
* Timing that involves an SRAM rests on typical-only views (above).
