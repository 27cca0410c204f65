=============================
Hagenia-RCE integration notes
=============================

Hagenia-RCE is handed to chip integration as one hardened block, ``rce_top``, which holds four
copies of the hardened partition ``rce_partition`` and three memories of its own. The block lies
between the literal matcher to the north and the policy engine to the south. It takes events and
packet-ends on its north edge, sends alerts from its south edge and takes configuration, clocks,
resets and test on its west edge. Its supplies come from bumps on its own M9 straps. The
behaviour at the ports is given in the Hagenia-RCE interface and the design in the Hagenia-RCE
specification.

Two states of the design are handed off. The frozen design is layout run r13 for the partition
and t20 for the top, t19 with the routed hold repair of record 113, which added 10 hold buffers.
The ECO design is the same layout after the kit update ECO of the Hagenia-RCE
specification, section 18. The figures of both states come from the whole sign-off runs of the
four databases in one ``make signoff`` call from a clean clone (record 116), which passed every
check. They equal those of the earlier runs of records 006 and 115.


1. Hand-off views
=================

``make handoff`` writes one folder for each level and state, ``build/handoff/LEVEL/frozen`` and
``build/handoff/LEVEL/eco``. ``make handoff-frozen`` and ``make handoff-eco`` write one state
each. The views are taken from the routed layouts as they stand, and nothing is rebuilt on the
way. A missing layout, view or rule file stops make. Each folder holds the files below, with
LEVEL standing for the level's name.

====================  ==========================================================================
File                  Content
====================  ==========================================================================
LEVEL.gds             Layout. The memories are empty cells, since the kit has no layout for them,
                      and the top's holds the partition's layout in its four places.
LEVEL.lef             Abstract with the pins as placed, the supply pins and every routing layer in
                      use blocked over the whole outline
LEVEL_slow.lib        Timing model at SS, 0.63 V, 100 C
LEVEL_typical.lib     Timing model at TT, 0.70 V, 25 C
LEVEL_fast.lib        Timing model at FF, 0.77 V, 0 C
LEVEL.v               Routed netlist without fill cells. The top's instantiates ``rce_partition``
                      as a cell.
LEVEL_slow.spef       Parasitics for SS, extracted from the routed database
LEVEL_typical.spef    Parasitics for TT
LEVEL_fast.spef       Parasitics for FF
LEVEL.func.sdc        Constraints of the functional mode
LEVEL.shift.sdc       Constraints of scan shift
README                Source folder, commit and extraction rules of the folder
====================  ==========================================================================

Every SPEF file of the frozen state is extracted with the kit's rules as installed
(``rcx_patterns.rules``), and every one of the ECO state with the kit update's scaled rules, in
which the capacitance of M2 to M5 is 1.12 times the kit's. ASAP7 has one extraction rule set, so
the three SPEF files of a folder are extracted with the same rules, and each is read with the
timing model of its corner.

The partition's abstract and timing models are the ones that its flow writes for the top. The top's
are written in the same way. Each timing model is written in a session of its own corner, from the
routed database, the flow's parasitics and the functional constraints without ``set_driving_cell``,
with propagated clocks. Its arcs therefore count the clock trees from the clock ports. The scan
paths are in the models too, because the scan enable is left free while they are written. The top's
models of a state are written over the partition's models of the same state.

``make handoff`` then reads every folder back in the layout tool. Every file must be present and
not empty, the abstract, the three timing models and the netlist must have the same pins, both
modes' constraints must read on the netlist with no object query that matches nothing, and every
driver with a load must be annotated in all three SPEF files. The GDS must hold one top cell of
the abstract's size. The top is read with the partition's folder of the same state.
``make handoff-check-bad`` runs the read-back on a partition folder whose abstract has lost one
pin, which must fail. ``make handoff`` on a clean clone of commit b0ed6ff, whose layouts are
those of r13 and t20 and of their ECO, passed the read-back in all four folders as listed
below, and the bad folder failed as it must.

=============  ======  ====  =================  ==========================================
Level          State   Pins  Netlist instances  Drivers without parasitics, all unloaded
=============  ======  ====  =================  ==========================================
rce_partition  Frozen  181   22,531             1
rce_partition  ECO     181   22,586             1
rce_top        Frozen  463   40,517             64
rce_top        ECO     463   40,608             64
=============  ======  ====  =================  ==========================================


2. Outline and pins
===================

The top is 805.95 x 161.19 um and the partition 185 x 123.93 um, the outlines fixed at RTL
freeze. Every signal pin of both levels lies on the outline. The top's pins are listed below by
edge, from the routed DEF of run t20, with the span of the pin centres along the edge.

=====  ============================================================  =====  =========================
Edge   Ports                                                         Layer  Pin centres
=====  ============================================================  =====  =========================
North  ``evt0_*`` to ``evt3_*``, ``end_*``                           M5     x = 282.11 to 436.96 um,
                                                                            181 pins
South  ``alert_*``                                                   M5     x = 322.43 to 328.67 um,
                                                                            66 pins
West   ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``,     M4     y = 138.20 to 158.84 um,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,               216 pins
       ``s_axi_*``
East   None
=====  ============================================================  =====  =========================

The M5 pins are 0.024 um wide and 0.084 um deep, the M4 pins 0.084 um deep and 0.024 um wide.
The layout settings of the top keep the north pins within the centre 30% of the north edge, the
south pins within the centre 20% of the south edge and the west pins north of the memory column,
at least two tracks apart.

The partition's pins are listed below in its own frame, from the routed DEF of run r13.

=====  ===============================================================  =====  =========================
Edge   Ports                                                            Layer  Pin centres
=====  ===============================================================  =====  =========================
North  ``core_clk``, ``core_reset``, ``evt_*``, ``cmd_*``, ``cfg_*``,   M5     x = 147.13 to 182.65 um,
       ``scan_en``, ``scan_in``, ``scan_out``                                  0.24 um apart, 149 pins
South  ``hit_*``                                                        M5     x = 134.27 to 149.15 um,
                                                                               0.48 um apart, 32 pins
=====  ===============================================================  =====  =========================

In the top the partitions stand in one row at y = 22.14 um, from x = 35.52 um, with channels of
9.88 to 9.94 um between them. P0 and P1 are placed as drawn and P2 and P3 mirrored about the
vertical axis, so the pins of every partition face the die centre (Hagenia-RCE specification,
section 13).


3. Layers and keep-outs
=======================

The layers of each level are given below, from the layout settings of each level and its
abstract.

=========  ==========  =========  ===========================================  =====================
Level      Signals     Clocks     Supply                                       Abstract blocks
=========  ==========  =========  ===========================================  =====================
Partition  M2 to M6    M4 to M6   Rails on M1 and M2, straps on M5 and M6,     M1 to M6 over the
                                  supply pins on the M6 straps                 whole outline
Top        M2 to M7    M4 to M7   Rails on M1 and M2, straps on M5 to M9.      M1 to M9 over the
                                  M8 and M9 carry power only.                  whole outline
=========  ==========  =========  ===========================================  =====================

The chip can therefore route nothing across the top, and the top routes across the partitions
only on M7, where its own straps also run. The top's keep-outs for standard cells are listed
below, from its floorplan script.

=========================  =================================================================
Keep-out                   Extent
=========================  =================================================================
Memories                   2.0 um on every side of each of the three memories
Partitions                 1.0 um north and south of each partition
Channels                   Soft blockages in the channels between the partitions. Placement
                           keeps out of them, and repair buffers may stand there.
North and south edges      The core stops 0.54 um (two rows) inside the die, so that strap
                           ends keep clear of the pins
=========================  =================================================================

Inside the partition the taps and the grid keep 2.0 um from each macro.


4. Clocks
=========

The two clocks of each mode are given below (Hagenia-RCE interface, section 3).

============  ===========  ===========  ============================================================
Clock         ``func``     ``shift``    Relation
============  ===========  ===========  ============================================================
``core_clk``  0.909 ns     5.0 ns       Reference
``axi_clk``   1.818 ns     5.0 ns       ``core_clk`` divided by 2 outside the block in ``func``,
                                        with every rising edge on a rising edge of ``core_clk``.
                                        In phase with ``core_clk`` in ``shift``.
============  ===========  ===========  ============================================================

The bridge between the two domains is synchronous and has no synchronizer, so the chip must
deliver the two clocks with at most 20 ps of skew between the two clock ports, at every corner.
The Hagenia-RCE specification, section 11, and the interface, section 3, state this limit as a
condition of chip integration. The constraints of both modes add it to the uncertainty of every
path between the two clocks, which is then 47 ps for setup and 30 ps for hold, against 27 ps and
10 ps within one clock.

Inside the top the ``axi_clk`` tree is balanced to the insertion delay of ``core_clk``. The mean
arrival at the registers is given below, from the whole sign-off runs of t20 and r13 and of the
top ECO and the partition ECO, each cell giving the frozen figure ahead of the ECO one. The timing
models count these trees from the clock ports.

======  ====================  ====================  ==============================
Corner  Top, ``core_clk``     Top, ``axi_clk``      Partition alone, ``core_clk``
======  ====================  ====================  ==============================
SS      785.7 / 796.5 ps      814.6 / 817.2 ps      308.7 / 315.1 ps
TT      567.1 / 575.4 ps      565.0 / 566.7 ps      219.9 / 224.3 ps
FF      439.6 / 446.1 ps      422.3 / 423.4 ps      168.4 / 171.9 ps
======  ====================  ====================  ==============================

Sign-off's port register skew was 20.8 ps at the top and 9.8 ps in the partition in the frozen
runs, and 20.7 ps and 10.0 ps after the ECO (same runs). The top's worst lies in ``shift``, and
in ``func`` it was 11.8 ps before the ECO and 12.2 ps after it.


5. Port timing budgets
======================

Every data input of the top is registered at the pin and every data output comes from a
register at the pin, and the ready and valid outputs then pass one reset gate. ``alert_ready`` is
the exception, and reaches the enables of the alert output register through at most two gates.
Port budgets count from the mean clock arrival at the port registers. The outside delays that the
chip may take are given below in ps, for the maximum, with a minimum of 0 ps everywhere. The
constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output.

=======================================================  ============  ============  ==================
Ports                                                    Clock         ``func``      ``shift``
=======================================================  ============  ============  ==================
``evtN_*``, ``end_*``, the ready outputs included        ``core_clk``  360 each way  1000 each way
``alert_valid``, ``alert_data``, ``alert_ready``         ``core_clk``  410 each way  1000 each way
``s_axi_*``                                              ``axi_clk``   900 each way  1000 each way
``scan_en``, ``test_mode``                               ``core_clk``  360           1000
``scan_in``, ``scan_out``, bits 0 to 14 and 16 to 47     ``core_clk``  Hold only     1000 each way
``scan_in[15]``, ``scan_out[15]``                        ``axi_clk``   Hold only     1000 each way
``core_rst_n``                                           None          See below     1000, ``core_clk``
``axi_rst_n``                                            None          See below     1000, ``axi_clk``
=======================================================  ============  ============  ==================

In ``func`` the scan paths are cut for setup and timed for hold, with 360 ps outside. The two
resets are asynchronous inputs with no input delay. The assertion of ``core_rst_n`` must reach
the clears of its synchronizer, and ``evtN_ready``, ``end_ready`` and ``alert_valid``, within 909
ps, and that of ``axi_rst_n`` must reach its synchronizer and the AXI ready and valid outputs
within 1,818 ps. At an output the receiver's output delay comes out of that time.

Inside the top every partition link is registered on both sides, and the partition's budgets are
given below for a reuse of the partition elsewhere.

======================  ============  ===========  ===========
Ports                   Clock         ``func``     ``shift``
======================  ============  ===========  ===========
Every input and output  ``core_clk``  450          1000
======================  ============  ===========  ===========

The setup corner is SS (0.63 V, 100 C) and the hold corners SS and FF, with 5% on-chip
variation (Hagenia-RCE specification, section 11).


6. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and released through a
synchronizer in the block. Either may be asserted alone while the other domain runs. What each
reset does is given below (Hagenia-RCE interface, section 9, and specification, section 12).

==============  ========================================  ================================================
Reset           Assertion                                 Release
==============  ========================================  ================================================
``core_rst_n``  ``evtN_ready``, ``end_ready`` and         The internal reset ends at the fourth or fifth
                ``alert_valid`` fall with the port.       ``core_clk`` edge after the port rises. AXI
                The internal reset asserts at the         accesses other than STATUS get SLVERR while the
                second ``core_clk`` edge.                 core reset is in effect, which ends at most 8
                                                          ``core_clk`` cycles after the release.
``axi_rst_n``   ``s_axi_awready``, ``s_axi_wready``,      ``s_axi_awready`` and ``s_axi_arready`` stay low
                ``s_axi_bvalid``, ``s_axi_arready``       until the internal reset has ended and the
                and ``s_axi_rvalid`` fall with the        core's configuration path has no access in
                port.                                     flight.
==============  ========================================  ================================================

A core reset clears the lane registers, queues, flags, vectors, batch state, completion queue,
bitmaps, alert FIFO and counters, and sets CONTROL.enable to 1. It keeps the fragment table, rule
masks, rule actions and flow tags. An AXI reset clears the AXI slave and STATUS, and the event,
packet-end and alert links run on. Because the memories have no reset, every fragment entry and
action word must be written before traffic (Hagenia-RCE interface, section 8.7). The partitions
take the core reset from the top as ``core_reset``, active high and synchronous, two cycles after
the top's own logic, and the top drops their hit words and configuration replies until then. A
pulse of ``core_rst_n`` of any length, one that holds no ``core_clk`` edge included, resets the
core whole.


7. Test
=======

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, both
clocks run at 200 MHz in phase, and ``test_mode`` makes the internal resets follow
``core_rst_n`` and ``axi_rst_n`` directly, so that the tester controls them. ``scan_en`` is also
the test enable of every clock gate.

The 48 scan inputs and outputs of the top reach the chains listed below. The lengths are those
that scan stitching wrote into the placement logs of runs t20 and r13, and the polarity is that
of the scan shift check on the routed netlists of the same runs (``make checks``, record 116).

==========================  ==============================  ============  ===========  ================
``scan_in`` / ``scan_out``  Chain                           Clock         Flops        At ``scan_out``
==========================  ==============================  ============  ===========  ================
Bit 0                       Top chain 0                     ``core_clk``  467          Inverted
Bits 1 to 14                Top chains 1 to 14              ``core_clk``  468 each     Not inverted
Bit 15                      Top chain 15                    ``axi_clk``   113          Inverted
Bit 16 + 8p + c             Chain c of partition p          ``core_clk``  430 each     Not inverted
==========================  ==============================  ============  ===========  ================

The chains are stitched by location after global placement, each on one clock and with at most 500
flops. Every link inverts, because ASAP7's scan flop has only an inverted output, and a chain of odd
length returns its pattern inverted. The partitions' chains are wired straight from the top's ports
to the partitions' own ``scan_in`` and ``scan_out``. The top's chains hold 7,132 flops and each
partition's 3,440.


8. Power
========

The top's grid is listed below, from its layout settings. Each strap is one of a VDD and VSS
pair, with the spacing inside the pair, and the offset is that of the first VDD strap from the
core edge.

======  ==========  ==========  ==========  ===========  ================================
Layer   Width (um)  Space (um)  Pitch (um)  Offset (um)  Use
======  ==========  ==========  ==========  ===========  ================================
M1, M2  0.018       None        0.54        0            Cell rails
M5      0.12        0.072       5.4         0.300        Straps
M6      0.288       0.096       5.4         0.513        Straps
M7      0.544       2.156       5.4         2.000        Straps, also over the partitions
M8      1.4         1.1         5.0         4.960        Bump feed
M9      1.4         1.1         5.0         5.000        Bump feed
======  ==========  ==========  ==========  ===========  ================================

The memory column has M5 straps every 2.7 um across the memories' M4 supply bars and M7 straps
every 3 um above them. The partition's supply pins are its M6 straps, a VDD and VSS pair every
5.4 um across its whole width, and the top joins them from its M7 straps.

The chip feeds each rail from bump pads of 16 um at a 50 um pitch on the M9 straps, which are the
top's power sources. VDD pads are centred at x = 8 + 50i um and y = 15.5 + 50j um, and VSS pads 25
um further in both axes, so that every pad lands on three M9 straps of its rail (Hagenia-RCE
specification, section 14). Over the die this gives 16 columns and 3 rows of pads, 48 for each
rail, and sign-off feeds each pad at three points 6 um apart on each of its three straps.
The top's abstract has its supply pins only where the M1, M2, M6 and M8 straps end at the west and
east edges. The M9 straps under the bumps lie under its blockage.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.
The shares and the drops of both states are given below, each cell giving the frozen figure ahead
of the ECO one.

=========  ======  ===============  ===============  ===============================================
Level      Share   VDD              VSS              Runs, whole sign-off
=========  ======  ===============  ===============  ===============================================
Partition  1.0%    0.87% / 0.87%    0.83% / 0.83%    r13 and partition ECO (record 116)
Top        2.0%    1.83% / 1.83%    1.66% / 1.66%    t20 and top ECO (record 116)
Sum        3.0%    2.70% / 2.70%    2.49% / 2.49%    Partition and top added
=========  ======  ===============  ===============  ===============================================

Power on the bench's sustained workload at TT was 55.25 mW for a partition (r13) and 248.9 mW
for the top with its four partitions (t20), each partition counted with the figure of its own run
(record 116). After the ECO it was 55.28 mW for a partition and 249.2 mW for the top
(record 116). Both figures, and the drops, rest on the assumed macro power of 13 mW for each
partition and 4 mW for the top's memories (Hagenia-RCE specification, section 10).


9. Kit rules of each database
=============================

The kit rules that each state's databases are built and judged against are given below.

======  ==================================================  ======================================
State   Cells                                               Extraction
======  ==================================================  ======================================
Frozen  The kit's RVT and LVT libraries as installed, no    The kit's ``rcx_patterns.rules``
        SLVT library, with the flow's own don't-use list
        (flops without a scan twin, latches, negative-edge
        flops, and the scan flops and clock gates, which
        the flow and the wrappers place)
ECO     The same, and the kit update's don't-use list       The kit update's rules, with the
        (the xp33 size of every cell that also comes in a   capacitance of M2 to M5 raised by 12%
        larger size, and every SLVT sequential cell)
======  ==================================================  ======================================

The frozen databases meet the kit as installed and are not held to the kit update, whose list
only the ECO applies. The ECO keeps the outline, pins and macro placement of the frozen design,
and no banned instance may remain at any level (Hagenia-RCE specification, section 18). The ECO
changed 6,678 instances of the partition and 11,693 of the top, which the changed-instance lists
give one by one with the reason (``doc/eco``).

The sign-off figures of both states are given below, from the runs of record 116. Flat timing is
the project's own check across the hierarchy, on sign-off's parasitics of both levels, in the
functional mode and in scan shift.

================================  ===============  ===============  =================  =================
Figure                            Partition, r13   Partition ECO    Top, t20           Top ECO
================================  ===============  ===============  =================  =================
Setup slack, SS, ``func``         +68.4 ps         +33.9 ps         +20.9 ps           +16.6 ps
Hold slack, FF                    +14.7 ps         +23.5 ps         +9.6 ps            +7.0 ps
Hold slack, SS                    +35.5 ps         +41.9 ps         +33.9 ps           +34.7 ps
Flat timing, SS setup / FF hold   In the top's     In the top's     +20.5 / +5.4 ps    +16.3 / +5.3 ps
                                  figure           figure
Flat timing in shift, FF hold     In the top's     In the top's     +5.4 ps            +5.3 ps
                                  figure           figure
DRC violations in judged windows  0 in 50 of 247   0 in 50 of 247   0 in 276 of 1,377  0 in 276 of 1,377
================================  ===============  ===============  =================  =================


10. What the views rest on
==========================

The hand-off views rest on the following, which the chip's own checks should allow for.

* The kit's memory timing views are typical only. Every memory arc carries a 10% derate at all
  three corners, and the timing figures that rest on these arcs are estimates.
* Power and IR drop rest on the assumed macro power of section 8, not on memory models.
* Sign-off's DRC deck runs on a sample of windows, 276 of the top's 1,377 and 50 of the
  partition's 247. A second draw (``--seed 2``) passed on r13 and t18 (record 109), on the
  partition ECO and the top ECO (record 115) and on t20 (record 116). No run has covered every
  window. The deck leaves unjudged 376,000 to 380,000 markers at the top and 22,000 to
  24,000 in the partition, in rules that the kit's stock blocks break too (records 109 and 115).
* The hand-off SPEF files are the flow's own extraction, which uses sign-off's via resistances
  since record 110. On the worst 100 setup and hold endpoints of r13 and t18, the flow's timing
  on that extraction came within 1.0 ps of sign-off's, except on paths that end at output ports,
  which the flow's timer reads worse (record 110).
* The model writer leaves out the exceptions that name ``-to`` or ``-through`` points. At the top
  these are the setup cut to ``scan_out``, the reset maximum delays and the scan enable's
  multicycle paths, so the top's models can be tighter than its constraints on those paths.
* The top was timed in sign-off with the partition's models, which leave out the paths inside
  the partition. Flat timing across the hierarchy, with sign-off's parasitics of both levels,
  gave the figures of section 9.
* The constraints source the sign-off command's SDC procedures, ``/opt/signoff/sdc.tcl``, whose
  ``at_mean_arrival`` counts the port budgets from the mean clock arrival at the port registers.


11. Release 1.1
===============

Release 1.1 gives bit 30 of a rule's action word the function of a repeat bit (Hagenia-RCE
interface, sections 5.2 and 8.5). It is a functional ECO of the top after the kit update ECO,
with the partition unchanged. The changes seen by chip integration are listed below.

=====================  =========================================================================
Item                   Change in release 1.1
=====================  =========================================================================
Pins                   None. Outline, pins, pin order and macro placement equal those of the
                       top after the kit update ECO.
Alert word             None in its fields. A repeat alert can share the flow tag, context and
                       alert ID of another alert of its packet.
Action word, bit 30    Repeat bit. Software written for release 1.0 must write it as 0.
ALERT_COUNT            Counts repeat alerts as well.
DROP_COUNT             Counts only plain rules' drops.
INFO                   Unchanged, so software cannot read the release from it.
Scan                   One flop more on ``core_clk`` chain 6 (469 flops). No scan port changes.
=====================  =========================================================================

``make handoff`` (or ``make handoff-release-1.1``) writes the release 1.1 views of the top in
``build/handoff/rce_top/release_1_1``, beside the released ``frozen`` and ``eco`` folders, and
reads them back as it reads the others. The partition's views of release 1.1 are those of the
kit update ECO, in ``build/handoff/rce_partition/eco``.

==================  ==============================================================================
View of the top     Release 1.1 against the kit update ECO
==================  ==============================================================================
GDS                 Take again: nine cells added, 24 nets routed again
Netlist             Take again: nine cells added
SPEF, each corner   Take again: the nets of the new cells and those routed again
Liberty, SS/TT/FF   Take again: arcs moved by up to 6.6 ps at SS, 4.0 ps at TT and 2.8 ps at FF,
                    from the new cells and the nets routed again
LEF abstract        Unchanged, byte for byte
SDC, both modes     Unchanged
==================  ==============================================================================

The differences were read from the views that the ``make signoff`` call of record 119 built and
read back from a clean clone; a build in another checkout gave the same views byte for byte.


12. Release 1.2
===============

Release 1.2 mends two defects of release 1.1 in the top (Hagenia-RCE specification, section 21):
a core reset pulse that holds no ``core_clk`` edge now resets the core whole, and a stall of
``alert_ready`` no longer holds configuration accesses back. It is a functional ECO of the
release 1.1 top, with the partition unchanged. The changes seen by chip integration are listed
below.

=====================  =========================================================================
Item                   Change in release 1.2
=====================  =========================================================================
Pins                   None. Outline, pins, pin order and macro placement equal those of the
                       release 1.1 top.
Core reset             Any pulse of ``core_rst_n`` resets the core whole (section 6). The
                       release edges are those of release 1.1.
Configuration access   Answered while ``alert_ready`` is low, as in any other stall.
Register map, INFO     Unchanged, so software cannot read the release from INFO.
Scan                   No flop added. Chains, their order and the scan ports are unchanged.
=====================  =========================================================================

``make handoff`` (or ``make handoff-release-1.2``) writes the release 1.2 views of the top in
``build/handoff/rce_top/release_1_2`` and reads them back as it reads the others. The partition's
views of release 1.2 are those of the kit update ECO, in ``build/handoff/rce_partition/eco``.

==================  ==============================================================================
View of the top     Release 1.2 against release 1.1
==================  ==============================================================================
GDS                 Take again: eight cells added and one replaced, 20 nets routed again
Netlist             Take again: the same cells
SPEF, each corner   Take again: the nets of the new cells and those routed again
Liberty, SS/TT/FF   Take again: arcs moved by up to 2.5 ps at SS, 1.6 ps at TT and 1.5 ps at FF
LEF abstract        Unchanged, byte for byte
SDC, both modes     Unchanged
==================  ==============================================================================

The differences were read from the views of both releases that ``make handoff-release-1.1`` and
``make handoff-release-1.2`` built in one checkout at commit 128a5f7, with changes to the
documents only (record 121).
