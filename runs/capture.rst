Scan capture timing
===================

Capture is the test-mode cycle with ``scan_mode`` at 1 and ``scan_en`` at 0: every register
takes its functional input on one ``scan_clk`` pulse, through its own domain's clock mux and
tree. Every crossing between the functional domains is then a path inside one clock. The func
constraints cut hold between the functional clocks, so the question was whether any crossing
misses hold in capture, where the launching and capturing branches of ``scan_clk`` can differ
by up to the tree's skew (0.457 ns at ss).

Run ``cap1``: capture timed on release 1.1's layout
---------------------------------------------------

``constraints/capture.sdc`` is shift.sdc with ``scan_en`` held at 0, and the sign-off
configuration gained a ``capture`` mode with its own ``scan_clk`` entry (40.0 ns, uncertainty
0.05 ns hold and 1.20 ns setup) and port budgets of 10 ns in and out, both as in shift. Run
``cap1`` was ``signoff run --only timing,crossings`` at commit 329c8bd on the database of run
``rel12`` (release 1.1, the same final DEF byte for byte), with sign-off's extraction.

Capture passed every timing check at every corner, with no hold miss:

===========  ========  ========  ========  ========  ===========  ==========
Corner       Setup     Hold      Recovery  Removal   Pulse width  Min period
===========  ========  ========  ========  ========  ===========  ==========
ss_100C      +15.290   +0.349    +15.848   +1.118    +18.643      +38.044
tt_025C      +16.933   +0.193    +21.691   +0.620    +18.835      +38.044
ff_n40C      +17.538   +0.092    +24.136   +0.487    +18.862      +38.044
===========  ========  ========  ========  ========  ===========  ==========

Slack in ns. Every figure equals shift's at the same corner. The worst paths as sign-off
reports them::

    hold/capture/ss_100C_1v60      0.34887 ns, u_regs.snapshot_q[858]$_DFF_P_/Q to u_regs.mirror_q[858]$_DFF_P_/D
    hold/capture/ff_n40C_1v95      0.091896 ns, g_lane[1].u_gmp.kind_line_q[28]$_DFF_PN0_/Q to g_lane[1].u_gmp.kind_line_q[30]$_DFF_PN0_/D
    removal/capture/ff_n40C_1v95   0.48675 ns, hresetn to u_regs.bus_state_q[0]$_DFFE_PN0P_/RESET_B
    setup/capture/ss_100C_1v60     15.29 ns, g_lane[6].u_map_buffer.u_ram.u_macro/dout1[21] to g_lane[6].u_map_buffer.stage_word_q[21]$_DFFE_PP_/D

Sign-off's slack check has no clock-gating item in any mode. The enables of the 46
``sdlclkp`` gates are timed as the cell's own setup and hold checks on ``GATE``, which read
+0.531 ns hold at ff and +36.696 ns setup in both capture and shift (own session on the hand-off
SPEF). The crossings check first failed in capture on 4,549 paths from ``rst_n``, since the
reset synchronizers are bypassed there; ``rst_n`` is now listed for capture as scheme
``other`` with that reason, and the check passed (12 of 12 items).

Why there was nothing to fix
----------------------------

The sky130 scan flops' Liberty puts no condition on ``SCE`` in the setup and hold checks of
``D``. The timer therefore checks every functional path into ``D`` in shift too, with
``scan_clk`` on every tree. The flow's hold repair works on func and shift together, so it
padded the crossings there. Of the 1,216 crossing ``D`` pins below, 1,123 are driven directly
by a hold delay cell, for example ``hold72309`` (``clkdlybuf4s50_1``, 0.308 ns at ff) between
``g_lane[0].u_frontend.fifo_write_gray[0]`` and its first synchronizer stage. Shift's worst
hold at ss was already a crossing path (``snapshot_q`` to ``mirror_q``, core_clk to hclk).
Capture differs from shift only in the clock gates' test enable, whose timing does not change.
``scripts/capture_crossings --mode shift`` gives a table identical to capture's, line for line.

So the case in the finding (a synchronizer's first stage on a later branch taking the next
state) does not occur on this layout, and no ECO was made. The flow, the RTL and the layout are
those of release 1.1.

Crossings in capture
--------------------

``make capture-crossings`` (``scripts/capture_crossings``) finds, for every functional domain,
the worst capture path into each of its registers from another domain or from a port, on the
hand-off SPEF. Launch and capture are the mean ``scan_clk`` latency at the two registers, and
skew is their difference. At ff, where hold is tightest (commit 329c8bd, release 1.1's layout)::

    ff_n40C_1v95: 0 hold misses in the whole design, worst hold slack 0.092 ns
      crossing               capturing registers                                paths worst ns  launch capture   skew
      hclk -> core_clk       u_regs.copies_q[*]/D                                 126    0.096   2.363   2.406  0.043
      core_clk -> hclk       u_regs.mirror_q[*]/D                                 861    0.127   2.412   2.377 -0.035
      core_clk -> rx_clk_*   g_lane[*].u_frontend.u_read_sync.meta_q[*]/D          28    0.220   2.434   2.390 -0.045
      rx_clk_* -> core_clk   g_lane[*].u_ingress.code1[*]/D                        70    0.251   2.366   2.445  0.079
      rx_clk_* -> core_clk   g_lane[*].u_ingress.u_write_sync.meta_q[*]/D          28    0.251   2.473   2.408 -0.066
      rx_clk_* -> core_clk   g_lane[*].u_ingress.code0[*]/D                        70    0.260   2.476   2.396 -0.080
      hclk -> core_clk       u_regs.u_settings_req_sync.meta_q/D                    1    0.280   2.361   2.406  0.045
      rx_clk_* -> core_clk   g_lane[*].u_ingress.capture_early_q/D                  7    0.284   2.387   2.381 -0.006
      rx_clk_* -> core_clk   g_lane[*].u_ingress.u_toggle_sync.meta_q/D             7    0.286   2.404   2.384 -0.020
      rx_clk_* -> core_clk   g_lane[*].u_ingress.u_sfd_sync.meta_q/D                7    0.307   2.393   2.394  0.001
      rx_clk_* -> core_clk   g_lane[*].u_ingress.sfd_mark/D                         7    0.320   2.362   2.393  0.030
      core_clk -> hclk       u_regs.u_settings_ack_sync.meta_q/D                    1    0.381   2.401   2.361 -0.040
      hclk -> core_clk       u_regs.u_status_ack_sync.meta_q/D                      1    0.384   2.354   2.436  0.082
      core_clk -> hclk       u_regs.u_status_req_sync.meta_q/D                      1    0.461   2.436   2.354 -0.082

At ss the worst crossing is ``mirror_q`` at +0.349 ns and the largest skew across a crossing
is 0.230 ns (``u_read_sync`` and ``u_write_sync``). The lane reset and the core reset's path to
the AHB side do not appear, because both go through reset synchronizers that capture bypasses.
From the ports, the tightest hold at ff is ``scan_in`` to ``SCD`` (+0.130 ns), then ``hwdata``
(+0.171), ``tod`` (+0.173) and ``rx_data`` (+0.215) to ``D``.

No mode times a change of ``scan_en``, since each holds it constant, yet it fans out to every
scan flop and clock gate through a buffer tree. The script therefore also leaves it free in a
copy of capture.sdc and launches it from its pin at a ``scan_clk`` edge (commit 91085d7). It
reaches the first scan pin after 0.697 ns and the last (``u_framer.odu_valid_q[0]``) after
14.124 ns at ss, and 0.237 to 4.785 ns at ff. ``scan_clk`` reaches the registers 6.466 to 6.923
ns after its pin at ss. A change of ``scan_en`` at the falling edge of the 25 MHz ``scan_clk``
therefore settles everywhere with 10.3 ns to spare before the next rising edge at ss (after the
setup time and the 1.2 ns uncertainty), and arrives long after the last edge's hold window. doc/integration.rst gives this as the tester's rule.

The script was seen to fail once: with the hold uncertainty raised from 0.05 to 0.20 ns in a
copy of capture.sdc (``--sdc``), it reported 172 misses at ff and failed on 45 crossing paths,
worst -0.054 ns at ``copies_q``.

Before and after
----------------

==============================  ============================  ============================
Capture, ss / tt / ff           Release 1.1 (cap1)            Release 1.2 (rel13)
==============================  ============================  ============================
hold misses                     0 / 0 / 0                     0 / 0 / 0
worst hold slack, ns            +0.349 / +0.193 / +0.092      +0.349 / +0.193 / +0.092
worst setup slack, ns           +15.290 / +16.933 / +17.538   +15.290 / +16.933 / +17.538
cells added by an ECO           none                          none
==============================  ============================  ============================

Both columns are the same layout: rel13 rebuilt the final DEF and netlist of rel12 byte for
byte. The release run is recorded in signoff.rst.

Not checked
-----------

Capture's functional behaviour is simulated on RTL only, by the bench run ``scan_mode``
(1,000 ``scan_clk`` cycles with ``scan_en`` low and the functional clocks stopped). No ATPG
patterns were generated, and nothing here simulates a capture pattern on the netlist.
