// ============================================================================
// trf_small.v                      Hand netlist of five scan flops
// ============================================================================
// Chain 0 holds two clk flops, the lockup latch and one reg_clk flop, with an
// inverter between its first two flops. Chain 1 holds two flops behind the
// clock gate and leaves through a scan clamp gate.

module trf (clk, reg_clk, rst_n, reg_rst_n, scan_en, ca_clamp, fill_data, dec_data, scan_in, scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_en;
 input ca_clamp;
 input [1:0] fill_data;
 output [1:0] dec_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire one;
 wire rs0_qn, rs0_q, rs1_qn, core_rel;
 wire gs0_qn, gs0_q, gs1_qn, reg_rel;
 wire a0n, a0, a1n, lock_q, r0n;
 wire d_a0, d_a1, d_r0;
 wire ena, gclk, g0n, g1n, d_g1;
 wire se_n, clamp_en, open;

 TIEHIx1_ASAP7_75t_R tie_hi (.H(one));

 // Reset synchronizers
 DFFASRHQNx1_ASAP7_75t_R \u_rst_sync.release_stage[0]$_DFF_PN0_  (.CLK(clk), .D(one), .QN(rs0_qn), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R rs_inv0 (.A(rs0_qn), .Y(rs0_q));
 DFFASRHQNx1_ASAP7_75t_R \u_rst_sync.release_stage[1]$_DFF_PN0_  (.CLK(clk), .D(rs0_q), .QN(rs1_qn), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R rs_inv1 (.A(rs1_qn), .Y(core_rel));
 DFFASRHQNx1_ASAP7_75t_R \u_reg_rst_sync.release_stage[0]$_DFF_PN0_  (.CLK(reg_clk), .D(one), .QN(gs0_qn), .RESETN(reg_rst_n), .SETN(one));
 INVx1_ASAP7_75t_R gs_inv0 (.A(gs0_qn), .Y(gs0_q));
 DFFASRHQNx1_ASAP7_75t_R \u_reg_rst_sync.release_stage[1]$_DFF_PN0_  (.CLK(reg_clk), .D(gs0_q), .QN(gs1_qn), .RESETN(reg_rst_n), .SETN(one));
 INVx1_ASAP7_75t_R gs_inv1 (.A(gs1_qn), .Y(reg_rel));

 // Chain 0
 SDFHx1_ASAP7_75t_R \u_core.a[0]$_DFF_P_  (.CLK(clk), .QN(a0n), .D(d_a0), .SE(scan_en), .SI(scan_in[0]));
 INVx1_ASAP7_75t_R chain_inv (.A(a0n), .Y(a0));
 SDFHx1_ASAP7_75t_R \u_core.a[1]$_DFF_P_  (.CLK(clk), .QN(a1n), .D(d_a1), .SE(scan_en), .SI(a0));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D(a1n), .Q(lock_q));
 SDFHx2_ASAP7_75t_R \u_regs.r[0]$_DFF_P_  (.CLK(reg_clk), .QN(r0n), .D(d_r0), .SE(scan_en), .SI(lock_q));
 BUFx2_ASAP7_75t_R so_buf0 (.A(r0n), .Y(scan_out[0]));

 // Logic of chain 0, with the synchronous reset gates
 AND2x2_ASAP7_75t_R rst_gate_a0 (.A(fill_data[0]), .B(core_rel), .Y(d_a0));
 XOR2x1_ASAP7_75t_R g_a1 (.A(a0n), .B(fill_data[1]), .Y(d_a1));
 AND2x2_ASAP7_75t_R rst_gate_r0 (.A(a1n), .B(reg_rel), .Y(d_r0));
 NAND2x1_ASAP7_75t_R po0 (.A(a0n), .B(r0n), .Y(dec_data[0]));

 // Chain 1 behind the clock gate
 INVx1_ASAP7_75t_R ena_inv (.A(a1n), .Y(ena));
 ICGx3_ASAP7_75t_R \u_ca_ctrl.u_icg.u_cell  (.ENA(ena), .GCLK(gclk), .SE(scan_en), .CLK(clk));
 SDFHx1_ASAP7_75t_R \u_ca.g[0]$_DFF_P_  (.CLK(gclk), .QN(g0n), .D(a0n), .SE(scan_en), .SI(scan_in[1]));
 OR2x2_ASAP7_75t_R g_g1 (.A(g0n), .B(fill_data[1]), .Y(d_g1));
 SDFHx1_ASAP7_75t_R \u_ca.g[1]$_DFF_P_  (.CLK(gclk), .QN(g1n), .D(d_g1), .SE(scan_en), .SI(g0n));

 // Clamps, open while scan_en is 1
 INVx1_ASAP7_75t_R se_inv (.A(scan_en), .Y(se_n));
 AND2x2_ASAP7_75t_R clamp_and (.A(ca_clamp), .B(se_n), .Y(clamp_en));
 INVx1_ASAP7_75t_R open_inv (.A(clamp_en), .Y(open));
 AND2x2_ASAP7_75t_R \u_clamp_scan.g_bit[0].g_and.u_gate  (.A(g1n), .B(open), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R dec_clamp (.A(g1n), .B(open), .Y(dec_data[1]));
 OR2x2_ASAP7_75t_R \u_clamp_cost0.g_bit[0].g_or.u_gate  (.A(g0n), .B(clamp_en), .Y());
endmodule
