// ---------------------------------------------------------------
// rce_mask_register.v  Gated register of one mask row per macro
// ---------------------------------------------------------------
module rce_mask_register (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          capture,
    input  wire [1023:0] read_data,
    output wire [1023:0] mask_bits
);

genvar macro;

generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : gen_macro
        wire         gated_clk;
        reg  [255:0] row;

        rce_clock_gate u_gate (
            .clk         (clk),
            .enable      (capture),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
            row <= read_data[macro*256 +: 256];
        end

        assign mask_bits[macro*256 +: 256] = row;
    end
endgenerate

endmodule
