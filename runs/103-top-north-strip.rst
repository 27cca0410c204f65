=========================================
103  North strip height of the top
=========================================

1. Cause
========

The first global route of ``rce_top`` stopped with 8,596 tracks of overflow, all but 11 of them
horizontal, on M2, M4 and M6 in the north strip, which was 10.26 um tall:

.. code-block:: text

   M2              802203        175554           21.88%             6 /  0 / 3892
   M4              824506        236461           28.68%             4 /  0 / 2826
   M6              598683        167768           28.02%             3 /  0 / 1867
   [INFO GRT-9011] Tightest area (167.6, 143.6) (169.9, 145.9) um: 229% of what detailed routing can fill; 2.7% of the die is above 100%.

The overflow lay over the east half of P0 (x 140 to 200 um) and at the centre (x 380 to 460 um).
The partitions' 151 north pins are spread over their whole width, so every route to P0 and P1
runs east to west along the strip, and M7, the one top layer that crosses the partitions, runs
north to south. The strip had about 530 horizontal tracks after the detailed router's share.

2. Fix
======

The north strip is now at least 15 um tall. The die keeps its 5:1 outline, so it grows from
780.3 x 156.06 um to 805.95 x 161.19 um, and the west channel, which holds the AXI slave beside
the west pins, takes the 25 um of width. The channels between the partitions stay under 10 um.

3. Results
==========

The table gives global routing before and after, with the same netlist and settings.

==============================  ====================  ====================
Figure                          North strip 10.26 um  North strip 15.12 um
==============================  ====================  ====================
Die                             780.30 x 156.06 um    805.95 x 161.19 um
Overflow, tracks                8,596                 0
Die area above 100%             2.7%                  0.8%
Utilization of the core         81.7%                 76.9%
Setup WNS / TNS at SS           (stage stopped)       -37.4 ps / -437.6 ps
Hold WNS, SS / FF               (stage stopped)       +58.1 / +3.9 ps
==============================  ====================  ====================

The outline departs from the plan's first estimate of about 770 x 154 um, and the floorplan
section of the specification gives the north strip as about 8 um.
