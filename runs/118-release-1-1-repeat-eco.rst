=================================================================
118  Release 1.1: the repeat bit as a functional ECO of the top
=================================================================

1. Change and review
====================

Release 1.1 makes bit 30 of a rule's action word a repeat bit (specification, section 20). A
reviewer who read only the specification, the interface and the change worked cases through it
before any work and found six faults, DR-22 to DR-27 of the design review. Two were high: the
dedupe rule of the interface contradicted the change, and a look-ahead compare with an
unqualified alert ahead would drop a plain alert behind a repeat alert of the same ID. The
interface now defines plain and repeat rules and the counters, and the encoder drives its
look-ahead and bitmap gates from a claim decision (a plain alert not seen) and DROP_COUNT from a
drop decision (a plain alert seen).

2. Patch and bench
==================

The patch (``eco/release_1_1/repeat.patch``) changes ``rtl/rce_encoder.v``, the reference model
and the bench, and ``make release-1.1-sources`` applies it to a copy in the build folder. The
released files are unchanged.

- The repeat register was first written with a core reset to 0. The four-state reset check, run
  with the register named, found it unknown from cycle 16 on (``FAIL check_repeat: unknown in
  396 cycles``), because after the reset it takes every word that the action table reads,
  unwritten ones included. It is now loaded as ``action_valid & action_word[30]``, and the same
  check reads it known from cycle 5.
- The released bench wrote random bits 30:15 into every action word, so on the patched RTL
  about half its rules became repeat rules and 6 of its 12 runs failed. Its directed runs now
  write bit 30 as 0, and its model of dedupe and counters follows the repeat bit.
- The new run ``+test=repeat`` first runs the cases of ``+test=dedupe``, then every case of the
  review: a repeat rule ahead of and behind a plain rule of the same ID in adjacent picks, plain,
  repeat, plain, two repeat rules back to back, repeat with enable 0, a batch of six packets, a
  header between a repeat and a plain pick, a write of bit 30 between two picks of one rule, a
  core reset with repeat picks in flight, and random traffic. Alerts, the gaps between adjacent
  picks and ALERT_COUNT and DROP_COUNT are checked. It replaces ``+test=dedupe`` in the release
  1.1 run list, which the design check holds to 12 runs.
- The patched model regenerates the three committed vector files byte for byte with every
  repeat bit at 0, and follows bit 30 where it is set. Its default batch size now comes from
  ``rtl/rce_params.vh``: the released model defaults to 4 contexts, so ``python3
  model/rce_model.py tests/cases/*.hex`` fails on the released model against files built for 6.

The sign-off function checks of the release 1.1 configuration, on the patched copy of commit
73c6074 (``--only lock,design,bench,coverage,mutants``, 18 minutes on three threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all): rce_clock_gate.v:11 ... inverted at pin CLK of u_partition3.u_vector_slots.gen_slot[4].u_gate.u_icg
           note: survivor 93 (control): rce_config.v:266 ... stuck at 0, in the logic of u_config.done_extend

Line and branch coverage are 820 of 820 and 310 of 310. The two survivors are those of release
1.0. No drawn mutant falls in the new logic. Eight mutants of it were built by hand (send, claim
or drop without the repeat bit, the look-ahead on send, the bitmap gate on send, the bit stuck
at 0, the bit taken from bit 29, the header clear removed), and ``+test=repeat`` caught all
eight. The patched bench's ``+test=repeat`` on the released RTL fails with 94 errors, for example:

.. code-block:: text

   repeat case repeat ahead of plain: 1 alerts, expected 2
   ALERT_COUNT +1 and DROP_COUNT +2, expected +2 and +1
   repeat and plain rules in a batch of 6: 5 alerts, expected 9

3. ECO of the routed top
========================

The stage (``make repeat-eco``, ``flow/lib/stage_repeat_eco.tcl``) starts from the top after the
kit update ECO with the partition's kit update views, the scaled layer values and the kit's
don't-use list. It finds the logic by query: check_enable's select gates are copied for bit 30,
the loads of check_seen are split between the send side (alert_push, alert_dropped) and the
claim side (the six bitmap clock gates and the look-ahead), and the one gate that reached both
was copied. The cells below were added:

==============================  ======================  ==========================================
Instance                        Cell                    Function
==============================  ======================  ==========================================
check_repeat                    SDFHx1, RVT             The repeat register, on scan chain 6
eco_repeat_select_0, _1         AOI22xp5                Bit 30 of the word that action_rule selects
eco_repeat_valid                AOI21xp5                Loaded only with a pick
eco_repeat_valid_buffer         BUFx4f                  action_valid over 170 um to the register
eco_repeat_invert               INVx1                   repeat from the register's inverted output
eco_seen_plain                  OR2x2                   Seen and not repeat, for send and drop
eco_seen_or_repeat              AND2x2                  Seen or repeat, for claim
eco_send_copy_0                 NAND2xp5                Copy of a gate of both sides, for send
==============================  ======================  ==========================================

The first run after the change to the register's load stopped on its own check of the new nets,
since action_valid's flop, 170 um east of the register, could not drive the new wire within the
slew limit (``over a slew, load or fanout limit on the nets of new cells: eco_repeat_valid/B``).
The buffer mended it. Only the new cells were legalized, with every other cell locked, and 24 nets
were routed again, in 2.5 minutes on four threads:

.. code-block:: text

   added, logic                        6
   added, buffer                       2
   added, flop                         1
   resized by repair                   0
   moved                               0
   banned instances                    0
   nets routed again                  24
   route violations                    0
   antenna violations                  0
   chain of check_repeat               6
   flops on that chain               469

   Worst slack, ps, scaled extraction   setup slow   hold slow   setup fast   hold fast
     start                                     16.44       34.70       219.99        6.91
     ECO                                       16.44       34.70       220.36        6.91

4. Equivalence
==============

The equivalence checker, with the partitions and memories as boxes and ``scan_en`` held low,
gave these verdicts (about 15 s each):

=====================================================  ====================  ==================
Netlist                                                Against               Verdict
=====================================================  ====================  ==================
Top after the kit update ECO                           Released RTL          equivalent
Partition after the kit update ECO                     Released RTL          equivalent
Patched RTL synthesized again                          Patched RTL           equivalent
Top of release 1.1 after the ECO                       Patched RTL           equivalent
Top after the kit update ECO                           Patched RTL           not equivalent
=====================================================  ====================  ==================

The last row, run by hand, failed as it must, with a witness of 56 cycles at the alert FIFO's
write enable. Two further bad inputs run by hand, netlists with the D inputs of two registers
swapped, failed at the top and in the partition.

5. Project checks
=================

The project's checks that need no sign-off run were run on the release 1.1 top with the
partition after the kit update ECO (``make checks-repeat`` holds them all):

.. code-block:: text

   reset_x_check: all 14 control outputs and registers known          (patched RTL)
   scan_shift: all 16 chains passed                                   (chain 6 of 469 flops)
   reset_x_check: all 14 control outputs and registers known          (netlist, check_repeat_n)
   check_banned: PASS 0 banned instances, 0 of 2 inputs failed
   check_macros_frozen rce_top: PASS, 7 macros and 465 pins of build/rce_top/final.def against build/rce_top_repeat/final.def

6. Sign-off checks
==================

The release 1.1 configuration (``signoff/rce_top_repeat.toml``) was run in parts, since two
whole runs of ``make signoff`` were using the machine. Its function checks are those of section
2. Its logic, layout and timing checks ran on the ECO's routed top of commit 9cc7a76, on two
threads in 47 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   ERROR power        0 of 1 items passed
           error run: macro.report: there is no file build/signoff/rce_partition_eco/report.json
   ERROR ir           0 of 1 items passed
   ERROR levels       0 of 1 items passed
   figures: ... setup_slack_ns=0.016014 hold_slack_ns=0.006984 ...

lock, size, structure, design, crossings, exceptions, constrained and sdc passed as well. The
frozen check held the outline, the pins, their order and the place of every start cell to the
top after the kit update ECO, and counted 9 cells added, none removed, resized or moved, and 44
nets routed again: the 24 whose pins changed, and 20 whose wires the router moved around them.
Setup slack at SS is +16.0 ps against +16.6 ps before the ECO, hold +7.0 ps at FF, clock skew
34.4 ps and utilization 76.53%. power, ir and levels read the whole run of the partition after the kit update ECO,
which the main checkout's build folder did not hold, so they stopped without a figure.

Later, with the partition ECO's whole run of record 117 copied into the build folder (its DEF and
GDS equal the main checkout's byte for byte), power, ir and levels passed (``--only
power,ir,levels``), and flat timing passed in both modes: SS setup +16.4 ps, FF hold +5.3 ps,
and in shift +2,468.1 ps and +5.3 ps. The targets check on that power run passed the SLVT shares
and the IR split (2.70% VDD, 2.49% VSS) and failed the top's clock skew and insertion items,
because that partial run's report holds no clock figures.

7. Not run
==========

Release 1.1 has had no whole sign-off run. gatesim, drc, lvs, antenna and record were not run,
and the targets check had no report with both clock and IR figures. ``make
signoff`` does not build release 1.1, and ``make handoff`` writes no release 1.1 views. No drawn
mutant of sign-off falls in the new logic, and the hand-made mutants of section 2 are not
repeated by any check. The changed-instance script checks the first and last phase tables
against the DEFs, but not the tables between them.
