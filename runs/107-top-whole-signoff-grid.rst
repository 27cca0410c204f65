==================================================
107  Whole sign-off of rce_top and the memory grid
==================================================

1. Run t15
==========

Run t15 took the top from synthesis to GDS on the RTL of commit 9b81216, in which the command
link sends fragment zero on an idle event beat (review finding DR-20), with the partition's views
of run r13. The flow read +3.6 ps of setup at SS and +23.0 ps of hold at FF after routing, and
sign-off's layout checks read +9.9 ps and +7.0 ps.

The first whole sign-off run of the top took 2 hours 29 minutes on four cores beside the
partition's whole run, most of it in the deck (276 of the die's 1,377 windows). It passed 27
checks, among them gate simulation (24 of 24 items), equivalence, the RTL check, LVS, DRC,
power, coverage and mutants, and failed three:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2797 s
           fail drop/VDD: 2.804 % (at most 2), 19.6 mV at u_alert_queue.u_alert_fifo_ram.u_macro (4.7, 122.112)
           fail drop/VSS: 4.3969 % (at most 2), 30.8 mV at u_alert_queue.u_alert_fifo_ram.u_macro (4.7, 122.112)
   FAIL  levels       0 of 1 items passed, 0 s
           fail rce_partition: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rce_top: run once with --record, and commit it
   SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: ir, levels, record

2. Causes
=========

The drop was local to the memory column. Binned over 50 x 40 um tiles, the worst VSS drop was
30.8 mV at the alert FIFO, 18.7 mV at the flow tag table and under 5 mV (0.7%) everywhere east of
x = 50 um. The column's memories draw 4 mW at the west edge of the die, 35 um from the first VSS
bump column and 10 um beyond the first VDD one, and each took its current from M4 supply bars
through M5 straps 0.12 um wide, 3.9 ohm per um with sign-off's resistances.

Sign-off's own drop analysis was repeated outside the run on the same layout, with the resistance
of some layers cut to a quarter. M8 and M9 gave 30.8 to 19.8 mV, M5 and M6 gave 20.5 mV, M4 26.1
mV and M7 27.8 mV. M8 is the only layer that carries the current west from the bumps, and its
width is limited to 2 um.

The level check looks for a run of the partition that judged the GDS at the path that the top
names. The top named the copy among the partition's views, and the partition's run judged the
partition's final GDS, which has the same content.

3. Fix, run t16
===============

* M8 and M9 straps repeat every 5 um, 1.4 um wide, the rails 2.5 um apart (10 um and 1.6 um
  before).
* The memory grid has M5 straps 0.408 um wide every 2.7 um and M7 straps 0.544 um wide every
  3 um, joined to M6 and M8.
* The bump array starts 8 um from the west edge, VDD at x = 8 + 50i and VSS 25 um further, so
  every pad lands on three M9 straps of its rail. ``scripts/bump_sources.py`` prints the sources.
* The top's configuration names the partition's final GDS.

Two trial layouts were built to GDS outside ``build/rce_top``, and the table gives the drop that
sign-off's analysis read on them alone, with the activity of run t15, and the flow's setup slack
after routing:

==========================================================  =========  =========  ==========
Trial                                                       VDD        VSS        Flow WNS
==========================================================  =========  =========  ==========
t15 as built                                                2.80%      4.40%      +3.6 ps
Upper and memory straps, bumps from x 15, two VSS straps    0.75%      1.95%      -1.2 ps
a pad
As above with M9 shifted by 1.25 um, bumps from x 8,        0.62%      1.55%      -32.0 ps
three straps a pad
The second trial's straps, bumps from x 8, three straps    0.56%      1.63%      -1.2 ps
a pad
==========================================================  =========  =========  ==========

The second layout moved only the M9 straps, yet its timing repair after global routing put four
hold buffers on an event input path, which then missed setup by 32 ps. The last row keeps the
first layout and moves the bumps, which change nothing in the flow. Run t16 is that layout:
rebuilt by ``make top`` at four threads, its DEF is byte-identical to the first trial's. Its whole
sign-off run is given in the run table.
