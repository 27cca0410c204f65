=========================================
006  Whole sign-off of rce_partition, r13
=========================================

1. Run
======

Layout run r13 rebuilt the partition from synthesis on the flow of commit 058d4dd. Its final DEF
and netlist are byte-identical to r12's, so the layout is the one of record 005. Between the two
records the bench came to write every fragment entry and action word after power-on, a directed
case of the completion queue's tag write hazard was added to the reuse run, and the partition got
a bench of its own, which sign-off runs as an extra bench for coverage and mutants. The pending
list was emptied before the run.

The whole run with ``--record`` took 35 minutes on four cores, beside the top's whole run, and
passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 707 s
   PASS  gatesim      2 of 2 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 2062 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2100 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rce_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The extra bench was still being written when the run started, so the run was repeated without
``--record`` into a folder of its own on the committed files of commit 76101b7 (section 3).

2. Results
==========

The table gives the run's figures. Timing rests on the kit's typical-only macro views with a 10%
derate, and power and IR drop on the assumed macro power, so these figures are estimates.

===============================  ==========================================================
Figure                           Value
===============================  ==========================================================
Setup slack, SS, ``func``        +68.4 ps, mask register to hit bits
Hold slack, FF                   +14.7 ps, ``scan_in`` to a mask register flop
Clock slew, TT                   25.8 ps (limit 60 ps)
Port register skew, SS           9.8 ps (limit 45.5 ps in ``func``)
IR drop, VDD / VSS               0.87% / 0.83% (limit 1.0%)
Power, workload, TT              55.25 mW
Coverage, lines / branches       100% / 100% by the design's own bench alone
Mutants caught, all / control    96.7% / 95.0% by the design's own bench alone, 30 of 30
                                 and 20 of 20 with the partition bench
DRC                              no judged marker in 50 of 247 windows
===============================  ==========================================================

3. Repeat
=========

The repeat on the committed files of commit 76101b7, with the figures of the first run in the
table of sign-off runs, took 34 minutes and passed every check, the record check included:

.. code-block:: text

   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
