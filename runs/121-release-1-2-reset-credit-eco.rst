=====================================================================
121  Release 1.2: reset copies for the return stages and two credits
=====================================================================

1. Cause
========

Directed tests at the ports of the release 1.1 top found two defects, both in the top.

- A core reset pulse that holds no ``core_clk`` edge (falling in the low phase and rising about
  200 ps later) gives the top two cycles of internal reset. The partitions take the reset through
  the command link's register and their own pin register, so they are reset two cycles later and
  go on stepping until then. The hit link, reset with the top, took their last hit words into
  the completion queue and encoder that had just been cleared, with the credit counter back at
  16 and no header for them: alerts of packets accepted before the pulse came out after it, an
  alert of a context and flow tag that no packet-end carried came out, or the next packet lost
  the alerts of some rows. A pulse with a clock edge inside it gives three cycles of top reset,
  which covers the partitions' last word.
- When the last completion credit went to a batch header while ``alert_ready`` was low, the
  batch stood after its loads with ``stepping`` 1 and ``row`` 0 until a credit came back. The
  sequencer inserts no configuration beat there, so mask and fragment accesses waited as long as
  ``alert_ready`` stayed low.

A third item, of the layout constraints: in the flow's branch of the functional constraints the
scan enable's multicycle path to ``axi_clk`` allowed 3 x 1,818 = 5,454 ps, more than the 5,000 ps
shift cycle within which the enable must settle.


2. Change
=========

- RTL (``eco/release_1_2/rtl.patch``, on release 1.1's patched copy): the hit link is reset by
  partition 0's reset copy from the command link and each configuration reply stage by its own
  partition's copy, one cycle after the top's own logic, so they stay clear until the last word
  or reply of a partition not yet reset has passed, for every pulse length; the partitions'
  copies stand in the north strip, each beside its reply stage. A batch starts only with two
  credits, the header's and step 0's (``do_start`` needs ``credit > 1``). Commit 0ca814e.
- Bench (``eco/release_1_2/bench.patch``): ``+test=reset_pulse``, 112 sub-cycle pulses at 0 to
  55 cycles after the last packet-end of a batch, in two batch forms, each followed by a packet
  of a new context checked alert by alert; ``+test=stall_access``, a mask read, a fragment write,
  a mask write and a fragment read with ``alert_ready`` held low, each answered within 64
  cycles, in 44 rounds that cover every place where the batch test can stand. Sign-off takes
  twelve bench runs at most, so the core reset run also runs the first and the backpressure run
  the second (commit e3a2672).
- Constraints (commit 6ec9b4d): the bound is 2 ``axi_clk`` cycles, 3,636 ps, with the hold
  multiplier that brings the hold check back to the launching edge. A rebuild of the frozen top
  with the new bound gave another placement from its placement stage on (final DEF 50652277
  against 2e012e91): the timing-driven placement's repair differed in its first iteration. The
  stages of releases 1.0 to 1.1 therefore set ``FLOW_SCAN_EN_AXI_CYCLES`` to 3, the bound with
  which they were built and signed off, and with it they rebuilt byte for byte.
- Layout (``flow/lib/stage_1_2_eco.tcl``, commit 0ca814e): the ECO starts from the release 1.1
  top. In each of the eight return-stage registers' D logic, the one input that the core reset
  reaches moves to the copy of the same polarity; the hit link, 200 um south of partition 0's
  copy, is fed by a BUFx4f trunk beside the copy and one buffer and one inverter near its gates,
  and each reply stage by an inverter beside its copy. The NAND2 ``_27849_``, which gave
  ``credit[0] | credit[1]`` into the NOR2 of ``credit == 0``, is replaced in its place by an
  OAI21 that gives ``credit[1] | (credit[0] & stepping)``: a start is qualified by ``~stepping``
  and a step by ``stepping``, so the one term gives ``credit > 1`` to the start and ``credit !=
  0`` to the step.


3. Runs
=======

All runs are in the main checkout, with its build folder empty at the start of the session,
unless named otherwise.

======  ==========================================  =============  ===============  ============
Name    Run                                         Checkout       Started, ended   Verdict
======  ==========================================  =============  ===============  ============
B1      layout steps of ``make signoff``,           main at        07:17, 07:25     pass, DEFs
        partition to release 1.1                    173633c                         as before
B2      top, kit update ECO and release             main           07:28, 07:36     DEFs as
        1.1 again, constraint change                                                before
E       ``make eco-1.2``                            main           07:47, 07:48     pass
EQ      ``make equiv-1.2-synth``, ``equiv-1.2``     main           07:47, 07:49     EQUIVALENT
P       ``make signoff-partition-eco``              main           07:31, 07:43     PASS
R0      ``rce_top_1_2``, whole, ``--record``        main           07:49, 08:31     stopped
R       ``rce_top_1_2``, whole, ``--record``        main           08:32, 09:41     PASS
C       ``make checks-1.2``                         main           09:47, 09:48     pass
H       ``make handoff-release-1.1``, ``-1.2``      main           08:10, 08:11     pass
F       layout steps call by call, partition        clean clone    08:12, 08:22     equal
        to release 1.2, empty HOME                  of 128a5f7
CI1     ``.ci/run``, empty HOME                     clean clone    08:10, 08:19     9 of 9
                                                    of 128a5f7
CI2     ``.ci/run``, empty HOME                     clean clone    08:33, 08:42     9 of 9
                                                    of 8876565
REL     ``rce_top_1_2``, ``--release``, ``-j 8``    main           09:47, 10:27     PASS
======  ==========================================  =============  ===============  ============

**Databases.** B1 built the five databases of release 1.1 again, and their final DEF files equal
those of record 120 (``rce_partition`` 0a9f6ff3, ``rce_top`` 2e012e91, ``rce_partition_eco``
32e252c0, ``rce_top_eco`` 598cc0a5, ``rce_top_repeat`` e1655e52). After the constraint change,
B2 built the top, the kit update ECO and the release 1.1 ECO again with
``FLOW_SCAN_EN_AXI_CYCLES`` at 3, with the same three DEF files, and release 1.1's synthesis
netlist again (84cedb64). Release 1.2's database: DEF 8e93fd16, GDS 01b71094, netlist 94e3f767,
synthesis netlist of the patched RTL a0843a10. Build F, from a clean clone of commit 128a5f7 with
an empty HOME, gave all six final DEF files and release 1.2's GDS, netlist and synthesis netlist
byte for byte the same.

**ECO stage.** Its summary, on the scaled extraction:

.. code-block:: text

   Release 1.2 ECO of rce_top
     added, buffer                       7
     added, logic                        1
     resized by repair                   0
     removed, edit and repair            1
     moved                               0
     banned instances                    0
     nets routed again                  20
     rounds after routing                0
     route violations                    0
     antenna violations                  0

   Worst slack, ps, scaled extraction   setup slow   hold slow   setup fast   hold fast
     start                                     16.44       34.70       220.36        6.91
     ECO                                       16.41       34.70       220.38        6.90

The scan enable under the new bound, on the final extraction of the stage
(``reports/eco_1_2_scan_enable.rpt``): setup slack +2,365.8 ps to ``core_clk`` and +1,413.5 ps to
``axi_clk``, hold +72.1 and +124.0 ps.

**Equivalence.** The patched RTL against its synthesis and against the ECO netlist, with the
partitions as boxes and ``scan_en`` at 0: both EQUIVALENT.

**Whole run R.** Run R0 failed its design check on the bench's run count (14, at most 12) and was
stopped; run R, with the tests inside the core reset and backpressure runs, passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 1 changes
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all): rce_clock_gate.v:11 ... inverted at pin CLK of u_partition3.u_vector_slots.gen_slot[4].u_gate.u_icg
           note: survivor 93 (control): rce_config.v:281 ... stuck at 0, in the logic of u_config.done_extend
   PASS  drc          (0 violations, 276 of the die's 1,377 windows)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rce_top_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup slack +16.5 ps at SS, hold +34.7 ps at SS and +7.0 ps at FF, 249.15 mW at TT, cell area
4,873.45 um2, 371,426 um of wire, 34,647 placed cells, 8 cells added, 1 removed, 25 nets
rerouted against release 1.1. Lines and branches 825 of 825 and 314 of 314; mutants 29 of 30 and
19 of 20, with the survivors 18 and 93 of every earlier run (93's line moved from 266 to 281 with
the reply stages' new reset). The bench's first alert latency (79 cycles), batch interval (70)
and event rates equal release 1.1's. The whole run took 70 minutes.

**Checks C.** ``make checks-1.2``: the RTL and netlist reset checks (13 control outputs and the
repeat register known after reset), scan shift through all 8 partition and 16 top chains
(chain 6 of 469 flops, as in release 1.1), check_targets (no SLVT; 4 x 19,713 + 34,647 = 113,499
placed cells; IR 2.70% VDD and 2.49% VSS; skew 34.5 ps; insertion 796.7 and 817.2 ps at SS), flat
timing (SS setup +16.4 ps, FF hold +5.3 ps; in shift +2,468.0 and +5.3 ps), no banned cell and
the macros and pins of the frozen top. All passed.

**Hand-off views H.** Against release 1.1's: GDS, netlist, SPEF and Liberty differ, LEF and both
SDC files are byte for byte the same. The Liberty arcs, matched by pin, related pin, timing type
and table, moved by at most 2.5 ps at SS (a hold constraint of ``scan_in[34]``), 1.6 ps at TT and
1.5 ps at FF (``alert_valid``'s clock-to-output). Both sets were built in the main checkout at
128a5f7 with changes to the documents only.

**Bench.** ``make bench-1.2`` passes 12 of 12 runs on the patched RTL, the core reset run with
111 trials logged and none wrong; ``make bench-1.2-defects`` finds ``reset_pulse``,
``stall_access``, ``reset_core`` and ``backpressure`` all failing on release 1.1's RTL. With a
copy of both RTLs at ``BATCH_CONTEXTS`` = 2, outside the tree, both tests failed on release 1.1
(reset_pulse 35 of 112 trials wrong, stall_access 4 errors) and passed on release 1.2; at 6,
reset_pulse had 30 of 112 trials wrong on release 1.1 and stall_access the four rounds in which
the batch test stands before step 0, answered 86 cycles after the offer once ``alert_ready``
rose, against at most 28 cycles on release 1.2.

**Release run REL.** ``signoff run signoff/rce_top_1_2.toml -D kit_update=build/kit_update
--release -j 8 --out build/signoff_release/rce_top_1_2``, with run R's figures committed to the
table of sign-off runs (commit bf96a22), beside checks C and nothing else of size:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rce_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults

It took 40 minutes, with the same setup and hold slack and power as run R.


4. One call of make signoff
===========================

Call S ran ``make signoff`` on a clean clone of commit 846d9dd with an empty HOME and the
defaults, from 10:34 to 13:33, and passed all 29 steps:

.. code-block:: text

   SIGNOFF PASS rce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rce_top_repeat: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rce_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults
   29 passed, 0 failed
   real    179m0.188s

The six final DEF files equal those of section 3 (0a9f6ff3, 2e012e91, 32e252c0, 598cc0a5,
e1655e52, 8e93fd16). The frozen top's run and the kit update top's ran side by side, then the
release 1.1 run behind the first and the release 1.2 run behind the second (12:24 to 13:32);
memory in use peaked at 30.7 GB, sampled every 30 seconds.


5. Open
=======

- The reply stages' part of the reset mend has no test that fails without it (README, section 2).
- The layouts of releases 1.0 to 1.1 keep the scan enable's bound of 3 ``axi_clk`` cycles.
