// ---------------------------------------------------------------
// rce_reset_sync.v  Reset synchronizer with test bypass
// ---------------------------------------------------------------
module rce_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_out
);

reg [1:0] sync;
reg [1:0] hold;

// asynchronous assertion, synchronized release
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sync <= 2'b00;
    end else begin
        sync <= {sync[0], 1'b1};
    end
end

// The last two stages have no asynchronous clear, so the internal reset
// is synchronous for assertion and release alike.
always @(posedge clk) begin
    hold <= {hold[0], ~sync[1]};
end

// scan controls the reset directly
assign reset_out = test_mode ? ~rst_n : hold[1];

endmodule
