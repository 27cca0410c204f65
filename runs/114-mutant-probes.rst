=====================================================
114  Bench probes on the surviving mutants 18 and 93
=====================================================

1. Run
======

Sign-off's mutant check draws mutants on the flattened top and runs its bench on them. Mutants 18
and 93 survive every run, since the bench samples only the top's ports and a zero-delay model
gives both the same port values as the design (README, open items). ``make bench`` now binds
three probes into the RTL (``tb/rce_tb_probes.sv``): a gated clock may rise only while its clock
is high, a vector slot may change only at a rising edge of its clock, and the configuration
unit's completion pulse must last exactly two core cycles outside resets.

Each mutant was copied by hand from sign-off's mutated netlist of the top into the RTL, in a copy
outside the checkout, and all twelve bench runs were made with and without the probes, with the
simulator as ``make bench`` calls it.

====  ===========================================================================================
No.   Change in the copy
====  ===========================================================================================
18    ``rce_clock_gate`` takes an inverted clock in ``u_partition3.u_vector_slots.gen_slot[4]``
93    ``rce_config`` does not set ``done_extend`` for a decode error or a write to the flow tags
====  ===========================================================================================

2. Results
==========

The table gives the runs that passed, of twelve.

================  ===========  ===========  ==============
Bench             Mutant 18    Mutant 93    Unchanged RTL
================  ===========  ===========  ==============
Without probes    12           12           12
With probes       0            11           12
================  ===========  ===========  ==============

The first error of every mutant 18 run, and of the ``config`` run of mutant 93:

.. code-block:: text

   rce_tb.dut.u_partition3.u_vector_slots.gen_slot[4].u_gate.u_gate_probe: gated clock rose with its clock low
   rce_tb.dut.u_config.u_done_probe: core_done held for 1 core cycles instead of 2

In the workload run of mutant 18 the slot probe also fired 177 times, in partition 3 only.

3. Not covered
==============

The probes reach inside the design, so they are left out of the sign-off bench, which also runs
on netlists. Sign-off's mutant check therefore still counts both mutants as survivors. The probes
were tried on these two hand-built copies only, not on the rest of the draw.
