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
engine, unless the packet has already reported the rule's alert ID. From release 1.1 a rule whose
repeat bit is set gives its alert in every case and reports no ID (section 20). Configuration is
32-bit AXI4-Lite.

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
Reset synchronizers  ``rce_reset_sync``    North, west end  One for each clock domain (section 12)
AXI slave            ``rce_axi_slave``     North, west end  AXI4-Lite protocol, AXI port registers and
                                                            STATUS, on ``axi_clk``
Configuration        ``rce_config``        North, west end  Synchronous bridge, CONTROL, counters, INFO,
                                                            routing of table accesses
Ingress              ``rce_ingress``       North, centre    Lane registers, steering queues, closing
                                                            and held flags, packet-end input register,
                                                            pending queue, flow tag writes
Sequencer            ``rce_sequencer``     North, centre    Batch controller, load and step beats,
                                                            configuration beat insertion, completion
                                                            credits
Command link         ``rce_command_link``  North            Two register stages to each partition
Partitions           ``rce_partition``     Middle row       Fragment table, vector banks, vector slots,
                                                            rule masks, comparison array
Hit link             ``rce_hit_link``      South            Two register stages from the partitions'
                                                            hit pins
Completion           ``rce_completion``    South, centre    Completion queue, batch header buffer, flow
                                                            tag table, credit return
Encoder              ``rce_encoder``       South, centre    Pick-and-clear, rule-action table,
                                                            reported-ID bitmaps
Alert queue          ``rce_alert_queue``   South, centre    Alert FIFO with bypass, alert output
                                                            register
===================  ====================  ===============  ============================================

The port registers lie in the units that use them, and ``rce_top`` itself holds only the reset
gates of section 12. The north strip sends the south strip a flow tag write for each packet-end
when the packet-end is released from its input register, and a batch header at the first load
beat of each batch. It forwards the configuration accesses to rule actions and flow tags. The
south strip returns completion credits to the sequencer.


3. Event path
=============

An event passes the stages below. In the partition an event may share its beat with a load,
step or mask access.

==============  =========  =========  ===================================================
Stage           Place      Cycles     Work
==============  =========  =========  ===================================================
Lane register   North      1          Takes the event at the pin. Two entries for each
                                      lane, so the ready output can be registered. Holds
                                      an event of a pending context (section 4).
Steering queue  North      1 or more  Two entries for each lane and partition, so a busy
                                      partition does not stop a lane's events for the
                                      others. Each partition takes one event per cycle,
                                      in round robin among its four queues.
Command link    North      2          Two register stages, the same for all four
                                      partitions
Partition       Partition  4          Pin register, fragment table read, window check
                                      and bank write (section 6)
==============  =========  =========  ===================================================

Banks are cleared lazily. Each partition keeps a valid flag for every context and bank (512
flops). A load reads a row as zero where its flag is clear, and clears the context's four flags.
A hit on a row whose flag is clear writes the whole row with only its own bit set, and sets the
flag. Reset clears every flag, so the vectors start empty without a write to the banks. The load
must see every hit of earlier beats and of its own beat, including hits whose bank write is still
in the event stages, and a hit of the ending packet must never set a flag after the load has
cleared it. Section 6 gives the hazards that the partition handles, and the partition model of
section 19 checks both rules.


4. Packet end and ordering
==========================

A packet-end passes the stages below.

==============  =========  ============================================================
Stage           Cycles     Work
==============  =========  ============================================================
Input register  1          Takes the packet-end at the pin. In its first cycle there it
                           sets the closing flag of every lane and queue entry of its
                           context.
Wait            0 or more  Until no closing entry of its context remains in the lane
                           registers and steering queues. The packet-end is then
                           released, and its flow tag is sent to the south strip.
Pending queue   0 or more  Eight entries in packet-end order, bypassed when empty and
                           the sequencer can start a batch in that cycle
Load beat       1          Issued by the sequencer at the start of a batch
==============  =========  ============================================================

The ordering rule is stated with a generation bit for each context, toggled when its packet-end
is accepted and copied by every event when it is accepted. The rules below keep each packet's
events in its own vector.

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
               Loads travel on the partition's ordered beat sequence with the events. The
               partition orders a load after an event of its own beat.
=============  ==============================================================================

The ingress implements this rule in place of a generation bit for each context, with a closing
flag on every lane register and steering queue entry and a held flag on every lane register
entry. A packet-end sets the closing flag of every
entry of its context in its first cycle in the input register, and an entry keeps the flag when it
moves into a steering queue. The packet-end is released only when no closing entry of its context
remains. An entry still counts in the cycle in which it leaves its steering queue, so the load
follows the packet's last event by one beat at least. The held flag is set when an event arrives
while its context is pending, that is with a packet-end accepted and its load not yet issued. A
held entry stays in its lane register. The ingress sees each load one cycle after its beat and
then releases the held events of that context, which therefore reach the partition at least two
beats after the load.

The packet-end pins are also registered in every cycle, and ``end_ready`` is computed from that
pin register, so a packet-end of a pending context is never accepted. The registered packet-end
is still offered in the next cycle when it was valid and not taken at the last edge, and
``end_ready`` then rises unless its context is pending. Otherwise the offer is not known yet, and
``end_ready`` rises only while no context is pending and no packet-end was taken at the last
edge. ``end_ready`` is also low in the cycle after every cycle in which it was high, so the
ingress accepts at most one packet-end in three cycles. A packet-end with no entry of its context
left in the lanes and queues is released in its first cycle, straight to the sequencer when the
pending queue is empty. Its flow tag is written into the flow tag table at release. The next
packet-end of the same context is accepted only after this one's load, so its tag write comes
after the batch header has been loaded and waits for the header's read of the old tag where
needed. Packet-ends are accepted at most every third cycle, but a packet-end that waited for its
context's entries can be released in the same cycle in which the next one is accepted, and that
one in its first cycle, so tag writes come at most every other cycle. The completion unit reads
the headers' tags in the free cycles (section 7). A held event stops its lane, and the Hagenia-RCE interface, section 6, states the context reuse distance at which full
rate is guaranteed.


5. Batch test
=============

The batch controller in the north strip starts a batch whenever the test engine is free,
packet-ends are pending and two completion credits are free. A batch of n contexts passes the
stages below.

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
Partition       Partition  4       Pin register, mask read, mask register, comparison into
                                   the hit register (section 6)
Hit link        South      2       Register stages from the partitions' south pins
==============  =========  ======  ========================================================

Mask macro m holds local rule 4k + m in row k, and global rule R = 16k + 4p + m lies in partition
p. This numbering is the priority order, lowest first. Every registered mask bit feeds B
comparators, and the four macros deliver 1,024 bits per cycle into a narrow array, so the array
is wire-bound. The partitions run in lockstep over links of equal register depth, so their hit
words for step k reach the south strip together. The batch-start marker returns on the hit link,
so the south strip knows exactly where each batch's words begin.

The sequencer keeps a credit counter, set to the completion queue depth of 16 at reset. It spends
one credit for each step beat and one for each batch header, the latter at the first load beat.
It issues a step only with a credit, and starts a batch only with two, the header's and step
0's, so that a batch never waits for a credit between its loads and step 0. The south strip
returns a credit for every hit word that arrives empty and for every queue entry that leaves, and
holds some back while a header waits (section 7). A burst of hits therefore stalls all partitions
together, and no word or header finds the queue full. The sequencer inserts configuration beats
only while no batch runs or between two steps, never between the loads and step 0, so a stall of
the alert port can hold the batch test between two steps or before a batch, but never holds a
configuration access back.


6. Partition pipeline
=====================

Each partition samples every beat in its pin registers and handles it in a fixed pipeline. The
stages below are counted in edges from the edge t at which the pin registers sample the beat.

=====  ==============  ======================================================================
Edge   Stage           Work at this edge
=====  ==============  ======================================================================
t      Pin registers   The beat and ``core_reset`` are sampled at the pins.
t + 1  Lookup          The fragment table is read, at ``cmd_entry`` for ``cmd_op`` 5 and 6
                       and at the event's fragment otherwise, or written for ``cmd_op`` 6.
                       The mask macros are read for a step, mask read or mask write.
t + 2  Apply           The fragment entry is registered, and the mask row is captured in the
                       mask register. The valid flags are read, with a bypass from the beat
                       one stage ahead. The vector banks are read for a load. A mask write's
                       merged row is written back.
t + 3  Output          An event hit is written into its bank, and the valid flags are
                       committed. A load's vector is written into its slot, and its
                       slot-valid flag is set. The hit register, ``cfg_rvalid`` and
                       ``cfg_rdata`` are loaded.
=====  ==============  ======================================================================

A load's vector is each bank's read data masked by the bank's valid flag, ORed with two
forwarded bits. The first is the hit of the previous beat's event on the same context, which
writes its bank at the edge of the load's read, unless that beat also loaded the context. The
second is the hit of the event in the load's own beat, which writes one edge later. The vector is
therefore correct whether the two-port macro returns the old or the new row on a same-edge
collision. Within a beat the load is ordered after the event, so a load that clears a context
wins over its own beat's event setting a flag.

A step reads row k of all four mask macros. The mask register has one clock gate for each macro
and captures on a step or a mask read, never on a mask write. The comparison
``(mask & ~vector) == 0`` with a non-zero mask, for four rules and every valid slot, feeds the hit
register, which is loaded only by a step, so a configuration read never gives a hit word. Because
the 64x256 macros have no write mask, a mask write reads its row at t + 1 and writes the merged
row back at t + 2, in the idle beat that the sequencer places after it. A mask read returns its
word from the mask register.

Reset clears the slot-valid flags. A load with ``cmd_batch_start`` sets only its own slot's flag,
and every other load adds its own, so the first load of a batch clears the others. A load with a
slot index of B or more writes no slot. The slots are written at t + 3 of a load and compared in
the apply stage of a step. Step 63 therefore compares the old slots with one cycle to spare when
the next batch's first load follows in the next beat, and step 0 in the beat after the last load
sees the new slot with no cycle to spare.

The partition registers ``core_reset`` once at its pin, and that register resets every control
flop synchronously. Data flops, vector slots, the mask register and the memories have no reset.

The hazards that the partition handles are listed below.

====  ==================================================  ===========================================
ID    Case                                                Handling
====  ==================================================  ===========================================
H1    An event and a load of one context in the same      The event writes after the load's read,
      beat                                                and its bit is forwarded into the load.
H2    An event in the beat before a load of its context   The write and the read fall on one edge,
                                                          and the event's bit is forwarded.
H3    An event two or more beats before the load          The write lands before the read, so no
                                                          action is needed.
H4    H1 or H2 on a row whose valid flag is clear         The flag snapshot masks the stale row, and
                                                          only the forwarded bit is kept.
H5    An event in the beat after a load of its context    The flag bypass sees the load's clear, so
                                                          the whole row is written.
H6    Two consecutive events to one context and bank      The second sees the first one's flag
      while its flag is clear                             through the bypass and writes masked.
H7    A miss on a row whose flag is clear                 No write, and the flag stays clear.
H8    The same context loaded in consecutive beats        The second load reads an empty vector. The
                                                          top never issues this.
H9    A fragment write, then a read of that entry         The single-port table keeps the order of
                                                          the beats.
H10   A step right after a mask write's write-back        The step reads the new row.
H11   Back-to-back batches                                Step 63 compares the old slots before the
                                                          next batch's loads write them.
H12   A mask read between two steps                       The hit register is loaded only by steps,
                                                          so the read gives no hit word.
====  ==================================================  ===========================================


7. Alerts
=========

The hit words pass the stages below in the south strip. The edges are counted from the cycle in
which a hit word is at the partition pins, without contention.

====  =================  =====================================================================
Edge  Register           Work
====  =================  =====================================================================
1     First link stage   Takes the four partitions' hit words. Partition 0's
                         ``hit_batch_start`` stands for all four, which run in lockstep.
2     Second link stage  Marks a word with no bit set, which returns its credit and never
                         enters the completion queue.
3     Working register   Takes the head of the completion queue, or the word itself when the
                         queue is empty.
4     Rule-action read   The lowest set bit of the working register is picked and cleared in
                         the same cycle. Its rule addresses row R[9:2] of the action table.
5     Check registers    Word R[1:0] is selected, with its enable, action code and alert ID,
                         and from release 1.1 its repeat bit.
6     Alert register     The alert is dropped when its ID is set in the slot's bitmap, and
                         otherwise the bit is set. A batch header takes effect here. A repeat
                         alert (release 1.1) is never dropped and leaves the bitmap unchanged.
7     Output register    The alert FIFO is bypassed when empty, and ``alert_valid`` rises.
====  =================  =====================================================================

The completion queue holds 15 entries in flops. With the encoder's working register it makes up
the 16 entries that the sequencer's credits count. An entry holds a hit word of 16 x B bits with
its row k, or a batch header. The header travels as a one-bit token in an entry of its own, which
enters the queue when its batch-start marker returns on the hit link. Its slot count, contexts
and flow tags are held in one header buffer in the completion unit, loaded at ``header_valid``.

After ``header_valid`` the completion unit reads the batch's flow tags into the header buffer, one
per cycle. Tag writes take the table's port first. When a write names a context whose old tag the
held header has not read yet, that slot is read first and the write waits one cycle. This relies
on tag writes coming at most every other cycle and on equal register depth from the north strip
for the header and the tag write. The encoder passes a header token only when all its tags are
read, which without contention is long before the token reaches it. A configuration read of a
flow tag takes a cycle in which no write or header read waits.

The header buffer holds one header. While it is held, the south strip returns at most 64 - 2 x 16
= 32 credits and owes the rest, which it returns two per cycle once the encoder has applied the
header. The next header needs 64 step credits first, so it can't arrive while the buffer is full.
Every credit is still returned, and under contention the sequencer stalls. The rule assumes a
completion queue depth below 32 and at most about 8 cycles from the sequencer to the south strip.

The pick-and-clear loop closes in one cycle through a log-depth prefix of the word's bits. Within
a row the bits are ordered by rule and, within a rule, by slot, so the alerts of a batch come in
ascending rule number and those of one rule in packet-end order. Every pick takes one cycle
whether its alert is sent or dropped, so a batch whose step words have every bit set holds the
encoder for 64 x 16 x B cycles (6,144 for B = 6), and the next batch's alerts wait behind it.
A header token passes down the
encoder pipeline like an alert. At the bitmap check it loads the slot registers with the batch's
contexts and flow tags and clears the bitmaps, so the last alerts of a batch are checked against
their own packets. Each slot has one 256-bit reported-ID bitmap behind its own clock gate.

The bitmap is read one stage early, at the check registers, so it does not yet hold the bit that
the pick directly ahead sets, nor the clear by a header directly ahead. Both are applied by
compare: a header ahead makes the bit read as clear, and an alert ahead of the same slot and ID
that sets its bit makes it read as set. From release 1.1 only an alert that claims its ID counts
for that compare, so a repeat alert ahead neither sets the bit nor masks it. One claim decision
drives the bitmap's clock gate and the compare, and one drop decision drives DROP_COUNT.

A rule-action write takes two encoder cycles. The first reads the row, and the second writes it
back from the macro's read latch with one word replaced, so the latch serves as the 128-bit
holding register. Picks stop in both cycles, so an alert picked before the access gets the old
word and one picked after it the new word. A configuration read takes one encoder cycle, in which
picks stop as well.

The encoder picks only while the free space of the alert queue exceeds the picks still in its
three stages, counted whether they will be dropped or not. The alert queue holds 67 alerts, in 64
FIFO rows, the memory's read latch, a prefetch register and the output register, so backpressure
never loses an alert. The free count leaves out the current cycle's transfer, so it can read one
low for a cycle but never high.

The alert output register is itself the port register of ``alert_valid`` and ``alert_data``.
``alert_ready`` is the one port that is not registered, because a registered ready would either
repeat an alert or halve the alert rate. It drives only the enables of the output and prefetch
registers, through at most two gates after its input delay (section 11). The FIFO's read side
runs from registered state.


8. Configuration
================

The AXI slave runs on ``axi_clk``. Because ``axi_clk`` is divided from ``core_clk`` outside the
block and arrives in phase, the bridge between the domains is synchronous and has neither a
synchronizer nor a phase detector. Each crossing holds its signal long enough to be seen exactly
once. The AXI request is held for one AXI cycle, and the core acts on its rising edge. The core's
completion is held for two core cycles, so exactly one AXI edge sees it. Every crossing is therefore a
plain path of one core cycle, timed with the clock port skew of section 11. The ``axi_clk`` tree
is balanced to the insertion delay of the ``core_clk`` tree.

The slave takes one access at a time, from its first address or data transfer to its response
transfer. It offers ``s_axi_arready`` only in the cycle after a read address was offered alone, so a
read offered together with a write goes second. Decode errors and writes to read-only locations are
decided in the core, so during a core reset they get SLVERR with STATUS bit 1, like every other
access but STATUS. Configuration accesses are carried in the partitions' beats, so a partition never
arbitrates. Each target is reached as listed below.

=======================  ==========================================================  ======================
Target                   Path                                                        Cost to traffic
=======================  ==========================================================  ======================
STATUS                   AXI slave                                                   None
CONTROL, counters, INFO  ``rce_config``                                              None
Fragment entry           Sequencer, then a beat with ``cmd_op`` 5 or 6 to the        One beat in all
                         owning partition, at the insertion points of a mask         partitions, in which
                         access                                                      that partition's event
                                                                                     slot is blocked
Mask word                Sequencer, then a beat with ``cmd_op`` 3 or 4 to the        One beat for a read,
                         owning partition, between two steps or outside a batch. A   two for a write, in
                         write is a read-modify-write through the macros' read       all partitions
                         data, and its idle beat writes the row back.
Action word              Encoder, as a read-modify-write of the 128-bit row through  Two encoder cycles for
                         the macro's read latch                                      a write, one for a
                                                                                     read
Flow tag                 Completion unit, read in a cycle without a tag write or     None
                         header read
=======================  ==========================================================  ======================

After an AXI reset the slave takes no address until the configuration path is idle, so a core
access cut off by the reset can't answer a later one.


9. Latency budget
=================

The latency from the packet-end transfer to the first alert transfer is budgeted below, without
contention and with a hit in step 63 only. Its worst case has the packet's last event accepted in
the same cycle as the packet-end.

============================================================================  ======
Stage                                                                         Cycles
============================================================================  ======
Packet-end input register                                                     1
Wait for the packet's last event to leave its steering queue, load issued     2
Command link to the partition pin register (equal depth for all four)         2
Load beat and 64 step beats at the partition pins                             64
Mask read, mask register, comparison and hit register of step 63              3
Hit link and the encoder's working register                                   3
Action read, word select, bitmap check, FIFO bypass into the output register  4
Alert transfer                                                                1
Total, from the unit test of ``rce_top`` (limit 82)                           80
============================================================================  ======

The north strip takes 5 cycles from the packet-end transfer to the load in the partition pin
register in this case, and 3 for a packet-end alone. The south strip takes 7 cycles from a hit
word at the partition pins to ``alert_valid``. A register stage added anywhere on this path must
be taken out of another row. The testbench measures the total in its latency run. The repeat bit
of release 1.1 is registered beside the enable in the check registers and adds no stage.


10. Memories
============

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


11. Clocks, modes and timing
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
Alert ports                  410 ps outside delay in ``func``. ``alert_ready`` then passes a
                             few gates to the alert output register (section 7).
AXI ports                    900 ps outside delay in ``func``, against ``axi_clk``
Test ports                   360 ps outside delay in ``func``
Reset ports                  Asynchronous, with the assertion bounds of the Hagenia-RCE
                             integration notes, section 5
Every port in ``shift``      1.0 ns each way
Port driver and load         ``BUFx2_ASAP7_75t_R``, 4 fF
Macro timing                 Typical views derated by 10%
===========================  ================================================================

The port skew limit is a condition of chip integration. Clock gates (an ICG behind the
``rce_clock_gate`` wrapper, with test enable from ``scan_en``) gate the vector slots, the mask
register and the reported-ID bitmaps.


12. Resets
==========

Each domain has its own active-low reset with asynchronous assertion. The ``rce_reset_sync``
wrapper synchronizes it with two flops that have an asynchronous clear, followed by two flops
without one. The last flop's output is the domain's internal active-high reset (``core_reset``,
``axi_reset``) for assertion and release alike. It asserts at the second clock edge after the
raw reset falls and releases at the fourth or fifth edge after it rises. An asynchronous
assertion therefore never reaches the data input of an ordinary flop, where it could corrupt a
table write or a request crossing the bridge. All other logic is reset synchronously, so every
data flop can be an ASAP7 scan flop, which has no asynchronous reset. The memories hold no reset.

The raw reset drives only the synchronizer and the gates after the ready and valid port flops, so
that no transfer completes at or after the edge where the reset is asserted. That path is timed. A
fifth flop of the synchronizer, cleared by the raw reset, feeds the same gates. It is set again at
the edge after the internal reset has ended, so a pulse that is over before the internal reset
reaches the port flops can't let their old values through. The partitions take ``core_reset``
registered once more in the top and once at their pins, so they are reset two cycles after the
top and go on stepping until then. The top's stages that take words from the partitions, the hit
link and the configuration reply chain, are therefore reset by the partitions' copies of the
reset, one cycle after the top's own logic, rather than by ``core_reset``. They are held clear
until the last hit word or reply that a partition gives before its own reset has passed, for
every length of the reset pulse, the shortest included: a pulse that holds no clock edge gives
two cycles of internal reset. With ``test_mode`` at 1 the internal resets follow the raw ports,
so scan controls them.

A core reset alone clears the core's pipelines, queues, flags, bitmaps and FIFO pointers and keeps
the tables, while the AXI slave runs on. An AXI reset alone clears the AXI slave while the
datapath runs on. What each shows at the ports is given in the Hagenia-RCE interface, section 9.


13. Floorplan
=============

The die is a 5:1 east-west rectangle. The four partitions stand in one row, P0 to P3 from west to
east, with channels of at most 10 um between them. A north strip of top logic runs above them and
a south strip below. The events enter on the north side and the alerts leave on the south side,
both at the centre. AXI, clocks, resets and scan are on the west side.

The north strip holds at its centre, under the event pins, the lane registers, steering queues,
closing, held and pending flags, packet-end queue and batch controller. Its west end holds the
AXI slave and the bridge beside the west pins. The south strip holds at its centre, over the alert
pins, the completion queue, encoder and bitmaps. The three top memories (rule-action table, flow
tag table and alert FIFO) stand upright in one column at the west edge of the die, with their pin
edges facing east into the west channel. Turned by 90 degrees in the south strip, as first
planned, their M4 pins lay across the M4 tracks and did not route (design review, DR-18). Top
routes between the strips cross the partitions on M7 or use the channels.

Each partition has its event, command and configuration pins on its north edge and its hit pins
on its south edge, near its inner side. P2 and P3 are placed mirrored about the vertical axis
(MY), so the pins of every partition face the die centre and the command and hit links, which
cross up to half the block's length, have equal register depth. Inside, two mask macros stack on
each side of one comparison array, mirrored so that all four pin edges face it. The vector slots
sit in the array, and the banks and fragment table lie between the north pins and the array.

The outline was first estimated from the macro areas and the planned cell counts, then sized
from the first synthesis and the routed layouts. The table gives both.

=================  ===============================================  ==========  ===============
Item               Derivation                                       Estimate    As built
=================  ===============================================  ==========  ===============
Mask macros        4 x 33.25 x 46.80 um                             6,224 um2   6,224 um2
Vector banks       4 x 8.36 x 33.60 um                              1,124 um2   1,124 um2
Fragment table     8.36 x 42.00 um                                  351 um2     351 um2
Partition cells    Scan flops and logic, with taps                  2,900 um2   2,546 um2
Partition outline  Cells and macros at 46% utilization, 5:1 die     185 x 124   185 x 123.93
                                                                    um          um
North strip        Lane and queue logic, and the east-west routes   8 um        15.12 um
                   to the partitions' pins (DR-19)
South strip        Completion queue, encoder and bitmaps            22 um       22.14 um
West column        The three top memories upright, and the west     none        35.52 um wide
                   channel to their pins (DR-18)
Die                4 partitions, 3 channels under 10 um, strips     770 x 154   805.95 x 161.19
                                                                    um          um
=================  ===============================================  ==========  ===============

The outline is derived in two steps, both in the floorplan scripts of the levels. The partition
keeps a width of 185 um, which lets four partitions, three channels and the west column fill the
die's width. Its core area is the scan netlist's cell area grown by 15% for the clock tree and
repair, plus the macros, over the target utilization of 46% less the taps' share. The synthesis
of layout run r13 gives 2,433 um2 of grown cells and 7,699 um2 of macros, so a core of 182.84 x
121.77 um and, with margins of 1.08 um, a partition of 185 x 123.93 um.

The top then takes the partition row and the strips. The row needs 35.5 + 4 x 185 + 3 x 9.9 =
805.2 um of width, which at the 5:1 aspect ratio asks for 597 rows of 0.27 um, and the stack of
partition, north strip (at least 15 um) and south strip (at least 22 um) needs 160.93 um, which
also rounds up to 597 rows. The die is thus 161.19 um high and 805.95 um wide, 129,911 um2. The
core spans the die's width and lies 0.54 um inside its north and south edges, from (0, 0.54) to
(805.95, 160.65), 129,041 um2. The partitions stand at y = 22.14 um from x = 35.52 um, with
channels of 9.88 to 9.94 um on the placement grid and 0.73 um left at the east edge, and the north
strip gets the row left over in height (15.12 um).

Utilization is the area of standard cells, taps and macros over the partition core, on the routed
partition without fill or decap, and must lie within one point of 46%. A script of the project
measures it with the channel widths, pin sides and macro orientations.


14. Power and layers
====================

Partitions route signals on M2 to M6 and have their supply pins on M6. The top routes signals on
M2 to M7, and its grid reaches M8 and M9, which carry power only. The chip feeds each rail from
bump pads of 16 um at a 50 um pitch on the M9 straps, and these are the top's power sources. VDD
pads are centred at x = 8 + 50i and y = 15.5 + 50j, and VSS pads 25 um further in both axes. M8
and M9 straps repeat every 5 um with the rails 2.5 um apart, so each pad lands on three M9 straps
of its rail. The memory column draws 4 mW at the west edge, so its memories get M5 straps every
2.7 um across their M4 supply bars and M7 straps every 3 um above them. The
static IR drop limit of 3% per rail is shared between the levels, because their drops add. A
partition may drop 1.0% from its pins, and the top 2.0% from the bumps. The macro powers are
those of section 10.


15. Test
========

Scan chains hold at most 500 flops each and never mix clocks. Each partition has eight chains on
its own ports, of about 430 flops each for B = 6. The top has fifteen chains of its own for
``core_clk`` and one for ``axi_clk``, and it carries the partitions' 32 chains straight through
to its own scan ports, which are 48 bits wide (Hagenia-RCE interface, section 1). ASAP7's scan
flop has only an inverted output, so the chains invert. The clock gates take their test enable
from ``scan_en``, and ``test_mode`` bypasses the reset synchronizers. Shift runs at 200 MHz with
both clocks in phase.


16. Threshold voltages
======================

SLVT cells make up at most 25% of the cells at each level, for the chip's leakage budget. Flops
and clock buffers are never SLVT.


17. Sizing parameter
====================

BATCH_CONTEXTS, written B here, is the number of contexts tested together. It is set in one
header that every module reads, and no module overrides it. Every module works for values from 2
to 6, and the design is built with B = 6. A batch tests B packets in 64 + B cycles, 70 cycles for
B = 6, so the batch throughput is in proportion to B. Each unit of B adds a 256-bit vector slot
and 1,024 comparator inputs in every partition, and a 256-bit bitmap and four hit bits per
partition in each completion queue entry at the top.

The value was set from the first synthesis, at the SS corner, to come nearest 112,000 placed
cells, the sum of the planned 24,000 for each partition and 16,000 for the top. The sizes that
synthesis gave are listed below.

========================  ==  ============  ===============
Logic                     B   Cells         Registers
========================  ==  ============  ===============
Partition                 4   about 12,800  2,918
Partition                 6   about 14,300
Top's own logic           4   about 19,200  about 5,400
South strip units of top  4   about 9,900
========================  ==  ============  ===============

The largest value, B = 6, comes nearest the planned size and still stays below it, because the
design needs fewer cells than estimated. No logic is added to reach a size. The synthesized size
must stay at or below 48,000 cells for a partition and 32,000 for the top.

The split between the levels came out differently from the plan, as the table below gives for
the frozen layouts (partition r13, top t20).

=========  ========  ===========  =======  ==========================================
Level      Planned   Synthesized  Placed   Main additions in layout
=========  ========  ===========  =======  ==========================================
Partition  24,000    14,275       19,658   setup repair 3,049, hold 2,344, taps 2,864
Top        16,000    23,531       34,540   hold 2,854, crosstalk and slew 3,454,
                                           setup repair 4,284, taps and endcaps 5,970
Design     112,000                113,172
=========  ========  ===========  =======  ==========================================

The partition is smaller than planned, because its comparison array and slots are plain logic
on registered masks. The top is larger, because its strips hold the lane queues, the command and
hit links across half the die, the completion queue and the encoder's bitmaps, and because the
long nets over the partitions and the inputs under their port budgets take buffers. The whole
design lies within 1% of the planned total.


18. Kit update
==============

After the frozen design signs off, the foundry's late kit release bans the xp33 size of every
cell that also comes in a larger size, and every SLVT sequential cell, and raises the unit
capacitance of M2 to M5 by 12%. Both levels are then closed again by an ECO on their routed
databases, first the partition and then the top with the partition's new views, to the same
targets. Outline, pins and macro placement stay identical to the frozen design, and no banned
instance may remain at any level. NOR2, NAND3, NOR3, AOI31 and OAI31 cells grow when they leave
xp33, so the frozen design keeps a moderate cell density and about 25 ps of setup margin for the
extra capacitance.

18.1 Generated files
--------------------

One script (``scripts/kit_update.py``, ``make kit-update``) reads the installed kit's Liberty,
extraction rules and layer RC and writes the don't-use list, a table of cell families with the
reason for each ban, the scaled extraction rules and the scaled layer RC into the build folder.
Nothing of the kit is committed.

A family is a cell name without its size suffix, in one threshold flavour (NAND2xp33 to NAND2x2
of RVT, say). The xp33 size of a family is banned where the family has a larger size whose pins,
output functions and state tables equal those of the xp33 cell at every corner. A family that
exists only at xp33 keeps it, since no larger cell of that function exists. Every SLVT flop,
latch and clock gate is banned at every size. The rules cover the RVT, LVT, SLVT and SRAM
flavours at SS, TT and FF. The list holds the cells below.

======================  ===================================================  ========
Rule                    Families                                             Cells
======================  ===================================================  ========
xp33 with a larger      AOI21, AOI22, AOI31, INV, NAND2, NAND3, NOR2, NOR3,  48
size                    O2A1O1I, OAI21, OAI22, OAI31
SLVT sequential         DFFASRHQN, DFFHQ, DFFHQN, DFFHQNH2V2X, DFFHQNV2X,    42
                        DFFHQNV4X, DFFLQ, DFFLQN, DHL, DLL, ICG, SDFH, SDFL
======================  ===================================================  ========

The next size up is xp5 for AOI21, AOI22, NAND2, O2A1O1I, OAI21 and OAI22, xp67 for AOI31, INV,
NOR2 and OAI31, and x1 for NAND3 and NOR3. Eighteen families exist only at xp33 and stay allowed
(A2O1A1I, AOI222, AOI311, AOI32, AOI321, AOI33, AOI331, AOI332, AOI333, OAI222, OAI311, OAI32,
OAI321, OAI322, OAI33, OAI331, OAI332 and OAI333). The design reads no SLVT library, so the second
rule removes no instance here.

The coupling and ground capacitance of every M2 to M5 wire table of the extraction rules is
multiplied by 1.12, and resistance and the other layers are kept. A net routed only on M2 to M5
then extracts at 1.12 times its capacitance. The layer RC for estimates scales the M2 to M5
capacitance by the same factor, and the blended signal and clock wire values take the full factor
as an upper bound.

18.2 ECO
--------

The ECO is a stage of its own on each level's frozen routed database (``make partition-kit-eco``,
``make top-kit-eco``), which make rebuilds from the frozen scripts. It swaps every banned
instance to the nearest allowed size of its family in the same flavour, repairs slew,
capacitance, setup and hold on the scaled extraction with the list in force, legalizes only new
and resized cells, and routes again only the nets whose pins changed or moved. Each phase writes a
table of every cell, from which ``make eco-lists`` builds the list of changed instances, with the
reason class of each change (banned, electrical, setup, hold, placement). The ECO of each level
has its own sign-off configuration with the same locked limits, the scaled rules at every corner
and a table of what must stay as frozen (outline, pins, pin order, logic apart from sizes and
buffers).


19. Decisions from the protocol models
======================================

The ordering of events, packet-ends and loads, and the partition's bank and slot hazards, are
checked by two Murphi models at the smallest size at which requests collide. The ordering model
follows the north strip one core cycle at a time with two lanes, two partitions and two contexts.
It holds the RTL's own registers: lane entries with their closing and held flags, steering queues,
the packet-end input register and ``end_ready``, the pending flags and queue, the load seen one
cycle late, and the sequencer's batch slots for B = 6. It checks that every event lands in the
vector of its own packet, that no load is issued while an event of its packet is still in a lane
register or steering queue, that a second packet-end of a pending context is refused, that the
flow tag is written at release after the previous load of its context, that tag writes are at
least two cycles apart, and that traffic can always drain. A message that a state does not expect is an error. The partition model follows
one partition's pipeline with a beat per cycle, with two contexts, two fragments, two slots and
two step rows, the valid flags, the bank ports with old data on a collision, the slot-valid flags
and the sequencer's beat rules. It checks that every load delivers exactly the bits of its own
packet and that every step compares exactly the slots of its batch.

The partition model places an event's bank write at stage W, a load's bank read at stage R and a
step's comparison at stage S, counted in cycles after the beat's input register. Both models run
under Rumur with a limit of five minutes. The runs are listed below, the ordering runs on one
thread and the partition runs on eight.

==========================  ===============================================  =========  =====  ======
Run                         Size                                             States     Time   Result
==========================  ===============================================  =========  =====  ======
Ordering                    Lane registers and steering queues of one        53,094     88 s   pass
                            entry
Ordering, full queue        As above, pending queue of one entry             52,446     86 s   pass
Partition                   W = 2, R = 2 with write forwarding, S = 3, one   2,376,800  36 s   pass
                            bank
Partition, two banks        As above, the two fragments in two banks         988,600    19 s   pass
Clear forwarding            W = 2, R = 3 with clear forwarding, S = 4        6,694,800  122 s  pass
==========================  ===============================================  =========  =====  ======

With the RTL's steering queues of two entries the ordering model found no error in 572,320 states
in 1,490 s on one thread, in the one run made outside the model target (``make ordering-deep``).
With lane registers of two entries as well, as in the RTL, a run was stopped after 1,200 s and 2.2
million states without an error, so that size is not settled. The ordering model leaves out 128
contexts, the third and fourth lanes and partitions, the round-robin pointers, steps, credits,
mask accesses, resets, the CONTROL enable, fragment values, the partitions' pipelines and the whole
south strip. With two contexts at most two packet-ends are unloaded, so every B from 2 to 6 and
every pending queue depth from 2 to 8 gives the same states. The partition model
leaves out mask contents and mask accesses, for which a stall beat stands in, the fragment
table's contents and its read-write order, more than two steps and configuration reads.

Four unsafe choices were run, and each gave the counterexample listed below. Each became a
testbench case.

=====================================  ================================  =============================
Choice                                 Counterexample                    Testbench case
=====================================  ================================  =============================
R = W = 2, no forwarding               A load in the same beat as its    Last event in the
                                       last event misses that bit        packet-end's cycle
R = 3 without clear forwarding         The next packet's event in the    Next packet's event in the
                                       beat after the load writes into   cycle after the packet-end
                                       the stale row, and the load's
                                       clear drops it
S = 2 with R = 2                       The first step compares before    One-context batch hitting
                                       its slot is filled                row 0 after reset
S = 5 with R = 2                       The last step of a batch sees     Back-to-back batches with
                                       the next batch's loads            hits in row 63
=====================================  ================================  =============================

Writing the models forced the decisions below.

* A load reads the banks at the edge at which an event of the previous beat writes, and the bits
  of that event and of an event in its own beat are forwarded into the load. Reading one cycle
  later with the clear forwarded to the next beat's event also passes, but was not built.
* A step compares the slots at S = R + 1 or R + 2. The RTL uses S = R + 1, so step 0 in the beat
  after the last load sees its slot with no cycle to spare (section 6).
* The packet-end's wait may treat an event that leaves its steering queue in the same cycle as
  gone, so that the load shares the beat of that event. The RTL does not use this freedom and
  issues the load one beat later, which the latency budget of section 9 includes.
* A held event is released when its load is issued and reaches a partition in a later beat.
* ``end_ready`` is computed from the registered packet-end input.
* An empty pending queue is bypassed only when the sequencer can issue the load in that cycle.

The ordering model fails as it should without either flag: ignoring the held flag lets an event
of a later packet be written before the earlier packet's load (15,472 states), and ignoring the
closing flags lets a packet-end leave while an event taken at the same edge is still in its lane
(94 states). ``make model-bad`` runs both. A copy of the model that required three cycles between
tag writes failed after 57,265 states, which corrected the tag write spacing in section 4 to every
other cycle; the completion unit already assumed every other cycle.


20. Release 1.1
===============

Release 1.1 gives bit 30 of a rule's action word, which release 1.0 stores with no function, the
meaning of a repeat bit. A satisfied rule with action enable 1 and repeat bit 1 yields its alert
even when a plain rule of the packet has already reported its alert ID, claims no ID and is never
counted in DROP_COUNT. Every other rule behaves as in release 1.0, and with every repeat bit at 0
the whole block does, including the order of section 7 and the alert queue's free space, since a
repeat pick still yields exactly one alert or none. The outcome at the ports is given in the
Hagenia-RCE interface, sections 5.2 and 8.5.

20.1 Logic
----------

The encoder registers the repeat bit of the selected word beside the enable, and loads it only
with a pick, so that it reads 0 from the first cycles of a core reset on while the action table
still holds unwritten words. Its three decisions are listed below, for an alert at the alert
register (``check_alert`` is a valid pick, not a header, with enable 1).

=========  ==============================================  =======================================
Decision   Condition                                       Drives
=========  ==============================================  =======================================
Send       ``check_alert`` and (not seen or repeat)        FIFO write and ALERT_COUNT
Claim      ``check_alert`` and not seen and not repeat     The slot's bitmap and the look-ahead
Drop       ``check_alert`` and seen and not repeat         DROP_COUNT
=========  ==============================================  =======================================

No register stage is added, so the latency budget of section 9 holds unchanged.

20.2 ECO
--------

Release 1.1 is a functional ECO of the top only, on its routed database after the kit update ECO,
with the partition's kit update views unchanged. The released RTL, bench and model stay as they
are. Their changes stand in one patch (``eco/release_1_1/repeat.patch``), which make applies to
a copy (``make release-1.1-sources``), and the ECO stage makes only the repeat flop and the gates
of the three decisions. It places them beside the logic that they join, legalizes only them,
routes again only the nets whose pins changed, and repairs timing on the scaled extraction with
the kit update's don't-use list in force. The new flop joins an existing ``core_clk`` scan chain,
whose length stays at 500 flops or fewer, and no scan port is added. The sign-off configuration of
release 1.1 holds the layout to the outline, pins and pin order of the top after the kit update
ECO, and its netlist equal to the patched RTL synthesized again.


21. Release 1.2
===============

Release 1.2 mends two defects of release 1.1 in the top, with the partition, the ports and the
register map unchanged. A batch starts only with two completion credits (section 5), so that
mask and fragment accesses never wait on the alert port. The hit link and the configuration
reply chain are reset by the partitions' copies of the core reset (section 12), so that a core
reset pulse shorter than a clock cycle clears every batch that was running. The outcome at the
ports is that given in the Hagenia-RCE interface, sections 5.4, 9.1 and 10, for every length of
the core reset pulse and of an ``alert_ready`` stall. No register is added, and no stage of
the latency budget of section 9 changes.

Release 1.2 is a functional ECO of the release 1.1 top, in the same way as release 1.1 (section
20.2). Its RTL and bench changes stand in two patches (``eco/release_1_2/rtl.patch`` and
``eco/release_1_2/bench.patch``), which make applies to release 1.1's patched copy (``make
release-1.2-sources``). The ECO stage moves the reset input of the eight return-stage registers'
logic to the partitions' reset copies through one new buffer or inverter beside each copy, and
replaces the gate that gave ``credit != 0`` by one that gives ``credit > 1`` while no batch is
stepping and ``credit != 0`` while one is. The sign-off configuration of release 1.2 holds the
layout to the outline, pins and pin order of the release 1.1 top, and every one of its cells in
place but the replaced gate, and its netlist equal to the patched RTL synthesized again.
