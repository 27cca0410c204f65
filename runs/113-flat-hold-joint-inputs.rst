==================================================================
113  Flat timing hold at FF: gates with one signal on two inputs
==================================================================

1. Failure
==========

Flat timing across the hierarchy failed at FF in the clean-clone run of record 112, on the AXI
write data register into the configuration unit's access register (``axi_clk`` to
``core_clk``, inside the top). The top's own sign-off runs passed the same paths.

.. code-block:: text

   flat_timing FF: FAIL hold WNS -0.2 ps (setup WNS 227.3 ps TNS 0.0 ps, hold WNS -0.2 ps)
   flat_timing FF: FAIL hold WNS -5.4 ps (setup WNS 221.0 ps TNS 0.0 ps, hold WNS -5.4 ps)   (ECO)

2. Cause
========

Both figures were reproduced on a build folder rebuilt from commit bc3dcc2, which gave the
same databases (the changed-instance lists were equal byte for byte). The worst path after the
ECO was read in flat timing and in the top's sign-off timing at FF, on the same extraction.
The clock arrivals at both ends were equal in the two (398.5 ps at the launching register and
482.0 ps at the capturing one), so the partitions' real clock loads do not move the top's
trees. The difference lay in one gate:

.. code-block:: text

   sign-off       ^ _32001_/A2 (AOI222xp33_ASAP7_75t_R)   slew 30.4   445.0
                  v _32001_/Y                             slew 16.7   457.3   (12.3 ps)
   flat timing    ^ _32001_/A2 (AOI222xp33_ASAP7_75t_R)   slew 30.5   445.0
                  v _32001_/Y                             slew  7.6   448.7   ( 3.7 ps)

Inputs A2 and C1 of this gate carry the same net. The layout tool's timer, which the flat
timing check runs in, times inputs that carry one signal as switching together, so that two
pull-down stacks turn on at once and the output falls three times as fast. Sign-off's timer
takes one input at a time. The layout flow's routed stages turn that timing off, so that their
slack correlates with sign-off's (record 110), and its routed hold repairs therefore saw the
path as met by 5.8 ps. The stages before routing keep it on, and repaired these paths with it.
The fast edge is physical, so the flat figure is the one to meet.

3. Fix
======

The top's routed hold repair and the hold repairs of the kit update ECO now time gates with one
signal on two inputs as switching together, and the routed timing goes back to one input at a
time after each repair. The ECO's rounds after routing also judge fast-corner hold that way.
Setup and the stage reports are timed as before. The margins stay at 5 ps.

The top's routed ECO stage found 10 endpoints under the margin (worst -0.2 ps) and added 10 hold
buffers, which took the worst to +5.4 ps there. The kit update ECO of the top then added 91 cells
(79 before) and ran both of its rounds after routing. The partition's ECO added the same 55 hold
buffers, two pairs of which swapped names. The changed-instance lists were generated again.

4. Figures
==========

Flat timing on the rebuilt databases, with the extractions of sign-off's parasitics check
(``--only parasitics``), in ps:

==================  ===============  ===============  ===============  ===============
Flat timing         Frozen, before   Frozen, after    ECO, before      ECO, after
==================  ===============  ===============  ===============  ===============
Setup WNS, SS       +20.5            +20.5            +14.5            +16.3
Hold WNS, SS        +33.9            +33.9            +34.7            +34.7
Setup WNS, FF       +227.3           +227.3           +221.0           +218.5
Hold WNS, FF        -0.2             +5.4             -5.4             +5.3
==================  ===============  ===============  ===============  ===============

The partition alone reads the same before and after (FF hold +14.8 frozen and +23.5 after the
ECO). The kit update ECO's own table for the top reads +16.44 ps of setup at SS and +6.91 ps of
hold at FF on the scaled extraction, timed one input at a time (+14.52 and +5.78 before).

5. Not checked
==============

Sign-off's timer does not time inputs that carry one signal as switching together anywhere in
the design. Inside the partitions the flat check's partition-alone run covers it (+14.8 and
+23.5 ps at FF); at the top the flat check does. No gate-level search for other such gates on
paths that the flat check does not time (the scan shift mode) has been made.
