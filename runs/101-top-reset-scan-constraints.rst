===================================================
101  Asynchronous resets and scan ports at the top
===================================================

1. Cause
========

The first constraints of ``rce_top`` timed ``core_rst_n`` and ``axi_rst_n`` like the data
inputs, with 360 ps of input delay. Each reset also drives one AND gate after the ready or valid
port flop of its domain, whose port has an output delay of its own, so the path from the west
reset pin to the ready and valid pins at the north and south centres had 909 - 360 - 360 - 27 =
162 ps for a route of about 400 um. Synthesis and placement named it the worst path:

.. code-block:: text

   Note: [FLOW-040] 22901 cells, 6867 of them registers, area 5233.0; the clock of 909 ps is missed by 100 ps
   Note: [FLOW-046] the latest path runs from core_rst_n to end_ready

In functional mode the paths from ``scan_in`` to the first scan flop of each chain, and from the
last flop to ``scan_out``, were also timed for setup, because the scan flop's SI setup check holds
whatever ``scan_en`` selects. Among them were the partitions' chains, wired straight from the west
pins to the partitions' scan inputs (``u_partition3/scan_in[6]`` at -563 ps at placement).

2. Fix
======

Each reset is now an asynchronous input: it has no input delay, and a maximum delay with
``-ignore_clock_latency`` bounds its paths to the asynchronous clear of its synchronizer and to
its domain's ready and valid ports, with hold cut. The bound is one period of the domain's clock
(909 ps for the core reset, 1,818 ps for the AXI reset). The timer takes the output delay off a
maximum delay that ends at an output port, so 549 ps are left on the die for ``evt*_ready`` and
``end_ready``, 499 ps for ``alert_valid`` and 918 ps for the AXI readies and valids:

.. code-block:: text

    909.00  909.00   max_delay
   -360.00  549.00   output external delay
            549.00   data required time

In functional mode the paths from the ``scan_in`` ports and to the ``scan_out`` ports are cut for
setup only, so their hold checks stay, and scan shift times them at 5 ns.

The sign-off configuration lists the partitions' scan inputs as a crossing of scheme ``other``,
since a false path makes ``scan_in`` an asynchronous input to the crossings check, and the
partition pins are not scan muxes that the check can hold. The AND gates need no entry: the
crossings check found no crossing on them, because no register on the die samples their output.

3. Results
==========

The table compares synthesis and the early sign-off run on the placed DEF.

==================================  ==========================  ==========================
Figure                              Before                      After
==================================  ==========================  ==========================
Synthesis estimate                  missed by 100 ps            missed by 14 ps
Latest path in synthesis            core_rst_n to end_ready     alert_valid register to port
Early sign-off, placed DEF          PARTIAL, 5 passed           PARTIAL, 5 passed
Exceptions judged                   4                           11
==================================  ==========================  ==========================

At global routing every reset bound is met at the slow corner: ``alert_valid`` by 57 ps, the
event and packet-end readies by 138 ps or more, the AXI readies and valids by 785 ps and the
synchronizer by 717 ps. The crossings check, run on the placed DEF only, still fails the reset scheme: synthesis builds the
synchronizer's test bypass (``reset_out = test_mode ? ~rst_n : hold[1]``) as one OA222 gate with
a redundant consensus input, so ``core_rst_n`` reaches the synchronous reset of 2,150 registers
and clock gates through that input even with ``test_mode`` held at 0. The AXI synchronizer's
bypass is built without it. This is not yet mended.
