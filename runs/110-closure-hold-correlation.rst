===========================================================
110  Closure: outline goals, repair cells and flow timing
===========================================================

1. Outline goals
================

The locked limits of both levels gained a goal on ``die_area_um2`` at RTL freeze: 22,920 to
22,928 um2 for the partition (185 x 123.93 um) and 129,900 to 129,912 um2 for the top
(805.95 x 161.19 um). Nothing in the design moved for it. Partial runs
(``--only lock,placement,goals``) on r13 and t18 at commit 39de40d read 22,927 um2 and
129,911 um2. At the top the goals check also judges the bench figures, which a partial run does
not measure, so it failed there on those alone. The whole runs of section 6 judge every goal.

2. Added cells by class
=======================

``make cell-classes`` (``scripts/cell_classes.py``) compares each level's synthesized and routed
netlists and puts every added cell into a class, from its name or master. A hold buffer chain is
followed forward to the pin that it serves and back to its start points, and takes the first
group that matches in the order of the table. A cell in no class fails the count, which
``make cell-classes-bad`` shows on a netlist with one renamed buffer. The table gives the
partition r13 and the top before (t18) and after (t19) the fix of section 3.

=========================================  ======  ======  ======
Class                                      r13     t18     t19
=========================================  ======  ======  ======
Synthesized cells                          14,275  23,459  23,531
Clock tree buffers                         270     424     346
axi_clk balance chain                      0       23      23
Setup repair, added                        3,049   4,572   4,284
Setup repair, removed                      400     264     349
Hold repair                                2,344   7,257   2,844
- scan hops (flop to next SI)              2,130   5,675   1,181
- event, packet-end and command ports      119     753     749
- core_clk and axi_clk crossings           0       398     348
- registers of one clock                   9       109     232
- AXI ports                                0       123     119
- memory inputs                            80      99      55
- partition outputs / inputs               0 / 0   74 / 3  96 / 4
- test, reset, alert and output ports      6       23      60
Slew, capacitance and wire length repair   13      3,212   3,454
Port buffers                               100     283     286
Scan output buffers and tie cells          7       104     112
Placed cells                               19,658  39,070  34,531
Taps and endcaps                           2,864   5,970   5,970
=========================================  ======  ======  ======

The whole design now has 4 x 19,658 + 34,531 = 113,163 placed cells, against about 112,000
planned.

3. Hold buffers
===============

The clock stage of t18 was run again in a scratch copy and stopped ahead of hold repair. At the
fast corner 6,043 endpoints lay below the 25 ps hold margin, and 5,397 of them were scan hops,
one flop's QN straight into the next flop's SI. Their mean slack before repair was +17.6 ps,
and only 17 were below zero. Data reaches such a pin 39.2 ps after the clock, against a need of
about 21.7 ps (6.5 ps hold time, 10 ps uncertainty and 5.2 ps of skew after reconvergence
credit). The margin of 25 ps, taken over from the partition, therefore bought one buffer for
most hops. The top loses much less than that after the clock stage: fast-corner hold read
25.0 ps after the global-route repair of t18, 21.6 ps routed and 19.6 ps in sign-off, 5.4 ps in
all.

The other groups have causes of their own, each a figure of the constraints or the kit rather
than of the tree.

- Event, packet-end and AXI ports. The input's reference register is taken at its early arrival
  (390 ps at FF) and the capture register at its late one (440 to 449 ps), about 50 ps apart
  from the 5% derates on about 415 ps of insertion, with no common path to credit. The minimum
  input delay is 0 in the locked limits, so about three buffers an input bit are needed.
- Crossings. axi_clk is captured at 449 ps against core_clk launched at 383 ps at FF, with no
  common path, since the two trees part at their ports.
- Memory inputs. The kit's memories need about 50 ps of hold on every input at every corner,
  which the 55 buffers of t19 serve.
- Partitions. The top's tree knows the partitions' insertion: at FF their clock pins see 260 to
  270 ps and the views add 153 ps, 413 to 423 ps against the top's mean register arrival of
  428.6 ps. Only 4 buffers serve partition inputs.

The top's hold margin is now 10 ps, twice the measured loss, and the top's routed ECO stage
buffers every end that misses 5 ps on sign-off's extraction (section 4), so that a layout whose
routing loses more than usual is still met. In t19 that ECO added one buffer. The partition
keeps 25 ps: its fast-corner hold fell 11 ps from global routing to sign-off in r12, and flat
timing reads hold inside a partition a few ps worse again.

The slew, capacitance and wire-length class at the top is the router's repair of nets over and
into the partitions against crosstalk (3,930 nets found at global routing in t18), which no
limit asks for. Trial t18c left that repair out: the flow's final setup slack then fell to
-56.2 ps on the alert_ready paths into the alert queue's prefetch registers, whose long nets
those buffers had sped up, so the repair stays.

The trials below ran on the flow of commit ebc90bc, from t18's partition views.

=====  ==================================  ===========  =============  ==============  ==========
Run    Change                              Hold cells   Flow setup SS  Sign-off setup  Sign-off
                                                        / hold FF      SS              hold FF
=====  ==================================  ===========  =============  ==============  ==========
t18    as signed off                       7,257        +16.6 / +21.6  +12.4           +19.6
t18a   hold margin 10 ps                   3,294        +13.6 / +10.8  +16.4           +10.5
t18b   t18a, clock stage margin 0          3,188        +15.2 / +10.4  not run         not run
t18c   t18a, no crosstalk repair           ..           -56.2 / +10.9  not run         not run
=====  ==================================  ===========  =============  ==============  ==========

t18a passed sign-off's slack, electrical and clocks checks (skew 32.8 ps, port skew 18.1 ps,
axi_clk 818.7 ps against core_clk 780.9 ps at SS). t18b gained 3% more and was not taken.

4. Flow timing against sign-off
===============================

Each level's routed database was timed twice on its worst 100 setup and hold endpoints: the
flow's way (its own extraction, both corners in one session) and sign-off's (sign-off's
parasitics, one corner a session), and compared endpoint by endpoint with sign-off's own
reports. The table gives the largest and the mean difference, in ps, with the mean signed
difference in brackets (positive where the flow is optimistic). After the fix, the same frozen
databases were timed again by the fixed flow.

=========  =====  ==========  =======================  =====================
Level      Mode   Check       Before                   After
=========  =====  ==========  =======================  =====================
partition  func   SS setup    26.8 / 15.3 (-15.3)      0.3 / 0.09 (a)
partition  func   FF hold     5.7 / 1.8 (+1.8)         0.2 / 0.0
partition  func   SS hold     9.8 / 2.7 (+2.7)         0.1 / 0.0
top        func   SS setup    16.2 / 11.6 (+11.3)      1.0 / 0.8 (-0.7)
top        func   FF hold     18.3 / 1.5 (+1.5)        0.1 / 0.0
top        func   SS hold     8.0 / 1.8 (+1.8)         0.2 / 0.0
top        shift  FF hold     18.3 / 1.5               0.1 / 0.0
=========  =====  ==========  =======================  =====================

(a) Without ``scan_out[0]`` and ``scan_out[2]``, which the flow reads 29 ps worse (below).

Three causes were found.

- Extraction. On the same routed database the layout tool's own extraction, on the kit's rules,
  gave 5.8% more total capacitance in the partition and 9.5% more at the top than sign-off's,
  with small nets up to 50% more and the clock trunks up to 19% less (11.6 against 14.2 fF on
  the first trunk net), and 1.5% less resistance. None of its options closed the gap. The
  routing, ECO and final stages now extract with OpenROAD from the DEF that they write, with
  sign-off's cut resistances, and read the result for both corners.
- Constraints read ahead of the parasitics. The port budgets' reference register was chosen on
  estimated clocks: at the top one at 819.5 ps, where sign-off's sits at 828.2 ps, which moved
  every port path by 8.6 ps. The constraints are now read again after the parasitics, and the
  parasitics once more, since a load that the constraints set reaches only parasitics read after
  it.
- Gate inputs. The layout tool times the inputs of a gate that carry one signal as switching
  together, which read the alert_ready paths up to 5 ps slower than sign-off. It now times them
  one at a time.

Via resistance, one SPEF read for both corners and the driving cells were checked and found not
to matter (0.0 to 0.6 ps). Paths that end at output ports still read 10 to 80 ps worse in the
flow, because the two timers take the reference register's arrival from opposite sides of the
derates. The flow therefore repairs those paths further than sign-off needs, and never misses
one.

5. Layout t19
=============

t19 is the top on the flow of commit 86e47cc, with sign-off's extraction in the routed stages,
10 ps of hold margin and hold repair on the routed wires. The partition's layout is r13's, byte
for byte, and its views were written again from the new extraction. The top was synthesized
again from those views. The flow's final figures are +20.5 ps setup at SS and +33.9 and +9.6 ps
hold at SS and FF. Routing left 3.6 ps at FF, and the ECO stage's hold repair added one buffer.
Sign-off's slack and electrical checks passed (42 and 13 items). Utilization is 76.47% and
routing left no violation.

6. Whole runs
=============

``make signoff`` on a clean clone of commit 5e30442 rebuilt r13 and t19 from the RTL and ran
both whole against the locked limits with the outline goals (record 112). Both passed:

.. code-block:: text

   SIGNOFF PASS rce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top read +20.9 ps of setup and +9.6 ps of hold there, against +12.4 and +19.6 ps on t18.
Flat timing across the hierarchy missed hold at FF by 0.2 ps on the AXI write data into the
configuration unit, inside the top (record 112), which stays open.

7. Mutants 18 and 93
====================

Both surviving top mutants were built by hand in scratch copies of the RTL, and every bench run
passed on each, as on the real RTL.

=============  ===========================================================  ===========
Copy           Change                                                       Runs failed
=============  ===========================================================  ===========
m18            vector slot 4 clock gate's clock inverted, every partition   0 of 12
m18all         every slot's clock inverted                                  0 of 12
m93            immediate answers' done stretch stuck at 0                   0 of 12
m93both        the same, and the register answers' stretch too              0 of 12
control        the stretch removed on the partitions' completion path       12 of 12
=============  ===========================================================  ===========

A monitor in the m18 copy showed slot 4 loading while core_clk is low, against high in the real
RTL, so the change takes effect. The reasons that no zero-delay bench can see either mutant are
given in the README's open items. A run of ``--only bench,mutants`` on the RTL and bench of
commit 9b81216, unchanged since, drew the same survivors, 29 of 30 and 19 of 20 caught.
