// ---------------------------------------------------------------
// rce_encoder.v  Pick-and-clear alert encoder
// ---------------------------------------------------------------
module rce_encoder (
    clk,
    core_reset,
    scan_en,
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
    south_cfg_valid,
    south_cfg_write,
    south_cfg_target,
    south_cfg_index,
    south_cfg_wdata,
    south_cfg_done,
    south_cfg_rdata,
    tag_read_done,
    tag_read_data,
    alert_free,
    alert_push,
    alert_word,
    alert_sent,
    alert_dropped
);

`include "rce_params.vh"

localparam integer WORD_BITS   = PARTITIONS * HIT_BITS;
localparam integer CONTEXT_SET = CONTEXT_BITS * BATCH_CONTEXTS;
localparam integer TAG_SET     = 32 * BATCH_CONTEXTS;
localparam integer ID_COUNT    = 256;

input  wire                    clk;
input  wire                    core_reset;
input  wire                    scan_en;

// completion queue
input  wire                    entry_valid;
input  wire                    entry_header;
input  wire [5:0]              entry_row;
input  wire [WORD_BITS-1:0]    entry_bits;
output wire                    entry_take;
output wire                    entry_done;
input  wire                    batch_ready;
input  wire [CONTEXT_SET-1:0]  batch_contexts;
input  wire [TAG_SET-1:0]      batch_tags;
output wire                    batch_applied;

// configuration
input  wire                    south_cfg_valid;
input  wire                    south_cfg_write;
input  wire                    south_cfg_target;
input  wire [9:0]              south_cfg_index;
input  wire [31:0]             south_cfg_wdata;
output reg                     south_cfg_done;
output reg  [31:0]             south_cfg_rdata;
input  wire                    tag_read_done;
input  wire [31:0]             tag_read_data;

// alert queue and counters
input  wire [6:0]              alert_free;
output reg                     alert_push;
output reg  [63:0]             alert_word;
output wire                    alert_sent;
output reg                     alert_dropped;

// Bits below each position, by a log-depth prefix, so the pick-and-clear
// loop stays within one cycle.
function [WORD_BITS-1:0] lower_or;
    input [WORD_BITS-1:0] value;
    reg   [WORD_BITS-1:0] span;
    integer distance;
    integer i;
    begin
        span = value << 1;
        for (distance = 1; distance < WORD_BITS; distance = distance * 2) begin
            for (i = WORD_BITS - 1; i >= distance; i = i - 1) begin
                span[i] = span[i] | span[i - distance];
            end
        end
        lower_or = span;
    end
endfunction

// ===============================================================
// Pick and clear
// ===============================================================
reg                 work_valid;
reg                 work_header;
reg [5:0]           work_row;
reg [WORD_BITS-1:0] work_bits;

reg                 action_valid;
reg                 action_header;
reg [9:0]           action_rule;
reg [SLOT_BITS-1:0] action_slot;

reg                 check_valid;
reg                 check_header;
reg                 check_enable;
reg                 check_seen;
reg [6:0]           check_code;
reg [7:0]           check_id;
reg [9:0]           check_rule;
reg [SLOT_BITS-1:0] check_slot;

reg                 config_pending;
reg                 config_second;
reg                 config_write;
reg [9:0]           config_index;
reg [31:0]          config_wdata;
reg                 config_read_done;

wire [WORD_BITS-1:0] work_lower;
wire [WORD_BITS-1:0] work_lowest;
wire [WORD_BITS-1:0] work_cleared;
wire                 work_last;
wire [1:0]           alerts_in_flight;
wire                 alert_room;
wire                 pick;
wire                 header_pass;
wire                 work_release;
wire                 work_load;

reg [3:0]           pick_rule;
reg [SLOT_BITS-1:0] pick_slot;

integer r;
integer s;
integer q;

assign work_lower   = lower_or(work_bits);
assign work_lowest  = work_bits & ~work_lower;
assign work_cleared = work_bits & work_lower;
assign work_last    = ~(|work_cleared);

// rule and slot of the chosen bit
always @* begin
    pick_rule = 4'd0;
    pick_slot = {SLOT_BITS{1'b0}};
    for (r = 0; r < 16; r = r + 1) begin
        for (s = 0; s < BATCH_CONTEXTS; s = s + 1) begin
            if (work_lowest[r*BATCH_CONTEXTS + s]) begin
                pick_rule = pick_rule | r[3:0];
                pick_slot = pick_slot | s[SLOT_BITS-1:0];
            end
        end
    end
end

// Every pick still in the pipeline counts against the free space, dropped
// or not, so backpressure never loses an alert.
assign alerts_in_flight = {1'b0, action_valid} + {1'b0, check_valid & ~check_header} + {1'b0, alert_push};
assign alert_room       = (alert_free > {5'd0, alerts_in_flight});

assign pick         = work_valid & ~work_header & alert_room & ~config_pending;
assign header_pass  = work_valid & work_header & batch_ready;
assign work_release = (pick & work_last) | header_pass;
assign work_load    = ~work_valid | work_release;

assign entry_take   = work_load & entry_valid;
assign entry_done   = work_release;

always @(posedge clk) begin
    if (core_reset) begin
        work_valid <= 1'b0;
    end else if (work_load) begin
        work_valid <= entry_valid;
    end
end

always @(posedge clk) begin
    if (work_load) begin
        work_header <= entry_header;
        work_row    <= entry_row;
        work_bits   <= entry_bits;
    end else if (pick) begin
        work_bits   <= work_cleared;
    end
end

// ===============================================================
// Rule-action table
// ===============================================================
// A configuration write takes the port for two cycles: the row is read,
// and in the next cycle the macro's read latch, with one word replaced,
// is written back. Picks wait in both cycles, so an alert picked before
// the access reads the old word and one picked after it the new word.
wire         config_read_cycle;
wire         config_write_cycle;
wire         table_enable;
wire [7:0]   table_address;
wire [127:0] table_write_data;
wire [127:0] table_read;
// bits 30:15 of an action word have no function
/* verilator lint_off UNUSEDSIGNAL */
wire [31:0]  action_word;
/* verilator lint_on UNUSEDSIGNAL */
wire [31:0]  config_word;

assign config_read_cycle  = config_pending & ~config_second;
assign config_write_cycle = config_pending & config_second;

assign table_enable  = pick | config_pending;
assign table_address = config_pending ? config_index[9:2] : {work_row, pick_rule[3:2]};

genvar w;
generate
    for (w = 0; w < 4; w = w + 1) begin : gen_merge
        assign table_write_data[32*w +: 32] = (config_index[1:0] == w) ? config_wdata : table_read[32*w +: 32];
    end
endgenerate

rce_ram_action u_action_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (config_write_cycle),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read)
);

assign action_word = table_read[32*action_rule[1:0] +: 32];
assign config_word = table_read[32*config_index[1:0] +: 32];

always @(posedge clk) begin
    if (south_cfg_valid & ~south_cfg_target) begin
        config_write <= south_cfg_write;
        config_index <= south_cfg_index;
        config_wdata <= south_cfg_wdata;
    end
end

always @(posedge clk) begin
    if (core_reset) begin
        config_pending   <= 1'b0;
        config_second    <= 1'b0;
        config_read_done <= 1'b0;
        south_cfg_done   <= 1'b0;
    end else begin
        if (south_cfg_valid & ~south_cfg_target) begin
            config_pending <= 1'b1;
        end else if (config_write_cycle | (config_read_cycle & ~config_write)) begin
            config_pending <= 1'b0;
        end
        config_second    <= config_read_cycle & config_write;
        config_read_done <= config_read_cycle & ~config_write;
        south_cfg_done   <= config_read_done | config_write_cycle | tag_read_done;
    end
end

always @(posedge clk) begin
    if (config_read_done) begin
        south_cfg_rdata <= config_word;
    end else if (tag_read_done) begin
        south_cfg_rdata <= tag_read_data;
    end else begin
        south_cfg_rdata <= 32'd0;
    end
end

// ===============================================================
// Pipeline registers
// ===============================================================
always @(posedge clk) begin
    if (core_reset) begin
        action_valid  <= 1'b0;
        action_header <= 1'b0;
        check_valid   <= 1'b0;
        check_header  <= 1'b0;
    end else begin
        action_valid  <= pick;
        action_header <= header_pass;
        check_valid   <= action_valid | action_header;
        check_header  <= action_header;
    end
end

always @(posedge clk) begin
    action_rule  <= {work_row, pick_rule};
    action_slot  <= pick_slot;
    check_rule   <= action_rule;
    check_slot   <= action_slot;
    check_enable <= action_word[31];
    check_code   <= action_word[14:8];
    check_id     <= action_word[7:0];
end

// ===============================================================
// Slot registers and reported-ID bitmaps
// ===============================================================
// The header takes effect here, behind the last alert of its batch.
reg  [CONTEXT_SET-1:0]       slot_contexts;
reg  [TAG_SET-1:0]           slot_tags;
wire [ID_COUNT*BATCH_CONTEXTS-1:0] reported_flat;
wire [ID_COUNT-1:0]          id_select;
wire                         apply_batch;
wire                         check_alert;
reg  [ID_COUNT-1:0]          action_reported;
reg  [31:0]                  check_tag;
reg  [CONTEXT_BITS-1:0]      check_context;
wire                         action_seen_stored;
wire                         action_seen_ahead;
wire                         send;
wire                         drop;

assign apply_batch   = check_valid & check_header;
assign batch_applied = apply_batch;
assign check_alert   = check_valid & ~check_header & check_enable;
assign send          = check_alert & ~check_seen;
assign drop          = check_alert & check_seen;
assign id_select     = {{(ID_COUNT-1){1'b0}}, 1'b1} << check_id;

always @(posedge clk) begin
    if (apply_batch) begin
        slot_contexts <= batch_contexts;
        slot_tags     <= batch_tags;
    end
end

// slot of the checked alert, by compare
always @* begin
    check_tag     = 32'd0;
    check_context = {CONTEXT_BITS{1'b0}};
    for (q = 0; q < BATCH_CONTEXTS; q = q + 1) begin
        if (check_slot == q[SLOT_BITS-1:0]) begin
            check_tag     = slot_tags[32*q +: 32];
            check_context = slot_contexts[CONTEXT_BITS*q +: CONTEXT_BITS];
        end
    end
end

// The bitmap is looked up a stage early, as soon as the action word is
// read. That look-up misses the bit set by the alert one stage ahead and
// the clear by a header one stage ahead, so both are applied here.
always @* begin
    action_reported = {ID_COUNT{1'b0}};
    for (q = 0; q < BATCH_CONTEXTS; q = q + 1) begin
        if (action_slot == q[SLOT_BITS-1:0]) begin
            action_reported = reported_flat[ID_COUNT*q +: ID_COUNT];
        end
    end
end

assign action_seen_stored = action_reported[action_word[7:0]];
assign action_seen_ahead  = send & (check_slot == action_slot) & (check_id == action_word[7:0]);

always @(posedge clk) begin
    check_seen <= ~apply_batch & (action_seen_stored | action_seen_ahead);
end

genvar g;
generate
    for (g = 0; g < BATCH_CONTEXTS; g = g + 1) begin : gen_slot
        localparam [SLOT_BITS-1:0] SLOT = g;

        wire               reported_enable;
        wire               reported_clock;
        reg [ID_COUNT-1:0] reported;

        assign reported_enable = core_reset | apply_batch | (send & (check_slot == SLOT));

        rce_clock_gate u_reported_gate (
            .clk         (clk),
            .enable      (reported_enable),
            .test_enable (scan_en),
            .gated_clk   (reported_clock)
        );

        always @(posedge reported_clock) begin
            if (core_reset | apply_batch) begin
                reported <= {ID_COUNT{1'b0}};
            end else begin
                reported <= reported | id_select;
            end
        end

        assign reported_flat[ID_COUNT*g +: ID_COUNT] = reported;
    end
endgenerate

// ===============================================================
// Alert word
// ===============================================================
always @(posedge clk) begin
    if (core_reset) begin
        alert_push    <= 1'b0;
        alert_dropped <= 1'b0;
    end else begin
        alert_push    <= send;
        alert_dropped <= drop;
    end
end

always @(posedge clk) begin
    alert_word <= {check_tag,
                   check_rule,
                   check_id,
                   check_code,
                   check_context};
end

assign alert_sent = alert_push;

endmodule
