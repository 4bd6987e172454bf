module hj_case (clk, rst_n, pclk, presetn, s_tuple_tready, apb_pready);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  output s_tuple_tready;
  output apb_pready;
  wire ready_next;
  wire pready_next;

  // the ready flop toggles from its own output and has no reset
  INVx1_ASAP7_75t_L ready_inverter (.A(s_tuple_tready), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_next), .QN(s_tuple_tready));

  INVx1_ASAP7_75t_SL pready_inverter (.A(presetn), .Y(pready_next));
  DFFHQNx1_ASAP7_75t_L pready_reg (.CLK(pclk), .D(pready_next), .QN(apb_pready));
endmodule
