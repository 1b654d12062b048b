Integration notes
=================

Oboe-GMP is handed to chip integration as one hard block, ``oboe_gmp``, with the views that
``make handoff`` writes: GDS, LEF, Liberty for each corner, the routed netlist, SPEF for each
corner, and the SDC of both modes (``constraints/func.sdc``, ``constraints/shift.sdc``).

Placement and pins
------------------

The client lanes enter on the west edge, each lane's ``rx_clk`` and ``rx_data`` in the slot
level with its mapping buffer. The ODU0 bus leaves on the east edge, the core clock, reset, ToD
and AHB ports are on the north edge, and the scan ports on the south edge. The block should sit
with its west edge towards the SerDes and its east edge towards the ODU multiplexer, because the
port budgets below assume short wires outside.

Supplies
--------

The block's grid is fed only from met5 supply pins on its west and east edges (``vccd1`` and
``vssd1``), as a ring at the chip level would feed it. Met5 above the block is used by the grid.
Signals stay on met1 to met4. The static drop budget is 2% of the supply for the whole chain, and
the block uses the share stated with its IR result, so the chip grid must keep its own drop
within the rest.

Clocks and modes
----------------

=================  =========  =========================================================
Clock              Period     Note
=================  =========  =========================================================
core_clk           10.0 ns    synchronous with the ODU multiplexer; insertion at most 4.5 ns
rx_clk[i]          15.998 ns  from the SerDes; may stop and restart at any time
hclk               20.0 ns    AHB fabric clock
scan_clk           40.0 ns    shift only
=================  =========  =========================================================

``core_clk``'s insertion delay is held at most 4.5 ns so that the multiplexer can take the ODU0
bus with the budget of the specification (output 4.5 ns, hold 0.3 ns). All functional clocks are
asynchronous to each other inside the block. ``scan_mode`` and ``scan_en`` must be tied to 0 in
functional use, and both must be 1 in shift.

Resets
------

``rst_n`` may be asserted at any time without a clock and must be held for at least 100 ns.
``hresetn`` must be released synchronously to ``hclk``, as AMBA requires, and held for at least
two ``hclk`` cycles. A lane whose ``rx_clk`` stops resets itself and recovers when the clock
returns, so the chip needs no per-lane reset.

Results at hand-off
-------------------

The README's status table holds the figures of the hand-off layout with the run that made each:
slack per mode and corner, insertion delay and skew per clock, static IR drop, power, and the
restart and reset-assertion times. The run records in ``runs/`` give the sign-off report's key
lines. Timing, power and IR drop that involve an SRAM rest on the kit's typical-only views, so
those figures are estimates.
