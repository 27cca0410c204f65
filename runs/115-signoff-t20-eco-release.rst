=================================================================
115  Whole sign-off of top t20, ECO release runs and DRC draws
=================================================================

1. Runs
=======

The runs below judged the databases of commit b0ed6ff: partition r13, top t20 and the kit
update ECO of both (records 113 and 114 give the changes since record 112). The layouts were
built twice, in the main checkout on a build folder that started empty on a new machine, and in
a fresh clone of the commit with an empty HOME. Both builds gave the same final DEF files byte
for byte at all four databases, and the same changed-instance lists as the committed ones.
Commit 0cab546 later moved the routed hold steps of the flow into one procedure. The layouts
rebuilt after it gave the same final DEF files and netlists byte for byte, so these runs stand
for it too.

==========  ========================================  ============  ===================  ==========
Name        Run                                       Checkout      Started, ended       Verdict
==========  ========================================  ============  ===================  ==========
P           ``rce_partition``, whole, ``--record``    main          21:33, 22:12         PASS
T           ``rce_top``, whole, ``--record``          main          19:25, 21:41         FAIL
T2          ``rce_top``, ``--only power,ir,levels,    main          22:13, 22:36         4 of 4
            clocks``, ``--record``
PE          ``rce_partition_eco``, whole,             clean clone   20:15, 20:48         PASS
            ``--record``
PE-R        ``rce_partition_eco``, ``--release``      clean clone   20:49, 21:32         PASS
TE-R        ``rce_top_eco``, ``--release``            clean clone   20:49, 23:05         PASS
PE-D2       ``rce_partition_eco``, ``--only drc       main          19:25, 19:51         PASS
            --seed 2``
TE-D2       ``rce_top_eco``, ``--only drc --seed 2``  main          19:59, 22:16         PASS
CI          ``.ci/run``, empty HOME                   clean clone   21:33, 21:54         7 of 7
==========  ========================================  ============  ===================  ==========

The runs shared the machine's 15 cores, four or five at a time, so their times are longer than
those of record 112.

.. code-block:: text

   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rce_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rce_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

2. The top's failed levels check
================================

Run T was started before run P, on a machine whose build folder held no run of the partition.
Its levels check failed for that reason alone, and its power and IR checks passed with the
partitions' power left out (27.9 mW for the whole top, against 248.9 mW in record 112):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rce_partition: no run of its own has judged this GDS; see 'signoff help levels'

Run T2 repeated the power, IR, levels and clock checks of the same database after run P, and
wrote their figures to the table of sign-off runs. The row that run T wrote was not kept, since
its power figure left out the partitions, so the top's cell area and wire length in the table
stay those of record 112 (4,793.09 um2 and 369,119 um, against 4,793.63 um2 and 369,130 um in
run T). Every check of the top's configuration has
therefore passed on t20, but in two runs, and no single whole run of t20 has given
``SIGNOFF PASS``. The last whole run of the frozen top that did is that of t19 in record 112,
which differs from t20 by 10 hold buffers. Run T2 read the same figures as record 112:

.. code-block:: text

   PASS  power        4 of 4 items passed, 556 s
           note: each rce_partition counts with the 55.25 mW of its own run
   PASS  ir           2 of 2 items passed, 1246 s
   PASS  clocks       16 of 16 items passed, 1419 s
   PASS  levels       1 of 1 items passed, 0 s

   drop/VDD  1.8319 % (at most 2), 12.8 mV at u_partition0 (127.995, 83.517)
   drop/VSS  1.66 % (at most 2), 11.6 mV at u_partition3 (712.749, 83.133)

Power at TT was 248.9 mW, the mean clock arrivals at SS 785.7 ps on ``core_clk`` and 814.6 ps on
``axi_clk``, the skew 36.1 ps and the port register skew 20.8 ps. Run T gave +20.9 ps of setup
at SS and +9.6 ps of hold at FF, as t19 did.

3. Release runs
===============

The ECO configurations were run with ``--release``, which compares the figures with the table
of sign-off runs. The partition ECO's row was written by run PE. The top ECO's row is that of
record 112, since a release run can't write it and there was no time for a second whole run of
the top ECO with ``--record``. Both passed, with the record check
within its bars:

.. code-block:: text

   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The main figures of the four databases are given below, in ps unless marked. The top's power and
IR figures of the frozen state are those of run T2.

=========================  ==========  ==========  ==========  ==========
Figure                     P           PE          T           TE-R
=========================  ==========  ==========  ==========  ==========
Setup slack, SS            +68.4       +33.9       +20.9       +16.6
Hold slack, worst corner   +14.7       +23.5       +9.6        +7.0
Placed cells               19,658      19,713      34,540      34,631
Utilization                46.40%      46.63%      76.47%      76.53%
IR drop, VDD               0.87%       0.87%       1.83%       1.83%
Power at TT, mW            55.25       55.28       248.9       249.2
Clock skew                 19.2        19.0        36.1        33.7
Port register skew         9.8         10.0        20.8        20.7
DRC markers not judged     23,574      24,285      379,966     379,759
=========================  ==========  ==========  ==========  ==========

4. Second draws of DRC windows
==============================

Each ECO database had one further draw of sign-off's DRC windows, on a seed of 2 in place of the
default. Both passed with no violation in the judged rules.

=================  =============  ===========  ============  ==========================
Database           Windows        Violations   Time          Markers not judged
=================  =============  ===========  ============  ==========================
Partition ECO      50 of 247      0            1,538 s       22,666 in 11 rules
Top ECO            276 of 1,377   0            8,208 s       378,257 in 16 rules
=================  =============  ===========  ============  ==========================

5. Project's checks
===================

The project's checks of the frozen state ran in the main checkout on the parasitics of runs P and
T (``make reset-x-rtl scan-shift-partition scan-shift-top reset-x-netlist flat-timing``), and
``make checks-bad`` after them. All passed. The targets check read its IR and clock figures from run T2:

.. code-block:: text

   reset_x_check: all 13 control outputs known
   flat_timing SS: PASS setup WNS 20.5 ps TNS 0.0 ps, hold WNS 33.9 ps
   flat_timing FF: PASS setup WNS 227.3 ps TNS 0.0 ps, hold WNS 5.4 ps
   PASS ir_drop VDD: 0.87% in the partition (share 1.0%) + 1.83% at the top (share 2.0%) = 2.70%, limit 3.0%
   PASS ir_drop VSS: 0.83% in the partition (share 1.0%) + 1.66% at the top (share 2.0%) = 2.49%, limit 3.0%
   INFO cells: 4 x 19658 + 34540 = 113172 placed cells, against an estimate of about 112000
   check_targets: all passed

The scan shift check passed on every chain of both levels, and each check of ``make
checks-bad`` detected its bad input. The checks of the ECO state ran in the clean clone
(``make checks-eco``), on the netlists of the ECO and the parasitics of runs PE and TE-R, and
all passed:

.. code-block:: text

   flat_timing SS: PASS setup WNS 16.3 ps TNS 0.0 ps, hold WNS 34.7 ps
   flat_timing FF: PASS setup WNS 218.5 ps TNS 0.0 ps, hold WNS 5.3 ps
   PASS ir_drop VDD: 0.87% in the partition (share 1.0%) + 1.83% at the top (share 2.0%) = 2.70%, limit 3.0%
   PASS ir_drop VSS: 0.83% in the partition (share 1.0%) + 1.66% at the top (share 2.0%) = 2.49%, limit 3.0%
   check_banned: PASS 0 banned instances, 0 of 2 inputs failed
   check_macros_frozen rce_partition: PASS, 9 macros and 183 pins of build/rce_partition/final.def against build/rce_partition_eco/final.def
   check_macros_frozen rce_top: PASS, 7 macros and 465 pins of build/rce_top/final.def against build/rce_top_eco/final.def

The hand-off folders of both levels and states were built and read back in the clean clone
(``make handoff handoff-check-bad``), and all passed. The netlists hold 22,531 and 22,586
instances in the partition and 40,517 and 40,608 at the top, frozen and after the ECO. The
changed-instance lists rebuilt there (``make eco-lists``) equal the committed ones.

6. Not run
==========

``make signoff`` was not run as one call from a clean clone of this commit. Its steps were run
one by one as listed above, the frozen ones in the main checkout.
