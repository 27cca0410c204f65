// ---------------------------------------------------------------
// rce_ingress.v  Event lanes, steering queues and packet-end intake
// ---------------------------------------------------------------
module rce_ingress (
    clk,
    reset,
    enable,
    evt_valid,
    evt_ready,
    evt_context,
    evt_fragment,
    evt_offset,
    end_valid,
    end_ready,
    end_context,
    end_flow_tag,
    tag_write_valid,
    tag_write_context,
    tag_write_data,
    event_accepted,
    packet_accepted,
    batch_count,
    batch_contexts,
    batch_take,
    load_valid,
    load_context,
    slot_block,
    beat_event_valid,
    beat_event_context,
    beat_event_fragment,
    beat_event_offset
);

`include "rce_params.vh"

localparam integer LANES         = 4;
localparam integer LANE_ENTRIES  = 2 * LANES;
localparam integer QUEUES        = LANES * PARTITIONS;
localparam integer QUEUE_ENTRIES = 2 * QUEUES;
localparam integer PENDING_DEPTH = 8;

input  wire                                   clk;
input  wire                                   reset;
input  wire                                   enable;

// event lanes
input  wire [LANES-1:0]                       evt_valid;
output wire [LANES-1:0]                       evt_ready;
input  wire [LANES*CONTEXT_BITS-1:0]          evt_context;
input  wire [LANES*10-1:0]                    evt_fragment;
input  wire [LANES*16-1:0]                    evt_offset;

// packet-end
input  wire                                   end_valid;
output wire                                   end_ready;
input  wire [CONTEXT_BITS-1:0]                end_context;
input  wire [31:0]                            end_flow_tag;

// flow tag write
output wire                                   tag_write_valid;
output wire [CONTEXT_BITS-1:0]                tag_write_context;
output wire [31:0]                            tag_write_data;

// counters
output wire [2:0]                             event_accepted;
output wire                                   packet_accepted;

// pending packet-ends to the sequencer
output reg  [2:0]                             batch_count;
output reg  [CONTEXT_BITS*BATCH_CONTEXTS-1:0] batch_contexts;
input  wire                                   batch_take;
input  wire                                   load_valid;
input  wire [CONTEXT_BITS-1:0]                load_context;

// partition event slots
input  wire [PARTITIONS-1:0]                  slot_block;
output reg  [PARTITIONS-1:0]                  beat_event_valid;
output reg  [PARTITIONS*CONTEXT_BITS-1:0]     beat_event_context;
output reg  [PARTITIONS*8-1:0]                beat_event_fragment;
output reg  [PARTITIONS*16-1:0]               beat_event_offset;

integer i;
integer l;
integer p;
integer k;

// ===============================================================
// State
// ===============================================================

// lane registers, two entries per lane, written from the pins
reg [LANE_ENTRIES-1:0]  lane_valid;
reg [LANE_ENTRIES-1:0]  lane_held;
reg [LANE_ENTRIES-1:0]  lane_closing;
reg [CONTEXT_BITS-1:0]  lane_context  [0:LANE_ENTRIES-1];
reg [9:0]               lane_fragment [0:LANE_ENTRIES-1];
reg [15:0]              lane_offset   [0:LANE_ENTRIES-1];
reg [CONTEXT_BITS-1:0]  lane_last_context [0:LANES-1];
reg [LANES-1:0]         lane_write_pointer;
reg [LANES-1:0]         lane_read_pointer;
reg [LANES-1:0]         lane_fresh;
reg [LANES-1:0]         lane_ready;

// steering queues, queue q = lane * 4 + partition, two entries each
reg [QUEUE_ENTRIES-1:0] queue_valid;
reg [QUEUE_ENTRIES-1:0] queue_closing;
reg [CONTEXT_BITS-1:0]  queue_context  [0:QUEUE_ENTRIES-1];
reg [7:0]               queue_fragment [0:QUEUE_ENTRIES-1];
reg [15:0]              queue_offset   [0:QUEUE_ENTRIES-1];
reg [QUEUES-1:0]        queue_write_pointer;
reg [QUEUES-1:0]        queue_read_pointer;

// round-robin pointers
reg [1:0]               round_robin [0:PARTITIONS-1];

// packet-end pin and input registers
reg                     end_offered;
reg [CONTEXT_BITS-1:0]  end_offered_context;
reg                     end_held;
reg                     end_fresh;
reg                     end_ready_register;
reg [CONTEXT_BITS-1:0]  end_context_register;
reg [31:0]              end_flow_tag_register;

// pending packet-ends
reg [CONTEXTS-1:0]      pending;
reg [CONTEXT_BITS-1:0]  pending_queue [0:PENDING_DEPTH-1];
reg [2:0]               pending_head;
reg [3:0]               pending_count;

// ===============================================================
// Load release
// ===============================================================

// The load is seen here one cycle after its beat, which keeps the load
// decision off the paths into the pending flags. Every use below takes
// the delayed copy, so a held event leaves at the earliest two beats
// after its load.
reg                    load_seen;
reg [CONTEXT_BITS-1:0] load_seen_context;

always @(posedge clk) begin
    if (reset) begin
        load_seen <= 1'b0;
    end else begin
        load_seen <= load_valid;
    end
    load_seen_context <= load_context;
end

// ===============================================================
// Lane heads
// ===============================================================
reg [LANE_ENTRIES-1:0]  lane_held_now;
reg [LANE_ENTRIES-1:0]  lane_closing_now;
reg [LANE_ENTRIES-1:0]  lane_release;
reg [LANES-1:0]         head_open;
reg [LANES-1:0]         head_go;
reg [1:0]               head_partition [0:LANES-1];
reg [QUEUES-1:0]        queue_fill;
reg [QUEUES-1:0]        queue_push;
reg [QUEUES-1:0]        queue_room;
reg [LANE_ENTRIES-1:0]  lane_is_fresh;
reg [LANES-1:0]         fresh_pending;
reg [2:0]               lane_count [0:LANES-1];
reg [LANES-1:0]         lane_ready_next;

always @* begin
    for (i = 0; i < QUEUES; i = i + 1) begin
        queue_room[i] = ~(queue_valid[2*i] & queue_valid[2*i+1]);
    end

    // pending look-up for the entry written at the last edge, from a copy
    // of its context, to keep the write pointer off this path
    for (l = 0; l < LANES; l = l + 1) begin
        fresh_pending[l] = pending[lane_last_context[l]];
    end

    for (i = 0; i < LANE_ENTRIES; i = i + 1) begin
        lane_is_fresh[i]    = lane_fresh[i/2] & (i[0] != lane_write_pointer[i/2]);
        lane_held_now[i]    = lane_is_fresh[i] ? fresh_pending[i/2] : lane_held[i];
        lane_closing_now[i] = end_fresh ? (lane_valid[i] & (lane_context[i] == end_context_register)) : lane_closing[i];
    end

    // The entry data is written wherever the head could move, since the
    // target entry is empty. Only the flags and pointers wait for the
    // pending look-up.
    queue_fill = {QUEUES{1'b0}};
    queue_push = {QUEUES{1'b0}};
    for (l = 0; l < LANES; l = l + 1) begin
        head_partition[l] = lane_fragment[2*l + {31'd0, lane_read_pointer[l]}][9:8];
        head_open[l]      = lane_valid[2*l + {31'd0, lane_read_pointer[l]}]
                          & queue_room[4*l + {30'd0, head_partition[l]}];
        head_go[l]        = head_open[l] & ~lane_held_now[2*l + {31'd0, lane_read_pointer[l]}];
        queue_fill[4*l + {30'd0, head_partition[l]}] = head_open[l];
        queue_push[4*l + {30'd0, head_partition[l]}] = head_go[l];
    end

    // Ready for the next cycle assumes a transfer in this one, so at most
    // one entry may remain after this edge.
    for (l = 0; l < LANES; l = l + 1) begin
        lane_count[l]      = {2'd0, lane_valid[2*l]} + {2'd0, lane_valid[2*l+1]} + {2'd0, lane_ready[l]} - {2'd0, head_go[l]};
        lane_ready_next[l] = enable & (lane_count[l] <= 3'd1);
    end
end

// the load of a context releases its held events
always @* begin
    for (i = 0; i < LANE_ENTRIES; i = i + 1) begin
        lane_release[i] = load_seen & (lane_context[i] == load_seen_context);
    end
end

// ===============================================================
// Round robin per partition
// ===============================================================
reg [QUEUES-1:0]        queue_request;
reg [QUEUES-1:0]        queue_pop;
reg [QUEUE_ENTRIES-1:0] queue_closing_now;
reg [PARTITIONS-1:0]    grant_found;
reg [1:0]               grant_lane [0:PARTITIONS-1];
reg [1:0]               candidate;
reg [4:0]               grant_entry;

always @* begin
    for (i = 0; i < QUEUES; i = i + 1) begin
        queue_request[i] = queue_valid[2*i + {31'd0, queue_read_pointer[i]}];
    end

    for (i = 0; i < QUEUE_ENTRIES; i = i + 1) begin
        queue_closing_now[i] = end_fresh ? (queue_valid[i] & (queue_context[i] == end_context_register)) : queue_closing[i];
    end

    queue_pop           = {QUEUES{1'b0}};
    beat_event_valid    = {PARTITIONS{1'b0}};
    beat_event_context  = {PARTITIONS*CONTEXT_BITS{1'b0}};
    beat_event_fragment = {PARTITIONS*8{1'b0}};
    beat_event_offset   = {PARTITIONS*16{1'b0}};
    candidate           = 2'd0;
    grant_entry         = 5'd0;
    for (p = 0; p < PARTITIONS; p = p + 1) begin
        grant_found[p] = 1'b0;
        grant_lane[p]  = 2'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            candidate = round_robin[p] + k[1:0];
            if (!grant_found[p] && queue_request[4*candidate + p]) begin
                grant_found[p] = 1'b1;
                grant_lane[p]  = candidate;
            end
        end
        grant_found[p] = grant_found[p] & ~slot_block[p];

        // the granted queue's head
        grant_entry = {grant_lane[p], p[1:0], 1'b0} + {4'd0, queue_read_pointer[4*grant_lane[p] + p]};
        queue_pop[4*grant_lane[p] + p]                       = grant_found[p];
        beat_event_valid[p]                                  = grant_found[p];
        beat_event_context[p*CONTEXT_BITS +: CONTEXT_BITS]   = queue_context[grant_entry];
        beat_event_fragment[p*8 +: 8]                        = queue_fragment[grant_entry];
        beat_event_offset[p*16 +: 16]                        = queue_offset[grant_entry];
    end
end

// ===============================================================
// Packet-end departure
// ===============================================================

// The packet-end leaves once every event of its packet has left the lane
// registers and steering queues (closing flags, set in its first cycle),
// and its flow tag is written as it leaves.
wire closing_remaining;
wire end_leave;
wire end_bypass;
wire end_push;
wire end_offer_known;
wire end_offer_free;
wire end_ready_next;
wire [2:0] pending_pop;

assign closing_remaining = |(lane_closing_now & lane_valid) | |(queue_closing_now & queue_valid);
assign end_leave         = end_held & ~closing_remaining & (pending_count != 4'd8);
assign end_bypass        = end_leave & (pending_count == 4'd0) & batch_take;
assign end_push          = end_leave & ~end_bypass;

// A packet-end of a pending context must not be taken. The pin register
// shows the offer of the next cycle when it was valid and not taken at the
// last edge. Otherwise ready rises only while no context can be pending.
assign end_offer_known   = end_offered & ~end_fresh;
assign end_offer_free    = end_offer_known ? ~pending[end_offered_context] : (~end_fresh & ~(|pending));
assign end_ready_next    = enable & ~end_ready_register & (~end_held | end_leave) & end_offer_free;

// batch offer: the queue head, or the packet-end itself when the queue is empty
always @* begin
    batch_contexts = {CONTEXT_BITS*BATCH_CONTEXTS{1'b0}};
    if (pending_count == 4'd0) begin
        batch_count                   = {2'd0, end_leave};
        batch_contexts[CONTEXT_BITS-1:0] = end_context_register;
    end else begin
        if (pending_count > BATCH_CONTEXTS[3:0]) begin
            batch_count = BATCH_CONTEXTS[2:0];
        end else begin
            batch_count = pending_count[2:0];
        end
        for (k = 0; k < BATCH_CONTEXTS; k = k + 1) begin
            if (k < batch_count) begin
                batch_contexts[k*CONTEXT_BITS +: CONTEXT_BITS] = pending_queue[pending_head + k[2:0]];
            end
        end
    end

end

assign pending_pop = (batch_take && pending_count != 4'd0) ? batch_count : 3'd0;

// ===============================================================
// Registers
// ===============================================================
always @(posedge clk) begin
    if (reset) begin
        lane_valid          <= {LANE_ENTRIES{1'b0}};
        lane_held           <= {LANE_ENTRIES{1'b0}};
        lane_closing        <= {LANE_ENTRIES{1'b0}};
        lane_write_pointer  <= {LANES{1'b0}};
        lane_read_pointer   <= {LANES{1'b0}};
        lane_fresh          <= {LANES{1'b0}};
        lane_ready          <= {LANES{1'b0}};
        queue_valid         <= {QUEUE_ENTRIES{1'b0}};
        queue_closing       <= {QUEUE_ENTRIES{1'b0}};
        queue_write_pointer <= {QUEUES{1'b0}};
        queue_read_pointer  <= {QUEUES{1'b0}};
        for (p = 0; p < PARTITIONS; p = p + 1) begin
            round_robin[p] <= 2'd0;
        end
        end_offered         <= 1'b0;
        end_held            <= 1'b0;
        end_fresh           <= 1'b0;
        end_ready_register  <= 1'b0;
        pending             <= {CONTEXTS{1'b0}};
        pending_head        <= 3'd0;
        pending_count       <= 4'd0;
    end else begin

        // lane flags
        for (i = 0; i < LANE_ENTRIES; i = i + 1) begin
            lane_held[i]    <= lane_held_now[i] & ~lane_release[i];
            lane_closing[i] <= lane_closing_now[i];
        end

        // lane departures
        for (l = 0; l < LANES; l = l + 1) begin
            if (head_go[l]) begin
                lane_valid[2*l + {31'd0, lane_read_pointer[l]}]   <= 1'b0;
                lane_closing[2*l + {31'd0, lane_read_pointer[l]}] <= 1'b0;
                lane_read_pointer[l]                              <= ~lane_read_pointer[l];
            end
        end

        // lane arrivals from the pins
        for (l = 0; l < LANES; l = l + 1) begin
            lane_fresh[l] <= evt_valid[l] & lane_ready[l];
            if (evt_valid[l] && lane_ready[l]) begin
                lane_valid[2*l + {31'd0, lane_write_pointer[l]}]   <= 1'b1;
                lane_held[2*l + {31'd0, lane_write_pointer[l]}]    <= 1'b0;
                lane_closing[2*l + {31'd0, lane_write_pointer[l]}] <= 1'b0;
                lane_write_pointer[l]                              <= ~lane_write_pointer[l];
            end
        end
        lane_ready <= lane_ready_next;

        // queue flags and departures
        queue_closing <= queue_closing_now;
        for (i = 0; i < QUEUES; i = i + 1) begin
            if (queue_pop[i]) begin
                queue_valid[2*i + {31'd0, queue_read_pointer[i]}]   <= 1'b0;
                queue_closing[2*i + {31'd0, queue_read_pointer[i]}] <= 1'b0;
                queue_read_pointer[i]                               <= ~queue_read_pointer[i];
            end
        end

        // queue arrivals from the lane heads
        for (i = 0; i < QUEUES; i = i + 1) begin
            if (queue_fill[i]) begin
                queue_closing[2*i + {31'd0, queue_write_pointer[i]}] <= lane_closing_now[2*(i/4) + {31'd0, lane_read_pointer[i/4]}];
            end
            if (queue_push[i]) begin
                queue_valid[2*i + {31'd0, queue_write_pointer[i]}]   <= 1'b1;
                queue_write_pointer[i]                               <= ~queue_write_pointer[i];
            end
        end

        for (p = 0; p < PARTITIONS; p = p + 1) begin
            if (grant_found[p]) begin
                round_robin[p] <= grant_lane[p] + 2'd1;
            end
        end

        // packet-end registers
        end_offered        <= end_valid;
        end_ready_register <= end_ready_next;
        end_fresh          <= end_valid & end_ready_register;
        if (end_valid && end_ready_register) begin
            end_held <= 1'b1;
        end else if (end_leave) begin
            end_held <= 1'b0;
        end

        // pending from acceptance to load
        for (i = 0; i < CONTEXTS; i = i + 1) begin
            if (end_fresh && end_context_register == i[CONTEXT_BITS-1:0]) begin
                pending[i] <= 1'b1;
            end else if (load_seen && load_seen_context == i[CONTEXT_BITS-1:0]) begin
                pending[i] <= 1'b0;
            end
        end

        // pending queue
        pending_head  <= pending_head + pending_pop;
        pending_count <= pending_count - {1'b0, pending_pop} + {3'd0, end_push};
    end
end

// storage without reset
always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
        if (evt_valid[l] && lane_ready[l]) begin
            lane_context[2*l + {31'd0, lane_write_pointer[l]}]  <= evt_context[l*CONTEXT_BITS +: CONTEXT_BITS];
            lane_fragment[2*l + {31'd0, lane_write_pointer[l]}] <= evt_fragment[l*10 +: 10];
            lane_offset[2*l + {31'd0, lane_write_pointer[l]}]   <= evt_offset[l*16 +: 16];
            lane_last_context[l]                                <= evt_context[l*CONTEXT_BITS +: CONTEXT_BITS];
        end
    end

    for (i = 0; i < QUEUES; i = i + 1) begin
        if (queue_fill[i]) begin
            queue_context[2*i + {31'd0, queue_write_pointer[i]}]  <= lane_context[2*(i/4) + {31'd0, lane_read_pointer[i/4]}];
            queue_fragment[2*i + {31'd0, queue_write_pointer[i]}] <= lane_fragment[2*(i/4) + {31'd0, lane_read_pointer[i/4]}][7:0];
            queue_offset[2*i + {31'd0, queue_write_pointer[i]}]   <= lane_offset[2*(i/4) + {31'd0, lane_read_pointer[i/4]}];
        end
    end

    end_offered_context <= end_context;
    if (end_valid && end_ready_register) begin
        end_context_register  <= end_context;
        end_flow_tag_register <= end_flow_tag;
    end

    if (end_push) begin
        pending_queue[pending_head + pending_count[2:0]] <= end_context_register;
    end
end

// ===============================================================
// Outputs
// ===============================================================
assign evt_ready         = lane_ready;
assign end_ready         = end_ready_register;
assign tag_write_valid   = end_leave;
assign tag_write_context = end_context_register;
assign tag_write_data    = end_flow_tag_register;
assign packet_accepted   = end_fresh;
assign event_accepted    = {2'd0, lane_fresh[0]} + {2'd0, lane_fresh[1]} + {2'd0, lane_fresh[2]} + {2'd0, lane_fresh[3]};

endmodule
