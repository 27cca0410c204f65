// ---------------------------------------------------------------
// banned_bad_netlist.v  Netlist with banned xp33 and SLVT cells
// ---------------------------------------------------------------
module rce_partition (core_clk, a, b, c, q);
 input core_clk;
 input a;
 input b;
 input c;
 output q;

 wire small_nand;
 wire kept_nand;
 wire only_size;
 wire flop_out;

 NAND2xp33_ASAP7_75t_R small_gate (.A(a),
    .B(b),
    .Y(small_nand));
 NAND2xp5_ASAP7_75t_R kept_gate (.A(small_nand),
    .B(c),
    .Y(kept_nand));
 AOI32xp33_ASAP7_75t_R \only_size_gate[0]  (.A1(kept_nand),
    .A2(a),
    .A3(b),
    .B1(c),
    .B2(small_nand),
    .Y(only_size));
 DFFHQNx1_ASAP7_75t_SL flop (.CLK(core_clk),
    .D(only_size),
    .QN(flop_out));
 INVx1_ASAP7_75t_R output_inverter (.A(flop_out),
    .Y(q));
endmodule
