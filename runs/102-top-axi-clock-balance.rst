=====================================
102  axi_clk balanced to core_clk
=====================================

1. Cause
========

The first clock stage of ``rce_top`` built one tree for each clock. The ``core_clk`` tree reaches
the four partitions, whose own insertion delay of about 300 ps at the slow corner comes from their
timing views, so its registers ended at a mean arrival of 884 ps. The ``axi_clk`` tree reaches
115 registers at the west end and ended at 155 ps. The bridge between the domains has no
synchronizer, so every path between them took the difference as skew:

.. code-block:: text

   [INFO CTS-0901]  Latency 579.4 - 899.5 ps, skew 320.2 ps, largest slew at a register 46.4 ps, wire 12952 um
   [INFO CTS-0901]  Latency 154.4 - 155.0 ps, skew 0.6 ps, largest slew at a register 21.9 ps, wire 228 um
   u_config.request_previous$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  563.5  133.1 -430.4 (VIOLATED)

The first figure line is ``core_clk``, whose lowest latency is that of the partitions' clock pins.

2. Fix
======

The clock stage now calls a step of the level's own once the tree is built. At the top it puts a
chain of BUFx4 cells behind the ``axi_clk`` port, one at a time, until the mean arrival at the
``axi_clk`` registers comes within half a buffer of that of ``core_clk`` at the slow corner. The
chain is kept from the repairs, and the constraints are read again so that the AXI port budgets
count from the new arrival.

3. Results
==========

The table gives the clock stage at both corners, in ps, before and after the chain.

==============================  ====================  ====================
Figure                          One tree a clock      Balanced
==============================  ====================  ====================
Mean arrival core_clk, SS/FF    884 / 498             884 / 498
Mean arrival axi_clk, SS/FF     155 / 78              904 / 468
Chain cells                     0                     24
Setup WNS, SS/FF                -203.7 / +119.6       +1.7 / +189.0
Hold WNS, SS/FF                 -705.4 / -430.4       +42.6 / +25.0
Setup TNS, SS                   -10,059               0
==============================  ====================  ====================

The balance holds at the slow corner, where it is made. At the fast corner ``axi_clk`` came 30
ps early, since the chain's cells scale with the corner more than the wire-bound ``core_clk``
tree does. The balance is made on the stage's wire estimates, and after routing the extraction
moved the two trees apart again (record 104).
