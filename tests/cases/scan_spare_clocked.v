module fip_port (core_clk,
    tx_clk,
    scan_en,
    scan_in,
    scan_out);
  input core_clk;
  input tx_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire zero;
  wire gated_clk;
  wire enable_0;
  wire in_2;
  wire q_0_0;
  wire q_1_0;
  wire q_1_1;
  wire q_2_0;
  wire q_2_1;
  wire q_2_2;
  wire q_3_0;
  wire q_3_1;
  wire q_4_0;
  wire q_5_0;
  wire q_5_1;
  wire q_6_0;
  wire q_6_1;
  wire q_6_2;
  wire q_7_0;
  wire lockup_7;
  wire q_7_1;
  wire spare_low_0;

  TIELOx1_ASAP7_75t_R tie (.L(zero));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(zero),
    .SE(scan_en),
    .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_0));
  BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[2]),
    .Y(in_2));

  SDFHx1_ASAP7_75t_R r_0_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(q_0_0));

  SDFHx1_ASAP7_75t_R r_1_0 (.CLK(gated_clk), .D(q_0_0), .SE(scan_en), .SI(scan_in[1]), .QN(q_1_0));
  SDFHx1_ASAP7_75t_R r_1_1 (.CLK(gated_clk), .D(q_1_0), .SE(scan_en), .SI(q_1_0), .QN(q_1_1));

  SDFHx1_ASAP7_75t_R r_2_0 (.CLK(core_clk), .D(q_1_1), .SE(enable_0), .SI(in_2), .QN(q_2_0));
  SDFHx1_ASAP7_75t_R r_2_1 (.CLK(core_clk), .D(zero), .SE(enable_0), .SI(q_2_0), .QN(q_2_1));
  SDFHx1_ASAP7_75t_L r_2_2 (.CLK(core_clk), .D(q_2_0), .SE(enable_0), .SI(q_2_1), .QN(q_2_2));

  SDFHx1_ASAP7_75t_R r_3_0 (.CLK(core_clk), .D(zero), .SE(enable_0), .SI(scan_in[3]), .QN(q_3_0));
  SDFHx1_ASAP7_75t_R r_3_1 (.CLK(core_clk), .D(q_2_1), .SE(enable_0), .SI(q_3_0), .QN(q_3_1));

  SDFHx1_ASAP7_75t_R r_4_0 (.CLK(tx_clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(q_4_0));

  SDFHx1_ASAP7_75t_SL r_5_0 (.CLK(tx_clk), .D(q_4_0), .SE(scan_en), .SI(scan_in[5]), .QN(q_5_0));
  SDFHx1_ASAP7_75t_R r_5_1 (.CLK(tx_clk), .D(zero), .SE(scan_en), .SI(q_5_0), .QN(q_5_1));

  SDFHx1_ASAP7_75t_R r_6_0 (.CLK(tx_clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(q_6_0));
  SDFHx1_ASAP7_75t_R r_6_1 (.CLK(tx_clk), .D(q_6_0), .SE(scan_en), .SI(q_6_0), .QN(q_6_1));
  SDFHx1_ASAP7_75t_R r_6_2 (.CLK(tx_clk), .D(zero), .SE(scan_en), .SI(q_6_1), .QN(q_6_2));

  SDFHx1_ASAP7_75t_R r_7_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(q_7_0));
  DLLx1_ASAP7_75t_R lockup (.CLK(core_clk), .D(q_7_0), .Q(lockup_7));
  SDFHx1_ASAP7_75t_R r_7_1 (.CLK(tx_clk), .D(zero), .SE(scan_en), .SI(lockup_7), .QN(q_7_1));

  TIELOx1_ASAP7_75t_R spare_tielo_0 (.L(spare_low_0));
  SDFHx1_ASAP7_75t_R spare_sdfh_0 (.CLK(core_clk), .D(spare_low_0), .SE(spare_low_0), .SI(spare_low_0));

  assign scan_out[0] = q_0_0;
  assign scan_out[1] = q_1_1;
  assign scan_out[2] = q_2_2;
  assign scan_out[3] = q_3_1;
  assign scan_out[4] = q_4_0;
  assign scan_out[5] = q_5_1;
  assign scan_out[6] = q_6_2;
  assign scan_out[7] = q_7_1;
endmodule
