// ---------------------------------------------------------------
// rce_valid_flags.v  Bank row valid flags for lazy clearing
// ---------------------------------------------------------------
module rce_valid_flags (
    input  wire       clk,
    input  wire       reset,
    input  wire [6:0] event_context,
    output wire [3:0] event_flags,
    input  wire [6:0] load_context,
    output wire [3:0] load_flags,
    input  wire       set_enable,
    input  wire [6:0] set_context,
    input  wire [1:0] set_bank,
    input  wire       clear_enable,
    input  wire [6:0] clear_context
);

reg [511:0] flags;
reg [511:0] next_flags;

// read ports
assign event_flags = flags[{event_context, 2'b00} +: 4];
assign load_flags  = flags[{load_context, 2'b00} +: 4];

// A clear in the same cycle as a set of the same context wins, because
// the load is ordered after the event of its beat.
always @* begin
    next_flags = flags;
    if (set_enable) begin
        next_flags[{set_context, set_bank}] = 1'b1;
    end
    if (clear_enable) begin
        next_flags[{clear_context, 2'b00} +: 4] = 4'b0000;
    end
end

always @(posedge clk) begin
    if (reset) begin
        flags <= 512'd0;
    end else begin
        flags <= next_flags;
    end
end

endmodule
