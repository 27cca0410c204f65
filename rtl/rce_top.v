// ---------------------------------------------------------------
// rce_top.v  Rule correlator top level
// ---------------------------------------------------------------
module rce_top (
    core_clk,
    axi_clk,
    core_rst_n,
    axi_rst_n,
    evt0_valid,
    evt0_ready,
    evt0_context,
    evt0_fragment,
    evt0_offset,
    evt1_valid,
    evt1_ready,
    evt1_context,
    evt1_fragment,
    evt1_offset,
    evt2_valid,
    evt2_ready,
    evt2_context,
    evt2_fragment,
    evt2_offset,
    evt3_valid,
    evt3_ready,
    evt3_context,
    evt3_fragment,
    evt3_offset,
    end_valid,
    end_ready,
    end_context,
    end_flow_tag,
    alert_valid,
    alert_ready,
    alert_data,
    s_axi_awaddr,
    s_axi_awvalid,
    s_axi_awready,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_wvalid,
    s_axi_wready,
    s_axi_bresp,
    s_axi_bvalid,
    s_axi_bready,
    s_axi_araddr,
    s_axi_arvalid,
    s_axi_arready,
    s_axi_rdata,
    s_axi_rresp,
    s_axi_rvalid,
    s_axi_rready,
    scan_en,
    test_mode,
    scan_in,
    scan_out
);

`include "rce_params.vh"

// clocks and resets
input  wire        core_clk;
input  wire        axi_clk;
input  wire        core_rst_n;
input  wire        axi_rst_n;

// event lanes
input  wire        evt0_valid;
output wire        evt0_ready;
input  wire [6:0]  evt0_context;
input  wire [9:0]  evt0_fragment;
input  wire [15:0] evt0_offset;
input  wire        evt1_valid;
output wire        evt1_ready;
input  wire [6:0]  evt1_context;
input  wire [9:0]  evt1_fragment;
input  wire [15:0] evt1_offset;
input  wire        evt2_valid;
output wire        evt2_ready;
input  wire [6:0]  evt2_context;
input  wire [9:0]  evt2_fragment;
input  wire [15:0] evt2_offset;
input  wire        evt3_valid;
output wire        evt3_ready;
input  wire [6:0]  evt3_context;
input  wire [9:0]  evt3_fragment;
input  wire [15:0] evt3_offset;

// packet-end
input  wire        end_valid;
output wire        end_ready;
input  wire [6:0]  end_context;
input  wire [31:0] end_flow_tag;

// alerts
output wire        alert_valid;
input  wire        alert_ready;
output wire [63:0] alert_data;

// configuration
input  wire [15:0] s_axi_awaddr;
input  wire        s_axi_awvalid;
output wire        s_axi_awready;
input  wire [31:0] s_axi_wdata;
input  wire [3:0]  s_axi_wstrb;
input  wire        s_axi_wvalid;
output wire        s_axi_wready;
output wire [1:0]  s_axi_bresp;
output wire        s_axi_bvalid;
input  wire        s_axi_bready;
input  wire [15:0] s_axi_araddr;
input  wire        s_axi_arvalid;
output wire        s_axi_arready;
output wire [31:0] s_axi_rdata;
output wire [1:0]  s_axi_rresp;
output wire        s_axi_rvalid;
input  wire        s_axi_rready;

// test
input  wire        scan_en;
input  wire        test_mode;
/* verilator lint_off UNUSEDSIGNAL */
input  wire [47:0] scan_in;
/* verilator lint_on UNUSEDSIGNAL */
output wire [47:0] scan_out;

localparam integer WORD_BITS   = PARTITIONS * HIT_BITS;
localparam integer CONTEXT_SET = CONTEXT_BITS * BATCH_CONTEXTS;
localparam integer TAG_SET     = 32 * BATCH_CONTEXTS;

// ===============================================================
// Resets
// ===============================================================
wire core_reset;
wire core_ports_open;
wire axi_reset;
wire axi_ports_open;

rce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset),
    .ports_open (core_ports_open)
);

rce_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .reset_out  (axi_reset),
    .ports_open (axi_ports_open)
);

// ===============================================================
// Configuration
// ===============================================================
wire                        axi_request;
wire                        axi_request_write;
wire [15:2]                 axi_request_address;
wire [31:0]                 axi_request_wdata;
wire                        core_done;
wire                        core_busy;
wire [1:0]                  core_response;
wire [31:0]                 core_rdata;
wire                        axi_awready_register;
wire                        axi_wready_register;
wire                        axi_bvalid_register;
wire                        axi_arready_register;
wire                        axi_rvalid_register;

rce_axi_slave u_axi (
    .clk                 (axi_clk),
    .reset               (axi_reset),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (axi_awready_register),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (axi_wready_register),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (axi_bvalid_register),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (axi_arready_register),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (axi_rvalid_register),
    .s_axi_rready        (s_axi_rready),
    .axi_request         (axi_request),
    .axi_request_write   (axi_request_write),
    .axi_request_address (axi_request_address),
    .axi_request_wdata   (axi_request_wdata),
    .core_done           (core_done),
    .core_busy           (core_busy),
    .core_response       (core_response),
    .core_rdata          (core_rdata)
);

wire                        control_enable;
wire [2:0]                  event_accepted;
wire                        packet_accepted;
wire                        alert_sent;
wire                        alert_dropped;
wire                        north_cfg_valid;
wire                        north_cfg_fragment;
wire                        north_cfg_write;
wire [1:0]                  north_cfg_partition;
wire [5:0]                  north_cfg_row;
wire [1:0]                  north_cfg_macro;
wire [2:0]                  north_cfg_word;
wire [7:0]                  north_cfg_entry;
wire [31:0]                 north_cfg_wdata;
wire                        north_cfg_accept;
wire [PARTITIONS-1:0]       partition_cfg_rvalid;
wire [PARTITIONS*32-1:0]    partition_cfg_rdata;
wire                        south_cfg_valid;
wire                        south_cfg_write;
wire                        south_cfg_target;
wire [9:0]                  south_cfg_index;
wire [31:0]                 south_cfg_wdata;
wire                        south_cfg_done;
wire [31:0]                 south_cfg_rdata;

rce_config u_config (
    .clk                  (core_clk),
    .reset                (core_reset),
    .axi_request          (axi_request),
    .axi_request_write    (axi_request_write),
    .axi_request_address  (axi_request_address),
    .axi_request_wdata    (axi_request_wdata),
    .core_done            (core_done),
    .core_busy            (core_busy),
    .core_response        (core_response),
    .core_rdata           (core_rdata),
    .control_enable       (control_enable),
    .event_accepted       (event_accepted),
    .packet_accepted      (packet_accepted),
    .alert_sent           (alert_sent),
    .alert_dropped        (alert_dropped),
    .north_cfg_valid      (north_cfg_valid),
    .north_cfg_fragment   (north_cfg_fragment),
    .north_cfg_write      (north_cfg_write),
    .north_cfg_partition  (north_cfg_partition),
    .north_cfg_row        (north_cfg_row),
    .north_cfg_macro      (north_cfg_macro),
    .north_cfg_word       (north_cfg_word),
    .north_cfg_entry      (north_cfg_entry),
    .north_cfg_wdata      (north_cfg_wdata),
    .north_cfg_accept     (north_cfg_accept),
    .partition_cfg_rvalid (partition_cfg_rvalid),
    .partition_cfg_rdata  (partition_cfg_rdata),
    .south_cfg_valid      (south_cfg_valid),
    .south_cfg_write      (south_cfg_write),
    .south_cfg_target     (south_cfg_target),
    .south_cfg_index      (south_cfg_index),
    .south_cfg_wdata      (south_cfg_wdata),
    .south_cfg_done       (south_cfg_done),
    .south_cfg_rdata      (south_cfg_rdata)
);

// ===============================================================
// North strip
// ===============================================================
wire [3:0]                  evt_ready_register;
wire                        end_ready_register;
wire                        tag_write_valid;
wire [CONTEXT_BITS-1:0]     tag_write_context;
wire [31:0]                 tag_write_data;
wire [2:0]                  batch_count;
wire [CONTEXT_SET-1:0]      batch_contexts;
wire                        batch_take;
wire                        load_valid;
wire [CONTEXT_BITS-1:0]     load_context;
wire [PARTITIONS-1:0]       slot_block;
wire [PARTITIONS-1:0]       beat_event_valid;
wire [PARTITIONS*CONTEXT_BITS-1:0] beat_event_context;
wire [PARTITIONS*8-1:0]     beat_event_fragment;
wire [PARTITIONS*16-1:0]    beat_event_offset;

rce_ingress u_ingress (
    .clk                 (core_clk),
    .reset               (core_reset),
    .enable              (control_enable),
    .evt_valid           ({evt3_valid, evt2_valid, evt1_valid, evt0_valid}),
    .evt_ready           (evt_ready_register),
    .evt_context         ({evt3_context, evt2_context, evt1_context, evt0_context}),
    .evt_fragment        ({evt3_fragment, evt2_fragment, evt1_fragment, evt0_fragment}),
    .evt_offset          ({evt3_offset, evt2_offset, evt1_offset, evt0_offset}),
    .end_valid           (end_valid),
    .end_ready           (end_ready_register),
    .end_context         (end_context),
    .end_flow_tag        (end_flow_tag),
    .tag_write_valid     (tag_write_valid),
    .tag_write_context   (tag_write_context),
    .tag_write_data      (tag_write_data),
    .event_accepted      (event_accepted),
    .packet_accepted     (packet_accepted),
    .batch_count         (batch_count),
    .batch_contexts      (batch_contexts),
    .batch_take          (batch_take),
    .load_valid          (load_valid),
    .load_context        (load_context),
    .slot_block          (slot_block),
    .beat_event_valid    (beat_event_valid),
    .beat_event_context  (beat_event_context),
    .beat_event_fragment (beat_event_fragment),
    .beat_event_offset   (beat_event_offset)
);

wire [1:0]                  credit_return;
wire                        header_valid;
wire [2:0]                  header_count;
wire [CONTEXT_SET-1:0]      header_contexts;
wire [3*PARTITIONS-1:0]     beat_op;
wire                        beat_batch_start;
wire [SLOT_BITS-1:0]        beat_slot;
wire [CONTEXT_BITS-1:0]     beat_context;
wire [5:0]                  beat_row;
wire [1:0]                  beat_macro;
wire [2:0]                  beat_word;
wire [7:0]                  beat_entry;
wire [31:0]                 beat_wdata;

rce_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (core_reset),
    .batch_count      (batch_count),
    .batch_contexts   (batch_contexts),
    .batch_take       (batch_take),
    .load_valid       (load_valid),
    .load_context     (load_context),
    .slot_block       (slot_block),
    .credit_return    (credit_return),
    .header_valid     (header_valid),
    .header_count     (header_count),
    .header_contexts  (header_contexts),
    .cfg_valid        (north_cfg_valid),
    .cfg_fragment     (north_cfg_fragment),
    .cfg_write        (north_cfg_write),
    .cfg_partition    (north_cfg_partition),
    .cfg_row          (north_cfg_row),
    .cfg_macro        (north_cfg_macro),
    .cfg_word         (north_cfg_word),
    .cfg_entry        (north_cfg_entry),
    .cfg_wdata        (north_cfg_wdata),
    .cfg_accept       (north_cfg_accept),
    .beat_op          (beat_op),
    .beat_batch_start (beat_batch_start),
    .beat_slot        (beat_slot),
    .beat_context     (beat_context),
    .beat_row         (beat_row),
    .beat_macro       (beat_macro),
    .beat_word        (beat_word),
    .beat_entry       (beat_entry),
    .beat_wdata       (beat_wdata)
);

wire [PARTITIONS-1:0]              partition_reset;
wire [PARTITIONS-1:0]              partition_evt_valid;
wire [PARTITIONS*CONTEXT_BITS-1:0] partition_evt_context;
wire [PARTITIONS*8-1:0]            partition_evt_fragment;
wire [PARTITIONS*16-1:0]           partition_evt_offset;
wire [PARTITIONS*3-1:0]            partition_cmd_op;
wire [PARTITIONS-1:0]              partition_cmd_batch_start;
wire [PARTITIONS*SLOT_BITS-1:0]    partition_cmd_slot;
wire [PARTITIONS*CONTEXT_BITS-1:0] partition_cmd_context;
wire [PARTITIONS*6-1:0]            partition_cmd_row;
wire [PARTITIONS*2-1:0]            partition_cmd_macro;
wire [PARTITIONS*3-1:0]            partition_cmd_word;
wire [PARTITIONS*8-1:0]            partition_cmd_entry;
wire [PARTITIONS*32-1:0]           partition_cmd_wdata;

rce_command_link u_command_link (
    .clk               (core_clk),
    .reset             (core_reset),
    .in_event_valid    (beat_event_valid),
    .in_event_context  (beat_event_context),
    .in_event_fragment (beat_event_fragment),
    .in_event_offset   (beat_event_offset),
    .in_op             (beat_op),
    .in_batch_start    (beat_batch_start),
    .in_slot           (beat_slot),
    .in_context        (beat_context),
    .in_row            (beat_row),
    .in_macro          (beat_macro),
    .in_word           (beat_word),
    .in_entry          (beat_entry),
    .in_wdata          (beat_wdata),
    .partition_reset   (partition_reset),
    .evt_valid         (partition_evt_valid),
    .evt_context       (partition_evt_context),
    .evt_fragment      (partition_evt_fragment),
    .evt_offset        (partition_evt_offset),
    .cmd_op            (partition_cmd_op),
    .cmd_batch_start   (partition_cmd_batch_start),
    .cmd_slot          (partition_cmd_slot),
    .cmd_context       (partition_cmd_context),
    .cmd_row           (partition_cmd_row),
    .cmd_macro         (partition_cmd_macro),
    .cmd_word          (partition_cmd_word),
    .cmd_entry         (partition_cmd_entry),
    .cmd_wdata         (partition_cmd_wdata)
);

// ===============================================================
// Partitions
// ===============================================================

// The partitions run in lockstep, so the hit control of partition 0
// stands for all four.
/* verilator lint_off UNUSEDSIGNAL */
wire [PARTITIONS-1:0]              partition_hit_valid;
wire [PARTITIONS*6-1:0]            partition_hit_row;
wire [PARTITIONS-1:0]              partition_hit_batch_start;
/* verilator lint_on UNUSEDSIGNAL */
wire [PARTITIONS*8-1:0]            partition_scan_out;
wire [PARTITIONS*HIT_BITS-1:0]     partition_hit_bits;

rce_partition u_partition0 (
    .core_clk        (core_clk),
    .core_reset      (partition_reset[0]),
    .evt_valid       (partition_evt_valid[0]),
    .evt_context     (partition_evt_context[0*CONTEXT_BITS +: CONTEXT_BITS]),
    .evt_fragment    (partition_evt_fragment[0*8 +: 8]),
    .evt_offset      (partition_evt_offset[0*16 +: 16]),
    .cmd_op          (partition_cmd_op[0*3 +: 3]),
    .cmd_batch_start (partition_cmd_batch_start[0]),
    .cmd_slot        (partition_cmd_slot[0*SLOT_BITS +: SLOT_BITS]),
    .cmd_context     (partition_cmd_context[0*CONTEXT_BITS +: CONTEXT_BITS]),
    .cmd_row         (partition_cmd_row[0*6 +: 6]),
    .cmd_macro       (partition_cmd_macro[0*2 +: 2]),
    .cmd_word        (partition_cmd_word[0*3 +: 3]),
    .cmd_entry       (partition_cmd_entry[0*8 +: 8]),
    .cmd_wdata       (partition_cmd_wdata[0*32 +: 32]),
    .cfg_rvalid      (partition_cfg_rvalid[0]),
    .cfg_rdata       (partition_cfg_rdata[0*32 +: 32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16+0*8 +: 8]),
    .scan_out        (partition_scan_out[0*8 +: 8]),
    .hit_valid       (partition_hit_valid[0]),
    .hit_row         (partition_hit_row[0*6 +: 6]),
    .hit_bits        (partition_hit_bits[0*HIT_BITS +: HIT_BITS]),
    .hit_batch_start (partition_hit_batch_start[0])
);

rce_partition u_partition1 (
    .core_clk        (core_clk),
    .core_reset      (partition_reset[1]),
    .evt_valid       (partition_evt_valid[1]),
    .evt_context     (partition_evt_context[1*CONTEXT_BITS +: CONTEXT_BITS]),
    .evt_fragment    (partition_evt_fragment[1*8 +: 8]),
    .evt_offset      (partition_evt_offset[1*16 +: 16]),
    .cmd_op          (partition_cmd_op[1*3 +: 3]),
    .cmd_batch_start (partition_cmd_batch_start[1]),
    .cmd_slot        (partition_cmd_slot[1*SLOT_BITS +: SLOT_BITS]),
    .cmd_context     (partition_cmd_context[1*CONTEXT_BITS +: CONTEXT_BITS]),
    .cmd_row         (partition_cmd_row[1*6 +: 6]),
    .cmd_macro       (partition_cmd_macro[1*2 +: 2]),
    .cmd_word        (partition_cmd_word[1*3 +: 3]),
    .cmd_entry       (partition_cmd_entry[1*8 +: 8]),
    .cmd_wdata       (partition_cmd_wdata[1*32 +: 32]),
    .cfg_rvalid      (partition_cfg_rvalid[1]),
    .cfg_rdata       (partition_cfg_rdata[1*32 +: 32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16+1*8 +: 8]),
    .scan_out        (partition_scan_out[1*8 +: 8]),
    .hit_valid       (partition_hit_valid[1]),
    .hit_row         (partition_hit_row[1*6 +: 6]),
    .hit_bits        (partition_hit_bits[1*HIT_BITS +: HIT_BITS]),
    .hit_batch_start (partition_hit_batch_start[1])
);

rce_partition u_partition2 (
    .core_clk        (core_clk),
    .core_reset      (partition_reset[2]),
    .evt_valid       (partition_evt_valid[2]),
    .evt_context     (partition_evt_context[2*CONTEXT_BITS +: CONTEXT_BITS]),
    .evt_fragment    (partition_evt_fragment[2*8 +: 8]),
    .evt_offset      (partition_evt_offset[2*16 +: 16]),
    .cmd_op          (partition_cmd_op[2*3 +: 3]),
    .cmd_batch_start (partition_cmd_batch_start[2]),
    .cmd_slot        (partition_cmd_slot[2*SLOT_BITS +: SLOT_BITS]),
    .cmd_context     (partition_cmd_context[2*CONTEXT_BITS +: CONTEXT_BITS]),
    .cmd_row         (partition_cmd_row[2*6 +: 6]),
    .cmd_macro       (partition_cmd_macro[2*2 +: 2]),
    .cmd_word        (partition_cmd_word[2*3 +: 3]),
    .cmd_entry       (partition_cmd_entry[2*8 +: 8]),
    .cmd_wdata       (partition_cmd_wdata[2*32 +: 32]),
    .cfg_rvalid      (partition_cfg_rvalid[2]),
    .cfg_rdata       (partition_cfg_rdata[2*32 +: 32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16+2*8 +: 8]),
    .scan_out        (partition_scan_out[2*8 +: 8]),
    .hit_valid       (partition_hit_valid[2]),
    .hit_row         (partition_hit_row[2*6 +: 6]),
    .hit_bits        (partition_hit_bits[2*HIT_BITS +: HIT_BITS]),
    .hit_batch_start (partition_hit_batch_start[2])
);

rce_partition u_partition3 (
    .core_clk        (core_clk),
    .core_reset      (partition_reset[3]),
    .evt_valid       (partition_evt_valid[3]),
    .evt_context     (partition_evt_context[3*CONTEXT_BITS +: CONTEXT_BITS]),
    .evt_fragment    (partition_evt_fragment[3*8 +: 8]),
    .evt_offset      (partition_evt_offset[3*16 +: 16]),
    .cmd_op          (partition_cmd_op[3*3 +: 3]),
    .cmd_batch_start (partition_cmd_batch_start[3]),
    .cmd_slot        (partition_cmd_slot[3*SLOT_BITS +: SLOT_BITS]),
    .cmd_context     (partition_cmd_context[3*CONTEXT_BITS +: CONTEXT_BITS]),
    .cmd_row         (partition_cmd_row[3*6 +: 6]),
    .cmd_macro       (partition_cmd_macro[3*2 +: 2]),
    .cmd_word        (partition_cmd_word[3*3 +: 3]),
    .cmd_entry       (partition_cmd_entry[3*8 +: 8]),
    .cmd_wdata       (partition_cmd_wdata[3*32 +: 32]),
    .cfg_rvalid      (partition_cfg_rvalid[3]),
    .cfg_rdata       (partition_cfg_rdata[3*32 +: 32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16+3*8 +: 8]),
    .scan_out        (partition_scan_out[3*8 +: 8]),
    .hit_valid       (partition_hit_valid[3]),
    .hit_row         (partition_hit_row[3*6 +: 6]),
    .hit_bits        (partition_hit_bits[3*HIT_BITS +: HIT_BITS]),
    .hit_batch_start (partition_hit_batch_start[3])
);

// ===============================================================
// South strip
// ===============================================================
wire                        step_valid;
wire                        step_hit;
wire [5:0]                  step_row;
wire [WORD_BITS-1:0]        step_bits;
wire                        step_batch_start;

rce_hit_link u_hit_link (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .hit_valid        (partition_hit_valid[0]),
    .hit_row          (partition_hit_row[5:0]),
    .hit_batch_start  (partition_hit_batch_start[0]),
    .hit0_bits        (partition_hit_bits[0*HIT_BITS +: HIT_BITS]),
    .hit1_bits        (partition_hit_bits[1*HIT_BITS +: HIT_BITS]),
    .hit2_bits        (partition_hit_bits[2*HIT_BITS +: HIT_BITS]),
    .hit3_bits        (partition_hit_bits[3*HIT_BITS +: HIT_BITS]),
    .step_valid       (step_valid),
    .step_hit         (step_hit),
    .step_row         (step_row),
    .step_bits        (step_bits),
    .step_batch_start (step_batch_start)
);

wire                        entry_valid;
wire                        entry_header;
wire [5:0]                  entry_row;
wire [WORD_BITS-1:0]        entry_bits;
wire                        entry_take;
wire                        entry_done;
wire                        batch_ready;
wire [CONTEXT_SET-1:0]      batch_ready_contexts;
wire [TAG_SET-1:0]          batch_tags;
wire                        batch_applied;
wire                        tag_read_done;
wire [31:0]                 tag_read_data;

rce_completion u_completion (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .step_valid        (step_valid),
    .step_hit          (step_hit),
    .step_row          (step_row),
    .step_bits         (step_bits),
    .step_batch_start  (step_batch_start),
    .header_valid      (header_valid),
    .header_count      (header_count),
    .header_contexts   (header_contexts),
    .tag_write_valid   (tag_write_valid),
    .tag_write_context (tag_write_context),
    .tag_write_data    (tag_write_data),
    .south_cfg_valid   (south_cfg_valid),
    .south_cfg_write   (south_cfg_write),
    .south_cfg_target  (south_cfg_target),
    .south_cfg_context (south_cfg_index[CONTEXT_BITS-1:0]),
    .entry_valid       (entry_valid),
    .entry_header      (entry_header),
    .entry_row         (entry_row),
    .entry_bits        (entry_bits),
    .entry_take        (entry_take),
    .entry_done        (entry_done),
    .batch_ready       (batch_ready),
    .batch_contexts    (batch_ready_contexts),
    .batch_tags        (batch_tags),
    .batch_applied     (batch_applied),
    .tag_read_done     (tag_read_done),
    .tag_read_data     (tag_read_data),
    .credit_return     (credit_return)
);

wire [6:0]                  alert_free;
wire                        alert_push;
wire [63:0]                 alert_word;

rce_encoder u_encoder (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_header     (entry_header),
    .entry_row        (entry_row),
    .entry_bits       (entry_bits),
    .entry_take       (entry_take),
    .entry_done       (entry_done),
    .batch_ready      (batch_ready),
    .batch_contexts   (batch_ready_contexts),
    .batch_tags       (batch_tags),
    .batch_applied    (batch_applied),
    .south_cfg_valid  (south_cfg_valid),
    .south_cfg_write  (south_cfg_write),
    .south_cfg_target (south_cfg_target),
    .south_cfg_index  (south_cfg_index),
    .south_cfg_wdata  (south_cfg_wdata),
    .south_cfg_done   (south_cfg_done),
    .south_cfg_rdata  (south_cfg_rdata),
    .tag_read_done    (tag_read_done),
    .tag_read_data    (tag_read_data),
    .alert_free       (alert_free),
    .alert_push       (alert_push),
    .alert_word       (alert_word),
    .alert_sent       (alert_sent),
    .alert_dropped    (alert_dropped)
);

wire                        alert_valid_register;

rce_alert_queue u_alert_queue (
    .clk         (core_clk),
    .core_reset  (core_reset),
    .alert_push  (alert_push),
    .alert_word  (alert_word),
    .alert_free  (alert_free),
    .alert_ready (alert_ready),
    .alert_valid (alert_valid_register),
    .alert_data  (alert_data)
);

// ===============================================================
// Port gating
// ===============================================================

// Ready and valid outputs drop as soon as their domain's reset is
// asserted, so no transfer completes at or after that edge. The flop from
// the synchronizer keeps them low until the internal reset has ended.
assign evt0_ready    = evt_ready_register[0] & core_rst_n & core_ports_open;
assign evt1_ready    = evt_ready_register[1] & core_rst_n & core_ports_open;
assign evt2_ready    = evt_ready_register[2] & core_rst_n & core_ports_open;
assign evt3_ready    = evt_ready_register[3] & core_rst_n & core_ports_open;
assign end_ready     = end_ready_register & core_rst_n & core_ports_open;
assign alert_valid   = alert_valid_register & core_rst_n & core_ports_open;
assign s_axi_awready = axi_awready_register & axi_rst_n & axi_ports_open;
assign s_axi_wready  = axi_wready_register & axi_rst_n & axi_ports_open;
assign s_axi_arready = axi_arready_register & axi_rst_n & axi_ports_open;
assign s_axi_bvalid  = axi_bvalid_register & axi_rst_n & axi_ports_open;
assign s_axi_rvalid  = axi_rvalid_register & axi_rst_n & axi_ports_open;

// The top's own chains (bits 15:0) are stitched by the flow, and the
// partition chains pass straight through.
assign scan_out = {partition_scan_out, 16'd0};

endmodule
