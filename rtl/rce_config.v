// ---------------------------------------------------------------
// rce_config.v  Core-side configuration bridge and registers
// ---------------------------------------------------------------
module rce_config (
    clk,
    reset,
    axi_request,
    axi_request_write,
    axi_request_address,
    axi_request_wdata,
    core_done,
    core_busy,
    core_response,
    core_rdata,
    control_enable,
    event_accepted,
    packet_accepted,
    alert_sent,
    alert_dropped,
    north_cfg_valid,
    north_cfg_fragment,
    north_cfg_write,
    north_cfg_partition,
    north_cfg_row,
    north_cfg_macro,
    north_cfg_word,
    north_cfg_entry,
    north_cfg_wdata,
    north_cfg_accept,
    partition_cfg_rvalid,
    partition_cfg_rdata,
    south_cfg_valid,
    south_cfg_write,
    south_cfg_target,
    south_cfg_index,
    south_cfg_wdata,
    south_cfg_done,
    south_cfg_rdata
);

`include "rce_params.vh"

// response codes to the AXI side
localparam [1:0] RESPONSE_OKAY      = 2'd0;
localparam [1:0] RESPONSE_DECODE    = 2'd1;
localparam [1:0] RESPONSE_READ_ONLY = 2'd2;
localparam [1:0] RESPONSE_RESET     = 2'd3;

input  wire                       clk;
input  wire                       reset;

// from the AXI side
input  wire                       axi_request;
input  wire                       axi_request_write;
input  wire [15:2]                axi_request_address;
input  wire [31:0]                axi_request_wdata;

// to the AXI side
output reg                        core_done;
output reg                        core_busy;
output reg  [1:0]                 core_response;
output reg  [31:0]                core_rdata;

// registers and counters
output reg                        control_enable;
input  wire [2:0]                 event_accepted;
input  wire                       packet_accepted;
input  wire                       alert_sent;
input  wire                       alert_dropped;

// fragment and mask accesses
output reg                        north_cfg_valid;
output wire                       north_cfg_fragment;
output wire                       north_cfg_write;
output wire [1:0]                 north_cfg_partition;
output wire [5:0]                 north_cfg_row;
output wire [1:0]                 north_cfg_macro;
output wire [2:0]                 north_cfg_word;
output wire [7:0]                 north_cfg_entry;
output wire [31:0]                north_cfg_wdata;
input  wire                       north_cfg_accept;
input  wire [PARTITIONS-1:0]      partition_cfg_rvalid;
input  wire [PARTITIONS*32-1:0]   partition_cfg_rdata;

// rule-action and flow tag accesses
output reg                        south_cfg_valid;
output wire                       south_cfg_write;
output wire                       south_cfg_target;
output wire [9:0]                 south_cfg_index;
output wire [31:0]                south_cfg_wdata;
input  wire                       south_cfg_done;
input  wire [31:0]                south_cfg_rdata;

// ===============================================================
// Request detection
// ===============================================================

// The request is held for one AXI cycle, two core cycles, so its
// rising edge marks a new access exactly once.
reg request_previous;

always @(posedge clk) begin
    request_previous <= axi_request;
end

wire request_new;

assign request_new = axi_request & ~request_previous;

// ===============================================================
// Decode
// ===============================================================
wire        region_register;
wire        region_fragment;
wire        region_flow_tag;
wire        region_action;
wire        region_mask;
wire [2:0]  register_index;

assign region_register = (axi_request_address[15:5] == 11'd0);
assign region_fragment = (axi_request_address[15:12] == 4'h1);
assign region_flow_tag = (axi_request_address[15:9] == 7'h10);
assign region_action   = (axi_request_address[15:12] == 4'h4);
assign region_mask     = axi_request_address[15];
assign register_index  = axi_request_address[4:2];

reg [31:0]  register_rdata;
reg [1:0]   register_response;
reg [31:0]  event_count;
reg [31:0]  packet_count;
reg [31:0]  alert_count;
reg [31:0]  drop_count;

always @* begin
    register_response = RESPONSE_OKAY;
    case (register_index)
        3'd0:    register_rdata = {31'd0, control_enable};
        3'd1:    register_rdata = 32'd0;
        3'd2:    register_rdata = event_count;
        3'd3:    register_rdata = packet_count;
        3'd4:    register_rdata = alert_count;
        3'd5:    register_rdata = drop_count;
        3'd6:    register_rdata = {16'd0, 8'd64, 4'd4, BATCH_CONTEXTS[3:0]};
        default: register_rdata = 32'd0;
    endcase
    if (register_index == 3'd7) begin
        register_response = RESPONSE_DECODE;
    end else if (axi_request_write && register_index != 3'd0 && register_index != 3'd1) begin
        register_response = RESPONSE_READ_ONLY;
    end
end

// ===============================================================
// Replies
// ===============================================================
// Partition replies pass a register chain from the far end, one stage
// for each partition, so that no path crosses more than one partition.
// Only the partition addressed replies, so the chain merges by OR.
reg [PARTITIONS-1:0]    reply_valid;
reg [PARTITIONS*32-1:0] reply_data;
reg                     south_reply;
reg [31:0]              south_reply_data;

integer p;

always @(posedge clk) begin
    if (reset) begin
        reply_valid <= {PARTITIONS{1'b0}};
        south_reply <= 1'b0;
    end else begin
        reply_valid[PARTITIONS-1] <= partition_cfg_rvalid[PARTITIONS-1];
        for (p = 0; p < PARTITIONS - 1; p = p + 1) begin
            reply_valid[p] <= partition_cfg_rvalid[p] | reply_valid[p+1];
        end
        south_reply <= south_cfg_done;
    end
end

always @(posedge clk) begin
    reply_data[(PARTITIONS-1)*32 +: 32] <= {32{partition_cfg_rvalid[PARTITIONS-1]}} & partition_cfg_rdata[(PARTITIONS-1)*32 +: 32];
    for (p = 0; p < PARTITIONS - 1; p = p + 1) begin
        reply_data[p*32 +: 32] <= ({32{partition_cfg_rvalid[p]}} & partition_cfg_rdata[p*32 +: 32])
                                | ({32{reply_valid[p+1]}} & reply_data[(p+1)*32 +: 32]);
    end
    south_reply_data <= south_cfg_rdata;
end

// ===============================================================
// Access
// ===============================================================
reg         access_fragment;
reg         access_write;
reg [14:2]  access_address;
reg [31:0]  access_wdata;
reg         partition_wait;
reg         south_wait;
reg         done_extend;

wire [1:0]  access_partition;
wire [31:0] partition_rdata;
wire        partition_reply;

assign access_partition = access_fragment ? access_address[11:10] : access_address[8:7];
assign partition_rdata  = reply_data[31:0];
assign partition_reply  = partition_wait & reply_valid[0];

// fragment and mask fields (rule R = 16 k + 4 p + m)
assign north_cfg_fragment  = access_fragment;
assign north_cfg_write     = access_write;
assign north_cfg_partition = access_partition;
assign north_cfg_row       = access_address[14:9];
assign north_cfg_macro     = access_address[6:5];
assign north_cfg_word      = access_address[4:2];
assign north_cfg_entry     = access_address[9:2];
assign north_cfg_wdata     = access_wdata;

// action and flow tag fields
assign south_cfg_write     = access_write;
assign south_cfg_target    = ~access_address[14];
assign south_cfg_index     = access_address[14] ? access_address[11:2] : {3'd0, access_address[8:2]};
assign south_cfg_wdata     = access_wdata;

always @(posedge clk) begin
    if (reset) begin
        core_busy       <= 1'b0;
        north_cfg_valid <= 1'b0;
        south_cfg_valid <= 1'b0;
        partition_wait  <= 1'b0;
        south_wait      <= 1'b0;
        control_enable  <= 1'b1;
        event_count     <= 32'd0;
        packet_count    <= 32'd0;
        alert_count     <= 32'd0;
        drop_count      <= 32'd0;

        // refuse every access, the one in flight included
        done_extend     <= request_new | core_busy;
        core_done       <= request_new | core_busy | done_extend;
        if (request_new || core_busy) begin
            core_response <= RESPONSE_RESET;
            core_rdata    <= 32'd0;
        end
    end else begin
        done_extend     <= 1'b0;
        core_done       <= done_extend;
        south_cfg_valid <= 1'b0;

        // counters
        event_count  <= event_count + {29'd0, event_accepted};
        packet_count <= packet_count + {31'd0, packet_accepted};
        alert_count  <= alert_count + {31'd0, alert_sent};
        drop_count   <= drop_count + {31'd0, alert_dropped};

        if (request_new) begin
            access_write   <= axi_request_write;
            access_address <= axi_request_address[14:2];
            access_wdata   <= axi_request_wdata;
            if (region_register) begin
                done_extend   <= 1'b1;
                core_done     <= 1'b1;
                core_response <= register_response;
                core_rdata    <= register_rdata;
                if (axi_request_write && register_index == 3'd0) begin
                    control_enable <= axi_request_wdata[0];
                end
            end else if (region_fragment || region_mask) begin
                core_busy       <= 1'b1;
                north_cfg_valid <= 1'b1;
                access_fragment <= region_fragment;
            end else if (region_action || (region_flow_tag && !axi_request_write)) begin
                core_busy       <= 1'b1;
                south_cfg_valid <= 1'b1;
                south_wait      <= 1'b1;
            end else begin
                done_extend   <= 1'b1;
                core_done     <= 1'b1;
                core_response <= region_flow_tag ? RESPONSE_READ_ONLY : RESPONSE_DECODE;
                core_rdata    <= 32'd0;
            end
        end

        if (north_cfg_accept) begin
            north_cfg_valid <= 1'b0;
            partition_wait  <= 1'b1;
        end

        if (partition_reply || (south_wait && south_reply)) begin
            core_busy      <= 1'b0;
            partition_wait <= 1'b0;
            south_wait     <= 1'b0;
            done_extend    <= 1'b1;
            core_done      <= 1'b1;
            core_response  <= RESPONSE_OKAY;
            core_rdata     <= partition_reply ? partition_rdata : south_reply_data;
        end
    end
end

endmodule
