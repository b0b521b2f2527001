// ============================================================================
// case.v                           Known-answer netlist of the fault classes
// ============================================================================
module trf (clk, reg_clk, scan_en, rst_n, reg_rst_n, a_in, b_in, scan_in, scan_out, carry_out, hold_out);
 input clk;
 input reg_clk;
 input scan_en;
 input rst_n;
 input reg_rst_n;
 input a_in;
 input b_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output carry_out;
 output hold_out;

 wire q0, q1, q2, d0, d1, d2, d3, r0_d, r1_d, r0_q;
 wire n_tie_low, n_tie_high, n_set_high, n_red_b, n_red, n_mem_wd, n_sync_qn, n_release;
 wire [31:0] n_mem_rd;

 // chain 0: four clk flops
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d2), .SE(scan_en), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(d3), .SE(scan_en), .SI(q2), .QN(scan_out[0]));

 // chain 1: two reg_clk flops
 SDFHx1_ASAP7_75t_R r0 (.CLK(reg_clk), .D(r0_d), .SE(scan_en), .SI(scan_in[1]), .QN(r0_q));
 SDFHx1_ASAP7_75t_L r1 (.CLK(reg_clk), .D(r1_d), .SE(scan_en), .SI(r0_q), .QN(scan_out[1]));

 // detectable
 AND2x2_ASAP7_75t_R u_and (.A(q0), .B(a_in), .Y(d2));

 // redundant: q1 & !q1
 INVx1_ASAP7_75t_R u_inv_red (.A(q1), .Y(n_red_b));
 AND2x2_ASAP7_75t_R u_red (.A(q1), .B(n_red_b), .Y(n_red));
 OR2x2_ASAP7_75t_R u_or_red (.A(n_red), .B(b_in), .Y(d1));

 // tied input
 TIELOx1_ASAP7_75t_R u_low (.L(n_tie_low));
 OR2x2_ASAP7_75t_R u_tied (.A(q2), .B(n_tie_low), .Y(d0));

 // unused output
 FAx1_ASAP7_75t_R u_fa (.A(q0), .B(q1), .CI(a_in), .CON(carry_out));

 // memory input only, and logic seen through a memory output
 AND2x2_ASAP7_75t_R u_mem_drv (.A(q1), .B(b_in), .Y(n_mem_wd));
 fakeram7_256x32 u_mem (.rd_out(n_mem_rd), .addr_in({q0, q1, q2, a_in, b_in, q0, q1, q2}), .we_in(a_in),
     .wd_in({31'b0, n_mem_wd}), .clk(clk), .ce_in(b_in));
 AND2x2_ASAP7_75t_R u_mem_obs (.A(n_mem_rd[0]), .B(q2), .Y(r0_d));
 INVx1_ASAP7_75t_R u_rinv (.A(a_in), .Y(r1_d));

 // reset gate behind a synchronizer of rst_n
 TIEHIx1_ASAP7_75t_R u_high (.H(n_tie_high));
 TIEHIx1_ASAP7_75t_R u_set (.H(n_set_high));
 DFFASRHQNx1_ASAP7_75t_R u_rst_sync (.CLK(clk), .D(n_tie_high), .RESETN(rst_n), .SETN(n_set_high), .QN(n_sync_qn));
 INVx1_ASAP7_75t_R u_sync_inv (.A(n_sync_qn), .Y(n_release));
 AND2x2_ASAP7_75t_R u_reset_gate (.A(q1), .B(n_release), .Y(d3));

 // output seen only with scan_en high
 AND2x2_ASAP7_75t_R u_hold (.A(scan_en), .B(q0), .Y(hold_out));
endmodule
