// ---------------------------------------------------------------
// rce_window_hit.v  Offset window test of a fragment entry
// ---------------------------------------------------------------
module rce_window_hit (
    input  wire        enable,
    input  wire [3:0]  shift,
    input  wire [15:0] positions,
    input  wire [15:0] offset,
    output wire        hit
);

wire [15:0] index;

// window index and its position bit
assign index = offset >> shift;
assign hit   = enable & (index[15:4] == 12'd0) & positions[index[3:0]];

endmodule
