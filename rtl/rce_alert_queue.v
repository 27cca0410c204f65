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

localparam [6:0] CAPACITY = 7'd67;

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
// Alerts sit in four places, oldest first: the output register, the
// prefetch register, the memory's read latch (staged) and the memory rows
// (stored). A row is read only at an edge after the one that wrote it,
// because the memory returns the old row on a same-edge collision.
reg        prefetch_valid;
reg [63:0] prefetch_data;
reg        staged_valid;
reg [6:0]  stored_count;
reg [5:0]  write_address;
reg [5:0]  read_address;

wire        feed_staged;
wire        bypass;
wire        feed;
wire [63:0] feed_data;
wire        memory_write;
wire        memory_read;
wire        staged_valid_next;
wire [6:0]  stored_count_next;
wire [63:0] memory_data;
wire [2:0]  held_count;

// The feed side sees only registered state. It hands the output stage a
// word only while the prefetch register is empty, so the word always
// finds room whatever alert_ready does in this cycle.
assign feed_staged       = staged_valid & ~prefetch_valid;
assign bypass            = ~staged_valid & (stored_count == 7'd0) & alert_push & ~prefetch_valid;
assign feed              = feed_staged | bypass;
assign feed_data         = staged_valid ? memory_data : alert_word;
assign memory_write      = alert_push & ~bypass;
assign memory_read       = (stored_count != 7'd0) & (~staged_valid | feed_staged);

assign staged_valid_next = memory_read | (staged_valid & ~feed_staged);
assign stored_count_next = stored_count + {6'd0, memory_write} - {6'd0, memory_read};
assign held_count        = {2'd0, alert_valid} + {2'd0, prefetch_valid} + {2'd0, staged_valid} + {2'd0, alert_push};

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

// The free count leaves out the transfer of this cycle, which alert_ready
// decides late. It is therefore low by one for a cycle after each
// transfer, and never high.
always @(posedge clk) begin
    if (core_reset) begin
        staged_valid  <= 1'b0;
        stored_count  <= 7'd0;
        write_address <= 6'd0;
        read_address  <= 6'd0;
        alert_free    <= CAPACITY;
    end else begin
        staged_valid  <= staged_valid_next;
        stored_count  <= stored_count_next;
        alert_free    <= CAPACITY - {4'd0, held_count} - stored_count;
        if (memory_write) begin
            write_address <= write_address + 6'd1;
        end
        if (memory_read) begin
            read_address <= read_address + 6'd1;
        end
    end
end

// ===============================================================
// Output and prefetch registers
// ===============================================================
// alert_ready comes late from the port, so it only drives the enables of
// these two registers.
wire output_load;
wire prefetch_load;

assign output_load   = (~alert_valid | alert_ready) & (prefetch_valid | feed);
assign prefetch_load = feed & alert_valid & ~alert_ready;

always @(posedge clk) begin
    if (core_reset) begin
        alert_valid    <= 1'b0;
        prefetch_valid <= 1'b0;
    end else begin
        alert_valid    <= prefetch_valid | feed | (alert_valid & ~alert_ready);
        prefetch_valid <= alert_valid & ~alert_ready & (prefetch_valid | feed);
    end
end

always @(posedge clk) begin
    if (output_load) begin
        alert_data <= prefetch_valid ? prefetch_data : feed_data;
    end
    if (prefetch_load) begin
        prefetch_data <= feed_data;
    end
end

endmodule
