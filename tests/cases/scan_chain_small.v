// Hand-made scan netlist with two chains for the scan shift selftest.
module scan_chain_small (core_clk, tx_clk, rx_clk, scan_en, scan_mode, scan_in, scan_out, data_in);
  input core_clk;
  input tx_clk;
  input rx_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;

  wire low;
  wire gated_clk;
  wire q0, q0_buffered, q1, q1_inverted, q2, q3, lockup0, q4;
  wire lockup1, part_out, q5;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // CHAIN 0
  // Five flops and one inverter, so the chain does not invert. The
  // falling-edge flop and the latch after it add no cycle.
  SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R b0 (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(q0_buffered), .QN(q1));
  INVx1_ASAP7_75t_R i0 (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_R f2 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  SDFLx1_ASAP7_75t_R f3 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(q2), .QN(q3));
  DLLx1_ASAP7_75t_R l0 (.CLK(core_clk), .D(q3), .Q(lockup0));
  SDFHx1_ASAP7_75t_R f4 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(lockup0), .QN(q4));
  HB1xp67_ASAP7_75t_R h0 (.A(q4), .Y(scan_out[0]));

  // CHAIN 1
  // A lockup latch, two flops inside the partition on the muxed receive
  // clock and one on tx_clk: three inversions.
  DLLx1_ASAP7_75t_R l1 (.CLK(tx_clk), .D(scan_in[1]), .Q(lockup1));
  scan_chain_part u_part (.tx_clk(tx_clk), .rx_clk(rx_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(lockup1), .scan_out(part_out), .data_in(data_in));
  SDFHx1_ASAP7_75t_R f5 (.CLK(tx_clk), .D(data_in), .SE(scan_en), .SI(part_out), .QN(q5));
  BUFx2_ASAP7_75t_R b1 (.A(q5), .Y(scan_out[1]));
endmodule

module scan_chain_part (tx_clk, rx_clk, scan_en, scan_mode, scan_in, scan_out, data_in);
  input tx_clk;
  input rx_clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  input data_in;

  wire func_mode;
  wire lane_clk;
  wire p0;

  INVx1_ASAP7_75t_R i1 (.A(scan_mode), .Y(func_mode));
  AO22x1_ASAP7_75t_R mux (.A1(tx_clk), .A2(scan_mode), .B1(rx_clk), .B2(func_mode), .Y(lane_clk));
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(lane_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(p0));
  SDFHx1_ASAP7_75t_R p1_reg (.CLK(lane_clk), .D(data_in), .SE(scan_en), .SI(p0), .QN(scan_out));
endmodule
