=================================================================
117  Content stamps written by several make calls at once
=================================================================

1. Failing case
===============

``make signoff`` was called as a new user calls it, on a clean clone of commit 2ddf705 with an
empty HOME, an empty build folder and the default ``SIGNOFF_JOBS`` of 3, on the 15-core
machine. It failed after 8 minutes, with 5 steps passed and 13 failed:

.. code-block:: text

   === partition: PASS 05:07:08
   === signoff-partition: started 05:07:08
   === top: started 05:07:08
   === partition-kit-eco: started 05:07:08
   === partition-kit-eco: FAIL 05:09:06
   [ERROR STA-1670] build/rce_partition/5_route.spef line 333642, syntax error at the end of the file.
   Error: stage_route.tcl, 29 STA-1670
   === signoff-partition: FAIL 05:09:11
   [ERROR ORD-0007] build/rce_partition/5_route.odb does not exist.
   Error: stage_final.tcl, 13 ORD-0007
   === top: PASS 05:12:23

The step logs of signoff-partition, top and partition-kit-eco began with ``mv: cannot stat
'build/stamps/partition_synth.sum.new': No such file or directory``, and the same for 12 other
stamps. signoff-partition and partition-kit-eco then both ran the partition's layout stages
again from the floorplan, side by side in one folder, although the partition step had just
built them. One read the other's half-written SPEF, and make deleted the routed database that
the other was about to read. Record 116's call, on the same Makefile, passed.

2. Cause
========

A stage depends on a stamp file whose content is the md5 sums of its inputs, so that it reruns
when their content changes and never for their dates. Every make call computes the stamps while
it reads the Makefile, and each step of ``make signoff`` is a make call of its own, so up to
four calls read the Makefile at the same moment. All of them wrote the sums to the same
temporary file, ``NAME.sum.new``, compared it with ``NAME.sum`` and moved it into place when the
two differed. A call that found the file half written by another took the sums as changed and
moved the file into place, and a call whose file another call had already moved failed on
``mv``. Either way the stamp became newer than the stages behind it, with its content unchanged.
Whether a call found a half-written file depended on the start times of the calls, which is why
record 116 passed.

The race was shown on a scratch Makefile that computes one stamp over 200 files of 20 kB, read
by eight make calls at once, five times over:

============================  ====================  ====================
Stamp rule                    Time of the stamp     Errors
============================  ====================  ====================
Shared ``NAME.sum.new``       changed               ``mv: cannot stat``
File of each call, renamed    unchanged             none
============================  ====================  ====================

The content of the stamp was the same in both cases.

3. Fix
======

Commit 125b4df makes three changes to the build.

- Each make call writes the sums to a temporary file of its own (``mktemp``) and renames it over
  the stamp only when the sums differ, so the stamp is replaced whole or not at all, and a call
  never changes a stamp whose files have not changed.
- A step of ``make signoff`` first asks make (``make -q``) whether every build step before it
  (partition, top, kit-update, partition-kit-eco, partition-kit-eco-views, top-kit-eco) is up to
  date. If one is not, the step stops with an error that names the stale file, rather than build
  the stage in the folder that other steps read at the same time. The check was seen to fail
  once on a bad input: with the partition step marked as passed in a build whose GDS was out of
  date, check-macros-frozen-bad stopped with

  .. code-block:: text

     step check-macros-frozen-bad: step partition is out of date, and it is not built here:
       Must remake target 'build/rce_partition/final.gds'.

- The last rules that still followed the dates of source files (the GDS streams, the partition's
  views and their constraints, the stage checks, the pictures, the equivalence copies of the
  netlist and the hand-off copies) now take them through stamps too.

The same commit adds the scan shift mode's bad input of flat timing (``flat-timing-shift-bad``)
to ``make checks-bad``: the FF shift timing of the top with the last partition copy read without
its parasitics must fail on the unannotated nets.

4. The call after the fix
=========================

4.1 A first call, killed for memory
-----------------------------------

``make signoff`` was called on a clean clone of commit 125b4df with an empty HOME and the
defaults (``SIGNOFF_JOBS`` of 3, four threads a run). Every build step passed, and every layout
stage ran in exactly one step. At 07:11 the system killed the top ECO's sign-off run for lack of
memory (exit 137), while the frozen top's run and other sign-off runs and simulations were
running beside it. The call was stopped, and no figure of it is used.
This is a limit of the machine, not of the build: two whole runs of the top and one of the
partition need about 35 GB together, so nothing else of that size may run beside ``make
signoff``.

4.2 The call of record
----------------------

``make signoff`` was called again on a fresh clone of commit 125b4df with an empty HOME, an
empty build folder and the defaults. All 18 steps passed in 177 minutes:

.. code-block:: text

   SIGNOFF PASS rce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rce_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   18 passed, 0 failed

The steps started at 07:26 and the last passed at 10:23 (signoff-top 07:56 to 10:00,
signoff-top-eco 08:25 to 10:22). No step log holds an ``mv`` error. The step logs hold 38
layout stage, synthesis and GDS commands, and each of them appears in exactly one step: the
partition's synthesis, six stages, views and GDS in ``partition``, the top's in ``top``, the
kit update ECOs in ``partition-kit-eco`` and ``top-kit-eco``, the partition's ECO views in
``partition-kit-eco-views``, and the top's hand-off models in ``handoff``. The stamps changed
only when their inputs first appeared (the kit update's files, the partition's views). The
four final DEF files equal those of the main checkout, and so of record 116, byte for byte, and
every figure equals record 116's: partition setup +68.4 ps, hold +14.7 ps, IR 0.87%; top
+20.9 ps, +9.6 ps, IR 1.83%; partition ECO +33.9 ps, +23.5 ps; top ECO +16.6 ps, +7.0 ps. The
record check, which the calls of record 116 skipped under ``--record``, passed in all four runs.
The shift mode's bad input failed inside ``make checks-bad`` as it must:

.. code-block:: text

   flat_timing FF shift: FAIL 20896 nets unannotated, hold WNS -4.9 ps (setup WNS 2688.9 ps TNS 0.0 ps, hold WNS -4.9 ps)
   flat-timing-shift-bad: failure detected

CI passed on a clean clone of commit 04a0b78 with an empty HOME, 7 of 7 steps in 14.7 minutes.

5. Not run
==========

No other machine was at hand, so the call ran on the machine of record 116. No run has covered
every DRC window.
