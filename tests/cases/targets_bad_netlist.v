// ---------------------------------------------------------------
// targets_bad_netlist.v  Netlist with SLVT flops and clock cells
// ---------------------------------------------------------------
module rce_partition (core_clk, d, q);
 input core_clk;
 input d;
 output q;

 wire clock_buffered;
 wire flop_out;

 BUFx4_ASAP7_75t_SL clock_buffer (.A(core_clk),
    .Y(clock_buffered));
 DFFHQNx1_ASAP7_75t_SL flop (.CLK(clock_buffered),
    .D(d),
    .QN(flop_out));
 INVx1_ASAP7_75t_R output_inverter (.A(flop_out),
    .Y(q));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
