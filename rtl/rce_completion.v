// ---------------------------------------------------------------
// rce_completion.v  Completion queue, batch header and flow tags
// ---------------------------------------------------------------
module rce_completion (
    clk,
    core_reset,
    step_valid,
    step_hit,
    step_row,
    step_bits,
    step_batch_start,
    header_valid,
    header_count,
    header_contexts,
    tag_write_valid,
    tag_write_context,
    tag_write_data,
    south_cfg_valid,
    south_cfg_write,
    south_cfg_target,
    south_cfg_context,
    entry_valid,
    entry_header,
    entry_row,
    entry_bits,
    entry_take,
    entry_done,
    batch_ready,
    batch_contexts,
    batch_tags,
    batch_applied,
    tag_read_done,
    tag_read_data,
    credit_return
);

`include "rce_params.vh"

function integer width_of;
    input integer value;
    integer remaining;
    begin
        width_of  = 1;
        remaining = value;
        while (remaining > 1) begin
            width_of  = width_of + 1;
            remaining = remaining / 2;
        end
    end
endfunction

localparam integer WORD_BITS    = PARTITIONS * HIT_BITS;
localparam integer ENTRY_BITS   = WORD_BITS + 7;
localparam integer QUEUE_DEPTH  = COMPLETION_DEPTH - 1;
localparam integer INDEX_BITS   = width_of(QUEUE_DEPTH - 1);
localparam integer COUNT_BITS   = width_of(QUEUE_DEPTH);
localparam integer OWED_BITS    = width_of(COMPLETION_DEPTH + 2);
localparam integer CONTEXT_SET  = CONTEXT_BITS * BATCH_CONTEXTS;
localparam integer TAG_SET      = 32 * BATCH_CONTEXTS;

localparam integer LAST_ENTRY   = QUEUE_DEPTH - 1;
localparam integer GRANT_LIMIT  = 64 - 2 * COMPLETION_DEPTH;

localparam [INDEX_BITS-1:0] LAST_INDEX = LAST_ENTRY[INDEX_BITS-1:0];
localparam [6:0]            GRANT_CAP  = GRANT_LIMIT[6:0];

input  wire                    clk;
input  wire                    core_reset;

// hit link
input  wire                    step_valid;
input  wire                    step_hit;
input  wire [5:0]              step_row;
input  wire [WORD_BITS-1:0]    step_bits;
input  wire                    step_batch_start;

// sequencer and ingress
input  wire                    header_valid;
input  wire [2:0]              header_count;
input  wire [CONTEXT_SET-1:0]  header_contexts;
input  wire                    tag_write_valid;
input  wire [CONTEXT_BITS-1:0] tag_write_context;
input  wire [31:0]             tag_write_data;
output reg  [1:0]              credit_return;

// configuration
input  wire                    south_cfg_valid;
input  wire                    south_cfg_write;
input  wire                    south_cfg_target;
input  wire [CONTEXT_BITS-1:0] south_cfg_context;
output wire                    tag_read_done;
output wire [31:0]             tag_read_data;

// encoder
output wire                    entry_valid;
output wire                    entry_header;
output wire [5:0]              entry_row;
output wire [WORD_BITS-1:0]    entry_bits;
input  wire                    entry_take;
input  wire                    entry_done;
output wire                    batch_ready;
output reg  [CONTEXT_SET-1:0]  batch_contexts;
output reg  [TAG_SET-1:0]      batch_tags;
input  wire                    batch_applied;

// ===============================================================
// Completion queue
// ===============================================================
// The encoder holds the head entry, so this store keeps one entry less
// than the credit count. An entry arriving at an empty store goes
// straight to the encoder.
reg [ENTRY_BITS-1:0] queue_entry [0:QUEUE_DEPTH-1];
reg [INDEX_BITS-1:0] queue_read;
reg [INDEX_BITS-1:0] queue_write;
reg [COUNT_BITS-1:0] queue_count;

wire                  incoming_valid;
wire [ENTRY_BITS-1:0] incoming_entry;
wire                  queue_filled;
wire [ENTRY_BITS-1:0] head_entry;
wire                  queue_pop;
wire                  queue_push;

assign incoming_valid = (step_valid & step_hit) | step_batch_start;
assign incoming_entry = {step_batch_start, step_row, step_bits};
assign queue_filled   = (queue_count != {COUNT_BITS{1'b0}});
assign head_entry     = queue_filled ? queue_entry[queue_read] : incoming_entry;

assign entry_valid    = queue_filled | incoming_valid;
assign entry_header   = head_entry[ENTRY_BITS-1];
assign entry_row      = head_entry[WORD_BITS+5:WORD_BITS];
assign entry_bits     = head_entry[WORD_BITS-1:0];

assign queue_pop      = entry_take & queue_filled;
assign queue_push     = incoming_valid & (queue_filled | ~entry_take);

always @(posedge clk) begin
    if (queue_push) begin
        queue_entry[queue_write] <= incoming_entry;
    end
end

always @(posedge clk) begin
    if (core_reset) begin
        queue_read  <= {INDEX_BITS{1'b0}};
        queue_write <= {INDEX_BITS{1'b0}};
        queue_count <= {COUNT_BITS{1'b0}};
    end else begin
        if (queue_pop) begin
            queue_read <= (queue_read == LAST_INDEX) ? {INDEX_BITS{1'b0}} : queue_read + 1'b1;
        end
        if (queue_push) begin
            queue_write <= (queue_write == LAST_INDEX) ? {INDEX_BITS{1'b0}} : queue_write + 1'b1;
        end
        if (queue_push & ~queue_pop) begin
            queue_count <= queue_count + 1'b1;
        end else if (queue_pop & ~queue_push) begin
            queue_count <= queue_count - 1'b1;
        end
    end
end

// ===============================================================
// Batch header
// ===============================================================
// One header is held from header_valid until the encoder applies it.
reg                      batch_busy;
reg [BATCH_CONTEXTS-1:0] read_pending;
reg                      slot_read_done;
reg [SLOT_BITS-1:0]      slot_read_index;

integer s;
integer t;

reg [BATCH_CONTEXTS-1:0] count_mask;

always @* begin
    for (s = 0; s < BATCH_CONTEXTS; s = s + 1) begin
        count_mask[s] = (s < header_count);
    end
end

assign batch_ready = batch_busy & ~(|read_pending) & ~slot_read_done;

always @(posedge clk) begin
    if (header_valid) begin
        batch_contexts <= header_contexts;
    end
end

// ===============================================================
// Flow tag table port
// ===============================================================
// A tag write waits one cycle when it names a context whose old tag the
// held header has not read yet. Writes come at most every other cycle,
// so the waiting write always finds the next cycle free.
reg                    write_pending;
reg [CONTEXT_BITS-1:0] write_context;
reg [31:0]             write_data;
reg                    config_pending;
reg                    config_write;
reg [CONTEXT_BITS-1:0] config_context;
reg                    config_read_done;
reg                    config_write_done;

reg [BATCH_CONTEXTS-1:0] context_match;
reg [SLOT_BITS-1:0]      read_slot;
reg [CONTEXT_BITS-1:0]   read_context;

wire                    write_hazard;
wire [BATCH_CONTEXTS-1:0] read_choice;
wire                    do_slot_read;
wire                    do_write;
wire                    do_config_read;
wire                    do_config_write;
wire                    table_enable;
wire [CONTEXT_BITS-1:0] table_address;
// only the low half of a row holds a tag
/* verilator lint_off UNUSEDSIGNAL */
wire [63:0]             table_read;
/* verilator lint_on UNUSEDSIGNAL */

always @* begin
    for (s = 0; s < BATCH_CONTEXTS; s = s + 1) begin
        context_match[s] = read_pending[s] & (batch_contexts[CONTEXT_BITS*s +: CONTEXT_BITS] == write_context);
    end
end

assign write_hazard = write_pending & (|context_match);
assign read_choice  = write_hazard ? context_match : read_pending;

// lowest waiting slot
always @* begin
    read_slot    = {SLOT_BITS{1'b0}};
    read_context = batch_contexts[CONTEXT_BITS-1:0];
    for (s = BATCH_CONTEXTS - 1; s >= 0; s = s - 1) begin
        if (read_choice[s]) begin
            read_slot    = s[SLOT_BITS-1:0];
            read_context = batch_contexts[CONTEXT_BITS*s +: CONTEXT_BITS];
        end
    end
end

assign do_write        = write_pending & ~write_hazard;
assign do_slot_read    = ~do_write & (|read_pending);
assign do_config_read  = ~write_pending & ~(|read_pending) & config_pending & ~config_write;
assign do_config_write = config_pending & config_write;

assign table_enable  = do_write | do_slot_read | do_config_read;
assign table_address = do_write     ? write_context :
                       do_slot_read ? read_context :
                                      config_context;

rce_ram_flow_tag u_flow_tag_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (do_write),
    .address    (table_address),
    .write_data ({32'd0, write_data}),
    .read_data  (table_read)
);

always @(posedge clk) begin
    if (tag_write_valid) begin
        write_context <= tag_write_context;
        write_data    <= tag_write_data;
    end
    if (south_cfg_valid & south_cfg_target) begin
        config_write   <= south_cfg_write;
        config_context <= south_cfg_context;
    end
    if (do_slot_read) begin
        slot_read_index <= read_slot;
    end
end

// tag store, by slot compare
always @(posedge clk) begin
    for (t = 0; t < BATCH_CONTEXTS; t = t + 1) begin
        if (slot_read_done && slot_read_index == t[SLOT_BITS-1:0]) begin
            batch_tags[32*t +: 32] <= table_read[31:0];
        end
    end
end

always @(posedge clk) begin
    if (core_reset) begin
        write_pending     <= 1'b0;
        config_pending    <= 1'b0;
        config_read_done  <= 1'b0;
        config_write_done <= 1'b0;
        slot_read_done    <= 1'b0;
        read_pending      <= {BATCH_CONTEXTS{1'b0}};
        batch_busy        <= 1'b0;
    end else begin
        if (tag_write_valid) begin
            write_pending <= 1'b1;
        end else if (do_write) begin
            write_pending <= 1'b0;
        end

        if (south_cfg_valid & south_cfg_target) begin
            config_pending <= 1'b1;
        end else if (do_config_read | do_config_write) begin
            config_pending <= 1'b0;
        end
        config_read_done  <= do_config_read;
        config_write_done <= do_config_write;

        slot_read_done <= do_slot_read;
        if (header_valid) begin
            read_pending <= count_mask;
        end else if (do_slot_read) begin
            read_pending <= read_pending & ~({{(BATCH_CONTEXTS-1){1'b0}}, 1'b1} << read_slot);
        end

        if (header_valid) begin
            batch_busy <= 1'b1;
        end else if (batch_applied) begin
            batch_busy <= 1'b0;
        end
    end
end

// The flow tag table is read-only from configuration, so a write request
// completes without effect.
assign tag_read_done = config_read_done | config_write_done;
assign tag_read_data = config_read_done ? table_read[31:0] : 32'd0;

// ===============================================================
// Completion credits
// ===============================================================
// While a header is held, at most GRANT_LIMIT credits go back. The next
// header needs 64 step credits after this one, so it can't arrive before
// the held one is applied.
reg [OWED_BITS-1:0] credit_owed;
reg [6:0]           credit_granted;

wire [1:0]           credit_events;
wire [OWED_BITS-1:0] credit_available;
wire                 credit_withhold;
wire [1:0]           credit_give;

assign credit_events    = {1'b0, step_valid & ~step_hit} + {1'b0, entry_done};
assign credit_available = credit_owed + {{(OWED_BITS-2){1'b0}}, credit_events};
assign credit_withhold  = batch_busy & (credit_granted >= GRANT_CAP);
assign credit_give      = credit_withhold                 ? 2'd0 :
                          (credit_available >= 2)         ? 2'd2 :
                                                            credit_available[1:0];

always @(posedge clk) begin
    if (core_reset) begin
        credit_owed    <= {OWED_BITS{1'b0}};
        credit_granted <= 7'd0;
        credit_return  <= 2'd0;
    end else begin
        credit_owed   <= credit_available - {{(OWED_BITS-2){1'b0}}, credit_give};
        credit_return <= credit_give;
        if (batch_busy) begin
            credit_granted <= credit_granted + {5'd0, credit_give};
        end else begin
            credit_granted <= 7'd0;
        end
    end
end

endmodule
