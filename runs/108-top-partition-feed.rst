================================================
108  Top run t16, setup ECO and the partition feed
================================================

1. Whole run of t16
===================

Run t16 is the top with the grid of record 107. Its whole sign-off run with ``--record`` took
91 minutes on eight cores. It failed on setup slack and IR drop:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 986 s
           fail setup/func/SS: -0.006258 ns (at least 0), evt0_context[5] to u_ingress.lane_context[0][5]$_DFFE_PP_/D; 12 of 14907 endpoints miss, by 0.03757 ns in all
   FAIL  ir           0 of 2 items passed, 1733 s
           fail drop/VDD: 2.552 % (at most 2), 17.9 mV at u_partition0 (127.995, 83.517)
           fail drop/VSS: 2.6261 % (at most 2), 18.4 mV at u_partition3 (712.749, 83.133)
   PASS  drc          3 of 3 items passed, 5432 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

2. Causes
=========

The missed paths run from the event inputs through hold buffers into the lane registers. The
flow's extraction read them at -1.2 ps, sign-off's at -6.3 ps.

In run t15 the partitions' power was not counted at the top, since the level check had not
matched the partition's run, and the drop lay at the memory column. Once matched, each
partition counts with its own run's 55.25 mW, and the worst drop moved to the partitions'
centres. Sign-off's drop analysis, repeated outside the run with the resistance of one layer
halved, read 18.4 mV as it stands, 12.2 mV with M6 halved, 15.5 mV with M8 and M9 halved, and
18.0 mV with M7 halved. The partition's supply current enters its M6 pin straps, and the top's
M7 straps, every 10.8 um for each rail, took it from there.

3. Fixes
========

The ECO stage resizes cells on the missed paths on the routed database. On t16 it resized 49
cells and routed 125 nets again (run t17). The flow read +8.6 ps, sign-off's layout checks
-4.0 ps on four endpoints.

Run t18 doubles the top grid's M7 straps to every 5.4 um, the rails 2.7 um apart, so each of the
partition's M6 pin straps is joined twice as often. With the activity of run t16, sign-off's drop
analysis read 1.83% on VDD and 1.66% on VSS on t18 outside the run. The flow read +16.6 ps of
setup after routing, and the ECO stage found nothing to repair. Sign-off's layout checks on t18
(``-D top_dir`` naming its folder) passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 722 s
   PASS  power        4 of 4 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1354 s

   PASS  clocks       16 of 16 items passed, 1827 s
   SIGNOFF PARTIAL rce_top (not signed off): 10 passed

with +12.4 ps of setup at SS, +19.6 ps of hold at FF in ``func`` and ``shift``, 1.83% on VDD and
1.66% on VSS, and 249 mW of power with the four partitions counted. The placement, grid, routing,
macro, crossing and electrical checks of that run passed as well.

The whole run of t18 is given in record 109.
