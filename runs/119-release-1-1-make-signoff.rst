=================================================================
119  Release 1.1 in make signoff, and its whole sign-off runs
=================================================================

1. Changes
==========

Commits 227742b to 6c41389 bring release 1.1 into the build and its checks:

- ``make signoff`` (commit 227742b) takes six new steps after the kit update ECO:
  ``repeat-synth`` (the patched RTL synthesized again), ``repeat-eco`` (the functional ECO of
  the routed top and its GDS), ``signoff-top-repeat`` (the whole run of
  ``signoff/rce_top_repeat.toml``), ``checks-repeat`` (the project's checks on release 1.1),
  ``repeat-eco-list`` (its changed-instance list) and ``equiv-eco`` (the four equivalence
  proofs of the ECO netlists: partition and top after the kit update against the released RTL,
  the release 1.1 synthesis and ECO netlist against the patched RTL). The handoff step now
  also writes and reads back the release 1.1 views of the top. The call has 24 steps, and
  signs off five databases.
- ``make handoff`` (``make handoff-release-1.1`` alone) writes the release 1.1 views of the top
  in ``build/handoff/rce_top/release_1_1``, beside the ``frozen`` and ``eco`` folders, over the
  partition's views of the kit update ECO.
- ``make doc-images`` writes the layout picture of the release 1.1 top and a crop around its
  nine new cells, drawn selected (commit c0ac2a6).
- ``make repeat-mutants`` builds the eight hand-made mutants of the repeat logic of record 118
  from a committed list (``eco/release_1_1/repeat_mutants.txt``) and runs ``+test=repeat`` on
  each; every mutant must end in the bench's failure verdict and the unchanged copy must pass.
  ``make repeat-mutants-bad`` runs it on a change that keeps the logic and must fail. CI runs
  both as its step ``ci-repeat`` (commit 6e39444), and ``.ci/run`` installs ``patch``, which the
  patched copy needs (commit 4ff08d7). Two of the mutants of record 118 (``repeat_bit29``,
  ``repeat_zero``) had been built on an earlier form of the patch, where the repeat register was
  loaded in the reset block; the list now changes the line of the patch as committed.
- ``make signoff`` (commit 6c41389) lets the release 1.1 top's sign-off run start only after
  the frozen top's run, for memory (section 3).

2. Runs
=======

========  ==========================================  ============  ================  ==========
Name      Run                                         Checkout      Started, ended    Verdict
========  ==========================================  ============  ================  ==========
R0        ``rce_top_repeat``, whole, ``--record``     main          12:16, 13:11      stopped
M         ``make signoff``, defaults, empty HOME      clean clone   12:20, 15:17      20 of 24
                                                      of 227742b
C         ``make checks-repeat``                      same clone    15:28, 15:30      PASS
E         ``make signoff-top-eco``, ``checks-eco``    same clone    15:30, 17:40      PASS
R         ``rce_top_repeat``, whole, ``--record``     same clone    14:44, 17:01      PASS
REL       ``rce_top_repeat``, ``--release``                         not made
CI        ``.ci/run``, empty HOME                     clean clone   12:30, 12:46      8 of 8
                                                      of 4ff08d7
========  ==========================================  ============  ================  ==========

Run R0 was started on the main build's release 1.1 databases (the same files, byte for byte, as
those that call M built) and stopped by hand after 56 minutes, when call M was about to start
two more whole top runs, so that the machine's memory would hold them. It had passed 26 checks,
gatesim (24 items), lvs (7 items), slack, ir and power among them, and was in drc. It wrote no row to the table
of sign-off runs, and none of its figures are used.

3. Call M: two steps lost
=========================

Call M ran the new chain for the first time, with the defaults (``SIGNOFF_JOBS`` 3, four
threads), on a clean clone of commit 227742b with an empty HOME. It ended after 177 minutes
with 20 of 24 steps passed:

.. code-block:: text

   === signoff-top-eco: FAIL
   === checks-eco: FAIL, not run after a failed step
   === signoff-top-repeat: FAIL
   === checks-repeat: FAIL, not run after a failed step
   SIGNOFF PASS rce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rce_top_repeat (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   20 passed, 4 failed

**Memory.** Once the partition's ECO run passed (13:12), the runs of the kit update top and of
the release 1.1 top started beside the frozen top's run, three whole top runs at once, where the
call of record 117 had two at most. The machine's memory (47 GB, no swap), sampled every 30
seconds, rose from 29 to 47.2 GB used by 13:30:24, and the kernel killed the kit update top's
run (``Out of memory: Killed process 32699 (python3) ... anon-rss:14201844kB``); make reported
``Error 137``. Run R0 had been stopped at 13:11, and nothing else of size ran then. Commit
6c41389 makes the release 1.1 run wait for the frozen top's run as well, so that at most two
whole top runs share the machine. That order is for memory only. With the times of call M, it
should lengthen the call by about an hour and a half (the release 1.1 run starts near 143
minutes instead of 52); no call has yet run with it.

**Record check.** The release 1.1 configuration had no row in the table of sign-off runs, and
the record check fails then rather than stand aside:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rce_top_repeat: run once with --record, and commit it

Every other check of the run passed: 30, gatesim (24 items), drc, lvs, frozen (9 cells added,
none moved, 44 nets with new wiring), slack, ir, power, levels and goals among them. Run R,
started on the same clone at 14:44, writes that row.

4. Results of call M
====================

**Databases.** The five final DEF files equal those of the main build byte for byte
(``rce_partition`` 0a9f6ff3, ``rce_top`` 2e012e91, ``rce_partition_eco`` 32e252c0,
``rce_top_eco`` 598cc0a5, ``rce_top_repeat`` e1655e52, the first digits of their MD5 sums), and
so do the release 1.1 GDS and netlist. The first four are those of records 116 and 117, and the
fifth that of record 118: release 1.0.1 is rebuilt unchanged by the same call. After the clone was
brought to commit 7546036, ``make -q`` found all eight build steps up to date, so the later
commits change no input of a stage and these databases stand for them.

**Changed-instance lists.** The three lists that the call wrote equal the committed ones
(``doc/eco``): the release 1.1 list counts 9 cells added, all for function, and no other change.

**Equivalence.** The step ``equiv-eco`` proved all four: the partition and the top after the kit
update against the released RTL, and the release 1.1 synthesis and ECO netlist against the
patched RTL (``Verdict: EQUIVALENT``, 70 s in all).

**Hand-off views.** ``handoff`` wrote and read back five folders, release 1.1's among them:

.. code-block:: text

   check_handoff build/handoff/rce_top/release_1_1: PASS
   PASS gds: top cell rce_top, 282 cells, outline (0,0;805.95,161.19), LEF size 805.95 x 161.19 um

Its abstract equals that of the kit update ECO byte for byte, as do its constraints. Its timing
models differ from those of the kit update ECO by up to 6.6 ps at SS, 4.0 ps at TT and 2.8 ps at
FF, in 5,458, 6,396 and 6,276 table values.

**Release 1.1 sign-off figures** (run of the step ``signoff-top-repeat``): setup slack +16.0 ps
at SS, hold +7.0 ps (FF) and +34.7 ps (SS), 34,640 placed cells at 76.53% utilization, 4,872.96
um2 of cell area, 370,941 um of wire, IR drop 1.83% at VDD (12.8 mV), 249.15 mW at TT, clock
skew 34.4 ps, port register skew 21.0 ps, mean clock arrivals at SS of 796.7 ps (``core_clk``)
and 817.2 ps (``axi_clk``), no DRC violation, 379,781 stock markers not judged, mutants 29 of 30
and 19 of 20, coverage 100% of lines and branches.

**Project checks of release 1.1** (``make checks-repeat``, run C on the same clone after call M, since
the call's step did not run):

.. code-block:: text

   reset_x_check: all 14 control outputs and registers known          (RTL; check_repeat from cycle 5)
   scan_shift: all 8 chains passed                                    (partition, 430 flops each)
   scan_shift: 16 chains of [113, 467, 468, 469] flops, all passed    (top)
   PASS ir_drop VDD: 0.87% in the partition + 1.83% at the top = 2.70%, limit 3.0%
   PASS ir_drop VSS: 0.83% in the partition + 1.66% at the top = 2.49%, limit 3.0%
   PASS slvt top: 0 of 34640 cells (0.0%), limit 25%, in final.v
   PASS clock_skew top: 34.4 ps at the worst mode and corner, limit 45 ps
   flat_timing SS: PASS setup WNS 16.4 ps TNS 0.0 ps, hold WNS 34.7 ps
   flat_timing FF: PASS setup WNS 220.1 ps TNS 0.0 ps, hold WNS 5.3 ps
   flat_timing SS shift: PASS setup WNS 2468.1 ps TNS 0.0 ps, hold WNS 34.7 ps
   flat_timing FF shift: PASS setup WNS 2686.6 ps TNS 0.0 ps, hold WNS 5.3 ps
   check_banned: PASS 0 banned instances, 0 of 2 inputs failed
   check_macros_frozen rce_top: PASS, 7 macros and 465 pins of build/rce_top/final.def against build/rce_top_repeat/final.def

The netlist reset check and every line of the targets check passed as well (the full log stands
in the clone's build folder only).

**CI.** ``.ci/run`` on a clean clone of commit 4ff08d7 with an empty HOME passed all eight steps
in 15.6 minutes, beside call M; ``ci-repeat`` counted 8 of 8 mutants caught and its bad input
failed as it must (``repeat-mutants: repeat_unchanged survived``).

5. Runs after call M
====================

Run E repeats the step that memory stopped, and the project's checks of the kit update ECO
behind it, on the same clone and databases. Run R, a whole run of the release 1.1 configuration
with ``--record`` beside run E, took 137 minutes and wrote release 1.1's 21 figures to the table
of sign-off runs (``runs/signoff.csv``), which is committed with this record:

.. code-block:: text

   SIGNOFF PASS rce_top_repeat: 30 passed; not applicable: antenna, rebuilt, faults, record

A run with ``--record`` writes the figures rather than compares them, so its record check stands
aside. Run E passed in 131 minutes, with the kit update top's record check within its bars, and
the project's checks of the kit update ECO behind it passed (flat timing SS +16.3 / FF hold +5.3
ps, in scan shift +2,462.1 / +5.3 ps, banned cells 0, macros frozen):

.. code-block:: text

   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

So every one of the five databases that call M built has a SIGNOFF PASS from this clone, but
two of them from runs after the call, not from the call itself. Its figures equal those of call M's run (setup +16.0 ps, hold +7.0 ps, 249.155 mW,
4,872.96 um2, 370,941 um).

6. Open
=======

- No call of ``make signoff`` has passed all 24 steps. The next call runs with commit 6c41389's
  order, which none has tried, and with release 1.1's row now in the table.
- The stage of release 1.1 repeats procedures of the kit update stage (README, section 2).
- The run of the release 1.1 configuration with ``--release`` has not been made.
