// ============================================================================
// force_point_tb.sv                Forcing one scan flop's SI leaves its net alone
// ============================================================================
// One net feeds the SI pins of two scan flops and an inverter. Only the first
// flop is forced. The bench forces the flop's internal net delayed_SI, as the
// pattern bench does. With FORCE_PORT it forces the SI port instead, which
// the simulator joins with the net outside, and the check must fail.

`timescale 1ns/1ps

module force_point (input clk, input scan_en, input a, output q1n, output q2n, output y);
  wire shared;
  BUFx2_ASAP7_75t_R driver (.A(a), .Y(shared));
  SDFHx1_ASAP7_75t_R \u_core.first[0]$_DFF_P_  (.CLK(clk), .QN(q1n), .D(1'b0), .SE(scan_en), .SI(shared));
  SDFHx1_ASAP7_75t_R \u_core.second[0]$_DFF_P_  (.CLK(clk), .QN(q2n), .D(1'b0), .SE(scan_en), .SI(shared));
  INVx1_ASAP7_75t_R load_gate (.A(shared), .Y(y));
endmodule

module force_point_tb;
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic a = 1'b0;
  wire  q1n, q2n, y;
  int   errors;

  force_point dut (.clk(clk), .scan_en(scan_en), .a(a), .q1n(q1n), .q2n(q2n), .y(y));

  task automatic judge(input string what, input logic got, input logic want);
    if (got !== want) begin
      errors++;
      $display("FORCE FAIL %s is %b, expected %b", what, got, want);
    end
  endtask

  initial begin
    #1;
`ifdef FORCE_PORT
    force dut.\u_core.first[0]$_DFF_P_ .SI = 1'b1;
`else
    force dut.\u_core.first[0]$_DFF_P_ .delayed_SI = 1'b1;
`endif
    #1;
    judge("the shared net", dut.shared, 1'b0);
    judge("the inverter output", y, 1'b1);
    clk = 1'b1;
    #1;
    clk = 1'b0;
    #1;
    judge("QN of the forced flop", q1n, 1'b0);
    judge("QN of the other flop", q2n, 1'b1);
`ifdef FORCE_PORT
    release dut.\u_core.first[0]$_DFF_P_ .SI;
`else
    release dut.\u_core.first[0]$_DFF_P_ .delayed_SI;
`endif
    #1;
    judge("the shared net after release", dut.shared, 1'b0);
    if (errors == 0) $display("FORCE PASS one flop forced, its net and the other loads untouched");
    else $error("%0d errors", errors);
    $finish;
  end
endmodule
