=========================
Hagenia-RCE design review
=========================

The design plan was reviewed before any design work, against the requirements, by reviewers who had
no part in it and read only the requirements and the plan. Each finding is shown by a failing case,
and each was fixed in the plan, which the Hagenia-RCE specification now carries. DR-13 to DR-15
were found later by reading the plan and were fixed in the same way. DR-16 was found while the
south strip was integrated with the north strip, and DR-17 by the bench's reset runs. Both were
fixed in the RTL. DR-18 and DR-19 were found by routing the top and changed its floorplan. DR-22 to
DR-27 come from the review of the release 1.1 change (specification, section 20), by a reviewer who
read only the specification, the interface and the change, before any work on it. DR-28 and DR-29
were found by directed tests at the ports of the release 1.1 top and are mended in release 1.2
(specification, section 21). Later work that changes the architecture gets the same review.

The findings are listed below. Bench runs are runs of the top-level testbench, and the message
and pipeline models are those of the Hagenia-RCE specification, section 19.

=====  ========  ========================================  ====================================  ============================
ID     Severity  Failing case                              Fix                                   Covered by
=====  ========  ========================================  ====================================  ============================
DR-1   high      Event E of context 5 and its packet-end   A generation rule. The packet-end     Message model (same-cycle
                 P are accepted in one cycle. A pending    waits only for the events accepted    and full-queue cases, on
                 flag per context holds E in its lane      up to its own cycle, and only later   generation bits) and bench
                 register while P waits for E to leave,    events are held. The RTL marks them   runs latency,
                 so both wait for ever. Setting the flag   with closing flags on lane and queue  reuse and
                 a cycle later lets the next packet's      entries and held flags on lane        cases
                 event into the ending packet instead.     entries.
DR-2   high      After a full batch with hits, a batch of  Slot-valid flags in each partition,   Bench run short_batch (a
                 one loads slot 0 only. Slots 1 to 3       cleared by reset and by the first     one-context batch after a
                 still hold old vectors and give false or  load of a batch, set by each load,    full batch with hits, and
                 repeated alerts, and after reset they     and gating the comparators. The       straight after reset) and
                 hold power-up values.                     header carries the slot count.        the pipeline model
DR-3   high      The action words of rules 0 to 3 are      Read-modify-write in two encoder      Bench run action_row (the
                 written in turn. Each 32-bit write        cycles, with the macro's read latch   four words of one row, then
                 drives all 128 bits of the row, so only   as the 128-bit holding register and   traffic that hits all four
                 the word of rule 3 survives.              picks stopped in both cycles, so its  rules)
                                                           order against the encoder's reads
                                                           is specified.
DR-4   high      Batch N + 1 starts while steps 55 to 63   A batch-start marker travels with     Bench run back_to_back (hits
                 of batch N are in flight, and its header  the first load beat through the       in the last steps of one
                 overtakes them. A header applied at the   partitions and back on the hit link.  batch and the first steps of
                 pick stage would also clear a bitmap two  The header joins the queue there,     the next, same slot, same
                 cycles before the old batch's last alert  passes down the encoder pipeline and  alert ID)
                 is checked.                               takes effect at the bitmap-check
                                                           stage.
DR-5   high      With ``alert_ready`` low and 62 alerts    The encoder picks only while the      Bench run backpressure (a
                 in the FIFO, three picks in three cycles  alert queue, with the FIFO's read     batch of more than 64
                 leave the third alert without room. It    latch and the output register, has    alerts)
                                                           room for every alert already picked.
                 is lost, and its ID is already set in
                 the bitmap.
DR-6   high      ``core_rst_n`` falls mid-cycle with       Each ready and valid output is        Bench runs reset_core and
                 ``evt0_valid`` high. The registered       gated after its port flop by the      reset_axi (assertion
                 ``evt0_ready`` stays high until the next  domain's asynchronously asserted      mid-cycle with valid held
                 edge, where the transfer completes        reset and by a synchronizer flop      high, and no handshake may
                 before the synchronous reset drops        that opens the ports only once the    complete)
                 ready. ``end_ready``, ``alert_valid``     internal reset has ended. The
                 and the AXI readies behave the same way.  reset path is timed.
DR-7   high      An AXI reset pulse arrives during a       After an AXI reset,                   Bench run reset_axi (AXI
                 mask-row read. The core access finishes   ``s_axi_awready`` and                 reset during a mask-row
                 after the AXI side has left reset, and    ``s_axi_arready`` stay low until the  read, then a read in the
                 its data answers the first new read, so   core's configuration path is idle. A  first cycle after release)
                 every later read is off by one.           write cut off by the reset may or
                                                           may not take effect, as specified.
DR-8   high      The sustained workload with uniformly     The target is measured with each      Bench run workload (figures
                 random partitions reaches about 86% with  cycle's four events going to the      partition_event_rate_pct and
                 two-entry queues, against 100%. No        four partitions in random order. The  random_event_rate_pct)
                 finite queue depth reaches 100%.          uniformly random rate is reported
                                                           for information in the Hagenia-RCE
                                                           interface, section 6.
DR-9   high      The matcher reuses context 5 right after  The Hagenia-RCE interface, section    Bench run reuse
                 its packet-end. Its first event waits in  6, states the reuse distance for      (reuse in the cycle after
                 the lane register for up to two batch     full rate against the distance that   the packet-end, alerts
                 intervals, and the lane passes nothing    rotation over 128 contexts gives. A   checked, event rate
                 meanwhile.                                second set of vector slots was not    reported)
                                                           taken, because it would add 256
                                                           flops per slot in every partition.
DR-10  high      A central column of top logic made a 60   One row of partitions with channels   Floorplan check in CI
                 um channel between P0 and P1, against 10  of at most 10 um, top logic in a      (channels, pin sides,
                 um. Partitions 68 um tall could not face  north and a south strip, and the top  orientations) and the first
                 all four mask macros to one array, and    macros rotated by 90 degrees in the   placement
                 the widths did not add up to the die.     south strip.
DR-11  medium    The packet's last event in the            A wait row in the latency budget of   Bench run latency (last
                 packet-end's cycle delays the load by up  the Hagenia-RCE specification,        event in the packet-end's
                 to two cycles. The latency budget left    section 9, and an empty pending       cycle)
                 this out, and the latency run did not     queue is bypassed.
                 exercise it.
DR-12  medium    With a short ``axi_clk`` tree at the      The ``axi_clk`` tree is balanced to   Sign-off timing in ``func``
                 west end and a ``core_clk`` tree          the ``core_clk`` insertion delay.     at both corners and the
                 balanced across the die, the synchronous  Port budgets count from the mean      project's clock skew and
                 bridge fails hold by about 200 ps.        register arrival.                     insertion check
DR-13  high      The reset synchronizer covers only        Two flops without asynchronous clear  Bench runs reset_core and
                 release, so its output falls              after the synchronizer, whose output  reset_axi, and the
                 asynchronously into the data logic of     is the internal reset for assertion   synchronizer structure in
                 ordinary flops. In the cycle of the       and release. The raw reset only       sign-off's clock-domain
                 assertion this can corrupt a table write  gates the port outputs.               crossing check
                 or a request crossing the bridge.
DR-14  high      The batch header needs a completion       The header takes a credit at the      Bench run backpressure (the
                 queue entry that no credit reserved.      first load beat, and a batch starts   queue filled exactly at a
                 With ``alert_ready`` low the queue can    only with a second credit free, for   batch end)
                 be exactly full after step 63, and the    step 0 (DR-29).
                 next header is lost.
DR-15  medium    The synchronous bridge had no allowance   A maximum skew of 20 ps between the   Sign-off timing in ``func``
                 for skew between the two clock ports.     ports, a limit on chip integration,   at both corners
                                                           is added to the setup and hold
                                                           uncertainty of the paths between the
                                                           domains. Each crossing is held long
                                                           enough to be seen exactly once, so
                                                           every crossing path is one core
                                                           cycle.
DR-16  high      Context 5 ends twice in quick             The flow tag is written when the      Bench run reuse (a
                 succession. The second packet-end waits   packet-end is released from its       second packet-end of the
                 in the input register while the first is  input register to the pending         context while the first is
                 pending, but its flow tag was written at  queue or the sequencer. A second      pending) and a unit test
                 acceptance. It could overwrite the first  packet-end of a pending context is
                 packet's tag before the first batch's     now refused until the first one's
                 header read it, so the first packet's     load, as the ordering rules
                 alerts carried the second tag.            require.
DR-17  high      A ``core_rst_n`` pulse of one cycle.      A fifth synchronizer flop, cleared    Bench runs reset_core and
                 The port flops are cleared only when      by the raw reset and set at the       reset_axi (pulses of one
                 the internal reset asserts, two edges     edge after the internal reset ends,   cycle with valid held high)
                 after the raw reset falls, so the raw     gates every ready and valid port
                 reset's gate opens again first, and       together with the raw reset.
                 queued alerts leave and events are
                 taken and lost while reset is still
                 in effect. The AXI domain is alike.
DR-18  high      The three top memories turned by 90       The memories stand upright in one     Top run t09 and later, and
                 degrees in the south strip left 1,690     column at the west edge of the die,   the top's record 104
                 router violations at their pin edges,     their pin edges facing east into the
                 where the M4 pins lie across the M4       west channel, and route with no
                 tracks between the macros' own M4         violation. The south strip holds the
                 supply bars, and an 84 um tall            completion queue, encoder and
                 action table does not fit the strip       bitmaps only.
                 upright.
DR-19  high      A north strip of 8 um overflowed          The north strip is 15 um tall. The    Top run t06 and later, and
                 global routing by 8,596 tracks,           die grows to 805.95 x 161.19 um and   the top's record 103
                 because M7 runs north to south and        stays 5:1, with channels under
                 every east-west route to the              10 um.
                 partitions' north pins must stay in
                 the strip.
DR-20  medium    Idle event beats carried the head of a    The command link sends fragment       ``make bench``, every run in
                 never-written queue entry. The            zero on a beat with no event for the  four states (eight of twelve
                 partition shifts the forwarded vector     partition.                            runs failed before the fix)
                 bit by the fragment even without a hit,
                 so in four-state simulation the whole
                 loaded vector became unknown.
DR-21  low       In the first cycle of a partition reset   The interface states the exception.   Partition bench run
                 ``hit_row`` and ``hit_bits`` can still    The top reads the hit word only with  reset_core, which checks
                 hold an in-flight step's word while       ``hit_valid``, so the flops keep no   every other cycle of the
                 ``hit_valid`` is low, against the         reset.                                reset
                 interface, because their flops have no
                 reset.
DR-22  high      One packet satisfies rule 10 (repeat, ID  The interface defines plain and       Bench run repeat on the
                 5) and rule 20 (plain, ID 5). Read as     repeat rules. Only plain rules claim  patched copy (release 1.1)
                 written, the first satisfied rule with    an ID, so the batch gives rule 16 in
                 the ID yields and rule 20 is dropped,     slot 0 and rule 17 in both slots,
                 while the change says a repeat rule       with two drops.
                 claims no ID, so rule 20 is sent. In a
                 two-slot batch with rules 16 (repeat),
                 17 and 18 (plain, ID 5) the readings
                 give two or three alerts.
DR-23  high      Rule 16 (repeat, ID 5) is picked in       A claim decision, enabled and plain   Bench run repeat: a repeat
                 cycle n and rule 17 (plain, ID 5, same    and not seen, drives the look-ahead   rule ahead of and behind a
                 slot) in n + 1. The look-ahead compare    compare and the bitmap clock gate,    plain rule of the same ID in
                 with the alert ahead, unqualified, drops  and a drop decision, enabled and      adjacent picks, and plain,
                 rule 17, and a later plain rule of ID 5   plain and seen, drives DROP_COUNT     repeat, plain
                 is sent in its place.                     (specification, section 20.1).
DR-24  medium    Plain rule 3 and repeat rule 7, both ID   The interface gives the new bound,    Interface, sections 5.1 and
                 5, give two alerts of one packet with     one alert an ID from plain rules      5.2; bench run repeat
                 the same flow tag, context and ID,        plus one a repeat rule, and states
                 against the rule that each ID is          that the alert word does not show
                 reported once a packet.                   the repeat bit.
DR-25  medium    Software written for release 1.0 stores   Bits 29:15 are written 0, and         Interface, section 8.5
                 1 in bit 30 of two rules with ID 5.       software for release 1.0 must write
                 Release 1.0 gives one alert and one       bit 30 as 0. No INFO feature bit is
                 drop, release 1.1 two alerts, and INFO    added, since it would change the
                 reads the same in both.                   configuration unit's read path in
                                                           the ECO.
DR-26  medium    The change names no start database. The   The ECO starts from the top after     Specification, section 20.2;
                 frozen top still holds banned xp33        the kit update ECO, with its own      the release 1.1 sign-off
                 cells, and the kit update ECO's sign-off  configuration that keeps outline,     configuration
                 table keeps the logic apart from sizes    pins and pin order. The new flop
                 and buffers, which a new flop breaks.     joins an existing chain, with no new
                                                           scan port and no new stage.
DR-27  low       Plain rule 1, repeat rule 2 and plain     ALERT_COUNT counts every queued       Bench run repeat (counters
                 rule 3, all ID 5, in one packet. The      alert, repeat alerts included, and    read back)
                 interface does not say whether the        every satisfied enabled rule adds
                 repeat alert counts in ALERT_COUNT.       one to exactly one counter.
DR-28  high      ``core_rst_n`` falls in the low phase of  The hit link and the configuration    Bench run reset_core of
                 ``core_clk`` and rises 200 ps later,      reply chain are reset by the          release 1.2, with 56
                 while a batch steps. The top's internal   partitions' copies of the reset, one  sub-cycle pulse points in
                 reset lasts two cycles and the            cycle after the top's logic           each of two batch forms; it
                 partitions' starts two cycles later, so   (specification, section 12).          fails on release 1.1
                 their last hit words enter the top's
                 cleared completion queue, and old
                 alerts, or alerts of no packet, come
                 out.
DR-29  high      ``alert_ready`` stays low, and the last   A batch starts only with two          Bench run backpressure of
                 credit goes to a batch header. The batch  credits, the header's and step 0's    release 1.2, with four kinds
                 stands after its loads, before step 0,    (specification, section 5).           of access, each answered
                 where no configuration beat may go in,                                          within 64 cycles; it fails
                 so a mask read waits until                                                      on release 1.1
                 ``alert_ready`` rises.
=====  ========  ========================================  ====================================  ============================
