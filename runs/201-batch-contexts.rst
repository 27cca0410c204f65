============================================
201  Batch contexts from the first synthesis
============================================

1. Cause
========

The number of contexts tested together, ``BATCH_CONTEXTS``, sets the size of the vector slots
and the comparison array in every partition, and of the completion queue words, bitmaps and slot
registers at the top. The specification accepts 2 to 6 and asks for the value that comes nearest
the planned 112,000 placed cells. The first synthesis of the full-size RTL, at the slow corner
with every register kept, gave the counts below (cells include buffers, exclude macros).

=================  ===============  ===============  =====================
Level              B = 2            B = 4            B = 6
=================  ===============  ===============  =====================
``rce_partition``  10,459           12,808           14,328
``rce_top`` own    not synthesized  19,243           22,901
Whole design       not known        70,475           80,213
=================  ===============  ===============  =====================

2. Decision
===========

Six contexts come nearest the planned size, because the design needs fewer cells than the
plan's estimate of 24,000 per partition. No logic was added to reach a size. Six contexts also
give the highest batch rate: a batch of six takes 70 cycles.

3. Results
==========

The placed and routed counts at six contexts are below. Placed cells exclude taps and fill, and
include the flow's clock, hold and repair buffers.

=================================  ==========================  =============================
Figure                             Value                       Run
=================================  ==========================  =============================
Partition placed cells             19,658                      partition r12, whole sign-off
Top placed cells (own)             39,595                      top t12, layout sign-off
Whole design placed cells          4 x 19,658 + 39,595 =       partition r12 and top t12
                                   118,227
Batch interval in the workload     69.89 to 70.00 cycles       bench run workload
=================================  ==========================  =============================

The whole design lies 5.6% above the planned 112,000 placed cells. The top's own count more than
doubles from synthesis to layout, mostly in hold buffers on the paths between the two clock
domains and to the partitions' pins, and in the buffer chain that balances ``axi_clk``
(records 102 and 105).
