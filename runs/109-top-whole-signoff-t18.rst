==========================================
109  Whole sign-off of rce_top, run t18
==========================================

1. Run
======

Run t18 is the top of record 108: the grid with M7 straps every 5.4 um and the setup ECO stage on
the routed database. Its layout was rebuilt by the flow of commit 0faa507 and is byte-identical
to the one judged in record 108. The pending list was emptied before the run (commit ebc90bc),
since t18 had passed the slack and IR checks that t16 missed.

The whole run with ``--record``, on the files of commit ebc90bc, took 87 minutes on eight cores
and passed every check it ran. Its level check read the partition's whole run on the GDS of
commit 69515b3, streamed without time stamps, which passed all 28 checks it ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  rtl          6 of 6 items passed, 570 s
   PASS  slack        42 of 42 items passed, 1093 s
   PASS  gatesim      24 of 24 items passed, 1334 s
   PASS  power        4 of 4 items passed, 1471 s
           note: each rce_partition counts with the 55.25 mW of its own run
   PASS  lvs          7 of 7 items passed, 1744 s
   PASS  ir           2 of 2 items passed, 2074 s
   PASS  clocks       16 of 16 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 3153 s
   PASS  drc          3 of 3 items passed, 5129 s
           note: the deck ran on 276 of the die's 1377 windows; --seed draws others
           note: 375923 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run with ``--record``, which wrote 21 figures to the
table of sign-off runs.

2. Results
==========

Timing rests on the kit's typical-only memory views under a 10% derate, and power and IR drop
on the assumed macro power, so these figures are estimates.

===============================  ==========================================================
Figure                           Value
===============================  ==========================================================
Setup slack, SS, ``func``        +12.4 ps, ``u_config.core_done`` to ``u_axi.s_axi_rdata[24]``
Hold slack, FF, ``func``         +19.6 ps, ``u_config.reply_data[114]`` to
                                 ``u_config.reply_data[100]`` (scan input)
Hold slack, FF, ``shift``        +19.6 ps, the same path
Setup slack, SS, ``shift``       +2,533 ps
IR drop, VDD / VSS               1.83% / 1.66% (limit 2.0%), at partitions P0 and P3
Power, workload, TT              249.0 mW, the four partitions counted
Wire length                      374,516 um
Mutants caught                   29 of 30 / 19 of 20 in control; survivors 18 and 93
DRC                              no judged marker in 276 of 1,377 windows
===============================  ==========================================================

The setup path of t16's misses, from the event inputs into the lane registers, is no longer the
worst: the worst setup path now ends at the AXI read data register.

3. Project checks on the same layout
====================================

``make checks`` on t18 and r13, reading sign-off's parasitics of these runs, passed:

.. code-block:: text

   scan_shift: all 8 chains passed
   scan_shift: all 16 chains passed
   PASS ir_drop VDD: 0.87% in the partition (share 1.0%) + 1.83% at the top (share 2.0%) = 2.70%, limit 3.0%
   PASS ir_drop VSS: 0.83% in the partition (share 1.0%) + 1.66% at the top (share 2.0%) = 2.49%, limit 3.0%
   PASS clock_balance top SS: axi_clk 819.2 ps against core_clk 779.7 ps, limit 45 ps
   check_targets: all passed
   flat_timing SS: PASS setup WNS 12.5 ps TNS 0.0 ps, hold WNS 51.9 ps
   flat_timing FF: PASS setup WNS 189.2 ps TNS 0.0 ps, hold WNS 17.8 ps

The reset check of the routed top found all 13 control outputs known from the first cycles after
reset to the end of its run.

4. Both levels from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit ebc90bc with an empty HOME, with
``SIGNOFF_THREADS=6`` and ``SIGNOFF_FLAGS=--record``. It took 136 minutes and passed all six
steps:

.. code-block:: text

   SIGNOFF PASS rce_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   6 passed, 0 failed

The rebuilt layouts (final GDS, DEF and netlist of both levels, the top's synthesis netlist and
the partition's LEF and fast view) are byte-identical to those of section 1 and record 006, and
the figures that both runs wrote to the table of sign-off runs equal the committed ones. The
clone had no locked limits to compare, so its lock check was not applicable; the run of section
1 passed it. The project's checks and their bad inputs passed in the same run.

5. A second draw of DRC windows
===============================

Sign-off's DRC deck runs on a sample of windows. A second draw (``--only drc --seed 2``, each in
a folder of its own) on the same layouts passed at both levels:

.. code-block:: text

   rce_top        PASS  drc  3 of 3 items passed, 3744 s
                          note: the deck ran on 276 of the die's 1377 windows; --seed draws others
                          note: 377818 markers lie in 16 rules that stock blocks break too, and are not judged
   rce_partition  PASS  drc  3 of 3 items passed, 1246 s
                          note: the deck ran on 50 of the die's 247 windows; --seed draws others
                          note: 21875 markers lie in 11 rules that stock blocks break too, and are not judged

Whether the two draws share windows was not checked; no run has covered every window.

6. Runs with the release bars
=============================

Both levels were run whole with ``--release`` on the same layouts and the files of commit
62348e6, each into a folder of its own, the partition on three cores and the top on seven. Both
passed, and the record check compared every recorded figure:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 5358 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
