==============================================
111  Kit update: impact and ECO of both levels
==============================================

1. Generated kit files
======================

``make kit-update`` (``scripts/kit_update.py``, commit a27fb9b) read 88 Liberty files of the
installed kit (RVT, LVT, SLVT and SRAM flavours at SS, TT and FF, 835 cells) and wrote a
don't-use list of 90 cells: 48 xp33 cells of the 12 families that have a larger size of the same
function, and 42 SLVT flops, latches and clock gates. Every family's sizes were compared as truth
tables of their pins' functions and state tables at every corner, and none disagreed. The scaled
extraction rules multiply 1,807 coupling and ground capacitance values of the 102 M2 to M5 wire
tables by 1.12.

The scaled rules were checked by extracting the frozen layouts with both rule sets. Nets routed
only on M2 to M5 came out at 1.1200 times their capacitance (median, 1st and 99th percentile) in
both levels. The whole partition rose by 9.7% and the whole top by 9.3%, since nets that reach M6
and M7 rise less.

======================  ======  ===================  =======
Nets                    Count   Kit, scaled (pF)     Ratio
======================  ======  ===================  =======
Partition, M2 to M5     18,198  21.71, 24.32         1.1200
Partition, all          21,077  49.92, 54.77         1.0972
Top, M2 to M5           36,826  32.56, 36.48         1.1204
Top, all                39,880  61.06, 66.75         1.0933
======================  ======  ===================  =======

That comparison ran on r13 and t18. Six partition nets and 123 top nets came out above 1.12 (at
most 1.141 and 1.225), where small coupling capacitances crossed the extractor's reporting
threshold once scaled.

2. Impact on the frozen layouts
===============================

Before any change, ``scripts/check_banned.py`` counted the banned instances of the frozen
netlists of partition r13 and top t19.

=========================  =========  =====
Master                     Partition  Top
=========================  =========  =====
AOI22xp33 (R, L)           3,393      131
OAI22xp33 (R, L)           672        6,273
NAND2xp33 (R, L)           596        221
O2A1O1Ixp33 (R, L)         510        102
NOR2xp33 (R, L)            518        980
OAI21xp33 (R, L)           419        264
INVxp33 (R, L)             297        1,513
AOI21xp33 (R, L)           14         1,653
NOR3xp33 (R, L)            109        295
NAND3xp33 (R, L)           61         117
OAI31xp33 (R, L)           24         14
AOI31xp33 (R, L)           1          12
Total                      6,614      11,575
=========================  =========  =====

With the four partitions, 38,031 instances of the design are banned. No SLVT cell is used at
either level.

The ECO stage extracts each frozen layout on the scaled rules before it changes anything, with
the same extraction as sign-off's (record 110). The table gives that timing against the frozen
figures on the kit's rules, in ps.

=====================  ===============  ===============
Figure                 Partition r13    Top t19
=====================  ===============  ===============
Setup, SS, kit rules   +68.4 (a)        +20.5
Setup, SS, scaled      +34.8            +4.3
Hold, SS, scaled       +41.6            +34.0
Setup, FF, scaled      +218.3           +226.6
Hold, FF, kit rules    +14.7 (a)        +9.6
Hold, FF, scaled       +16.2            +4.7
=====================  ===============  ===============

(a) Sign-off's whole run of r13. The top's are the flow's final figures of t19.

The partition's setup falls by 34 ps but keeps 35 ps, and the top keeps only 4.3 ps at SS and
4.7 ps of hold at FF, so the ECO's work lies in the top's setup and in the swaps themselves.

3. ECO runs
===========

``make partition-kit-eco partition-kit-eco-views top-kit-eco`` ran the stage on commit 51aba74,
at four threads, in 1 to 2 minutes a level.

==========================  ==========  ==========
Figure                      Partition   Top
==========================  ==========  ==========
Banned instances swapped    6,614       11,575
Banned instances left       0           0
Buffers added               55 (hold)   79
Cells resized by repair     9           28
Cells moved                 947         1,553
Nets routed again           5,810       11,933
Rounds after routing        0           2
Router and antenna faults   0, 0        0, 0
Setup SS, scaled            +33.9       +14.5
Hold SS, scaled             +41.7       +34.7
Hold FF, scaled             +23.5       +5.8
==========================  ==========  ==========

At the top the first routing of the changes left +3.4 ps of setup at SS, and the first round of
repair on the routed extraction brought it to +14.9 ps. The second round changed nothing that
needed routing. The swaps alone raised the top's setup from 4.3 to 6.9 ps, since the larger
cells drive the scaled wires faster, and took its FF hold from 4.7 to 2.2 ps, which hold repair
restored.

``make eco-lists`` builds each level's list of changed instances (``doc/eco``).

=========  ======  ========  ======  =====  ===========
Level      Banned  Electric  Setup   Hold   All changed
=========  ======  ========  ======  =====  ===========
Partition  6,614   0         0       64     6,678
Top        11,575  94        7       5      11,681
=========  ======  ========  ======  =====  ===========

4. Sign-off of the ECO
======================

The same ``make signoff`` on commit 5e30442 ran the ECO of both levels on the rebuilt frozen
databases and the whole sign-off run of each ECO configuration (record 112). Both passed, the
[frozen] checks included:

.. code-block:: text

   SIGNOFF PASS rce_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off read +33.9 and +14.5 ps of setup and +23.5 and +5.9 ps of hold, equal to the ECO
stage's own figures of section 3. Scan shift, the reset check, the IR split, the SLVT share, the
banned cells and the frozen macros passed on the ECO netlists. Flat timing across the hierarchy
missed hold at FF by 5.4 ps on the AXI write data into the configuration unit (28.4 ps in
total), which stays open. The runs with ``--release`` and a further draw of DRC windows on the
ECO databases were not run.
