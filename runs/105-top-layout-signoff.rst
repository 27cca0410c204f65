=========================================
105  First layout sign-off of rce_top
=========================================

1. Cause
========

Run t09, the first routed top, was judged by sign-off's layout and timing checks (``--only
slack,electrical,clocks,placement,macros,grid,routing,crossings``). Placement, grid, routing,
macros and clocks passed, and so did every functional setup and hold check. Three checks failed:

.. code-block:: text

   fail removal/shift/SS: -0.11563 ns (at least 0), axi_rst_n to u_axi_reset_sync.sync[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail port_buffers: 6 ports meet logic with no buffer or pad between: alert_valid, evt0_ready, evt1_ready, s_axi_arready, s_axi_awready and 1 more
   fail reset/core_rst_n: core_rst_n reaches u_encoder.gen_slot[0].u_reported_gate.u_icg.ENA, which is no flip-flop, ... and 2148 more

In scan shift the reset ports are timed inputs, and the synchronizers' clear pins met removal
against a clock tree of about 800 ps. The flow times the functional mode only, so it never saw
these. The ready and valid ports leave through the reset gates, which had no buffer behind them.
The crossings failure is record 101's.

2. Fix
======

The shift constraints cut hold from the reset ports to the synchronizers' clear pins, with the
reason that test mode hands the internal resets to the ports in shift, so the synchronizers'
outputs are not used. The clock stage puts a buffer between logic and every output port not
driven by a register or a buffer, and the repairs leave these buffers alone.

Run t10 then passed the electrical check and scan shift's hold, and missed setup on one path from
``core_clk`` to ``axi_clk`` by 6.4 ps, which the flow's own extraction had read at +16.1 ps:

.. code-block:: text

   fail setup/func/SS: -0.006378 ns (at least 0), u_config.core_done$_DFF_P_/QN to u_axi.s_axi_rdata[1]$_DFFE_PP_/D; 1 of 14891 endpoints miss

A setup margin of 30 ps with a hold margin of 40 ps (run t11) made the repairs fight over the
paths between the clocks and missed both at the flow's own routed extraction. A setup margin of
20 ps with the hold margin kept at 25 ps (run t12) met both. Runs t11 and t12 were made from a
newer synthesis of the RTL, which was being restructured for timing at the same time.

3. Results
==========

The table gives sign-off's figures for the three runs, in ps, at the slow (SS), typical (TT)
and fast (FF) corners.

================================  ======================  ======================  ======================
Figure                            t09                     t10                     t12
================================  ======================  ======================  ======================
Setup, func, SS                   +13.6                   -6.4                    +17.3
Hold, func, SS / TT / FF          +56.3 / +31.1 / +3.0    +54.7 / +32.5 / +3.6    +53.3 / +33.0 / +18.8
Hold, shift, SS                   -115.6                  +50.4                   -19.6
Port buffers                      6 ports miss            pass                    pass
Slew at SS                        pass                    pass                    3 pins miss
================================  ======================  ======================  ======================

Run t12 met every functional check but missed two that the flow does not see. In scan shift,
hold from ``axi_rst_n`` through the test bypass to ``u_axi.outstanding_write`` misses by 19.6 ps
at three endpoints: the flow times the functional mode only, where that path is cut. And an
INVxp33 on the ``test_mode`` side of the core synchronizer's bypass drives 0.69 ns of slew at SS
into three pins, against 0.32 ns; the net is constant in every mode, so the flow's repair does
not see its slew. Neither is mended yet.

Timing rests on the memories' typical-only views with a 10% derate and on the partition's
Liberty views, not on flat timing, so these figures are estimates.

