// ---------------------------------------------------------------
// rce_vector_slots.v  Gated vector slots and slot-valid flags
// ---------------------------------------------------------------
module rce_vector_slots (
    clk,
    reset,
    scan_en,
    load_valid,
    load_slot,
    load_batch_start,
    load_vector,
    slot_vectors,
    slot_valid
);

`include "rce_params.vh"

input  wire                                  clk;
input  wire                                  reset;
input  wire                                  scan_en;
input  wire                                  load_valid;
input  wire [SLOT_BITS-1:0]                  load_slot;
input  wire                                  load_batch_start;
input  wire [VECTOR_BITS-1:0]                load_vector;
output wire [VECTOR_BITS*BATCH_CONTEXTS-1:0] slot_vectors;
output reg  [BATCH_CONTEXTS-1:0]             slot_valid;

wire [BATCH_CONTEXTS-1:0] slot_load;

genvar slot;

// ===============================================================
// Slots
// ===============================================================
generate
    for (slot = 0; slot < BATCH_CONTEXTS; slot = slot + 1) begin : gen_slot
        localparam [SLOT_BITS-1:0] INDEX = slot;

        wire                   gated_clk;
        reg  [VECTOR_BITS-1:0] vector;

        assign slot_load[slot] = load_valid & (load_slot == INDEX);

        rce_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_load[slot]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
            vector <= load_vector;
        end

        assign slot_vectors[slot*VECTOR_BITS +: VECTOR_BITS] = vector;
    end
endgenerate

// ===============================================================
// Slot-valid flags
// ===============================================================
// The first load of a batch clears the other slots.
always @(posedge clk) begin
    if (reset) begin
        slot_valid <= {BATCH_CONTEXTS{1'b0}};
    end else if (load_valid & load_batch_start) begin
        slot_valid <= slot_load;
    end else if (load_valid) begin
        slot_valid <= slot_valid | slot_load;
    end
end

endmodule
