// ---------------------------------------------------------------
// rce_partition.v  Rule partition of the correlator
// ---------------------------------------------------------------
module rce_partition (
    core_clk,
    core_reset,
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
    cmd_wdata,
    cfg_rvalid,
    cfg_rdata,
    scan_en,
    scan_in,
    scan_out,
    hit_valid,
    hit_row,
    hit_bits,
    hit_batch_start
);

`include "rce_params.vh"

// north edge
input  wire                    core_clk;
input  wire                    core_reset;
input  wire                    evt_valid;
input  wire [CONTEXT_BITS-1:0] evt_context;
input  wire [7:0]              evt_fragment;
input  wire [15:0]             evt_offset;
input  wire [2:0]              cmd_op;
input  wire                    cmd_batch_start;
input  wire [SLOT_BITS-1:0]    cmd_slot;
input  wire [CONTEXT_BITS-1:0] cmd_context;
input  wire [5:0]              cmd_row;
input  wire [1:0]              cmd_macro;
input  wire [2:0]              cmd_word;
input  wire [7:0]              cmd_entry;
input  wire [31:0]             cmd_wdata;
output wire                    cfg_rvalid;
output wire [31:0]             cfg_rdata;
input  wire                    scan_en;
input  wire [7:0]              scan_in;
output wire [7:0]              scan_out;

// south edge
output wire                    hit_valid;
output wire [5:0]              hit_row;
output wire [HIT_BITS-1:0]     hit_bits;
output wire                    hit_batch_start;

// ===============================================================
// Pin registers
// ===============================================================
reg                    reset;
reg                    pin_event_valid;
reg [2:0]              pin_op;
reg [CONTEXT_BITS-1:0] pin_event_context;
reg [7:0]              pin_event_fragment;
reg [15:0]             pin_event_offset;
reg                    pin_batch_start;
reg [SLOT_BITS-1:0]    pin_slot;
reg [CONTEXT_BITS-1:0] pin_context;
reg [5:0]              pin_row;
reg [1:0]              pin_macro;
reg [2:0]              pin_word;
reg [7:0]              pin_entry;
reg [31:0]             pin_write_data;

always @(posedge core_clk) begin
    reset <= core_reset;
end

always @(posedge core_clk) begin
    if (reset) begin
        pin_event_valid <= 1'b0;
        pin_op          <= OP_IDLE;
    end else begin
        pin_event_valid <= evt_valid;
        pin_op          <= cmd_op;
    end
end

always @(posedge core_clk) begin
    pin_event_context  <= evt_context;
    pin_event_fragment <= evt_fragment;
    pin_event_offset   <= evt_offset;
    pin_batch_start    <= cmd_batch_start;
    pin_slot           <= cmd_slot;
    pin_context        <= cmd_context;
    pin_row            <= cmd_row;
    pin_macro          <= cmd_macro;
    pin_word           <= cmd_word;
    pin_entry          <= cmd_entry;
    pin_write_data     <= cmd_wdata;
end

// beat decode
wire pin_load;
wire pin_step;
wire pin_mask_read;
wire pin_mask_write;
wire pin_fragment_read;
wire pin_fragment_write;

assign pin_load           = pin_op == OP_LOAD;
assign pin_step           = pin_op == OP_STEP;
assign pin_mask_read      = pin_op == OP_MASK_READ;
assign pin_mask_write     = pin_op == OP_MASK_WRITE;
assign pin_fragment_read  = pin_op == OP_FRAGMENT_READ;
assign pin_fragment_write = pin_op == OP_FRAGMENT_WRITE;

// ===============================================================
// Event pipeline with fragment table and vector banks
// ===============================================================
wire         table_enable;
wire         table_write;
wire [7:0]   table_address;
wire [31:0]  table_write_data;
wire [31:0]  table_read_data;
wire [3:0]   bank_write_enable;
wire [6:0]   bank_write_address;
wire [63:0]  bank_write_data;
wire [63:0]  bank_write_mask;
wire         bank_read_enable;
wire [6:0]   bank_read_address;
wire [255:0] bank_read_data;
wire         load_valid;
wire [2:0]   load_slot;
wire         load_batch_start;
wire [255:0] load_vector;
wire         fragment_read_done;
wire         fragment_write_done;
wire [31:0]  fragment_entry;

rce_event_pipeline u_event_pipeline (
    .clk                 (core_clk),
    .reset               (reset),
    .pin_event_valid     (pin_event_valid),
    .pin_event_context   (pin_event_context),
    .pin_event_fragment  (pin_event_fragment),
    .pin_event_offset    (pin_event_offset),
    .pin_fragment_read   (pin_fragment_read),
    .pin_fragment_write  (pin_fragment_write),
    .pin_entry           (pin_entry),
    .pin_write_data      (pin_write_data),
    .pin_load            (pin_load),
    .pin_load_context    (pin_context),
    .pin_load_slot       (pin_slot),
    .pin_batch_start     (pin_batch_start),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_mask     (bank_write_mask),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (bank_read_data),
    .load_valid          (load_valid),
    .load_slot           (load_slot),
    .load_batch_start    (load_batch_start),
    .load_vector         (load_vector),
    .fragment_read_done  (fragment_read_done),
    .fragment_write_done (fragment_write_done),
    .fragment_entry      (fragment_entry)
);

rce_ram_fragment u_fragment_table (
    .clk        (core_clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
);

rce_ram_vector_bank u_vector_bank0 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[63:0])
);

rce_ram_vector_bank u_vector_bank1 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[127:64])
);

rce_ram_vector_bank u_vector_bank2 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[191:128])
);

rce_ram_vector_bank u_vector_bank3 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[255:192])
);

// ===============================================================
// Vector slots
// ===============================================================
wire [VECTOR_BITS*BATCH_CONTEXTS-1:0] slot_vectors;
wire [BATCH_CONTEXTS-1:0]             slot_valid;

rce_vector_slots u_vector_slots (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_batch_start (load_batch_start),
    .load_vector      (load_vector),
    .slot_vectors     (slot_vectors),
    .slot_valid       (slot_valid)
);

// ===============================================================
// Mask macros and mask register
// ===============================================================
wire [3:0]    mask_enable;
wire [3:0]    mask_write;
wire [5:0]    mask_address;
wire [1023:0] mask_write_data;
wire [1023:0] mask_read_data;
wire          mask_capture;
wire [1023:0] mask_bits;
wire          apply_step;
wire          apply_mask_read;
wire          apply_mask_write;
wire [5:0]    apply_row;
wire [1:0]    apply_macro;
wire [2:0]    apply_word;

rce_mask_port u_mask_port (
    .clk              (core_clk),
    .reset            (reset),
    .pin_step         (pin_step),
    .pin_mask_read    (pin_mask_read),
    .pin_mask_write   (pin_mask_write),
    .pin_row          (pin_row),
    .pin_macro        (pin_macro),
    .pin_word         (pin_word),
    .pin_write_data   (pin_write_data),
    .mask_enable      (mask_enable),
    .mask_write       (mask_write),
    .mask_address     (mask_address),
    .mask_write_data  (mask_write_data),
    .mask_read_data   (mask_read_data),
    .mask_capture     (mask_capture),
    .apply_step       (apply_step),
    .apply_mask_read  (apply_mask_read),
    .apply_mask_write (apply_mask_write),
    .apply_row        (apply_row),
    .apply_macro      (apply_macro),
    .apply_word       (apply_word)
);

rce_ram_mask u_mask0 (
    .clk        (core_clk),
    .enable     (mask_enable[0]),
    .write      (mask_write[0]),
    .address    (mask_address),
    .write_data (mask_write_data[255:0]),
    .read_data  (mask_read_data[255:0])
);

rce_ram_mask u_mask1 (
    .clk        (core_clk),
    .enable     (mask_enable[1]),
    .write      (mask_write[1]),
    .address    (mask_address),
    .write_data (mask_write_data[511:256]),
    .read_data  (mask_read_data[511:256])
);

rce_ram_mask u_mask2 (
    .clk        (core_clk),
    .enable     (mask_enable[2]),
    .write      (mask_write[2]),
    .address    (mask_address),
    .write_data (mask_write_data[767:512]),
    .read_data  (mask_read_data[767:512])
);

rce_ram_mask u_mask3 (
    .clk        (core_clk),
    .enable     (mask_enable[3]),
    .write      (mask_write[3]),
    .address    (mask_address),
    .write_data (mask_write_data[1023:768]),
    .read_data  (mask_read_data[1023:768])
);

rce_mask_register u_mask_register (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .capture   (mask_capture),
    .read_data (mask_read_data),
    .mask_bits (mask_bits)
);

// ===============================================================
// Comparison array and hit pins
// ===============================================================
rce_compare_array u_compare_array (
    .clk                (core_clk),
    .reset              (reset),
    .mask_bits          (mask_bits),
    .slot_vectors       (slot_vectors),
    .slot_valid         (slot_valid),
    .apply_step         (apply_step),
    .apply_row          (apply_row),
    .apply_batch_marker (load_valid & load_batch_start),
    .hit_valid          (hit_valid),
    .hit_row            (hit_row),
    .hit_bits           (hit_bits),
    .hit_batch_start    (hit_batch_start)
);

// ===============================================================
// Configuration return
// ===============================================================
rce_config_return u_config_return (
    .clk            (core_clk),
    .reset          (reset),
    .mask_read      (apply_mask_read),
    .mask_write     (apply_mask_write),
    .macro          (apply_macro),
    .word           (apply_word),
    .mask_bits      (mask_bits),
    .fragment_read  (fragment_read_done),
    .fragment_write (fragment_write_done),
    .fragment_entry (fragment_entry),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
);

// ===============================================================
// Scan
// ===============================================================
// Chains are stitched after synthesis, so the scan pins are placeholders.
wire unused_scan_in;

assign unused_scan_in = |scan_in;
assign scan_out       = 8'd0;

endmodule
