// ---------------------------------------------------------------
// rce_command_link.v  Two register stages to each partition
// ---------------------------------------------------------------
module rce_command_link (
    clk,
    reset,
    in_event_valid,
    in_event_context,
    in_event_fragment,
    in_event_offset,
    in_op,
    in_batch_start,
    in_slot,
    in_context,
    in_row,
    in_macro,
    in_word,
    in_entry,
    in_wdata,
    partition_reset,
    evt_valid,
    evt_context,
    evt_fragment,
    evt_offset,
    cmd_op,
    cmd_batch_start,
    cmd_slot,
    cmd_context,
    cmd_row,
    cmd_macro,
    cmd_word,
    cmd_entry,
    cmd_wdata
);

`include "rce_params.vh"

input  wire                               clk;
input  wire                               reset;

// beat from the north strip
input  wire [PARTITIONS-1:0]              in_event_valid;
input  wire [PARTITIONS*CONTEXT_BITS-1:0] in_event_context;
input  wire [PARTITIONS*8-1:0]            in_event_fragment;
input  wire [PARTITIONS*16-1:0]           in_event_offset;
input  wire [PARTITIONS*3-1:0]            in_op;
input  wire                               in_batch_start;
input  wire [SLOT_BITS-1:0]               in_slot;
input  wire [CONTEXT_BITS-1:0]            in_context;
input  wire [5:0]                         in_row;
input  wire [1:0]                         in_macro;
input  wire [2:0]                         in_word;
input  wire [7:0]                         in_entry;
input  wire [31:0]                        in_wdata;

// to the partitions
output reg  [PARTITIONS-1:0]              partition_reset;
output reg  [PARTITIONS-1:0]              evt_valid;
output reg  [PARTITIONS*CONTEXT_BITS-1:0] evt_context;
output reg  [PARTITIONS*8-1:0]            evt_fragment;
output reg  [PARTITIONS*16-1:0]           evt_offset;
output reg  [PARTITIONS*3-1:0]            cmd_op;
output reg  [PARTITIONS-1:0]              cmd_batch_start;
output reg  [PARTITIONS*SLOT_BITS-1:0]    cmd_slot;
output reg  [PARTITIONS*CONTEXT_BITS-1:0] cmd_context;
output reg  [PARTITIONS*6-1:0]            cmd_row;
output reg  [PARTITIONS*2-1:0]            cmd_macro;
output reg  [PARTITIONS*3-1:0]            cmd_word;
output reg  [PARTITIONS*8-1:0]            cmd_entry;
output reg  [PARTITIONS*32-1:0]           cmd_wdata;

integer p;

// ===============================================================
// Stage 1, at the beat source
// ===============================================================

// The command fields are common to all partitions here and are split
// into one copy per partition in stage 2, which sits near its partition.
reg [PARTITIONS-1:0]              first_event_valid;
reg [PARTITIONS*CONTEXT_BITS-1:0] first_event_context;
reg [PARTITIONS*8-1:0]            first_event_fragment;
reg [PARTITIONS*16-1:0]           first_event_offset;
reg [PARTITIONS*3-1:0]            first_op;
reg                               first_batch_start;
reg [SLOT_BITS-1:0]               first_slot;
reg [CONTEXT_BITS-1:0]            first_context;
reg [5:0]                         first_row;
reg [1:0]                         first_macro;
reg [2:0]                         first_word;
reg [7:0]                         first_entry;
reg [31:0]                        first_wdata;

// one reset copy per partition, each placed near its own partition
always @(posedge clk) begin
    partition_reset <= {PARTITIONS{reset}};
end

always @(posedge clk) begin
    if (reset) begin
        first_event_valid <= {PARTITIONS{1'b0}};
        first_op          <= {PARTITIONS*3{1'b0}};
        first_batch_start <= 1'b0;
    end else begin
        first_event_valid <= in_event_valid;
        first_op          <= in_op;
        first_batch_start <= in_batch_start;
    end
end

always @(posedge clk) begin
    first_event_context  <= in_event_context;
    first_event_fragment <= in_event_fragment;
    first_event_offset   <= in_event_offset;
    first_slot           <= in_slot;
    first_context        <= in_context;
    first_row            <= in_row;
    first_macro          <= in_macro;
    first_word           <= in_word;
    first_entry          <= in_entry;
    first_wdata          <= in_wdata;
end

// ===============================================================
// Stage 2, one copy per partition
// ===============================================================
always @(posedge clk) begin
    if (reset) begin
        evt_valid       <= {PARTITIONS{1'b0}};
        cmd_op          <= {PARTITIONS*3{1'b0}};
        cmd_batch_start <= {PARTITIONS{1'b0}};
    end else begin
        evt_valid       <= first_event_valid;
        cmd_op          <= first_op;
        cmd_batch_start <= {PARTITIONS{first_batch_start}};
    end
end

// An empty beat carries fragment zero. The partition shifts a forwarded
// vector bit by the fragment even when no event hits, and an unknown
// fragment would make the whole loaded vector unknown in a four-state
// simulation.
always @(posedge clk) begin
    evt_context  <= first_event_context;
    evt_offset   <= first_event_offset;
    for (p = 0; p < PARTITIONS; p = p + 1) begin
        evt_fragment[p*8 +: 8]                   <= first_event_fragment[p*8 +: 8] & {8{first_event_valid[p]}};
        cmd_slot[p*SLOT_BITS +: SLOT_BITS]       <= first_slot;
        cmd_context[p*CONTEXT_BITS +: CONTEXT_BITS] <= first_context;
        cmd_row[p*6 +: 6]                        <= first_row;
        cmd_macro[p*2 +: 2]                      <= first_macro;
        cmd_word[p*3 +: 3]                       <= first_word;
        cmd_entry[p*8 +: 8]                      <= first_entry;
        cmd_wdata[p*32 +: 32]                    <= first_wdata;
    end
end

endmodule
