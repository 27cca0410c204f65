=======================================
001  Macro clock pins on the clock tree
=======================================

1. Cause
========

The partition's nine macros have 13 clock pins (``clk``, and ``rclk`` and ``wclk`` on each vector
bank), each with an input capacitance of 25 fF. The first clock stage took these pins off
``core_clk`` before the tree was built and joined each one afterwards to the leaf net of the
register tree whose driver stood nearest. In that floorplan the nearest leaves lay far from the
banks, so seven pins landed on one leaf net, 47 to 114 um from its buffer. That leaf then drove
175 fF of macro pins alone, and the banks were clocked almost half a period late:

.. code-block:: text

   Clock: u_vector_bank0.u_macro/rclk on clknet_leaf_24_core_clk, 114.0 um from its driver
     218.9         network latency u_mask_register.gen_macro[1].row[77]$_DFF_P_/CLK
             695.6 network latency u_vector_bank0.u_macro/rclk
   u_vector_bank0.u_macro/raddr_in[4] (fakeregfile_128x64)  584.2  253.2 -331.0 (VIOLATED)

2. Fix
======

A trial left the macro clock pins on ``core_clk`` and let the tree builder place them. It gave
every macro pin a leaf buffer of its own within the register tree, and balanced them with the
registers (macro arrivals up to 299.6 ps against 244.5 to 290 ps at the registers, slow corner).
The clock stage now builds one tree for registers and macros, with the clock wires estimated on
M5 and the skew bounded at 30 ps.

3. Results
==========

The table compares the stage before timing repair (first two columns) and after it. Figures are
from the clock stage's corner report, in ps, on the partition with four batch contexts.

=========================  ====================  ==================  ================
Figure                     Pins moved to leaves  Pins left on tree   Tree and repair
=========================  ====================  ==================  ================
Setup WNS, slow            -77.3                 -53.7               +41.9
Hold WNS, slow             -299.6                -50.0               +35.0
Hold WNS, fast             -331.0                -30.5               +14.8
Latency spread, slow       476.7                 55.2                55.2
Mean register arrival      244.8                 271.6               271.6
=========================  ====================  ==================  ================

The latency spread is that of the timer, over all registers and macro pins with the 5%
derates. The tree builder's own figure for the second tree was 274.1 to 285.5 ps, 11.4 ps of
skew. Nothing was left unchecked at this stage beyond what the later stages and sign-off cover.
