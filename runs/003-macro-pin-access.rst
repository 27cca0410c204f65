================================
003  Router access to macro pins
================================

1. Cause
========

The macros' signal pins are 24 nm squares on M4 along one edge, between M4 supply bars that run
across the macro to within 48 nm of that edge. Detailed routing failed on them four times:

1. Placed exactly where the floorplan computed, no macro had its pins on the routing tracks,
   and the router found no way into any of them:

   .. code-block:: text

      [ERROR DRT-0073] No access point for u_mask0.u_macro/rd_out[0] (fakeram7_64x256). 2791 pins have none

2. Moved onto the tracks, the banks and the fragment table were still turned by 90 degrees, as
   the floorplan had them. Turned, the supply bars become upright M4 shapes that reach the pin
   edge between the pins, and 1,819 violations were left after 14 rounds, all but three on M4
   at the pin edges of the turned macros (769 metal spacing, 409 and 323 end-of-line, 207
   corner spacing, 92 shorts). Vias kept inside the pins changed nothing (861 after 8 rounds).
3. Upright in one row with a channel before every pin edge, the banks still left 1,514
   violations at their pin edges. Each pin column lay under an M5 track, so the router entered
   the pins by a via from above and met the minimum area with an M4 patch 50 nm into the macro,
   beside the supply bars:

   .. code-block:: text

      violation type: Lef58EolKeepOut
        srcs: net:VDD net:net2694
        bbox = (93.6960, 95.3760) - (93.7210, 95.3760) on Layer M4
      NEW M4 ( 93660 95388 ) RECT ( 11 -12 61 12 )

4. With the pin columns between two M5 tracks, the pins are entered along M4 from outside the
   macro. Two violations were left, both where the two macros of a mask stack abutted and the
   lower one's last pin met the upper one's metal.

2. Fix
======

The floorplan places the four banks and the fragment table upright in one row along the north
edge between the mask stacks, the two western banks facing east and the rest west, with a
channel of 10.6 um before every pin edge and a double one where two pin edges face each other.
The macros of a mask stack stand 0.5 um apart. Every macro is moved by less than a track so that
its pins lie on the M4 tracks and between the M5 tracks. The floorplan check now holds every
macro, the fragment table included, to face the core centre, since upright it cannot face north.

3. Results
==========

The table gives the detailed routing stage of each attempt. The first four ran with four batch
contexts, and the last ran from synthesis after the batch grew to six contexts.

============================================  ===============================  ==========
Attempt                                       Router violations left           Setup, slow
============================================  ===============================  ==========
Macros off the tracks                         no access to 2,791 pins          none
Turned banks and fragment table               1,819                            none
Upright row, pins under M5 tracks             1,514                            none
Upright row, pins between M5 tracks           2                                none
Mask stacks 0.5 um apart, six contexts        0                                +43.2 ps
============================================  ===============================  ==========

Extraction refused the layouts with violations (30 faults of the layout in the turned case), so
their timing was not read. With six contexts the core is 182.79 x 121.77 um and the routed
utilization is 46.17% (46.40% in run 004).
