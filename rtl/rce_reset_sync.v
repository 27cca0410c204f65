// ---------------------------------------------------------------
// rce_reset_sync.v  Reset synchronizer with test bypass
// ---------------------------------------------------------------
module rce_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_out,
    output wire ports_open
);

reg [1:0] sync;
reg [1:0] hold;
reg       sync_done;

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

// The port gate falls with the raw reset and opens only after the internal
// reset has been applied and has ended again. A pulse that is over before
// the internal reset asserts would otherwise let the port flops' old values
// through.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sync_done <= 1'b0;
    end else begin
        sync_done <= test_mode | (sync[1] & ~hold[1]);
    end
end

assign ports_open = sync_done;

endmodule
