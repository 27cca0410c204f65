// ---------------------------------------------------------------
// rce_compare_array.v  Mask against vector test and hit register
// ---------------------------------------------------------------
module rce_compare_array (
    clk,
    reset,
    mask_bits,
    slot_vectors,
    slot_valid,
    apply_step,
    apply_row,
    apply_batch_marker,
    hit_valid,
    hit_row,
    hit_bits,
    hit_batch_start
);

`include "rce_params.vh"

input  wire                                  clk;
input  wire                                  reset;
input  wire [VECTOR_BITS*MASK_MACROS-1:0]    mask_bits;
input  wire [VECTOR_BITS*BATCH_CONTEXTS-1:0] slot_vectors;
input  wire [BATCH_CONTEXTS-1:0]             slot_valid;
input  wire                                  apply_step;
input  wire [5:0]                            apply_row;
input  wire                                  apply_batch_marker;
output reg                                   hit_valid;
output reg  [5:0]                            hit_row;
output reg  [HIT_BITS-1:0]                   hit_bits;
output reg                                   hit_batch_start;

localparam integer GROUPS = VECTOR_BITS / 16;

wire [MASK_MACROS-1:0] mask_nonzero;
wire [HIT_BITS-1:0]    match;

genvar macro;
genvar slot;
genvar group;

// ===============================================================
// Comparison
// ===============================================================
// Each reduction is split into 16-bit groups and then across the
// groups, so it maps to a balanced tree of wide gates.
generate
    for (macro = 0; macro < MASK_MACROS; macro = macro + 1) begin : gen_macro
        wire [VECTOR_BITS-1:0] mask;
        wire [GROUPS-1:0]      group_nonzero;

        assign mask = mask_bits[macro*VECTOR_BITS +: VECTOR_BITS];

        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            assign group_nonzero[group] = |mask[group*16 +: 16];
        end

        assign mask_nonzero[macro] = |group_nonzero;

        for (slot = 0; slot < BATCH_CONTEXTS; slot = slot + 1) begin : gen_slot
            wire [VECTOR_BITS-1:0] vector;
            wire [VECTOR_BITS-1:0] missing;
            wire [GROUPS-1:0]      group_missing;

            assign vector  = slot_vectors[slot*VECTOR_BITS +: VECTOR_BITS];
            assign missing = mask & ~vector;

            for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
                assign group_missing[group] = |missing[group*16 +: 16];
            end

            assign match[macro*BATCH_CONTEXTS + slot] = slot_valid[slot] & mask_nonzero[macro] & ~(|group_missing);
        end
    end
endgenerate

// ===============================================================
// Hit register
// ===============================================================
always @(posedge clk) begin
    if (reset) begin
        hit_valid       <= 1'b0;
        hit_batch_start <= 1'b0;
    end else begin
        hit_valid       <= apply_step;
        hit_batch_start <= apply_batch_marker;
    end
end

// cleared between steps, so the pins never show a stale word
always @(posedge clk) begin
    hit_row  <= apply_row & {6{apply_step}};
    hit_bits <= match & {HIT_BITS{apply_step}};
end

endmodule
