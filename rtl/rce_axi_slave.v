// ---------------------------------------------------------------
// rce_axi_slave.v  AXI4-Lite slave and status register
// ---------------------------------------------------------------
module rce_axi_slave (
    clk,
    reset,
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
    axi_request,
    axi_request_write,
    axi_request_address,
    axi_request_wdata,
    core_done,
    core_busy,
    core_response,
    core_rdata
);

localparam [1:0]  RESPONSE_OKAY      = 2'd0;
localparam [1:0]  RESPONSE_DECODE    = 2'd1;
localparam [1:0]  RESPONSE_READ_ONLY = 2'd2;
localparam [1:0]  AXI_OKAY           = 2'b00;
localparam [1:0]  AXI_SLVERR         = 2'b10;
localparam [1:0]  AXI_DECERR         = 2'b11;
localparam [15:2] STATUS_ADDRESS     = 14'd1;

input  wire        clk;
input  wire        reset;

// AXI4-Lite, byte address bits 1:0 and the strobes are not used because
// every access is a full word
/* verilator lint_off UNUSEDSIGNAL */
input  wire [15:0] s_axi_awaddr;
input  wire        s_axi_awvalid;
output reg         s_axi_awready;
input  wire [31:0] s_axi_wdata;
input  wire [3:0]  s_axi_wstrb;
input  wire        s_axi_wvalid;
output reg         s_axi_wready;
output reg  [1:0]  s_axi_bresp;
output reg         s_axi_bvalid;
input  wire        s_axi_bready;
input  wire [15:0] s_axi_araddr;
/* verilator lint_on UNUSEDSIGNAL */
input  wire        s_axi_arvalid;
output reg         s_axi_arready;
output reg  [31:0] s_axi_rdata;
output reg  [1:0]  s_axi_rresp;
output reg         s_axi_rvalid;
input  wire        s_axi_rready;

// to the core side
output reg         axi_request;
output wire        axi_request_write;
output wire [15:2] axi_request_address;
output wire [31:0] axi_request_wdata;
input  wire        core_done;
input  wire        core_busy;
input  wire [1:0]  core_response;
input  wire [31:0] core_rdata;

// ===============================================================
// State
// ===============================================================
reg        synchronized;
reg        has_write_address;
reg        has_write_data;
reg        has_read_address;
reg [15:2] write_address;
reg [15:2] read_address;
reg [31:0] write_data;
reg        outstanding;
reg        outstanding_write;
reg [2:0]  status;

// ===============================================================
// Next state of the address and data holders
// ===============================================================
wire       response_busy;
wire       start_write;
wire       start_read;
wire       write_status;
wire       read_status;
wire       core_finish;
wire       write_finish;
wire       read_finish;
wire       synchronized_next;
wire       has_write_address_next;
wire       has_write_data_next;
wire       has_read_address_next;
wire       bvalid_next;
wire       rvalid_next;
wire       read_busy_next;
wire       write_busy_next;
wire       read_turn_next;
wire [1:0] mapped_response;
wire [2:0] status_set;

assign response_busy = outstanding | s_axi_bvalid | s_axi_rvalid;
assign start_write   = synchronized & ~response_busy & has_write_address & has_write_data;
assign start_read    = synchronized & ~response_busy & ~(has_write_address & has_write_data) & has_read_address;
assign write_status  = start_write & (write_address == STATUS_ADDRESS);
assign read_status   = start_read & (read_address == STATUS_ADDRESS);
assign core_finish   = outstanding & core_done;
assign write_finish  = write_status | (core_finish & outstanding_write);
assign read_finish   = read_status | (core_finish & ~outstanding_write);

// After a reset the slave waits until the core side has no access in
// flight, so that a late completion cannot answer a new access.
assign synchronized_next      = synchronized | ~core_busy;
assign has_write_address_next = (has_write_address & ~write_finish) | (s_axi_awvalid & s_axi_awready);
assign has_write_data_next    = (has_write_data & ~write_finish) | (s_axi_wvalid & s_axi_wready);
assign has_read_address_next  = (has_read_address & ~read_finish) | (s_axi_arvalid & s_axi_arready);
assign bvalid_next            = write_finish | (s_axi_bvalid & ~s_axi_bready);
assign rvalid_next            = read_finish | (s_axi_rvalid & ~s_axi_rready);

// One access at a time, from its first transfer to its response transfer.
// The readies are registered, so the read channel opens only after a cycle
// with a read offered alone, and a write offered with it goes first.
assign read_busy_next  = has_read_address_next | rvalid_next;
assign write_busy_next = has_write_address_next | has_write_data_next | bvalid_next;
assign read_turn_next  = ~write_busy_next & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

assign mapped_response = (core_response == RESPONSE_OKAY)   ? AXI_OKAY :
                         (core_response == RESPONSE_DECODE) ? AXI_DECERR : AXI_SLVERR;
assign status_set      = {core_response == RESPONSE_READ_ONLY, core_response == 2'd3, core_response == RESPONSE_DECODE};

// ===============================================================
// Registers
// ===============================================================
always @(posedge clk) begin
    if (reset) begin
        synchronized      <= 1'b0;
        has_write_address <= 1'b0;
        has_write_data    <= 1'b0;
        has_read_address  <= 1'b0;
        outstanding       <= 1'b0;
        outstanding_write <= 1'b0;
        axi_request       <= 1'b0;
        status            <= 3'd0;
        s_axi_awready     <= 1'b0;
        s_axi_wready      <= 1'b0;
        s_axi_arready     <= 1'b0;
        s_axi_bvalid      <= 1'b0;
        s_axi_rvalid      <= 1'b0;
        s_axi_bresp       <= AXI_OKAY;
        s_axi_rresp       <= AXI_OKAY;
    end else begin
        synchronized      <= synchronized_next;
        has_write_address <= has_write_address_next;
        has_write_data    <= has_write_data_next;
        has_read_address  <= has_read_address_next;
        s_axi_awready     <= synchronized_next & ~read_busy_next & ~read_turn_next & ~has_write_address_next & ~bvalid_next;
        s_axi_wready      <= synchronized_next & ~read_busy_next & ~read_turn_next & ~has_write_data_next & ~bvalid_next;
        s_axi_arready     <= synchronized_next & ~read_busy_next & read_turn_next;

        // request to the core side, one AXI cycle long
        axi_request <= 1'b0;
        if ((start_write && !write_status) || (start_read && !read_status)) begin
            axi_request       <= 1'b1;
            outstanding       <= 1'b1;
            outstanding_write <= start_write;
        end
        if (core_finish) begin
            outstanding <= 1'b0;
            status      <= status | status_set;
        end

        // write response
        if (write_status) begin
            status       <= status & ~write_data[2:0];
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= AXI_OKAY;
        end else if (core_finish && outstanding_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= mapped_response;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end

        // read response
        if (read_status || (core_finish && !outstanding_write)) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= read_status ? AXI_OKAY : mapped_response;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end
end

// captured fields
always @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
        write_data <= s_axi_wdata;
    end
    if (s_axi_arvalid && s_axi_arready) begin
        read_address <= s_axi_araddr[15:2];
    end
    if (read_status) begin
        s_axi_rdata <= {29'd0, status};
    end else if (core_finish && !outstanding_write) begin
        s_axi_rdata <= core_rdata;
    end
end

assign axi_request_write   = outstanding_write;
assign axi_request_address = outstanding_write ? write_address : read_address;
assign axi_request_wdata   = write_data;

endmodule
