// ============================================================================
// case.v                           Known-answer netlist of the fault simulator
// ============================================================================
module trf (clk, reg_clk, scan_en, rst_n, reg_rst_n, a_in, scan_in, scan_out, y_out, x_out);
 input clk;
 input reg_clk;
 input scan_en;
 input rst_n;
 input reg_rst_n;
 input a_in;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y_out;
 output x_out;

 wire q0, d0;
 wire [31:0] n_mem_rd;

 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(y_out), .SE(scan_en), .SI(q0), .QN(scan_out[0]));

 AND2x2_ASAP7_75t_R u_y (.A(a_in), .B(q0), .Y(y_out));
 INVx1_ASAP7_75t_R u_n (.A(scan_out[0]), .Y(d0));

 fakeram7_256x32 u_mem (.rd_out(n_mem_rd), .addr_in(8'b0), .we_in(1'b0), .wd_in(32'b0), .clk(clk), .ce_in(1'b0));
 AND2x2_ASAP7_75t_R u_x (.A(n_mem_rd[0]), .B(scan_out[0]), .Y(x_out));
endmodule
