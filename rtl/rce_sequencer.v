// ---------------------------------------------------------------
// rce_sequencer.v  Batch controller and partition command beats
// ---------------------------------------------------------------
module rce_sequencer (
    clk,
    reset,
    batch_count,
    batch_contexts,
    batch_take,
    load_valid,
    load_context,
    slot_block,
    credit_return,
    header_valid,
    header_count,
    header_contexts,
    cfg_valid,
    cfg_fragment,
    cfg_write,
    cfg_partition,
    cfg_row,
    cfg_macro,
    cfg_word,
    cfg_entry,
    cfg_wdata,
    cfg_accept,
    beat_op,
    beat_batch_start,
    beat_slot,
    beat_context,
    beat_row,
    beat_macro,
    beat_word,
    beat_entry,
    beat_wdata
);

`include "rce_params.vh"

localparam integer CREDIT_BITS = 6;

input  wire                                   clk;
input  wire                                   reset;

// pending packet-ends
input  wire [2:0]                             batch_count;
input  wire [CONTEXT_BITS*BATCH_CONTEXTS-1:0] batch_contexts;
output wire                                   batch_take;
output wire                                   load_valid;
output wire [CONTEXT_BITS-1:0]                load_context;
output wire [PARTITIONS-1:0]                  slot_block;

// completion credits and batch header
input  wire [1:0]                             credit_return;
output reg                                    header_valid;
output reg  [2:0]                             header_count;
output wire [CONTEXT_BITS*BATCH_CONTEXTS-1:0] header_contexts;

// configuration access
input  wire                                   cfg_valid;
input  wire                                   cfg_fragment;
input  wire                                   cfg_write;
input  wire [1:0]                             cfg_partition;
input  wire [5:0]                             cfg_row;
input  wire [1:0]                             cfg_macro;
input  wire [2:0]                             cfg_word;
input  wire [7:0]                             cfg_entry;
input  wire [31:0]                            cfg_wdata;
output wire                                   cfg_accept;

// command beat
output reg  [3*PARTITIONS-1:0]                beat_op;
output wire                                   beat_batch_start;
output wire [SLOT_BITS-1:0]                   beat_slot;
output wire [CONTEXT_BITS-1:0]                beat_context;
output wire [5:0]                             beat_row;
output wire [1:0]                             beat_macro;
output wire [2:0]                             beat_word;
output wire [7:0]                             beat_entry;
output wire [31:0]                            beat_wdata;

integer p;
integer s;
integer k;

// ===============================================================
// State
// ===============================================================
reg                                   loading;
reg                                   stepping;
reg                                   idle_beat;
reg [SLOT_BITS-1:0]                   slot;
reg [5:0]                             row;
reg [CREDIT_BITS-1:0]                 credit;
reg [CONTEXT_BITS*BATCH_CONTEXTS-1:0] slot_contexts;

// ===============================================================
// Beat choice
// ===============================================================

// Configuration beats go in only while no batch runs or between two steps,
// never between the loads and step 0.
wire insert_allowed;
wire do_config;
wire do_start;
wire do_step;
wire [2:0] config_op;
reg  [CONTEXT_BITS-1:0] slot_context;

assign insert_allowed = ~idle_beat & ~loading & (~stepping | (row != 6'd0));
assign do_config      = cfg_valid & insert_allowed;
assign do_start       = ~loading & ~stepping & ~idle_beat & ~cfg_valid & (batch_count != 3'd0) & (credit != {CREDIT_BITS{1'b0}});
assign do_step        = stepping & ~idle_beat & ~do_config & (credit != {CREDIT_BITS{1'b0}});

assign config_op = cfg_fragment ? (cfg_write ? OP_FRAGMENT_WRITE : OP_FRAGMENT_READ)
                                : (cfg_write ? OP_MASK_WRITE : OP_MASK_READ);

// The slot counter passes the last slot after the loads, so the context
// is picked by compare and reads zero beyond BATCH_CONTEXTS.
always @* begin
    slot_context = {CONTEXT_BITS{1'b0}};
    for (k = 0; k < BATCH_CONTEXTS; k = k + 1) begin
        if (slot == k[SLOT_BITS-1:0]) begin
            slot_context = slot_contexts[k*CONTEXT_BITS +: CONTEXT_BITS];
        end
    end
end

always @* begin
    for (p = 0; p < PARTITIONS; p = p + 1) begin
        if (do_config) begin
            beat_op[3*p +: 3] = (cfg_partition == p[1:0]) ? config_op : OP_IDLE;
        end else if (do_start || loading) begin
            beat_op[3*p +: 3] = OP_LOAD;
        end else if (do_step) begin
            beat_op[3*p +: 3] = OP_STEP;
        end else begin
            beat_op[3*p +: 3] = OP_IDLE;
        end
    end
end

assign slot_block       = (do_config & cfg_fragment) ? (4'b0001 << cfg_partition) : 4'b0000;
assign cfg_accept       = do_config;
assign batch_take       = do_start;
assign load_valid       = do_start | loading;
assign load_context     = do_start ? batch_contexts[CONTEXT_BITS-1:0] : slot_context;

assign beat_batch_start = do_start;
assign beat_slot        = do_start ? {SLOT_BITS{1'b0}} : slot;
assign beat_context     = load_context;
assign beat_row         = do_config ? cfg_row : row;
assign beat_macro       = cfg_macro;
assign beat_word        = cfg_word;
assign beat_entry       = cfg_entry;
assign beat_wdata       = cfg_wdata;

assign header_contexts  = slot_contexts;

// ===============================================================
// Registers
// ===============================================================
wire [CREDIT_BITS-1:0] credit_spent;

assign credit_spent = {{(CREDIT_BITS-1){1'b0}}, do_start | do_step};

always @(posedge clk) begin
    if (reset) begin
        loading      <= 1'b0;
        stepping     <= 1'b0;
        idle_beat    <= 1'b0;
        slot         <= {SLOT_BITS{1'b0}};
        row          <= 6'd0;
        credit       <= COMPLETION_DEPTH[CREDIT_BITS-1:0];
        header_valid <= 1'b0;
        header_count <= 3'd0;
    end else begin
        credit       <= credit - credit_spent + {{(CREDIT_BITS-2){1'b0}}, credit_return};
        header_valid <= do_start;

        // a mask write is followed by one idle beat for its write-back
        idle_beat <= do_config & ~cfg_fragment & cfg_write;

        if (do_start) begin
            header_count <= batch_count;
            slot         <= {{(SLOT_BITS-1){1'b0}}, 1'b1};
            row          <= 6'd0;
            if (batch_count == 3'd1) begin
                stepping <= 1'b1;
            end else begin
                loading  <= 1'b1;
            end
        end

        if (loading) begin
            slot <= slot + {{(SLOT_BITS-1){1'b0}}, 1'b1};
            if (slot == header_count - 3'd1) begin
                loading  <= 1'b0;
                stepping <= 1'b1;
            end
        end

        if (do_step) begin
            row <= row + 6'd1;
            if (row == 6'd63) begin
                stepping <= 1'b0;
            end
        end
    end
end

// batch contexts, unused slots zero
always @(posedge clk) begin
    if (do_start) begin
        for (s = 0; s < BATCH_CONTEXTS; s = s + 1) begin
            if (s < batch_count) begin
                slot_contexts[s*CONTEXT_BITS +: CONTEXT_BITS] <= batch_contexts[s*CONTEXT_BITS +: CONTEXT_BITS];
            end else begin
                slot_contexts[s*CONTEXT_BITS +: CONTEXT_BITS] <= {CONTEXT_BITS{1'b0}};
            end
        end
    end
end

endmodule
