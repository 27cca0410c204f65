// ---------------------------------------------------------------
// rce_config_return.v  Configuration read data at the pins
// ---------------------------------------------------------------
module rce_config_return (
    input  wire          clk,
    input  wire          reset,
    input  wire          mask_read,
    input  wire          mask_write,
    input  wire [1:0]    macro,
    input  wire [2:0]    word,
    input  wire [1023:0] mask_bits,
    input  wire          fragment_read,
    input  wire          fragment_write,
    input  wire [31:0]   fragment_entry,
    output reg           cfg_rvalid,
    output reg  [31:0]   cfg_rdata
);

wire [31:0] mask_word;

assign mask_word = mask_bits[{macro, word, 5'd0} +: 32];

always @(posedge clk) begin
    if (reset) begin
        cfg_rvalid <= 1'b0;
    end else begin
        cfg_rvalid <= mask_read | mask_write | fragment_read | fragment_write;
    end
end

// a write completes with zero data
always @(posedge clk) begin
    cfg_rdata <= (mask_word & {32{mask_read}}) | (fragment_entry & {32{fragment_read}});
end

endmodule
