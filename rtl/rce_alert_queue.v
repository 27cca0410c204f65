// ---------------------------------------------------------------
// rce_alert_queue.v  Alert FIFO and output port register
// ---------------------------------------------------------------
module rce_alert_queue (
    clk,
    core_reset,
    alert_push,
    alert_word,
    alert_free,
    alert_ready,
    alert_valid,
    alert_data
);

localparam [6:0] CAPACITY = 7'd66;

input  wire        clk;
input  wire        core_reset;
input  wire        alert_push;
input  wire [63:0] alert_word;
output reg  [6:0]  alert_free;
input  wire        alert_ready;
output reg         alert_valid;
output reg  [63:0] alert_data;

// ===============================================================
// Occupancy
// ===============================================================
// Alerts sit in three places, oldest first: the output register, the
// memory's read latch (staged) and the memory rows (stored). A row is
// read only at an edge after the one that wrote it, because the memory
// returns the old row on a same-edge collision.
reg       staged_valid;
reg [6:0] stored_count;
reg [5:0] write_address;
reg [5:0] read_address;

wire        output_open;
wire        staged_to_output;
wire        bypass;
wire        memory_write;
wire        memory_read;
wire        output_valid_next;
wire        staged_valid_next;
wire [6:0]  stored_count_next;
wire [63:0] memory_data;

assign output_open       = ~alert_valid | alert_ready;
assign staged_to_output  = output_open & staged_valid;
assign bypass            = output_open & ~staged_valid & (stored_count == 7'd0) & alert_push;
assign memory_write      = alert_push & ~bypass;
assign memory_read       = (stored_count != 7'd0) & (~staged_valid | staged_to_output);

assign output_valid_next = staged_to_output | bypass | (alert_valid & ~alert_ready);
assign staged_valid_next = memory_read | (staged_valid & ~staged_to_output);
assign stored_count_next = stored_count + {6'd0, memory_write} - {6'd0, memory_read};

rce_ram_alert_fifo u_alert_fifo_ram (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (write_address),
    .write_data    (alert_word),
    .write_mask    ({64{1'b1}}),
    .read_enable   (memory_read),
    .read_address  (read_address),
    .read_data     (memory_data)
);

always @(posedge clk) begin
    if (core_reset) begin
        alert_valid   <= 1'b0;
        staged_valid  <= 1'b0;
        stored_count  <= 7'd0;
        write_address <= 6'd0;
        read_address  <= 6'd0;
        alert_free    <= CAPACITY;
    end else begin
        alert_valid   <= output_valid_next;
        staged_valid  <= staged_valid_next;
        stored_count  <= stored_count_next;
        alert_free    <= CAPACITY - {6'd0, output_valid_next} - {6'd0, staged_valid_next} - stored_count_next;
        if (memory_write) begin
            write_address <= write_address + 6'd1;
        end
        if (memory_read) begin
            read_address <= read_address + 6'd1;
        end
    end
end

// ===============================================================
// Output register
// ===============================================================
always @(posedge clk) begin
    if (staged_to_output) begin
        alert_data <= memory_data;
    end else if (bypass) begin
        alert_data <= alert_word;
    end
end

endmodule
