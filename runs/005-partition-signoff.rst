====================================
005  Whole sign-off of rce_partition
====================================

1. Run
======

The routed partition of run r12, with six batch contexts, was judged by a whole sign-off run
after its layout checks had passed. The first whole run took 33 minutes on four cores and at most
9 GB. Every check of the layout, the timing and the decks passed. It failed only on rows of the
pending list that no longer had a miss under them, and on the record check, since no run had yet
written its figures to the table of sign-off runs:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1963 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 1987 s
           note: 23574 markers lie in 11 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rce_partition: run once with --record, and commit it

2. Fix
======

The stale rows were taken off the pending list, which then held the partition's one miss, the
mutant score, a matter of the bench rather than of the layout. The run was then repeated with
``--record`` on the same layout, rebuilt by the flow with an identical DEF and netlist. It took
32 minutes and wrote the figures to the table of sign-off runs. In that run 25 checks passed,
mutants stayed open, and gate-level simulation could not build the bench, which had been edited
between the two runs:

.. code-block:: text

   ERROR gatesim      1 of 2 items passed, 1171 s
           error final/build: the bench does not build: %Error-IMPURE: tb/rce_tb.sv:140:35: Unsupported:
           External variable referenced by non-inlined function/task: 'rce_tb.random_word'
   SIGNOFF FAIL rce_partition (not signed off): 25 passed; failed: gatesim; open: mutants

The gate-level simulation of the first run passed on the same netlist, so the miss lies in the
bench. It stands on the pending list until the bench builds again.

3. Results
==========

The figures below are those of both whole runs, which agree. Timing rests on the kit's typical-only macro
views with a 10% derate, and power and IR drop on the assumed macro power, so these figures are
estimates.

===========================  ==============================
Figure                       Value
===========================  ==============================
Setup slack, slow            +68.4 ps (func), +3.69 ns (shift)
Hold slack, fast             +14.7 ps
Hold slack, slow             +35.5 ps
Clock arrival, slow          309 ps
Clock arrival, typical       220 ps
Clock arrival, fast          168 ps
Clock skew                   19.2 ps
Port skew                    9.8 ps
Clock slew                   25.8 ps
Router violations            0
DRC violations               0 (23,574 stock markers)
IR drop                      0.87% (6.1 mV)
Power                        56.4 mW, 52.6 mW of it macros
Utilization                  46.40%
Mutants caught               76.7% (23 of 30)
===========================  ==============================

The antenna check has nothing to judge, since the kit has no antenna rules. LVS traced the GDS's
metal and vias to the cells' pins and extracted no device, and the three macro types are black
boxes with no layout, taken as their LEF pins.
