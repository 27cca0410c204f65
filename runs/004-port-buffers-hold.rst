=======================================
004  Input buffers and fast-corner hold
=======================================

1. Cause
========

The first routed partition (run r11 in the table of runs) passed sign-off's layout checks
(slack, clocks, placement, macros, grid and routing) but two figures needed work. Four inputs
drove logic with no buffer between, which the electrical check fails:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: cmd_op[0], cmd_op[1], cmd_op[2], evt_valid

Hold at the fast corner was 4.5 ps in sign-off, against 15.3 ps at global routing and 8.5 ps in
the flow's own extraction after routing. Hold inside the partition reads a further 4 to 6 ps
worse in flat timing across the hierarchy, so the top would have met a miss.

2. Fix
======

The clock stage puts a buffer behind every input before the tree is built, and both repair
stages keep 25 ps of hold in hand in place of 15 ps, to cover the 11 ps that hold lost from the
global routes to sign-off's extraction and the flat-timing loss.

3. Results
==========

The table gives sign-off's layout figures for both runs, with six batch contexts.

=========================  ============  ============
Figure                     r11           r12
=========================  ============  ============
Setup slack, slow          +58.1 ps      +68.4 ps
Hold slack, fast           +4.5 ps       +14.7 ps
Hold slack, slow           +22.7 ps      +35.5 ps
Clock skew                 18.2 ps       19.2 ps
Port skew                  8.5 ps        9.8 ps
Clock slew                 25.4 ps       25.8 ps
Inputs without a buffer    4             0
Placed cells               18,697        19,658
Utilization                46.17%        46.40%
Router violations          0             0
=========================  ============  ============

The 100 input buffers and the larger hold margin added 961 cells and 0.23 points of utilization,
which stays within one point of 46%. All seven layout checks passed in r12.
