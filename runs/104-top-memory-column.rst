==================================================
104  Top memories upright, and extracted estimates
==================================================

1. Cause
========

With the north strip at 15 um, global routing of ``rce_top`` left no overflow and setup missed
by 37 ps at the slow corner, so detailed routing was run. It left 1,690 violations, every one at
the pin edges of the three top memories, which stood in the south strip turned by 90 degrees:

.. code-block:: text

   Violations left: 438 Metal Spacing on M4, 396 Lef58EolKeepOut on M4, 373 Short on M4, 210 Lef58SpacingEndOfLine on M4, ...
     60 at ( 429.19 8.88 ) - ( 430.55 8.90 ): more nets than tracks
   [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

This is the failure of the turned banks in the partition (record 003). Turned, a memory's M4 pins
lie side by side across the M4 tracks, between the macro's own M4 supply bars, and the router can
reach them only by a via from above. A second route with wires allowed off the tracks left the
same 1,690.

2. Fix
======

The three memories stand upright, as their LEF draws them, in one column at the west edge of the
die, with their pin edges turned east into the west channel: the rule-action table from the
south edge, then the flow tag table and the alert FIFO. The west pins lie north of the column.
The memories' M4 supply pins now run east to west and are crossed by M5 straps.

Routed this way, the first extraction moved the clocks. The flow's estimates had priced the
``core_clk`` tree's long wires with the platform's layer values, and its mean arrival at the
slow corner read 925 ps at global routing against 776 ps extracted, while the buffer chain of
``axi_clk`` (record 102) hardly moved. Hold buffers placed on the estimates then stood on paths
from ``axi_clk`` to ``core_clk`` that had become late:

.. code-block:: text

                         869.4  869.4   clock network delay (propagated)            u_axi.write_address[3]
                         731.6 1640.6   clock network delay (propagated)            u_config.core_rdata[27]
                               -109.9   slack (VIOLATED)

The top's stages now take their wire estimates from the extraction rules, and the mean arrival
of ``core_clk`` then held within 10 ps from the clock stage to the routed extraction.

3. Results
==========

The table gives the stage after detailed routing and extraction, in the flow's own timing, with
the same netlist.

==================================  ================  ================  ================
Figure                              Turned, south     Upright, west     Upright, west,
                                                                        extracted rules
==================================  ================  ================  ================
Router violations                   1,690             0                 0
Setup WNS / TNS at SS, ps           (no parasitics)   -109.9 / -4,625   +6.6 / 0
Hold WNS at SS / FF, ps             (no parasitics)   -65.0 / -29.2     +58.1 / +22.8
Mean core_clk arrival, GR / routed  913 / ..          925 / 776         770 / 783
==================================  ================  ================  ================

The last column is run t09, the first routed top of the flow as it now stands. This departs from the floorplan of the
specification, which has the three top memories turned in the south strip so that it stays about
20 um tall. The rule-action table, 84 um tall upright, cannot stand in a strip between the
partitions and the die edge, so the change needs the design review that any change of the
architecture gets. Timing of the routes from the encoder to the column rests on the flow's
extraction and the memories' typical-only views, and is an estimate.

