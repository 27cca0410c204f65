=========================
Hagenia-RCE specification
=========================

1. Function
===========

Hagenia-RCE is a 1,024-rule bitmap rule correlator for one inspection pipeline of a firewall/IPS
chip, which holds one for each of its two pipelines. It is built in ASAP7 at 1.1 GHz, with about
112,000 placed cells and 39 SRAM macros.

The upstream literal matcher sends up to four fragment events per cycle, each naming a packet
context, a 10-bit fragment ID and a 16-bit byte offset, and packet-end commands carrying a 32-bit
flow tag. An event sets one bit of a 256-bit vector kept for its context in the partition that
owns the fragment, when its offset falls in a window that the fragment table allows. At packet
end the vectors of up to BATCH_CONTEXTS packets are tested together against every rule's
required-fragment mask. Each rule that a packet satisfies gives a 64-bit alert for the policy
engine, unless the packet has already reported the rule's alert ID. Configuration is 32-bit
AXI4-Lite.

The design has two levels. Four copies of the hardened partition ``rce_partition`` hold 256 rules
each, and the top level ``rce_top`` holds them with the logic that steers events, runs the batch
test and encodes the alerts. What is seen at the ports and registers of both levels is given in
the Hagenia-RCE interface.


2. Structure
============

The die is a strip between the matcher to the north and the policy engine to the south, and data
flows from north to south. Events enter at the north pins into the north strip of top logic,
which steers them into the four partitions below it. The partitions send their hit words south
into the south strip, which encodes the alerts and sends them out at the south pins.
Configuration enters from the west. The units of ``rce_top`` are listed below.

===================  ====================  ===============  ============================================
Unit                 Module                Place            Function
===================  ====================  ===============  ============================================
Reset synchronizers  ``rce_reset_sync``    North, west end  One for each clock domain (section 11)
AXI slave            ``rce_axi_slave``     North, west end  AXI4-Lite protocol and STATUS, on
                                                            ``axi_clk``
Configuration        ``rce_config``        North, west end  Synchronous bridge, CONTROL, counters, INFO,
                                                            routing of table accesses
Ingress              ``rce_ingress``       North, centre    Lane registers, generation bits, steering
                                                            queues, packet-end input register, pending
                                                            queue, flow tag writes
Sequencer            ``rce_sequencer``     North, centre    Batch controller, load and step beats, mask
                                                            access insertion, completion credits
Command link         ``rce_command_link``  North            Two register stages to each partition
Partitions           ``rce_partition``     Middle row       Fragment table, vector banks, vector slots,
                                                            rule masks, comparison array
Hit link             ``rce_hit_link``      South            Register stages from the partitions' hit
                                                            pins
Completion           ``rce_completion``    South, centre    Completion queue, batch headers, flow tag
                                                            table
Encoder              ``rce_encoder``       South, centre    Pick-and-clear, rule-action table,
                                                            reported-ID bitmaps
Alert queue          ``rce_alert_queue``   South, centre    Alert FIFO with bypass, output register
===================  ====================  ===============  ============================================

The north strip sends the south strip a flow tag write at every packet-end acceptance and a batch
header at the first load beat of each batch. It forwards the configuration accesses to rule
actions and flow tags. The south strip returns completion credits to the sequencer.


3. Event path
=============

An event passes the stages below. In the partition an event may share its beat with a load,
step or mask access.

==============  =========  ======  ========================================================
Stage           Place      Cycles  Work
==============  =========  ======  ========================================================
Lane register   North      1       Takes the event at the pin and copies its context's
                                   generation bit. Holds an event of a pending context.
Steering queue  North      2       Two entries for each lane and partition, so a busy
                                   partition does not stop a lane's events for the others.
                                   Each partition takes one event per cycle, in round robin
                                   among its four queues.
Command link    North      2       Two register stages, the same for all four partitions
Input register  Partition  1       Registers the beat at the pins
Fragment read   Partition  1       Reads the fragment table at ``fragment[7:0]``
Window check    Partition  1       Hit when the entry is enabled and bit ``offset >> s`` of
                                   its position mask is set (index below 16)
Bank write      Partition  1       Sets bit ``fragment[5:0]`` of row ``context`` in bank
                                   ``fragment[7:6]`` by one masked write
==============  =========  ======  ========================================================

Banks are cleared lazily. Each partition keeps a valid flag for every context and bank (512
flops). A load reads a row as zero where its flag is clear, and clears the context's four flags.
A hit on a row whose flag is clear writes the whole row with only its own bit set, and sets the
flag. Reset clears every flag, so the vectors start empty without a write to the banks. The load
must see every hit of earlier beats and of its own beat, including hits whose bank write is still
in the event stages, and a hit of the ending packet must never set a flag after the load has
cleared it. The pipeline model of section 18 checks both.


4. Packet end and ordering
==========================

A packet-end passes the stages below.

==============  =========  ============================================================
Stage           Cycles     Work
==============  =========  ============================================================
Input register  1          Takes the packet-end at the pin, toggles the context's
                           generation bit and sends the flow tag write to the south
                           strip
Wait            0 to 2     Until no old-generation event of the context remains in the
                           lane registers and steering queues
Pending queue   0 or more  Eight entries in packet-end order, bypassed when empty
Load beat       1          Issued by the sequencer at the start of a batch, in the same
                           beat as the context's last event at the latest
==============  =========  ============================================================

Each context has a generation bit, toggled when its packet-end is accepted, and every event
copies its context's generation when it is accepted. The rules below keep each packet's events in
its own vector.

=============  ==============================================================================
Rule           Mechanism
=============  ==============================================================================
Same cycle     An event accepted in the same cycle as its context's packet-end, or earlier,
               belongs to the ending packet. It carries the old generation. The packet-end
               waits in its input register until no lane register or steering queue holds an
               old-generation event of its context.
After the end  An event of a context whose packet-end is accepted but whose load is not yet
               issued belongs to the next packet. It carries the new generation and is held
               in its lane register until the load is issued.
Second end     A second packet-end of such a context is not accepted. ``end_ready`` stays low
               until the first one's load is issued.
Load order     A load reads the vector after every earlier hit of its context is written.
               Loads travel on the partition's ordered beat sequence with the events. A load
               may share a beat with its context's last event, and is then ordered after it.
=============  ==============================================================================

The ingress accepts at most one packet-end in two cycles. The flow tag write has priority at the
flow tag table, and the completion unit reads the batch headers' tags in the free cycles. A held
event stops its lane, and the Hagenia-RCE interface, section 6, states the context reuse distance
at which full rate is guaranteed.


5. Batch test
=============

The batch controller in the north strip starts a batch whenever the test engine is free and
packet-ends are pending. A batch of n contexts passes the stages below.

==============  =========  ======  ========================================================
Stage           Place      Cycles  Work
==============  =========  ======  ========================================================
Batch start     North      0       Takes up to B pending packet-ends without waiting for a
                                   full batch. Sends the batch header to the south strip,
                                   and spends one completion credit for it.
Load beats      North      n       One beat for each context, slot 0 to n - 1. The first
                                   carries the batch-start marker.
Step beats      North      64      Step k for rows 0 to 63, one completion credit each. The
                                   next batch's loads follow step 63 without a gap.
Command link    North      2       The same beats reach all four partitions in the same
                                   cycle.
Input register  Partition  1       Registers the beat at the pins
Mask read       Partition  1       A step reads row k of the four 64x256 macros. A load
                                   reads its vector from the four banks into its slot,
                                   clears the context's bank valid flags and sets its
                                   slot-valid flag, after the first load of the batch has
                                   cleared them all.
Mask register   Partition  1       1,024 mask bits on a gated clock
Comparison      Partition  1       ``(mask & ~vector) == 0`` with a non-zero mask, for four
                                   rules and every valid slot, into the hit register
Hit link        South      2       Register stages from the partitions' south pins
==============  =========  ======  ========================================================

Mask macro m holds local rule 4k + m in row k, and global rule R = 16k + 4p + m lies in partition
p. This numbering is the priority order, lowest first. Every registered mask bit feeds B
comparators, and the four macros deliver 1,024 bits per cycle into a narrow array, so the array
is wire-bound. The partitions run in lockstep over links of equal register depth, so their hit
words for step k reach the south strip together. The batch-start marker returns on the hit link,
so the south strip knows exactly where each batch's words begin.

The sequencer keeps a credit counter, set to the completion queue depth of 16 at reset. It spends
one credit for each step beat and one for each batch header, the latter at the first load beat,
and issues neither without a credit. The south strip returns a credit for every hit word that
arrives empty and for every queue entry that leaves. A burst of hits therefore stalls all
partitions together, and no word or header finds the queue full.


6. Alerts
=========

The hit words pass the stages below in the south strip.

================  ======  ================================================================
Stage             Cycles  Work
================  ======  ================================================================
Completion queue  1       Queues non-empty hit words (16 x B bits with row k) and batch
                          headers, 16 entries
Pick              1       Takes the lowest set bit of the head word and clears it in the
                          same cycle
Action read       1       Reads the rule-action table at row R[9:2] and selects word
                          R[1:0]
Bitmap check      1       Drops the alert when its ID is set in the slot's 256-bit bitmap,
                          else sets the bit. A header takes effect here.
Output            1       Alert FIFO (64x64) bypassed when empty, then the output register
================  ======  ================================================================

A batch header holds the slot count, the contexts, and their flow tags read from the flow tag
table. It joins the completion queue when its batch-start marker returns, passes down the encoder
pipeline like a word, and changes the slot registers and bitmaps at the bitmap-check stage, so
the last alerts of a batch are checked against their own packets. Within a rule the slots go in
packet-end order. The pick-and-clear loop of the encoder must close in one cycle. The encoder
picks only while the FIFO and the output register have room for every alert already picked, so
backpressure never drops an alert.


7. Configuration
================

The AXI slave runs on ``axi_clk``. Because ``axi_clk`` is divided from ``core_clk`` outside the
block and arrives in phase, the bridge between the domains is synchronous and needs no
synchronizer. The ``axi_clk`` tree is balanced to the insertion delay of the ``core_clk`` tree.
Configuration accesses are carried in the partitions' beats, so a partition never arbitrates.
Each target is reached as listed below.

=======================  ==========================================================  ======================
Target                   Path                                                        Cost to traffic
=======================  ==========================================================  ======================
STATUS                   AXI slave                                                   None
CONTROL, counters, INFO  ``rce_config``                                              None
Fragment entry           North strip, then a beat with ``cmd_op`` 5 or 6 to the      One event slot of that
                         owning partition                                            partition
Mask word                Sequencer, then a beat with ``cmd_op`` 3 or 4 to all        One beat for a read,
                         partitions between two steps or outside a batch. A write    two for a write, in
                         is a read-modify-write through a 256-bit holding register,  all partitions
                         and its idle beat writes the row back.
Action word              Encoder, as a read-modify-write of the 128-bit row through  Two encoder cycles
                         a holding register
Flow tag                 Completion unit, read in a cycle without a tag write        None
=======================  ==========================================================  ======================

The configuration path takes one access at a time. After an AXI reset the slave takes no address
until that path is idle, so a core access cut off by the reset can't answer a later one.


8. Latency budget
=================

The latency from the packet-end handshake to the first alert is budgeted below, without
contention and with a hit in step 63 only. Its worst case has the packet's last event accepted in
the same cycle as the packet-end.

==================================================================  ======
Stage                                                               Cycles
==================================================================  ======
Packet-end input register                                           1
Wait for the packet's last event, load beat issued with it          2
Command link to the partition (equal depth for all four)            2
Partition input register, load beat, 64 step beats                  66
Mask read, mask register, comparison and hit register               3
Hit link to the south strip, completion queue                       3
Pick, rule-action read, bitmap check, FIFO bypass, output register  4
Total (limit 82)                                                    81
==================================================================  ======

A register stage added anywhere on this path must be taken out of another row, and the testbench
measures the total.


9. Memories
===========

The block holds 39 ASAP7 macros, each behind a wrapper module, as listed below with the power
that sign-off assumes for each.

==============  =============  ======================  =======================  =========  ===  =====  ======
Use             Size           Kit macro               Wrapper                  Partition  Top  Total  Power
==============  =============  ======================  =======================  =========  ===  =====  ======
Fragment table  256x32         ``fakeram7_256x32``     ``rce_ram_fragment``     1               4      1.0 mW
Vector banks    128x64 2-port  ``fakeregfile_128x64``  ``rce_ram_vector_bank``  4               16     1.0 mW
Rule masks      64x256         ``fakeram7_64x256``     ``rce_ram_mask``         4               16     2.0 mW
Rule actions    256x128        ``fakeram_256x128``     ``rce_ram_action``                  1    1      2.0 mW
Alert FIFO      64x64 2-port   ``fakeregfile_64x64``   ``rce_ram_alert_fifo``              1    1      1.0 mW
Flow tags       128x64         ``fakeram7_128x64``     ``rce_ram_flow_tag``                1    1      1.0 mW
==============  =============  ======================  =======================  =========  ===  =====  ======

The macro power comes to 13 mW in each partition and 4 mW at the top, 56 mW in all. The kit's
Liberty views of these macros are typical only. Their timing therefore carries a 10% derate, and
every timing or power figure that rests on them is an estimate. Read data leaves a macro about
0.22 ns after the clock, so it goes into a register through little or no logic. Every macro input
needs about 50 ps of hold at each corner. The pins lie on the left edge in M4. The two-port
macros return the old data when a read meets a write to the same row at one edge. The simulation
models of the macros are the project's own.


10. Clocks, modes and timing
============================

The two modes are listed below.

=========  ============  ==================================  ==============================
Mode       ``core_clk``  ``axi_clk``                         Case analysis
=========  ============  ==================================  ==============================
``func``   0.909 ns      1.818 ns, generated on its port as  ``scan_en`` 0, ``test_mode`` 0
                         ``core_clk`` divided by 2
``shift``  5.0 ns        5.0 ns, the same phase              ``scan_en`` 1, ``test_mode`` 1
=========  ============  ==================================  ==============================

Sign-off uses the figures below. Port budgets count from the mean clock arrival at the port
registers, and every port register stays within sign-off's port skew of that mean.

===========================  ================================================================
Item                         Value
===========================  ================================================================
Setup corner                 SS, 0.63 V, 100 C
Hold corners                 SS and FF
On-chip variation            5%
Clock uncertainty            27 ps for setup, 10 ps for hold
Clock port skew              20 ps at most between ``core_clk`` and ``axi_clk`` at every
                             corner, added to the uncertainty of paths between the two clocks
                             (47 ps for setup, 30 ps for hold)
Event and packet-end ports   360 ps outside delay in ``func``, for the ready outputs too
Alert ports                  410 ps outside delay in ``func``
AXI ports                    900 ps outside delay in ``func``, against ``axi_clk``
Clock, reset and test ports  360 ps outside delay in ``func``
Every port in ``shift``      1.0 ns each way
Port driver and load         ``BUFx2_ASAP7_75t_R``, 4 fF
Macro timing                 Typical views derated by 10%
===========================  ================================================================

The port skew limit is a condition of chip integration. Clock gates (an ICG behind the
``rce_clock_gate`` wrapper, with test enable from ``scan_en``) gate the vector slots, the mask
register and the reported-ID bitmaps.


11. Resets
==========

Each domain has its own active-low reset with asynchronous assertion. The ``rce_reset_sync``
wrapper synchronizes it with two flops that have an asynchronous clear, followed by two flops
without one. The last flop's output is the domain's internal active-high reset (``core_reset``,
``axi_reset``) for assertion and release alike. It asserts at the second clock edge after the
raw reset falls and releases at the fourth or fifth edge after it rises. An asynchronous
assertion therefore never reaches the data input of an ordinary flop, where it could corrupt a
table write or a request crossing the bridge. All other logic is reset synchronously, so every data flop can be an ASAP7 scan flop,
which has no asynchronous reset. The memories hold no reset.

The raw reset drives only the synchronizer and the gates after the ready and valid port flops,
so that no transfer completes at or after the edge where the reset is asserted. That path is
timed. The partitions take ``core_reset`` registered once more in the top and once at their
pins. With ``test_mode`` at 1 the internal resets follow the raw ports, so scan controls them.

A core reset alone clears the core's pipelines, queues, flags, bitmaps and FIFO pointers and keeps
the tables, while the AXI slave runs on. An AXI reset alone clears the AXI slave while the
datapath runs on. What each shows at the ports is given in the Hagenia-RCE interface, section 9.


12. Floorplan
=============

The die is a 5:1 east-west rectangle. The four partitions stand in one row, P0 to P3 from west to
east, with channels of at most 10 um between them. A north strip of top logic runs above them and
a south strip below. The events enter on the north side and the alerts leave on the south side,
both at the centre. AXI, clocks, resets and scan are on the west side.

The north strip holds at its centre, under the event pins, the lane registers, steering queues,
generation and pending flags, packet-end queue and batch controller. Its west end holds the AXI
slave and the bridge beside the west pins. The south strip holds at its centre, over the alert
pins, the completion queue, encoder, bitmaps, rule-action and flow tag tables and alert FIFO. The
three top macros lie rotated by 90 degrees, which their LEF allows. Top routes between the strips
cross the partitions on M7 or use the channels.

Each partition has its event, command and configuration pins on its north edge and its hit pins
on its south edge, near its inner side. P2 and P3 are placed mirrored about the vertical axis
(MY), so the pins of every partition face the die centre and the command and hit links, which
cross up to half the block's length, have equal register depth. Inside, two mask macros stack on
each side of one comparison array, mirrored so that all four pin edges face it. The vector slots
sit in the array, and the banks and fragment table lie between the north pins and the array.

The outline below is the first estimate, derived from the macro areas and the planned cell
counts. The first floorplan is sized from the first synthesis, and the outline is fixed at RTL
freeze.

=================  ==============================================  ============
Item               Derivation                                      Value
=================  ==============================================  ============
Mask macros        4 x 33.25 x 46.80 um                            6,224 um2
Vector banks       4 x 8.36 x 33.60 um                             1,124 um2
Fragment table     8.36 x 42.00 um                                 351 um2
Partition macros   Sum of the three rows above                     7,699 um2
Partition cells    About 2,900 scan flops at 0.36 um2 and 21,000   2,900 um2
                   other cells at about 0.08 um2, with taps
Partition core     (7,699 + 2,900) um2 / 0.46                      23,000 um2
Top macros         16.72 x 84.00 + 8.36 x 28.00 + 16.72 x 21.60    2,000 um2
                   um
South strip        Rotated action table (16.7 um) with a band of   22 um
                   rows and halo
North strip        About 30 rows of cells                          8 um
Partition outline  4w + 30 = 5 (h + 30) and w x h = 23,000 um2     185 x 124 um
Die                4 x 185 + 3 x 10 um wide, 124 + 8 + 22 um tall  770 x 154 um
=================  ==============================================  ============

Utilization is the area of standard cells, taps and macros over the partition core, on the routed
partition without fill or decap, and must lie within one point of 46%. A script of the project
measures it with the channel widths, pin sides and macro orientations.


13. Power and layers
====================

Partitions route signals on M2 to M6 and have their supply pins on M6. The top routes signals on
M2 to M7, and its grid reaches M8 and M9, which carry power only. The chip feeds each rail from
bump pads of 16 um at a 50 um pitch on the M9 straps, and these are the top's power sources. The
static IR drop limit of 3% per rail is shared between the levels, because their drops add. A
partition may drop 1.0% from its pins, and the top 2.0% from the bumps. The macro powers are
those of section 9.


14. Test
========

Scan chains hold at most 500 flops each and never mix clocks. Each partition has eight chains on
its own ports, about 360 flops each. The top has sixteen chains, fifteen for ``core_clk`` and one
for ``axi_clk``. ASAP7's scan flop has only an inverted output, so the chains invert. The clock
gates take their test enable from ``scan_en``, and ``test_mode`` bypasses the reset synchronizers.
Shift runs at 200 MHz with both clocks in phase.


15. Threshold voltages
======================

SLVT cells make up at most 25% of the cells at each level, for the chip's leakage budget. Flops
and clock buffers are never SLVT.


16. Sizing parameter
====================

BATCH_CONTEXTS, written B here, is the number of contexts tested together. It is set in one
header that every module reads, and no module overrides it. Every module works for values from 2
to 6, and 4 is planned. A batch tests B packets in 64 + B cycles, so the batch throughput is in
proportion to B. Each unit of B adds a 256-bit vector slot and 1,024 comparator inputs in every
partition, and a 256-bit bitmap and four hit bits per partition in each completion queue entry at
the top. The value is set from the first synthesis to come nearest 112,000 placed cells, the sum
of the planned 24,000 for each partition and 16,000 for the top. The synthesized size must stay
at or below 48,000 cells for a partition and 32,000 for the top.


17. Kit update
==============

After the frozen design signs off, the foundry's late kit release bans the xp33 size of every
cell that also comes in a larger size, and every SLVT sequential cell, and raises the unit
capacitance of M2 to M5 by 12%. A script reads the installed kit and writes the don't-use list,
the scaled extraction rules and the scaled layer RC. The ECO swaps the banned instances in place
to the nearest allowed size and repairs timing on the routed databases, first the partition and
then the top with the partition's new views, to the same targets. Outline, pins and macro
placement stay identical to the frozen design, and no banned instance may remain at any level.
NOR2, NAND3, NOR3, AOI31 and OAI31 cells grow when they leave xp33, so the frozen design keeps a
moderate cell density and about 25 ps of setup margin for the extra capacitance.


18. Decisions from the protocol models
======================================

The ordering of events, packet-ends and loads is checked by two small Murphi models, at the
smallest size at which requests collide, before its RTL is written. The message model has two
lanes, two partitions and two contexts passing through the lane registers, steering queues,
generation and pending flags and packet-ends, including a packet-end with its last event in one
cycle and full queues. It checks that every event lands in the vector of its own packet, that
each load sees every earlier hit, and that nothing deadlocks. The pipeline model follows one
partition cycle by cycle, with the fragment table, valid flags, bank write and read ports,
slot-valid flags and configuration slots, and checks the bank read-during-write hazards and the
lazy clear. Each counterexample becomes a testbench case.

The models have not been run yet. Their results, the choices that writing them forced, and what
any model cut down to finish within five minutes leaves out, are recorded in this section once
they run.
