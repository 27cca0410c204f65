// ---------------------------------------------------------------
// rce_tb_probes.sv  RTL probes on clock edges and completions
// ---------------------------------------------------------------
`timescale 1ns/1ps

// These probes are bound into RTL modules, so they stand only beside the
// RTL. Netlists and flattened copies have none of these modules, and the
// sign-off bench must not reach inside the design.

// ---------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------
// A gated clock rises only with the clock at the gate's input.
module rce_gate_probe (
  input wire clk,
  input wire gated_clk
);

  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      $error("%m: gated clock rose with its clock low");
    end
  end

endmodule

// ---------------------------------------------------------------
// Vector slots
// ---------------------------------------------------------------
module rce_slot_probe (
  input wire             clk,
  input wire [256*6-1:0] slot_vectors
);

  realtime last_rise = -1.0;

  // set in the active region, ahead of the slots' own updates
  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(slot_vectors) begin
    if (last_rise >= 0.0 && $realtime != last_rise) begin
      $error("%m: a slot changed %0.3f ns after the last rising edge of its clock",
             $realtime - last_rise);
    end
  end

endmodule

// ---------------------------------------------------------------
// Core completion
// ---------------------------------------------------------------
// The completion is held for exactly two core cycles, so that one axi_clk
// edge sees it whatever the phase. Pulses that a reset edge made or cut
// are left out.
module rce_done_probe (
  input wire clk,
  input wire reset,
  input wire core_done
);

  bit          armed;
  bit          reset_before;
  bit          reset_seen;
  int unsigned held;

  always @(posedge clk) begin
    if (core_done === 1'b1) begin
      if (held == 0) begin
        reset_seen = reset_before;
      end
      reset_seen |= (reset !== 1'b0);
      held++;
    end else begin
      reset_seen |= (reset !== 1'b0);
      if (armed && held != 0 && !reset_seen && held != 2) begin
        $error("%m: core_done held for %0d core cycles instead of 2", held);
      end
      held = 0;
    end
    reset_before = (reset !== 1'b0);
    armed |= (reset === 1'b1) & ~core_done;
  end

endmodule

// ---------------------------------------------------------------
// Binds
// ---------------------------------------------------------------
bind rce_clock_gate rce_gate_probe u_gate_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

bind rce_vector_slots rce_slot_probe u_slot_probe (
  .clk          (clk),
  .slot_vectors (slot_vectors)
);

bind rce_config rce_done_probe u_done_probe (
  .clk       (clk),
  .reset     (reset),
  .core_done (core_done)
);
