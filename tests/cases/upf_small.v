// ============================================================================
// upf_small.v                      Flat netlist with a small switched domain
// ============================================================================
module trf (ca_clamp, data, cost, scan_out, VDD, VDD_CA, VSS);
  input  ca_clamp;
  input  data;
  output cost;
  output scan_out;
  inout  VDD;
  inout  VDD_CA;
  inout  VSS;

  wire clamp_enable;
  wire clamp_enable_n;
  wire domain_data;
  wire domain_cost;
  wire domain_cost_buffered;

  // Domain control
  BUFx2_ASAP7_75t_R \u_ca_ctrl.u_enable  (.A(ca_clamp), .Y(clamp_enable), .VDD(VDD), .VSS(VSS));
  INVx1_ASAP7_75t_R \u_ca_ctrl.u_enable_n  (.A(clamp_enable), .Y(clamp_enable_n), .VDD(VDD), .VSS(VSS));

  // Domain, with a repair buffer that carries no prefix
  BUFx2_ASAP7_75t_R \u_ca.u_input  (.A(data), .Y(domain_data), .VDD(VDD_CA), .VSS(VSS));
  INVx1_ASAP7_75t_R \u_ca.g_lane[0].u_cost  (.A(domain_data), .Y(domain_cost), .VDD(VDD_CA), .VSS(VSS));
  BUFx2_ASAP7_75t_R load_slew1 (.A(domain_cost), .Y(domain_cost_buffered), .VDD(VDD_CA), .VSS(VSS));

  // Clamps
  OR2x2_ASAP7_75t_R \u_clamp_cost0.g_bit[0].g_or.u_gate  (.A(domain_cost_buffered), .B(clamp_enable), .Y(cost),
      .VDD(VDD), .VSS(VSS));
  AND2x2_ASAP7_75t_R \u_clamp_scan.g_bit[0].g_and.u_gate  (.A(domain_data), .B(clamp_enable_n), .Y(scan_out),
      .VDD(VDD), .VSS(VSS));

  // Taps and fill
  TAPCELL_ASAP7_75t_R TAP_0 (.VDD(VDD), .VSS(VSS));
  TAPCELL_ASAP7_75t_R TAP_1 (.VDD(VDD_CA), .VSS(VSS));
  FILLERxp5_ASAP7_75t_R FILLER_0 (.VDD(VDD_CA), .VSS(VSS));
endmodule
