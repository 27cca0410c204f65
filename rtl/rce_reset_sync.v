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
reg [1:0] hold_n;
reg       sync_done;
wire      test_mode_n;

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
    hold_n <= {hold_n[0], sync[1]};
end

// scan controls the reset directly
// The bypass is built from kit cells, which synthesis keeps as written, so
// that with test_mode low the raw reset reaches only the synchronizer.
// Mapped from an expression, it took a gate with a redundant term on it.
INVx2_ASAP7_75t_R u_test_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
);

AOI22xp5_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (hold_n[1]),
    .Y  (reset_out)
);

// The port gate falls with the raw reset and opens only after the internal
// reset has been applied and has ended again. A pulse that is over before
// the internal reset asserts would otherwise let the port flops' old values
// through.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sync_done <= 1'b0;
    end else begin
        sync_done <= test_mode | (sync[1] & hold_n[1]);
    end
end

assign ports_open = sync_done;

endmodule
