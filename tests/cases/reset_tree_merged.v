// reset registers merged into one, which also reaches a clock gate enable
module rob_top (clk, rst_n, scan_en, req_ready, gnt_valid, rsp_ready, dlv_valid);
  input clk;
  input rst_n;
  input scan_en;
  output req_ready;
  output gnt_valid;
  output rsp_ready;
  output dlv_valid;
  wire sync_qn, sync_rst_n, reset_qn, bank_reset, accepting_qn, slot_qn, ready_qn, out_qn, out_valid, enable, gated;

  DFFHQNx1_ASAP7_75t_L \u_reset_sync.sync_rst_n$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(sync_qn));
  INVx1_ASAP7_75t_R _001_ (.A(sync_qn), .Y(sync_rst_n));
  DFFHQNx1_ASAP7_75t_L \bank_rst_n[0]$_DFF_P_  (.CLK(clk), .D(sync_rst_n), .QN(reset_qn));
  INVx2_ASAP7_75t_R _002_ (.A(reset_qn), .Y(bank_reset));
  rob_bank u_bank0 (.clk(clk), .rst_n(bank_reset));
  rob_bank u_bank1 (.clk(clk), .rst_n(bank_reset));
  rob_bank u_bank2 (.clk(clk), .rst_n(bank_reset));
  rob_bank u_bank3 (.clk(clk), .rst_n(bank_reset));

  DFFHQNx1_ASAP7_75t_L \u_config.accepting$_SDFF_PN0_  (.CLK(clk), .D(bank_reset), .QN(accepting_qn));
  DFFHQNx1_ASAP7_75t_L \u_admit.slot_valid[0]$_SDFF_PN0_  (.CLK(clk), .D(bank_reset), .QN(slot_qn));
  DFFHQNx1_ASAP7_75t_L \u_ingress.ready_reg$_DFF_P_  (.CLK(clk), .D(bank_reset), .QN(ready_qn));
  DFFHQNx1_ASAP7_75t_L \u_egress.out_valid$_SDFFE_PN0P_  (.CLK(gated), .D(bank_reset), .QN(out_qn));
  NOR2x1_ASAP7_75t_R _003_ (.A(accepting_qn), .B(reset_qn), .Y(req_ready));
  NOR2x1_ASAP7_75t_R _004_ (.A(slot_qn), .B(reset_qn), .Y(gnt_valid));
  NOR2x1_ASAP7_75t_R _005_ (.A(ready_qn), .B(reset_qn), .Y(rsp_ready));
  NOR2x1_ASAP7_75t_R _006_ (.A(out_qn), .B(reset_qn), .Y(out_valid));
  BUFx2_ASAP7_75t_R _007_ (.A(out_valid), .Y(dlv_valid));

  AND2x2_ASAP7_75t_R _008_ (.A(out_valid), .B(bank_reset), .Y(enable));
  ICGx1_ASAP7_75t_R \u_egress.g_entry[5].u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
endmodule
