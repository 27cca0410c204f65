// ---------------------------------------------------------------
// scan_shift_tb.v  Shift testbench template for scan_shift.py
// ---------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

localparam integer CHAINS = CHAINS_VALUE;
localparam integer CYCLES = CYCLES_VALUE;

reg               clock = 1'b0;
reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;

reg  [CHAINS-1:0] sent [0:CYCLES-1];
reg  [CHAINS-1:0] seen [0:CYCLES-1];
integer           length [0:CHAINS-1];
reg               inverted [0:CHAINS-1];
reg  [31:0]       state = 32'h2545_f491;
integer           cycle;
integer           chain;
integer           delay;
integer           polarity;
integer           wrong;
integer           found;
integer           failures = 0;

TOP_VALUE dut (
    BINDINGS
);

// 200 MHz shift clock
always #2.5 clock = ~clock;

initial begin
    EXPECTED
end

// Matches of chain c's output against its input delayed by d cycles
function integer mismatches(input integer c, input integer d, input integer p);
    integer t;
    begin
        mismatches = 0;
        for (t = d - 1; t < CYCLES; t = t + 1) begin
            if (seen[t][c] !== (sent[t - d + 1][c] ^ p[0])) begin
                mismatches = mismatches + 1;
            end
        end
    end
endfunction

// Shift
initial begin
    @(negedge clock);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in = state[CHAINS-1:0];
        sent[cycle] = scan_in;
        @(negedge clock);
        seen[cycle] = scan_out;
    end

    // Compare, and look for the real delay of a chain that fails
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        wrong = mismatches(chain, length[chain], inverted[chain]);
        if (wrong == 0) begin
            $display("PASS chain %0d: pattern back after %0d cycles, %0s", chain, length[chain],
                     inverted[chain] ? "inverted" : "not inverted");
        end else begin
            found = 0;
            for (delay = 1; delay < CYCLES - 100 && found == 0; delay = delay + 1) begin
                for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                    if (found == 0 && mismatches(chain, delay, polarity) == 0) begin
                        found = delay;
                        $display("FAIL chain %0d: %0d of %0d bits wrong; the pattern comes back after %0d cycles, %0s, not %0d",
                                 chain, wrong, CYCLES - length[chain] + 1, delay,
                                 polarity ? "inverted" : "not inverted", length[chain]);
                    end
                end
            end
            if (found == 0) begin
                $display("FAIL chain %0d: %0d of %0d bits wrong; the pattern never comes back", chain, wrong,
                         CYCLES - length[chain] + 1);
            end
            failures = failures + 1;
        end
    end
    if (failures == 0) begin
        $display("scan_shift: all %0d chains passed", CHAINS);
    end else begin
        $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
end

endmodule
