// ---------------------------------------------------------------
// rce_hit_link.v  Hit word registers from the partitions
// ---------------------------------------------------------------
module rce_hit_link (
    clk,
    core_reset,
    hit_valid,
    hit_row,
    hit_batch_start,
    hit0_bits,
    hit1_bits,
    hit2_bits,
    hit3_bits,
    step_valid,
    step_hit,
    step_row,
    step_bits,
    step_batch_start
);

`include "rce_params.vh"

localparam integer WORD_BITS = PARTITIONS * HIT_BITS;

// The partitions run in lockstep, so the beat control of partition 0
// stands for all four.
input  wire                 clk;
input  wire                 core_reset;
input  wire                 hit_valid;
input  wire [5:0]           hit_row;
input  wire                 hit_batch_start;
input  wire [HIT_BITS-1:0]  hit0_bits;
input  wire [HIT_BITS-1:0]  hit1_bits;
input  wire [HIT_BITS-1:0]  hit2_bits;
input  wire [HIT_BITS-1:0]  hit3_bits;
output reg                  step_valid;
output reg                  step_hit;
output reg  [5:0]           step_row;
output reg  [WORD_BITS-1:0] step_bits;
output reg                  step_batch_start;

// ===============================================================
// Crossing stage
// ===============================================================
reg                 cross_valid;
reg                 cross_batch_start;
reg [5:0]           cross_row;
reg [WORD_BITS-1:0] cross_bits;

always @(posedge clk) begin
    if (core_reset) begin
        cross_valid       <= 1'b0;
        cross_batch_start <= 1'b0;
    end else begin
        cross_valid       <= hit_valid;
        cross_batch_start <= hit_batch_start;
    end
end

always @(posedge clk) begin
    cross_row  <= hit_row;
    cross_bits <= {hit3_bits, hit2_bits, hit1_bits, hit0_bits};
end

// ===============================================================
// Queue input stage
// ===============================================================
always @(posedge clk) begin
    if (core_reset) begin
        step_valid       <= 1'b0;
        step_batch_start <= 1'b0;
    end else begin
        step_valid       <= cross_valid;
        step_batch_start <= cross_batch_start;
    end
end

// empty words return their credit without entering the queue
always @(posedge clk) begin
    step_hit  <= |cross_bits;
    step_row  <= cross_row;
    step_bits <= cross_bits;
end

endmodule
