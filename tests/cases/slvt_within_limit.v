module fip_port (core_clk,
    ctl_req,
    ctl_ack);
  input core_clk;
  input ctl_req;
  output ctl_ack;

  wire request;
  wire request_n;

  BUFx2_ASAP7_75t_SL request_buffer (.A(ctl_req),
    .Y(request));
  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(core_clk),
    .D(request),
    .QN(request_n));
  INVx1_ASAP7_75t_L ack_inverter (.A(request_n),
    .Y(ctl_ack));
  TIELOx1_ASAP7_75t_R tie ();
endmodule
