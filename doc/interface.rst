=====================
Hagenia-RCE interface
=====================

Hagenia-RCE correlates the fragment events of one inspection pipeline against 1,024 rules. The
top level, ``rce_top``, takes up to four fragment events and one packet-end command per cycle
from the literal matcher. It tests every ended packet against all rules and sends one 64-bit
alert to the policy engine for each rule that the packet satisfies. The rules are configured over
AXI4-Lite. They are held in four copies of the hardened partition ``rce_partition``, 256 rules
each. B stands for the build parameter BATCH_CONTEXTS, the number of packets tested together,
which is 6 as built and may be set from 2 to 6.


1. Ports of rce_top
===================

The data ports of ``rce_top`` are listed below, with N = 0 to 3 for the four event lanes. Every
input is registered at the pin and every output comes from a register at the pin. The ready and
valid outputs then pass through the reset gate of section 9. ``alert_ready`` is the one exception
to this rule. It is not registered, because the alert output register is itself the port
register and a registered ready would either repeat alerts or halve the alert rate. It reaches
the enables of the alert output register through a few gates.

=================  ===  =====  =====  ========================================================
Port               Dir  Width  Clock  Description
=================  ===  =====  =====  ========================================================
``core_clk``       in   1             Core clock
``axi_clk``        in   1             AXI clock, ``core_clk`` divided by 2 and phase aligned
``core_rst_n``     in   1      async  Core domain reset, active low
``axi_rst_n``      in   1      async  AXI domain reset, active low
``evtN_valid``     in   1      core   Event valid on lane N
``evtN_ready``     out  1      core   Event ready on lane N
``evtN_context``   in   7      core   Packet context, 0 to 127
``evtN_fragment``  in   10     core   Fragment ID (bits 9:8 select the partition, bits 7:0 the
                                      local fragment)
``evtN_offset``    in   16     core   Byte offset of the fragment in the packet
``end_valid``      in   1      core   Packet-end valid
``end_ready``      out  1      core   Packet-end ready
``end_context``    in   7      core   Context of the ending packet
``end_flow_tag``   in   32     core   Flow tag of the ending packet
``alert_valid``    out  1      core   Alert valid
``alert_ready``    in   1      core   Alert ready from the policy engine
``alert_data``     out  64     core   Alert word (section 5.1)
=================  ===  =====  =====  ========================================================

The configuration ports follow AXI4-Lite with 16-bit addresses and 32-bit data. AWPROT and ARPROT
are omitted.

=================  ===  =====  =====  ===========================
Port               Dir  Width  Clock  Description
=================  ===  =====  =====  ===========================
``s_axi_awaddr``   in   16     axi    Write byte address
``s_axi_awvalid``  in   1      axi    Write address valid
``s_axi_awready``  out  1      axi    Write address ready
``s_axi_wdata``    in   32     axi    Write data
``s_axi_wstrb``    in   4      axi    Write strobes (section 7.1)
``s_axi_wvalid``   in   1      axi    Write data valid
``s_axi_wready``   out  1      axi    Write data ready
``s_axi_bresp``    out  2      axi    Write response
``s_axi_bvalid``   out  1      axi    Write response valid
``s_axi_bready``   in   1      axi    Write response ready
``s_axi_araddr``   in   16     axi    Read byte address
``s_axi_arvalid``  in   1      axi    Read address valid
``s_axi_arready``  out  1      axi    Read address ready
``s_axi_rdata``    out  32     axi    Read data
``s_axi_rresp``    out  2      axi    Read response
``s_axi_rvalid``   out  1      axi    Read data valid
``s_axi_rready``   in   1      axi    Read data ready
=================  ===  =====  =====  ===========================

The test ports are listed below. In functional operation ``scan_en`` and ``test_mode`` are 0.

=============  ===  =====  ==================================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================================
``scan_en``    in   1      Scan enable, also the test enable of every clock gate
``test_mode``  in   1      Bypasses the reset synchronizers, so the internal resets follow
                           ``core_rst_n`` and ``axi_rst_n``
``scan_in``    in   48     Scan inputs. Bits 14:0 feed the top's own ``core_clk`` chains and
                           bit 15 its ``axi_clk`` chain. Bit 16 + 8p + c feeds chain c of
                           partition p, wired straight to that partition's ``scan_in[c]``.
``scan_out``   out  48     Scan outputs, assigned as ``scan_in``. Bit 16 + 8p + c is
                           partition p's ``scan_out[c]``.
=============  ===  =====  ==================================================================


2. Ports of rce_partition
=========================

Each partition has one clock, ``core_clk``, and takes one beat per cycle from the top on its
north edge. It returns one hit word per step on its south edge. Every input is registered at the
pin and every output comes from a register. The north edge ports are listed below.

===================  ===  =====  =============================================================
Port                 Dir  Width  Description
===================  ===  =====  =============================================================
``core_clk``         in   1      Core clock
``core_reset``       in   1      Synchronous reset from the top, active high
``evt_valid``        in   1      The beat carries an event
``evt_context``      in   7      Event context
``evt_fragment``     in   8      Local fragment, which is also the vector bit
``evt_offset``       in   16     Event byte offset
``cmd_op``           in   3      Command of the beat (table below)
``cmd_batch_start``  in   1      Marks the first load beat of a batch, which clears every
                                 slot-valid flag before it sets its own
``cmd_slot``         in   3      Load slot, 0 to BATCH_CONTEXTS - 1
``cmd_context``      in   7      Load context
``cmd_row``          in   6      Step or mask access row k
``cmd_macro``        in   2      Mask access macro m
``cmd_word``         in   3      Mask access word w
``cmd_entry``        in   8      Fragment access entry f
``cmd_wdata``        in   32     Write data of a mask or fragment write
``cfg_rvalid``       out  1      Completion of a mask or fragment access, with read data for a
                                 read
``cfg_rdata``        out  32     Read data
``scan_en``          in   1      Scan enable, also the test enable of every clock gate
``scan_in``          in   8      Scan inputs
``scan_out``         out  8      Scan outputs
===================  ===  =====  =============================================================

The south edge ports are listed below.

===================  ===  =====  ==============================================================
Port                 Dir  Width  Description
===================  ===  =====  ==============================================================
``hit_valid``        out  1      Hit word of one step
``hit_row``          out  6      Row k of that step
``hit_bits``         out  4 x B  Bit m x B + s is set when local rule 4k + m matched the vector
                                 in slot s
``hit_batch_start``  out  1      Returned batch-start marker
===================  ===  =====  ==============================================================

The command of a beat is coded as follows.

==========  ==============  =======================================================
``cmd_op``  Command         Fields used
==========  ==============  =======================================================
0           Idle            None
1           Load            ``cmd_slot``, ``cmd_context``, ``cmd_batch_start``
2           Step            ``cmd_row``
3           Mask read       ``cmd_row``, ``cmd_macro``, ``cmd_word``
4           Mask write      ``cmd_row``, ``cmd_macro``, ``cmd_word``, ``cmd_wdata``
5           Fragment read   ``cmd_entry``
6           Fragment write  ``cmd_entry``, ``cmd_wdata``
==========  ==============  =======================================================

The top keeps to these rules, and the partition relies on them:

* A beat carries an event or a fragment access, never both. A load, step or mask access may share
  its beat with an event.
* An event in the same beat as a load of its context is seen by that load.
* The loads of a batch are consecutive beats for slots 0 to n - 1 (n at most B), the first with
  ``cmd_batch_start``. The steps for rows 0 to 63 follow in consecutive beats, unless the top
  stalls for completion credit or inserts a mask or fragment access between two steps. The next
  batch's loads may follow step 63 in the next beat.
* A mask write is followed by one beat with ``cmd_op`` 0, in which the partition writes the row
  back. That beat may carry an event.
* At most one mask or fragment access is in the partition at a time.
* No mask or fragment access comes between the loads of a batch and its step 0.

A step on the north pins in cycle t gives its hit word on the south pins in cycle t + 4
(input register, mask read, mask register, comparison and hit register). Every step gives a hit
word, also when ``hit_bits`` is zero, and no other command gives one. ``hit_row`` and
``hit_bits`` are zero whenever ``hit_valid`` is low, except in the first cycle of a partition reset
(section 9.3), when they may still hold the word of a step that was in flight. Their flops have
no reset, and the top reads them only with ``hit_valid``. ``hit_batch_start`` is high in cycle t + 4
for a load beat that carried ``cmd_batch_start`` in cycle t. Local rule 4k + m matches slot s when
the slot is valid, the rule's mask is not zero and every mask bit is also set in the slot's
vector. A load with a slot index of B or more fills no slot.

A mask or fragment access (``cmd_op`` 3 to 6) on the north pins in cycle t gives ``cfg_rvalid``
high for one cycle in cycle t + 4. ``cfg_rdata`` then holds the read data for a read and zero for
a write, and after a write the memory already holds the new value.


3. Clocks
=========

Both clocks are given below for the two modes.

============  =============  ==============  ================================================
Clock         Mode ``func``  Mode ``shift``  Relation
============  =============  ==============  ================================================
``core_clk``  0.909 ns       5.0 ns          Reference
``axi_clk``   1.818 ns       5.0 ns          Divided by 2 from ``core_clk`` outside the block
                                             in ``func``, the same phase as ``core_clk`` in
                                             ``shift``
============  =============  ==============  ================================================

In ``func``, every rising edge of ``axi_clk`` coincides with a rising edge of ``core_clk``. The
skew between the two clock ports is at most 20 ps at every corner. This is a limit on chip
integration, which the synchronous bridge between the two domains relies on. The partition uses
only ``core_clk``.


4. Event and packet-end links
=============================

4.1 Transfers
-------------

A transfer completes at a rising edge of ``core_clk`` at which valid and ready are both high.
Every ready output is a register output and does not depend on valid in the same cycle. The
sender must hold valid high and the payload unchanged from the cycle in which valid rises until
the transfer completes or until ``core_rst_n`` falls, after which the offer may be withdrawn.

4.2 Events
----------

An event sets bit ``fragment[7:0]`` of its context's 256-bit vector in partition
``fragment[9:8]`` when its fragment table entry hits (section 8.3). An event belongs to the first
packet of its context whose packet-end transfer completes at the same edge or later. Vectors are
empty after a core reset and after each load.

``evtN_ready`` is low while any of these holds:

* the core reset is in effect (section 9),
* CONTROL.enable is 0,
* the lane's register, which holds two events, is full or would be full after a transfer in this
  cycle, because its oldest event is held (its context's packet-end is accepted and not yet
  loaded) or the steering queue for that event's partition is full.

4.3 Packet-ends
---------------

A packet-end transfer ends the packet of ``end_context``. The packet-end waits in the input
register until it is released, and ``end_flow_tag`` is recorded for the context at release.
Packet-ends are tested in the order of their transfers. ``end_ready`` is low while any of these
holds, and high otherwise:

* the core reset is in effect,
* CONTROL.enable is 0,
* ``end_ready`` was high in the previous cycle, with or without a transfer,
* the input register holds a packet-end that is not released, because earlier events of its
  context are still in the lane registers or steering queues, or because eight packet-ends are
  pending (released but not yet loaded),
* an earlier packet-end of the offered packet-end's context is accepted and not yet loaded,
* any packet-end is accepted and not yet loaded, and the packet-end offered now was not already
  offered two cycles earlier.

The last two conditions are decided on the packet-end registered at the pin, which the sender
holds unchanged until its transfer. After a transfer ``end_ready`` is therefore low for at least
two cycles, and at most one packet-end is accepted in three cycles.


5. Alerts
=========

5.1 Alert word
--------------

An alert transfer completes at a rising edge of ``core_clk`` at which ``alert_valid`` and
``alert_ready`` are both high. The fields of ``alert_data`` are listed below.

=====  ===========  ==============================
Bits   Field        Content
=====  ===========  ==============================
63:32  Flow tag     ``end_flow_tag`` of the packet
31:22  Rule         Rule number R, 0 to 1023
21:14  Alert ID     From the rule's action word
13:7   Action code  From the rule's action word
6:0    Context      ``end_context`` of the packet
=====  ===========  ==============================

The alert word does not show a rule's repeat bit (release 1.1, section 8.5). A repeat alert
carries the flow tag, context and alert ID of its packet and can share them with a plain alert of
the same packet, from which it differs in the Rule field.

5.2 Matching and dedupe
-----------------------

Rule R belongs to partition p = R[3:2]. Its mask can only require local fragments of that
partition, so mask bit b is tested against global fragment 256p + b. A packet satisfies rule R
when the mask is not zero and every fragment that the mask requires was hit by an event of the
packet. A satisfied rule yields an alert when its action enable is 1.

A rule with action enable 1 is a plain rule when its repeat bit is 0 and a repeat rule when it is
1. The repeat bit takes effect from release 1.1. In release 1.0 it has no function, and every
rule with action enable 1 is a plain rule.

Within one packet, the first satisfied plain rule with a given alert ID, in the order of section
5.3, yields its alert and claims the ID. Every later satisfied plain rule of the same packet with
that ID is dropped and counted in DROP_COUNT. A satisfied repeat rule yields its alert wherever it
stands in the order, claims no ID and is never counted in DROP_COUNT. A rule whose action enable
is 0 yields no alert and no drop, and claims nothing, whatever its repeat bit. Each pick is judged
by the action word read at that pick (section 10). IDs are not compared between packets.

A packet therefore yields at most one alert for each alert ID from plain rules, and one more for
each satisfied repeat rule. Every satisfied rule with action enable 1 adds one to exactly one of
ALERT_COUNT and DROP_COUNT.

5.3 Order
---------

Pending packets are tested in batches of up to B, taken in packet-end order. A batch starts
whenever the test engine is free and a packet-end is pending, so which packets share a batch
depends on timing and is free. The alerts of one batch come in ascending rule number, and those
of one rule in the order of the packets' packet-ends. Every alert of a batch comes before any
alert of a later batch. The alerts of one context therefore come in packet order, and those of
one packet in ascending rule number.

5.4 Backpressure
----------------

``alert_ready`` may be low for any number of cycles, and no alert is lost. Once ``alert_valid``
is high, it stays high with ``alert_data`` unchanged until the transfer completes. Only a core
reset removes an offered alert. A long stall of ``alert_ready`` stalls the batch test, then fills
the pending queue, and then holds ``end_ready`` low. It holds no configuration access back: mask
and fragment accesses go in between two steps or before a batch, as without the stall.


6. Throughput and latency
=========================

The figures below hold for every build value B. The event figures count transfers on the lanes.

====================  ====================  =================================================
Figure                Value                 Condition
====================  ====================  =================================================
Events per partition  1 per cycle           Sustained while no lane is held by an event of a
                                            pending context
Events on four lanes  4 per cycle           Each cycle's four events go to four different
                                            partitions, every context is reused no sooner
                                            than the load bound below, and no fragment access
                                            is in flight
Packet-ends           1 per 3 cycles        At most
Batch interval        64 + B cycles         While packet-ends are pending, without completion
                                            stalls or mask or fragment accesses (70 cycles
                                            for B = 6)
Packets tested        B per interval        Each against all 1,024 rules
Alerts                1 per cycle           At most
First alert           82 cycles             At most, after the packet-end transfer, without
                                            contention
Packet-end to load    (1 + floor(8 / B)) x  At most, without completion stalls, mask or
                      (64 + B) + B + 4      fragment accesses, or an earlier packet-end of
                      cycles                the same context pending (150 cycles for B = 6)
====================  ====================  =================================================

The ingress acts on a load two cycles after it is issued. The held events of its context can then
leave their lane registers, and ``end_ready`` can rise for its next packet-end in the cycle after.

With events for four different partitions in every cycle, the four lanes run at full rate. With
uniformly random partitions, the two-entry steering queues gave about 79% of full rate in the
unit test of ``rce_top``. This is given for information and is not a target.

The first alert of a packet is offered with ``alert_valid`` at most 82 cycles after the edge of
its packet-end transfer. This holds without contention, that is with no batch in progress, no
packet-end pending, no event of the packet from an earlier edge still waiting for its partition,
``alert_ready`` high, no configuration access in flight, and any position of the packet's first
alerting rule. Each satisfied rule with action enable 0 before that rule can add one cycle. The
bound includes the case in which the packet's last event is accepted at the same edge as the
packet-end.

An event of a context whose packet-end is accepted but not yet loaded is held, and its lane
stalls (section 4.2). Full rate is therefore guaranteed only when every context is reused no
sooner than the packet-end to load bound above. A matcher that allocates its 128 contexts in
rotation, with packet-ends at the batch rate of six per 70 cycles, reuses each context about
1,500 cycles after its packet-end.


7. Configuration interface
==========================

7.1 Accesses
------------

The AXI4-Lite slave runs on ``axi_clk`` and takes one access at a time. A write's address and data
may arrive in either order or together. From the first address or data transfer of an access
until its response transfer, the slave takes no address or data of another access. A read
address is taken at the earliest one ``axi_clk`` cycle after it is offered, and only after a cycle
in which it was offered with no write address or data. Addresses are byte addresses.
Bits 1:0 are ignored. Every write writes all 32 bits, whatever ``s_axi_wstrb`` holds, and a
partial strobe is not an error. A write response comes after the write has taken effect in its
register or memory.

7.2 Responses
-------------

Each access gets the response of the first condition below that applies. OKAY is coded 0, SLVERR
2 and DECERR 3. The read data of an error response carries no meaning.

=====  =============================  ========  ==========  ===================
Order  Condition                      Response  STATUS bit  Effect
=====  =============================  ========  ==========  ===================
1      Access to STATUS               OKAY                  Read, or write 1 to
                                                            clear
2      Any other access while the     SLVERR    1           None
       core reset is in effect
3      Address outside the map        DECERR    0           None
4      Write to a read-only location  SLVERR    2           None
5      Any other access               OKAY                  Read or write
=====  =============================  ========  ==========  ===================

The core reset is in effect from the assertion of ``core_rst_n`` until at most 8 ``core_clk``
cycles after its release. An access whose address and data transfers all complete while
``core_rst_n`` is low gets SLVERR, and one whose last address or data transfer completes more than
8 ``core_clk`` cycles after the release gets none for this cause.


8. Register and memory map
==========================

8.1 Map
-------

The address map is listed below. Every address not listed, including the gaps between the ranges,
is outside the map.

================  ==============  ======  ====================================================
Byte address      Name            Access  Content
================  ==============  ======  ====================================================
0x0000            CONTROL         RW      Control register
0x0004            STATUS          RW1C    Sticky error flags, in the AXI domain
0x0008            EVENT_COUNT     RO      Events accepted on the four lanes
0x000C            PACKET_COUNT    RO      Packet-ends accepted
0x0010            ALERT_COUNT     RO      Alerts queued for output, repeat alerts included
0x0014            DROP_COUNT      RO      Alerts of plain rules dropped because their ID was
                                          already claimed for the packet
0x0018            INFO            RO      Build parameters
0x1000 to 0x1FFC  Fragment table  RW      Entry of global fragment F = 256p + f at 0x1000 +
                                          0x400 x p + 4 x f
0x2000 to 0x21FC  Flow tags       RO      Flow tag of context c at 0x2000 + 4 x c
0x4000 to 0x4FFC  Rule actions    RW      Action word of rule R at 0x4000 + 4 x R
0x8000 to 0xFFFC  Rule masks      RW      Word w (0 to 7) of rule R's mask at 0x8000 + 32 x R
                                          + 4 x w
================  ==============  ======  ====================================================

The registers hold 32 bits, and the counters wrap. A counter read returns the count at one
``core_clk`` edge between its address transfer and its response.

8.2 Registers
-------------

CONTROL holds these fields.

====  ======  =====  ============================================================
Bits  Field   Reset  Description
====  ======  =====  ============================================================
0     enable  1      While 0, every ``evtN_ready`` and ``end_ready`` is low. Work
                     already accepted completes.
31:1          0      Read as 0, writes ignored
====  ======  =====  ============================================================

STATUS holds these fields. A bit is set when the response of its access is offered. Writing 1 to
a bit clears it, and writing 0 leaves it unchanged.

====  ==================  =====  ====================================================
Bits  Field               Reset  Description
====  ==================  =====  ====================================================
0     decode_error        0      An access to an address outside the map
1     core_reset_refused  0      An access refused while the core reset was in effect
2     read_only_write     0      A write to a read-only location
31:3                      0      Read as 0
====  ==================  =====  ====================================================

INFO holds these fields. For B = 6 it reads 0x00004046.

=====  =======================  ==============================================
Bits   Field                    Value
=====  =======================  ==============================================
3:0    BATCH_CONTEXTS           Contexts tested together, as built (6)
7:4    Partitions               4
15:8   Rules per partition / 4  64
31:16                           0
=====  =======================  ==============================================

8.3 Fragment table entries
--------------------------

A fragment table entry holds these fields.

=====  =============  ========================================
Bits   Field          Description
=====  =============  ========================================
31     enable         The fragment can hit
19:16  shift s        Window width of 2 to the power s bytes
15:0   position mask  Bit i set means window i counts as a hit
30:20                 Stored and read back, no function
=====  =============  ========================================

An event with offset o hits when enable is 1, the window index i = o >> s is less than 16, and bit
i of the position mask is 1.

8.4 Rule masks
--------------

Rule R = 16k + 4p + m is held in partition p = R[3:2], mask macro m = R[1:0], row k = R[9:4].
Its mask is 256 bits wide, and word w holds mask bits 32w + 31 to 32w. Mask bit b requires local
fragment b of partition p. A mask word write is done as a read-modify-write of the 256-bit row,
so the other seven words are kept. A rule whose mask is zero never matches.

8.5 Rule actions
----------------

An action word holds these fields. The four action words of rules 4j to 4j + 3 share one row of
the action table.

=====  ===========  ============================================
Bits   Field        Description
=====  ===========  ============================================
31     enable       The rule yields alerts
30     repeat       From release 1.1, with enable 1: the rule's alerts are
                    never dropped and claim no ID (section 5.2). Stored
                    and read back. In release 1.0, no function
14:8   action code  Copied to the alert word
7:0    alert ID     Copied to the alert word and used for dedupe
29:15               Stored and read back, no function. Write 0
=====  ===========  ============================================

Software written for release 1.0 must write bit 30 as 0 to keep its behaviour on release 1.1.
INFO reads the same in both releases.

8.6 Flow tags
-------------

The flow tag of context c reads as the ``end_flow_tag`` of the last packet-end of c that was
released from the input register (section 4.3). Writes are refused with SLVERR.

8.7 Initial content
-------------------

No reset touches the fragment table, rule masks, rule actions or flow tags, and their content after
power-up is undefined. Before traffic, every fragment table entry and every action word must be
written, and the mask of every rule whose action enable is 1. A flow tag reads as undefined until
its context's first packet-end.


9. Resets
=========

9.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously. ``evtN_ready``, ``end_ready`` and ``alert_valid`` fall
with it, so no transfer on these links completes at an edge at which ``core_rst_n`` is low. They
stay low while the core reset is in effect (section 7.2), and rise afterwards as sections 4 and 5
allow.

A core reset alone clears the lane registers, steering queues, packet-end input register, pending
queue, closing, held and pending flags, vectors, batch state, completion queue, reported-ID
bitmaps and alert FIFO, so every accepted event, pending packet-end and queued alert is lost,
for a pulse of ``core_rst_n`` of any length, one that holds no ``core_clk`` edge included. It
clears the counters and sets CONTROL.enable to 1. It keeps the fragment table, rule masks, rule
actions and flow tags. The AXI slave keeps running and STATUS stays accessible. Other accesses
that meet the core reset get SLVERR, and an access in flight when the core reset is asserted
completes with OKAY or SLVERR. A write cut off this way takes effect whole or not at all. A
packet-end offered while ``core_rst_n`` falls can leave its flow tag in the table although it was
not accepted.

9.2 AXI reset
-------------

``axi_rst_n`` is asserted asynchronously. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` fall with it, so no AXI transfer completes at an edge at
which ``axi_rst_n`` is low. An AXI reset alone clears the AXI slave and STATUS. After its release
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low until the synchronized reset
has ended and the core's configuration path has no access in flight. The first access after that
gets its own data and response. A write cut off by the AXI reset takes effect whole or not at all.
The event, packet-end and alert links keep running, and CONTROL, the counters and the memories are
kept.

9.3 Partition reset
-------------------

The partition takes ``core_reset`` from the top, where it is the top's internal reset registered
once more, and registers it once at its pin. While it is high, the partition clears its pipeline,
vector valid flags and slot-valid flags, and ``hit_valid`` and ``cfg_rvalid`` are low. The top
sends only idle beats meanwhile. A beat on the pins in the first cycle in which ``core_reset`` is
low is dropped, and beats from the next cycle on are taken. The memories, the vector slots and
the mask register are kept.

9.4 Test mode
-------------

With ``test_mode`` at 1 the internal resets follow ``core_rst_n`` and ``axi_rst_n`` directly, so
that scan controls them. ``test_mode`` is 0 in functional operation.


10. Requests that meet
======================

The outcome where two requests meet on one address or resource is given below. Where the order is
free, either outcome is correct.

====================  ========================================================================
Requests              Outcome
====================  ========================================================================
Fragment entry        A fragment access takes one event slot of its partition, and one beat of
                      the batch test, like a mask access. In its partition it sits between two
                      event beats. Events in earlier beats use the old entry and events in
                      later beats the new one. Against events that arrive at the lanes while
                      the access is in flight, or that are still in a lane register or
                      steering queue when its first address or data transfer completes, the
                      order is free. An event accepted after the write response uses the new
                      entry.
Mask row              A mask access is inserted between two steps, or outside a batch. A write
                      of row k inserted between steps j and j + 1 reaches that batch when k is
                      above j, and otherwise reaches the next batch first. During a sequence
                      of mask writes one batch can therefore test some rows old and others
                      new. Which batch first sees a new row is free. A packet whose packet-end
                      transfer comes after the write response is tested against the new row.
                      Because a mask is written one word at a time, a batch can test a rule
                      against a partly written mask, so a rule's action enable should be 0
                      while its mask is rewritten.
Action row            A rule-action write is a read-modify-write of the 128-bit row in two
                      encoder cycles, so the other three words of the row are kept. Alerts
                      picked before the write use the old word and alerts picked after it the
                      new one. The order against traffic is free. Alerts of a packet whose
                      packet-end transfer comes after the write response use the new word.
                      The enable, repeat bit, action code and alert ID of one alert come from
                      the one word read at its pick, so a changed repeat bit takes effect
                      from the first pick after the write, and the claims of earlier picks
                      of the packet stand (release 1.1).
Flow tag row          A read returns the tag of the last packet-end of that context released
                      before the read reaches the table. Against a packet-end accepted from 8
                      ``core_clk`` cycles before the read address transfer until the read
                      response, or still waiting in the input register at that transfer, the
                      order is free.
One partition         Events for one partition from several lanes are taken in round robin.
                      The order between lanes is free and has no effect, because setting a
                      vector bit is idempotent.
Packet-end and event  An event accepted at the same edge as the packet-end of its context
                      belongs to the ending packet.
Second packet-end     A packet-end of a context whose previous packet-end is accepted but not
                      yet loaded is not accepted, and ``end_ready`` stays low until that load
                      is issued. Events of the context accepted meanwhile are held until that
                      load and belong to the later packet. The later packet-end's flow tag
                      is recorded at its release, after that load, so the earlier packet's
                      alerts carry the earlier tag.
Pending context       An event of a context whose packet-end is accepted but not yet loaded is
                      accepted and held in its lane register until the load is issued. The
                      lane stalls meanwhile, and the other lanes go on.
Read and write        When a read address and a write address or write data are offered in
                      the same cycle to an idle slave, the write goes first. Otherwise the
                      access whose first transfer comes first goes first. No address or data
                      of the other is taken until the first one's response transfer has
                      completed.
CONTROL.enable        Against events and packet-ends offered while the write is in flight the
                      order is free. From the cycle in which ``s_axi_bvalid`` rises for the
                      write, the readies follow the new value.
====================  ========================================================================
