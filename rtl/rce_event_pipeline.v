// ---------------------------------------------------------------
// rce_event_pipeline.v  Fragment lookup, bank writes and vector loads
// ---------------------------------------------------------------
module rce_event_pipeline (
    input  wire         clk,
    input  wire         reset,

    // beat from the pin registers
    input  wire         pin_event_valid,
    input  wire [6:0]   pin_event_context,
    input  wire [7:0]   pin_event_fragment,
    input  wire [15:0]  pin_event_offset,
    input  wire         pin_fragment_read,
    input  wire         pin_fragment_write,
    input  wire [7:0]   pin_entry,
    input  wire [31:0]  pin_write_data,
    input  wire         pin_load,
    input  wire [6:0]   pin_load_context,
    input  wire [2:0]   pin_load_slot,
    input  wire         pin_batch_start,

    // fragment table
    output wire         table_enable,
    output wire         table_write,
    output wire [7:0]   table_address,
    output wire [31:0]  table_write_data,
    input  wire [31:0]  table_read_data,

    // vector banks
    output wire [3:0]   bank_write_enable,
    output wire [6:0]   bank_write_address,
    output wire [63:0]  bank_write_data,
    output wire [63:0]  bank_write_mask,
    output wire         bank_read_enable,
    output wire [6:0]   bank_read_address,
    input  wire [255:0] bank_read_data,

    // vector load into a slot
    output wire         load_valid,
    output wire [2:0]   load_slot,
    output wire         load_batch_start,
    output wire [255:0] load_vector,

    // fragment access completion
    output wire         fragment_read_done,
    output wire         fragment_write_done,
    output wire [31:0]  fragment_entry
);

// ===============================================================
// Fragment table port
// ===============================================================
wire pin_fragment_access;

assign pin_fragment_access = pin_fragment_read | pin_fragment_write;
assign table_enable        = pin_event_valid | pin_fragment_access;
assign table_write         = pin_fragment_write;
assign table_address       = pin_fragment_access ? pin_entry : pin_event_fragment;
assign table_write_data    = pin_write_data;

// ===============================================================
// Lookup stage: fragment table and bank reads in flight
// ===============================================================
reg         lookup_event;
reg         lookup_load;
reg         lookup_fragment_read;
reg         lookup_fragment_write;
reg  [6:0]  lookup_context;
reg  [7:0]  lookup_fragment;
reg  [15:0] lookup_offset;
reg  [6:0]  lookup_load_context;
reg  [2:0]  lookup_load_slot;
reg         lookup_batch_start;

always @(posedge clk) begin
    if (reset) begin
        lookup_event          <= 1'b0;
        lookup_load           <= 1'b0;
        lookup_fragment_read  <= 1'b0;
        lookup_fragment_write <= 1'b0;
    end else begin
        lookup_event          <= pin_event_valid;
        lookup_load           <= pin_load;
        lookup_fragment_read  <= pin_fragment_read;
        lookup_fragment_write <= pin_fragment_write;
    end
end

always @(posedge clk) begin
    lookup_context      <= pin_event_context;
    lookup_fragment     <= pin_event_fragment;
    lookup_offset       <= pin_event_offset;
    lookup_load_context <= pin_load_context;
    lookup_load_slot    <= pin_load_slot;
    lookup_batch_start  <= pin_batch_start;
end

// bank read for a load
assign bank_read_enable  = lookup_load;
assign bank_read_address = lookup_load_context;

// ===============================================================
// Apply stage registers
// ===============================================================
reg         apply_event;
reg         apply_load;
reg         apply_fragment_read;
reg         apply_fragment_write;
reg  [6:0]  apply_context;
reg  [7:0]  apply_fragment;
reg  [15:0] apply_offset;
reg  [31:0] apply_entry;
reg         apply_row_valid;
reg  [6:0]  apply_load_context;
reg  [2:0]  apply_load_slot;
reg         apply_batch_start;
reg  [3:0]  apply_load_flags;
reg         apply_same_context;
reg         apply_forward_previous;
reg  [7:0]  apply_forward_fragment;

wire        hit;
wire [3:0]  event_flags;
wire [3:0]  load_flags;

// ===============================================================
// Flag lookup with bypass from the apply stage
// ===============================================================
// The flags commit one stage after they are read, so the beat in the
// apply stage is folded into the lookup. Its load clears the context
// and wins over its own event, which is ordered before it.
wire apply_clears_event_row;
wire apply_sets_event_row;
wire apply_clears_load_row;
wire row_valid_next;
wire forward_previous_next;

assign apply_clears_event_row = apply_load & (apply_load_context == lookup_context);
assign apply_sets_event_row   = hit & (apply_context == lookup_context) & (apply_fragment[7:6] == lookup_fragment[7:6]);
assign apply_clears_load_row  = apply_load & (apply_load_context == lookup_load_context);
assign row_valid_next         = ~apply_clears_event_row & (apply_sets_event_row | event_flags[lookup_fragment[7:6]]);

// The event in the apply stage writes its bank at the same edge as the
// load's bank read, which returns the old row, so its bit is forwarded.
assign forward_previous_next  = hit & (apply_context == lookup_load_context) & ~apply_clears_load_row;

rce_valid_flags u_valid_flags (
    .clk           (clk),
    .reset         (reset),
    .event_context (lookup_context),
    .event_flags   (event_flags),
    .load_context  (lookup_load_context),
    .load_flags    (load_flags),
    .set_enable    (hit),
    .set_context   (apply_context),
    .set_bank      (apply_fragment[7:6]),
    .clear_enable  (apply_load),
    .clear_context (apply_load_context)
);

always @(posedge clk) begin
    if (reset) begin
        apply_event          <= 1'b0;
        apply_load           <= 1'b0;
        apply_fragment_read  <= 1'b0;
        apply_fragment_write <= 1'b0;
    end else begin
        apply_event          <= lookup_event;
        apply_load           <= lookup_load;
        apply_fragment_read  <= lookup_fragment_read;
        apply_fragment_write <= lookup_fragment_write;
    end
end

always @(posedge clk) begin
    apply_context          <= lookup_context;
    apply_fragment         <= lookup_fragment;
    apply_offset           <= lookup_offset;
    apply_entry            <= table_read_data;
    apply_row_valid        <= row_valid_next;
    apply_load_context     <= lookup_load_context;
    apply_load_slot        <= lookup_load_slot;
    apply_batch_start      <= lookup_batch_start;
    apply_load_flags       <= apply_clears_load_row ? 4'b0000 : load_flags;
    apply_same_context     <= lookup_context == lookup_load_context;
    apply_forward_previous <= forward_previous_next;
    apply_forward_fragment <= apply_fragment;
end

// ===============================================================
// Window hit and bank write
// ===============================================================
wire window_hit;
wire [63:0] bit_select;

// entry fields: enable [31], window shift [19:16], positions [15:0]
rce_window_hit u_window_hit (
    .enable    (apply_entry[31]),
    .shift     (apply_entry[19:16]),
    .positions (apply_entry[15:0]),
    .offset    (apply_offset),
    .hit       (window_hit)
);

assign hit        = apply_event & window_hit;
assign bit_select = 64'd1 << apply_fragment[5:0];

// a row whose flag is clear is written whole, holding only the new bit
assign bank_write_enable[0] = hit & (apply_fragment[7:6] == 2'd0);
assign bank_write_enable[1] = hit & (apply_fragment[7:6] == 2'd1);
assign bank_write_enable[2] = hit & (apply_fragment[7:6] == 2'd2);
assign bank_write_enable[3] = hit & (apply_fragment[7:6] == 2'd3);
assign bank_write_address   = apply_context;
assign bank_write_data      = bit_select;
assign bank_write_mask      = apply_row_valid ? bit_select : {64{1'b1}};

// ===============================================================
// Load vector
// ===============================================================
wire [255:0] stored_vector;
wire [255:0] forward_previous_bit;
wire [255:0] forward_same_bit;

// banks whose flag is clear read as zero
assign stored_vector[63:0]    = bank_read_data[63:0]    & {64{apply_load_flags[0]}};
assign stored_vector[127:64]  = bank_read_data[127:64]  & {64{apply_load_flags[1]}};
assign stored_vector[191:128] = bank_read_data[191:128] & {64{apply_load_flags[2]}};
assign stored_vector[255:192] = bank_read_data[255:192] & {64{apply_load_flags[3]}};

// hits of the previous beat and of the load's own beat
assign forward_previous_bit = {255'd0, apply_forward_previous} << apply_forward_fragment;
assign forward_same_bit     = {255'd0, hit & apply_same_context} << apply_fragment;

assign load_vector      = stored_vector | forward_previous_bit | forward_same_bit;
assign load_valid       = apply_load;
assign load_slot        = apply_load_slot;
assign load_batch_start = apply_batch_start;

// ===============================================================
// Fragment access completion
// ===============================================================
assign fragment_read_done  = apply_fragment_read;
assign fragment_write_done = apply_fragment_write;
assign fragment_entry      = apply_entry;

endmodule
