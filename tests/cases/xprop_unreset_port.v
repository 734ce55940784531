module fip_port (core_clk,
    core_rst_n,
    tx_clk,
    tx_rst_n,
    ing_pkt_ready,
    egr_pkt_valid,
    egr_pkt_sop,
    egr_pkt_eop,
    egr_pkt_error,
    ctl_ack,
    tx_data0,
    tx_data1,
    tx_data2,
    tx_data3);
  input core_clk;
  input core_rst_n;
  input tx_clk;
  input tx_rst_n;
  output ing_pkt_ready;
  output egr_pkt_valid;
  output egr_pkt_sop;
  output egr_pkt_eop;
  output egr_pkt_error;
  output ctl_ack;
  output [65:0] tx_data0;
  output [65:0] tx_data1;
  output [65:0] tx_data2;
  output [65:0] tx_data3;

  wire zero;
  wire ready_n;
  wire valid_n;
  wire header_n;
  wire header;

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  // ready follows the reset
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk),
    .D(core_rst_n),
    .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n),
    .Y(ing_pkt_ready));

  // valid toggles and has no reset, so it stays unknown
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk),
    .D(valid_n),
    .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n),
    .Y(egr_pkt_valid));

  DFFHQNx1_ASAP7_75t_L header_reg (.CLK(tx_clk),
    .D(tx_rst_n),
    .QN(header_n));
  INVx1_ASAP7_75t_SL header_inverter (.A(header_n),
    .Y(header));

  assign egr_pkt_sop = zero;
  assign egr_pkt_eop = zero;
  assign egr_pkt_error = zero;
  assign ctl_ack = zero;
  assign tx_data0 = {header, zero, 64'b0};
  assign tx_data1 = {header, zero, 64'b0};
  assign tx_data2 = {header, zero, 64'b0};
  assign tx_data3 = {header, zero, 64'b0};
endmodule
