==============================================
106  Reset bypass cells and scan shift hold
==============================================

1. Cause
========

Run t12 of ``rce_top`` met every functional check in sign-off and left three misses (record
105):

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_encoder.gen_slot[0].u_reported_gate.u_icg.ENA, which is no flip-flop, ... and 2147 more
   fail slew/func/SS: 3 pins over; worst load_slew18233/A 0.6895 ns (at most 0.32), _25814_/Y 0.6889 ns (at most 0.32)
   fail hold/shift/SS: -0.01956 ns (at least 0), axi_rst_n to u_axi.outstanding_write$_DFFE_PP_/D; 2 of 14953 endpoints miss

The first two came from the core reset synchronizer's test bypass, which synthesis built from
the expression as an OA222 gate with a redundant consensus input. That input put ``core_rst_n``
on the internal reset even with ``test_mode`` held at 0, and the INVxp33 that fed ``test_mode``
into the gate drove three pins on a net that is constant in every mode, which the flow's repair
leaves alone. The third is a path that the flow never timed: in functional mode ``test_mode``
blocks it and the reset's hold is cut, and only scan shift uses it.

2. Fix
======

The bypass in ``rce_reset_sync`` is now an instantiated AOI22xp5 with its own INVx2 on the
select, both kit cells that synthesis keeps as written. The last two synchronizer stages hold
the released level (``hold_n``), so the cell gives the active-high internal reset directly:

===========  ============  =============================
Cell pin     Signal        With ``test_mode`` at 0
===========  ============  =============================
A1           test_mode     0, so the raw reset is blocked
A2           rst_n         not propagated
B1           test_mode_n   1
B2           hold_n[1]     internal reset is its inverse
===========  ============  =============================

Both synchronizers take the change. The inverter drives one pin beside the AOI22, so its
constant net needs no repair. The testbench models the two cells in ``sim/``, as it does the
clock gate. In the simulator's two-state mode the bench's ``reset_core``, ``reset_axi`` and
``workload`` tests pass with the new bypass. In four-state mode ``reset_core`` reports the same
three errors, line for line, with the bypass as before and as now (an unknown flow tag read after
the reset, and alerts that never arrive).

The clock stage now ends with a hold repair in scan shift. Once the functional repairs and
reports are done, the shift constraints replace the functional ones, hold is repaired to the
functional margin of 25 ps, and the next stage reads the functional constraints again. Run t13
repeated the pass at the end of global routing as well. There it came after the last
functional setup repair, and shift, which has 5 ns of setup slack, put hold buffers on paths
from the event inputs that it shares with the functional mode. Routed setup fell from +19.6 ps
(the same netlist without any shift pass) to -46.9 ps, so the pass stays at the clock stage.

3. Results
==========

The table gives the flow's figures at each stage of run t14, in ps at the slow (SS) and fast
(FF) corners.

=========================  ===============  ===============  ===============  ===============
Figure                     Clock            Global route     Route            Final
=========================  ===============  ===============  ===============  ===============
Setup WNS, SS              -25.7            +22.9            +17.1            +17.1
Hold WNS, SS / FF          +54.1 / +24.6    +54.6 / +25.0    +57.3 / +23.3    +57.3 / +23.3
Shift hold, SS             +10.1 to +25.0   ..               ..               ..
=========================  ===============  ===============  ===============  ===============

The shift pass added 126 hold buffers at the clock stage. Synthesis gave 23,548 cells and 7,138
registers. Global routing left 4 tracks on 4 edges within the detailed router's share, and the
router left no violation.

The next table compares sign-off's figures for t12 and t14 (``--only slack,electrical,clocks,
placement,macros,grid,routing,crossings`` and, for t14, ``structure,sdc,constrained,
exceptions``), in ps.

================================  ========================  ========================
Figure                            t12                       t14
================================  ========================  ========================
Setup, func, SS                   +17.3                     +7.1
Hold, func, SS / TT / FF          +53.3 / +33.0 / +18.8     +53.0 / +36.8 / +16.7
Hold, shift, SS / TT / FF         -19.6 / -18.5 / -19.0     +53.0 / +36.8 / +16.7
Slew at SS, worst pin             690 (limit 320)           211 (limit 320)
Reset scheme, core_rst_n          2,150 endpoints reached   pass, 6 clear pins
================================  ========================  ========================

In t14 the worst hold path in scan shift is a functional one, the same as in func, and the
reset bypass paths are no longer near it. The reset scheme check now finds the raw resets only
at the clear pins of ``sync[0]``, ``sync[1]`` and ``sync_done`` in each synchronizer, and passes.
Slack, electrical, clocks (port skew at most 16 ps), placement, macros, grid, routing,
crossings, sdc, constrained and exceptions passed. Setup at the slow corner read 10 ps less in
sign-off than in the flow's routed extraction (+7.1 against +17.1 ps), on a path from
``core_clk`` to ``axi_clk``.

The structure check, run on the routed top for the first time, fails on eight AXI inputs that
the RTL does not read: the write strobes and the two byte address bits of each channel. The
specification does not say that the slave ignores them, so they are not listed as allowed.
