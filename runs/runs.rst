=======================
Hagenia-RCE layout runs
=======================

1. Runs of rce_partition
========================

Each row is one run of the partition's layout flow, named by a run number. WNS and TNS are
setup at the slow corner and hold WNS is given at the slow and the fast corner, in ps, from the
flow's own reports of the stage reached unless the row names sign-off. Overflow is global
routing's, in tracks over the capacity left after the detailed router's share. The DRC count is
the router's violations left. Area is the utilization (cells, taps and macros over the core).
Runs r01 to r10 have four batch contexts and r11 on six. Records 001 to 005 give the causes and
fixes.

===  =================================  ===============  =====  ======  ==============  ========  ======  ======
Run  Change                             Stage reached    WNS    TNS     Hold WNS SS/FF  Overflow  DRC     Area
===  =================================  ===============  =====  ======  ==============  ========  ======  ======
r01  Macro clock pins moved to leaves   Tree, no repair  -77.3  -13534  -299.6/-331.0   ..        ..      45.5%
r02  Macro clock pins left on the tree  Tree, no repair  -53.7  -128.6  -50.0/-30.5     ..        ..      45.6%
r03  Tree and repair at both corners    Clock tree       +41.9  0       +35.0/+14.8     ..        ..      45.67%
r04  Layer shares 0.30 to 0.20          Global route     +61.1  0       +48.1/+15.2     48        ..      45.80%
r05  Layer shares 0.20/0.15/0.05/0.10   Global route     +53.1  0       +48.2/+15.0     0         ..      45.80%
r06  Macros placed exactly              Detailed route   ..     ..      ..              0         failed  ..
r07  Macros on tracks, banks turned     Detailed route   ..     ..      ..              ..        1,819   ..
r08  Vias kept inside pins, trial       Detailed route   ..     ..      ..              0         861     ..
r09  Upright macro row                  Detailed route   ..     ..      ..              0         1,514   ..
r10  Pins between M5 tracks             Detailed route   ..     ..      ..              0         2       ..
r11  Mask stacks 0.5 um apart           Final, sign-off  +58.1  0       +22.7/+4.5      0         0       46.17%
r12  Input buffers, hold margin 25 ps   Final, sign-off  +68.4  0       +35.5/+14.7     0         0       46.40%
r13  Same flow, rebuilt from synthesis  Final, sign-off  +68.4  0       +35.5/+14.7     0         0       46.40%
===  =================================  ===============  =====  ======  ==============  ========  ======  ======

Notes on the rows:

- r01 and r02 give the figures before timing repair, which judge the tree. r02 was a trial that
  stopped there. r08 was stopped after 8 of its rounds, since it followed r07 round by round.
- r07's global routing figures were not kept.
- r06 found no access point for 2,791 macro pins and routed nothing.
- r11 and r12 give sign-off's slack figures (``--only slack,electrical,clocks,placement,
  macros,grid,routing``). The flow's own figures after routing were +43.2 ps setup and +30.2
  and +8.5 ps hold for r11, and +49.5 ps setup and +45.3 and +18.2 ps hold for r12.
- In r11 and r12, global routing left 5 tracks on 5 edges within the detailed router's share,
  and no edge over the tracks that exist.
- r12 passed every layout, timing and deck check of two whole sign-off runs, with the same
  slack figures, no DRC violation and 0.87% of IR drop. Its misses are the bench's mutant score
  and, in the second run, a bench that no longer builds for gate-level simulation (record 005).
- r13 rebuilt the partition from synthesis on the flow of commit 058d4dd, after the flow
  library's refactoring and the reset synchronizer change, which the partition does not use. Its
  final DEF and netlist are byte-identical to r12's. Its whole sign-off run is given in record
  006.

2. Runs of rce_top
==================

Each row is one run of the top's layout flow, with the partition's abstract and timing views
(stand-in views in t01), in the same units as the partition's table. Area is the utilization of
the top's core by cells, taps, memories and partitions. Runs t07 and t08 were trials from the
same netlist as t06. Records 101 to 109 give the causes, fixes and whole sign-off runs.

===  =================================  ===============  ======  =======  ==============  ========  =====  ======
Run  Change                             Stage reached    WNS     TNS      Hold WNS SS/FF  Overflow  DRC    Area
===  =================================  ===============  ======  =======  ==============  ========  =====  ======
t01  Stand-in partition views           Placement        -686.1  -411485  -1.5/..         ..        ..     81.18%
t02  Asynchronous resets, scan cuts     Placement        -717.8  -338714  +24.2/..        ..        ..     81.33%
t03  Restructured RTL                   Placement        -385.8  -22169   +14.2/..        ..        ..     81.28%
t04  One tree a clock                   Clock tree       -203.7  -10059   -705.4/-430.4   ..        ..     ..
t05  axi_clk chain                      Global route     +1.7    0        +42.6/+25.0     8,596     ..     81.72%
t06  North strip 15 um                  Detailed route   -37.4   -437.6   +58.1/+3.9      0         1,690  76.94%
t07  Memories upright, west, trial      Detailed route   -109.9  -4625    -65.0/-29.2     0         0      76.84%
t08  Extracted estimates, trial         Detailed route   +13.3   0        +61.9/+22.9     0         0      76.71%
t09  Flow to GDS                        Final            +6.6    0        +58.1/+22.8     0         0      76.67%
t10  Output buffers, shift removal cut  Final            +16.1   0        +57.7/+23.2     0         0      76.68%
t11  Margins 30 ps setup, 40 ps hold    Final            -14.6   -32.6    +27.8/+1.9      0         2      76.90%
t12  Margins 20 ps setup, 25 ps hold    Final            +19.8   0        +60.1/+23.0     0         0      76.72%
t13  Bypass cells, shift hold, trial    Final            -46.9   -464.8   +58.9/+23.6     0         0      76.89%
t14  Shift hold at the clock stage      Final            +17.1   0        +57.3/+23.3     0         0      76.88%
t15  Fragment zero on idle beats        Final, sign-off  +9.9    0        +53.3/+7.0      0         0      76.74%
t16  Memory and upper straps, bumps     Final, sign-off  -6.3    -37.6    +57.2/+10.2     0         0      76.77%
t17  Setup ECO on t16                   Final, sign-off  -4.0    -5.7     ../..           0         0      76.77%
t18  M7 straps every 5.4 um             Final, sign-off  +12.4   0        +58.0/+19.6     0         0      76.76%
t19  Sign-off's extraction in routing   Final, sign-off  +20.9   0        +33.9/+9.6      0         0      76.47%
t20  Routed hold, joint inputs          Final, sign-off  +20.9   0        +33.9/+9.6      0         0      76.47%
===  =================================  ===============  ======  =======  ==============  ========  =====  ======

Notes on the rows:

- t01 to t03 give placement without timing repair, since the flow repairs timing from the
  clock stage on. Hold at placement is the slow corner's, with ideal clocks.
- t05 gives the clock stage's figures: global routing stopped on its overflow.
- t06 gives global routing's figures, since extraction refused the routed layout with its
  violations. t07 to t12 give the figures after routing, on the flow's own extraction.
- t09 passed sign-off's placement, grid, routing, macro and clock checks and every functional
  setup and hold check, and failed removal at the synchronizers in scan shift, output buffers
  at six reset-gated ports and the crossings' reset scheme (record 105). In sign-off t09 read
  +13.6 ps of setup and +3.0 ps of fast-corner hold, and t10 -6.4 ps and +3.6 ps.
- t11 and t12 ran on a newer synthesis of the restructured RTL (23,689 cells and 7,138
  registers, against 23,604 and 7,129 from t03 to t10).
- t12 read +17.3 ps of setup and +18.8 ps of fast-corner hold in sign-off, and missed hold in
  scan shift by 19.6 ps and the slew limit at three pins (record 105).
- t13 and t14 ran on the RTL with the reset gating flop, one AXI access at a time and the
  refused second packet-end, with the reset synchronizers' bypass built from kit cells (23,548
  cells and 7,138 registers). Both repaired hold in scan shift: t13 at the clock stage and after
  global routing, t14 at the clock stage only (record 106). Global routing left 4 tracks on 4
  edges within the detailed router's share in both.
- t14 read +7.1 ps of setup, +16.7 ps of fast-corner hold and +53.0 ps of slow-corner hold in
  scan shift in sign-off, and passed the layout, timing, crossings and constraint checks. Its
  one miss there is the structure check on unread AXI inputs (record 106).
- t15 ran on the RTL of commit 9b81216, in which the command link sends fragment zero on an
  idle beat (23,466 cells and 7,138 registers). The flow's own figures after routing were
  +3.6 ps of setup and +58.7 and +23.0 ps of hold; the row gives sign-off's. Its whole sign-off
  run failed on IR drop at the memory column (record 107).
- t16 has the grid of record 107. The flow read -1.2 ps of setup after routing, and sign-off
  -6.3 ps on twelve event input paths. Its whole sign-off run failed on that setup and on IR
  drop at the partitions (record 108).
- t17 is t16 with the setup ECO stage, which resized 49 cells; the flow then read +8.6 ps and
  sign-off -4.0 ps on four endpoints (hold was not rerun in sign-off's layout checks).
- t18 doubles the M7 straps of the top grid, from every 10.8 um to every 5.4 um, which feed the
  partitions' M6 supply pins, and has the ECO stage, which found nothing to repair. The flow read
  +16.6 ps after routing and sign-off's layout checks +12.4 ps of setup and +19.6 ps of hold at
  FF. Global routing left 4 tracks on 4 edges within the detailed router's share. Its whole
  sign-off run passed every check with the same slack, and IR drop of 1.83% and 1.66% (record
  109).
- t18a to t18c were trials on the way to t19 (record 110). t18a kept 10 ps of hold margin and
  had 3,294 hold buffers, and read +16.4 ps of setup and +10.5 ps of hold at FF in sign-off.
  t18b also took the clock stage's hold margin to 0 ps (3,188 hold buffers). t18c left out the
  router's crosstalk repair, and read -56.2 ps of setup on ``alert_ready`` into the prefetch
  data, so that repair stayed in.
- t19 times the routed stages on sign-off's extraction, keeps 10 ps of hold margin and repairs
  missed hold on the routed wires (commit 86e47cc). It has 2,844 hold buffers against 7,257 in
  t18. Its whole sign-off run passed from a clean clone of commit 5e30442 (record 112). The hold
  column gives the flow's SS figure and sign-off's FF figure.
- t20 is t19 with the routed hold repair timing gates whose inputs carry one signal as switching
  together (commit 01d7101), which added 10 hold buffers on the AXI write data into the
  configuration unit. Sign-off's figures equal t19's, and flat timing at FF went from -0.2 to
  +5.4 ps (record 113). Its first whole sign-off run failed the levels check only, having
  started before the partition's run (record 115). Its whole run in the one ``make signoff``
  call of record 116 passed.


3. Runs of release 1.1
======================

Each row is one run of the release 1.1 ECO stage on the top after the kit update ECO, in the
units of the tables above, with sign-off's figures. Record 118 gives the run.

===  =================================  ===============  ======  =======  ==============  ========  =====  ======
Run  Change                             Stage reached    WNS     TNS      Hold WNS SS/FF  Overflow  DRC    Area
===  =================================  ===============  ======  =======  ==============  ========  =====  ======
f01  Repeat bit, nine cells             Final, sign-off  +16.0   0        +34.7/+7.0      ..        0      76.53%
===  =================================  ===============  ======  =======  ==============  ========  =====  ======

Notes on the rows:

- f01 routed only the nets of its new cells, so global routing's overflow was not measured. Its
  sign-off figures come from the checks of record 118, which were not a whole run; the whole run
  of the ``make signoff`` call of record 119, on the same database, gave the same slack (+16.0 ps
  at SS, +34.7 and +7.0 ps of hold at SS and FF) and area.
- f01's database was built again, byte for byte the same, by the ``make signoff`` call of
  record 120 on commit 95a4fba, whose whole run of it passed, and its run with ``--release`` on
  the same clone passed (31 checks, record included).


4. Runs of release 1.2
======================

Each row is one run of the release 1.2 ECO stage on the release 1.1 top, in the units of the
tables above, with sign-off's figures. Record 121 gives the run.

===  =================================  ===============  ======  =======  ==============  ========  =====  ======
Run  Change                             Stage reached    WNS     TNS      Hold WNS SS/FF  Overflow  DRC    Area
===  =================================  ===============  ======  =======  ==============  ========  =====  ======
g01  Reset copies and two credits       Final, sign-off  +16.5   0        +34.7/+7.0      ..        0      76.53%
===  =================================  ===============  ======  =======  ==============  ========  =====  ======

Notes on the rows:

- g01 routed only the nets of its new cells, so global routing's overflow was not measured. Its
  figures come from the whole sign-off run with ``--record`` of record 121. The stage's own
  report on the scaled extraction gave +16.41 ps of setup at SS and +34.70 and +6.90 ps of hold
  at SS and FF. Six earlier tries of the stage stopped before a database: one on the
  synthesized structure of the credit test (the stage looked for the release 1.1 synthesis's
  NAND3, where the routed top holds a NOR2 of a NAND2 and a NAND4), four on slew limits of the
  hit link's new nets (first one new cell for both the hit link and the reply stage, then cells
  for each group left at the copy's place, since the stage did not yet place new cells, twice,
  then the copy driving 110 um to a trunk buffer placed in the channel between partitions 0 and
  1), and one on a missing record of the start's scan chains. One complete try before g01
  differed from it only in lacking the scan enable's report.
