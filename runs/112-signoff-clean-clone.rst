=============================================================
112  make signoff from a clean clone, frozen and after the ECO
=============================================================

1. Run
======

``make signoff`` ran on a fresh clone of commit 5e30442 with an empty HOME, beside the main
checkout so that its lock check could compare the locked limits, with ``SIGNOFF_THREADS=5``,
``SIGNOFF_JOBS=3`` and ``SIGNOFF_FLAGS=--record``. The build folder started empty. The steps ran
as below (times of day).

=========================  ========  ========  =======
Step                       Started   Ended     Verdict
=========================  ========  ========  =======
kit-update                 11:21:52  11:22:16  PASS
check-banned-bad           11:22:16  11:22:17  PASS
partition                  11:21:52  11:24:39  PASS
partition-kit-eco          11:24:39  11:26:03  PASS
check-macros-frozen-bad    11:26:03  11:26:12  PASS
partition-kit-eco-views    11:26:12  11:26:23  PASS
top                        11:24:39  11:29:14  PASS
top-kit-eco                11:29:14  11:32:37  PASS
eco-lists                  11:32:37  11:33:03  PASS
handoff                    11:32:37  11:33:47  PASS
handoff-check-bad          11:33:47  11:33:50  PASS
signoff-partition          11:24:39  11:42:58  PASS
signoff-partition-eco      11:42:58  12:03:01  PASS
signoff-top                11:42:58  13:33:37  PASS
signoff-top-eco            12:03:01  13:54:37  PASS
checks                     13:33:37  13:34:10  FAIL
checks-bad                 not run             FAIL
checks-eco                 13:54:37  13:55:08  FAIL
=========================  ========  ========  =======

The whole call took 153 minutes and ended with 15 of 18 steps passed:

.. code-block:: text

   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   15 passed, 3 failed

All four whole sign-off runs passed, the lock check and the outline goals included. The frozen
databases are partition r13 and top t19, rebuilt from the RTL, and the ECO databases are the
kit update ECO of both on the same commit. The figures of the four runs were written to the
table of sign-off runs. The rebuilt changed-instance lists equal the committed ones byte for
byte.

2. Figures
==========

The main figures of the four runs are given below, in ps unless marked.

=========================  ==========  ==========  ==========  ==========
Figure                     Partition   Part. ECO   Top         Top ECO
=========================  ==========  ==========  ==========  ==========
Setup slack, SS            +68.4       +33.9       +20.9       +14.5
Hold slack, worst corner   +14.7       +23.5       +9.6        +5.9
Placed cells               19,658      19,713      34,531      34,610
Utilization                46.40%      46.63%      76.47%      76.53%
Clock skew                 19.2        19.0        36.1        33.9
Port register skew         9.8         10.0        20.8        20.8
IR drop, VDD               0.87%       0.87%       1.83%       1.83%
Power at TT (mW)           55.25       55.28       248.9       249.2
DRC windows, all clean     50 of 247   50 of 247   276 of 1,377  276 of 1,377
=========================  ==========  ==========  ==========  ==========

The ECO added 55 cells to the partition and 79 to the top, resized 6,623 and 11,601 and moved
947 and 1,553. No SLVT cell and no banned cell remains at either level.

3. The project's checks
=======================

Scan shift passed through all 8 partition chains and all 16 top chains in both states, and the
reset check found all 13 control outputs known in both. The target check passed in both states,
with the IR split of 0.87% and 1.83% (2.70% of 3.0%) on VDD and 2.49% on VSS, the clock balance
and the SLVT share of 0%. ``check-banned`` and ``check-macros-frozen`` were not reached in
``checks-eco``, because the flat timing check stopped it first. Both were run alone on the same
clone afterwards and passed: 0 banned instances in the 22,586 and 40,587 instances of the two
ECO netlists, and the 9 and 7 macros and the 183 and 465 pins of the two levels as frozen. ``checks-bad`` did not run in
the call, since it follows ``checks``. It was run alone on the same clone afterwards and passed,
each bad input failing as it must.

Flat timing across the hierarchy failed at FF in both states:

.. code-block:: text

   flat_timing SS: PASS setup WNS 20.5 ps TNS 0.0 ps, hold WNS 33.9 ps
   flat_timing FF: FAIL hold WNS -0.2 ps (setup WNS 227.3 ps TNS 0.0 ps, hold WNS -0.2 ps)
   flat_timing SS: PASS setup WNS 14.5 ps TNS 0.0 ps, hold WNS 34.7 ps           (ECO)
   flat_timing FF: FAIL hold WNS -5.4 ps (setup WNS 221.0 ps TNS 0.0 ps, hold WNS -5.4 ps)   (ECO)

The failing endpoints lie inside the top, not across a partition's edge: the AXI write data
register into the configuration unit's access register (``u_axi.write_data`` to
``u_config.access_wdata``, ``axi_clk`` to ``core_clk``), -5.4, -4.1 and -3.9 ps on bits 1, 15
and 6 after the ECO, 28.4 ps in total. Sign-off's own runs of the top, which read the
partitions' timing views, pass these paths with +9.6 and +5.9 ps. The flat netlist gives both
clock trees their real loads inside the partitions, and the two trees of this crossing share no
path, so a few ps of shift in either one reaches the slack in full. The cause was not traced
further in this run, and both misses stand in the README's open items.

4. Not done
===========

The sign-off runs with ``--release`` on the ECO configurations and a further draw of DRC windows
(``--seed``) on each ECO database were not run. The databases of earlier sessions were no longer
at hand, so the rebuilt files were not compared byte for byte with those of runs r13 and t19.
