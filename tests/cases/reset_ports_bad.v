// Bad case for scripts/check_reset_ports.tcl: in_ready is gated by the raw reset pin.
module gannet_dpd (clk, rst_n, apb_presetn, test_mode, scan_en, in_valid, in_ready, apb_pready);
  input clk;
  input rst_n;
  input apb_presetn;
  input test_mode;
  input scan_en;
  input in_valid;
  output in_ready;
  output apb_pready;
  wire ready_q;

  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk), .D(in_valid), .QN(ready_q));
  AND2x2_ASAP7_75t_R u_gate (.A(ready_q), .B(rst_n), .Y(in_ready));
  BUFx2_ASAP7_75t_R u_pready (.A(apb_presetn), .Y(apb_pready));
endmodule
