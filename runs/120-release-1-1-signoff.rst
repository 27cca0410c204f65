=================================================================
120  Release 1.1 signed off: make signoff and the release run
=================================================================

1. Runs
=======

==========  ==========================================  ============  ================  ==========
Name        Run                                         Checkout      Started, ended    Verdict
==========  ==========================================  ============  ================  ==========
S           ``make signoff``, defaults, empty HOME      clean clone   18:19, 23:38    24 of 24
                                                        of 95a4fba
REL         ``rce_top_repeat``, ``--release``,          same clone    21:46, 23:07  PASS
            ``-j 8``
CI          ``.ci/run``, empty HOME                     clean clone   18:53, 19:12      8 of 8
                                                        of 2c0066b
B           one make call of the partition and top,     clean clone   21:51, 21:55      stopped,
            then the later stages call by call          of cc8cb66    21:55, 22:20      as it must
CI2         ``.ci/run``, empty HOME                     clean clone   22:21, 22:41      8 of 8
                                                        of cc8cb66
==========  ==========================================  ============  ================  ==========

The runs of the call shared the machine with the release run from 21:46 and with builds B and
CI2, so their times are longer than alone. The call waited, as commit 6c41389 orders, with the
release 1.1 top's run until the frozen top's run had passed, so at most two whole top runs of
the call ran at once; the release run started when the kit update top's run had passed, beside
the call's release 1.1 run alone. Memory, sampled every 30 seconds, peaked at 37.1 GB used of
47 GB (22:12), with the call's release 1.1 run, the release run and build B; with the
frozen and kit update tops' runs side by side it was 32.5 GB (19:43).

2. Call S
=========

Call S ran the 24 steps on a clean clone of commit 95a4fba with an empty HOME and the defaults
(``SIGNOFF_JOBS`` 3, four threads), and passed all of them:

.. code-block:: text

   === signoff-top-repeat: PASS 23:36:40
   === checks-repeat: PASS 23:38:00
   SIGNOFF PASS rce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rce_top_repeat: 31 passed; not applicable: antenna, rebuilt, faults
   24 passed, 0 failed
   real    318m47.759s

**Databases.** The five final DEF files equal those of call M of record 119 byte for byte
(``rce_partition`` 0a9f6ff3, ``rce_top`` 2e012e91, ``rce_partition_eco`` 32e252c0,
``rce_top_eco`` 598cc0a5, ``rce_top_repeat`` e1655e52, the first digits of their MD5 sums): release
1.0.1 is rebuilt unchanged by the call that builds release 1.1. The release 1.1 synthesis
netlist's sum is 84cedb64.

**Steps.** The layout stages, equivalence proofs, changed-instance lists and hand-off views were
done 25 minutes after the start; the whole runs took the rest: the partition's 32 minutes, the
partition ECO's 28, the frozen top's 138 (18:54 to 21:12), the kit update top's 144 (19:22 to
21:46) and release 1.1's 144 (21:12 to 23:36). The project's checks of all three states
passed behind their runs, with their bad inputs.

3. Release run
==============

Run REL judged the same clone's release 1.1 databases with ``--release``, which compares the
figures with the table of sign-off runs (the row of record 119) and allows nothing open. It took
81 minutes on eight threads and passed, with its record check (23 items) within the bars:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rce_top_repeat: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup slack +16.0 ps at SS, hold +7.0 ps, 249.15 mW at TT, 4,873 um2 of cell area
and 370,940 um of wire, no DRC violation in the 276 windows of the default draw, 379,781 stock
markers not judged, mutants within their bars (survivors 18 and 93, as before).

4. Commits after the call
=========================

The commits 35e4e83 to cc8cb66 came after 95a4fba, from a read of the release 1.1 make files,
scripts and picture script, and from build B:

- ``make repeat-mutants`` stopped a list that names a mutant twice, whose second copy had
  replaced the first, so that the first was counted as caught without a run; the loop reads
  the list on a descriptor of its own and fails unless every listed mutant ran (35e4e83). Seen
  to fail on a list with a name twice (``mutant name 'a' is taken``) and with a stand-in
  simulator that read the list (``1 of 8 listed mutants were run``); the eight mutants are still
  8 of 8 caught.
- The release 1.1 synthesis and the RTL reset check of release 1.1 read the patched copy's
  headers, where they read ``rtl/`` (the patch changes no header, so no result changed); the
  synthesis stamp holds ``designs/rce_top.json``, and the partition's ECO view is a
  prerequisite (fb35dc3, 0824fa6). The release 1.1 netlist built again equals the call's (sum
  84cedb64), and the reset check passes on both designs.
- The picture of the release 1.1 cells stops unless each name selects exactly one instance,
  and the picture tool's run passes only on the script's last line, ``picture written``, since
  with its window code the tool exits with 0 even after an ``exit 1`` (292fd33, 2c0066b,
  1a105c1). Seen to fail on a missing instance and on a name that selected five; the picture
  drawn equals the committed one byte for byte.
- The hand-off's comment on extraction rules says what they do (214ee5e).
- Build B, one make call of the partition and the top from an empty build folder on commit
  1a105c1, synthesized the top without the partition's slow view, since make looks for that
  view when it reads its rules and the view did not yet exist: the top's final DEF differed
  (0b5bd549 against 2e012e91), and the release 1.1 ECO stage stopped on it (``check_enable's D
  is driven by BUFx2_ASAP7_75t_L, not a NAND2``). ``make signoff`` builds the partition in a
  step of its own and was not affected. Commit cc8cb66 stops the top's synthesis in that case,
  and the README says that ``make partition`` comes first, in a call of its own. Build B, run
  again on a fresh clone of cc8cb66, stopped at the top's synthesis in its first call, as it
  must, and built the rest call by call: all five final DEF, GDS and netlist files, and the
  release 1.1 synthesis netlist, equal the call's byte for byte. So the call and the release
  run stand for cc8cb66.

The clone of call S was not brought to cc8cb66 and checked with ``make -q`` after the call; build B on
cc8cb66 stands in for that check.

**CI.** ``.ci/run`` on clean clones with an empty HOME passed all eight steps at commit 2c0066b
(18.5 minutes) and at cc8cb66 (19.5 minutes), beside call S.

5. Open
=======

- The stage of release 1.1 repeats procedures of the kit update stage (README, section 2).
- The memory order of ``make signoff`` is one wait, not a general cap (README, section 2).
