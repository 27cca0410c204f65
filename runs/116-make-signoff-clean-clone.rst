=================================================================
116  make signoff in one call from a clean clone
=================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_THREADS=5`` was run once, in a
fresh clone of commit 52e237b with an empty HOME and a build folder that started empty. It built
both levels from the RTL to GDS, frozen and after the kit update ECO, ran the whole sign-off run
of all four databases with ``--record``, the project's checks of both states with their bad
inputs, the changed-instance lists and the hand-off views. All 18 steps passed in 151 minutes,
on the machine's 15 cores with nothing else running:

.. code-block:: text

   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rce_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   18 passed, 0 failed

The steps and their start and pass times are given below.

=============================  ==========  ==========
Step                           Started     Passed
=============================  ==========  ==========
kit-update                     00:08       00:08
partition                      00:08       00:10
check-banned-bad               00:08       00:08
top                            00:10       00:16
partition-kit-eco              00:10       00:12
check-macros-frozen-bad        00:12       00:12
partition-kit-eco-views        00:12       00:12
top-kit-eco                    00:16       00:20
eco-lists                      00:20       00:21
handoff, handoff-check-bad     00:20       00:21
signoff-partition              00:10       00:31
signoff-partition-eco          00:31       01:02
signoff-top                    00:31       02:15
checks, checks-bad             02:15       02:16
signoff-top-eco                01:02       02:38
checks-eco                     02:38       02:39
=============================  ==========  ==========

The four final DEF files equal those of the main checkout byte for byte, and the
changed-instance lists rebuilt by the run equal the committed ones. The DRC check took 5,798 s
of the top's run and 5,488 s of the top ECO's, and the mutant check 4,231 s and 4,197 s.

2. Results
==========

This is the first single whole run of the frozen top t20 that passed. Its levels check passed,
since the partition's run had finished before it started. Every figure of the four runs equals
that of record 115 (runs P, T and T2, PE and TE-R), in ps unless marked:

=========================  ==========  ==========  ==========  ==========
Figure                     Partition   Part. ECO   Top         Top ECO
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

The mean clock arrivals at SS were 785.7 ps on ``core_clk`` and 814.6 ps on ``axi_clk`` at the
frozen top and 796.5 ps and 817.2 ps after the ECO. The runs wrote the table of sign-off runs
(``runs/signoff.csv``). The partition's rows did not change. The frozen top's row now holds
t20's cell area and wire length (4,793.63 um2 and 369,130 um, from 4,793.09 um2 and 369,119 um),
and the top ECO's row, last written in record 112, now holds the ECO of t20: setup +16.6 ps
(from +14.5), hold +7.0 ps (from +5.9), cell area 4,871.95 um2 and wire length 370,511 um.

3. Flat timing in scan shift
============================

Sign-off's timer takes a gate's inputs that carry one signal one at a time, and the functional
mode was the only one in which any check timed them switching together (record 113). Commit
52e237b adds the scan shift mode to flat timing, with the shift constraints of both levels
(``scan_en`` and ``test_mode`` held at 1), at SS for setup and at FF for hold. Both passed in
both states:

.. code-block:: text

   flat_timing SS shift: PASS setup WNS 2482.0 ps TNS 0.0 ps, hold WNS 33.9 ps
   flat_timing FF shift: PASS setup WNS 2688.9 ps TNS 0.0 ps, hold WNS 5.4 ps
   flat_timing SS shift: PASS setup WNS 2462.1 ps TNS 0.0 ps, hold WNS 34.7 ps   (ECO)
   flat_timing FF shift: PASS setup WNS 2684.0 ps TNS 0.0 ps, hold WNS 5.3 ps    (ECO)

The timer keeps the data arcs of the scan flops with the scan enable held, so the worst hold
paths in shift are the same AXI-to-configuration crossings as in the functional mode (+5.4 ps,
``u_axi.write_data[8]`` to ``u_config.access_wdata[8]``). The worst path into a scan input in
the report, ``QN`` to ``SI`` between two ``axi_clk`` registers, had +14.1 ps; the report lists
five paths a clock, so shift paths of ``core_clk`` with less slack than that figure were not
listed one by one, and the check's verdict covers them through the worst slack. The shift mode
uses the same script and verdict as the functional one. Its bad input, the functional mode's of
``make checks-bad`` (the last partition copy read without its parasitics), was run once by hand
in the main checkout and failed as it must:

.. code-block:: text

   make flat-timing-shift-ff FLAT_DIR=build/flat_timing/bad_shift \
        FLAT_EXTRA='PARTITION_PATHS="u_partition0 u_partition1 u_partition2"'
   flat_timing FF shift: FAIL 20896 nets unannotated, hold WNS -4.9 ps (setup WNS 2688.9 ps TNS 0.0 ps, hold WNS -4.9 ps)

``make checks-bad`` does not run that case, which is therefore not repeated by ``make signoff``.

4. Release run of the top ECO
=============================

With the top ECO's row rewritten, the release run of the top ECO was repeated in the same clone
on commit 510181c, which holds the new table, with 12 threads and nothing else running but one
DRC draw. It passed in 61 minutes, with every figure of the record check within its bars:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its DRC check took 3,316 s on the same 276 windows, and its mutant check 1,256 s, with the same
two survivors (mutants 18 and 93) as the whole runs of section 1.

5. Second draw of DRC windows on t20
====================================

The frozen top t20 had one further draw of sign-off's DRC windows in the main checkout, on a
seed of 2, with four threads beside the release run (``signoff run signoff/rce_top.toml --only
drc --seed 2``). It passed with no violation in the judged rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6261 s
           note: the deck ran on 276 of the die's 1377 windows; --seed draws others
           note: 378109 markers lie in 16 rules that stock blocks break too, and are not judged

6. CI
=====

``.ci/run`` passed on a clean clone of commit c4122d1 with an empty HOME, 7 of 7 steps in 19.5
minutes, beside the DRC draw of section 5.

7. Not run
==========

No run has covered every DRC window. The partition ECO's row did not change, so its release run
of record 115 was not repeated.
