==========================================
002  Layer shares kept from global routing
==========================================

1. Cause
========

The global routing stage first kept 30% of the M2 tracks, 25% of M3 and 20% of M4 to M6 for the
detailed router. Global routing then ended with 48 tracks of overflow against those reduced
capacities, most of it on M4 and M2 over the comparison array, and 17 were left after the
incremental route that follows timing repair:

.. code-block:: text

   M2              356795         74509           20.88%             2 /  0 / 14
   M4              378801        113527           29.97%             1 /  0 / 25
   Total          2172316        462008           21.27%             4 /  2 / 48
   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

2. Fix
======

Global routing alone was repeated on the clock stage's database with smaller shares. Two sets
left no overflow, and the flow keeps the one with the larger reserve on M2, where the cell pins
are reached: 20% on M2, 15% on M3, 5% on M4 and 10% on M5 and M6.

=====================================  ==================================
Shares M2, M3, M4, M5, M6              Edges over the reduced capacity
=====================================  ==================================
0.30, 0.25, 0.20, 0.20, 0.20           47
0.25, 0.20, 0.15, 0.15, 0.15           21
0.30, 0.20, 0.10, 0.10, 0.10           10
0.20, 0.15, 0.10, 0.10, 0.10           2
0.20, 0.10, 0.10, 0.05, 0.05           2
0.15, 0.15, 0.10, 0.10, 0.10           1
0.10, 0.10, 0.10, 0.10, 0.10           0
0.20, 0.15, 0.05, 0.10, 0.10           0
=====================================  ==================================

3. Results
==========

The table gives the stage's figures after repair, on the partition with four batch contexts, in
ps.

=====================  =========  ==========
Figure                 Before     After
=====================  =========  ==========
Overflow (tracks)      48         0
Setup WNS, slow        +61.1      +53.1
Hold WNS, slow         +48.1      +48.2
Hold WNS, fast         +15.2      +15.0
Utilization            45.80%     45.80%
=====================  =========  ==========

On later floorplans the same shares leave 5 tracks on 5 edges over the reduced capacity, all
within the tracks that remain, and detailed routing closes with no violation (run 003).
