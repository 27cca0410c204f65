// ---------------------------------------------------------------
// reset_x_check_tb.v  Reset testbench template for reset_x_check.py
// ---------------------------------------------------------------
`timescale 1ps/1ps
module reset_x_check_tb;

localparam integer OUTPUTS = OUTPUTS_VALUE;
localparam integer RESET   = RESET_VALUE;
localparam integer EFFECT  = EFFECT_VALUE;
localparam integer IDLE    = IDLE_VALUE;

reg  core_clk   = 1'b0;
reg  axi_clk    = 1'b0;
reg  core_rst_n = 1'b0;
reg  axi_rst_n  = 1'b0;
wire core_reset = ~core_rst_n;

integer cycle;
integer index;
integer failures = 0;
integer unknown [0:OUTPUTS-1];
integer last_unknown [0:OUTPUTS-1];

TOP_VALUE dut (
    BINDINGS
);

// core_clk at 1.1 GHz, axi_clk at half of it with rising edges aligned
initial forever #455 core_clk = ~core_clk;
initial begin
    #455;
    forever begin
        axi_clk = 1'b1;
        #910;
        axi_clk = 1'b0;
        #910;
    end
end

task report(input integer i, input [8*24-1:0] name);
    begin
        if (unknown[i] == 0) begin
            $display("PASS %0s: known from cycle %0d to %0d", name, last_unknown[i] + 1, RESET + IDLE);
        end else begin
            $display("FAIL %0s: unknown in %0d cycles from cycle %0d on, the last %0d of %0d", name, unknown[i],
                     EFFECT, last_unknown[i], RESET + IDLE);
            failures = failures + 1;
        end
    end
endtask

// Both resets from the start, released mid-cycle, then idle
initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
        unknown[index] = 0;
        last_unknown[index] = 0;
    end
    for (cycle = 1; cycle <= RESET + IDLE; cycle = cycle + 1) begin
        @(negedge core_clk);
        if (cycle == RESET) begin
            core_rst_n = 1'b1;
            axi_rst_n = 1'b1;
        end
        CHECKS
    end

    VERDICTS
    if (failures == 0) begin
        $display("reset_x_check: all %0d KIND_VALUE known", OUTPUTS);
    end else begin
        $display("reset_x_check: %0d of %0d KIND_VALUE unknown after reset", failures, OUTPUTS);
    end
    $finish;
end

endmodule
