// Bad input of the reset assertion check: the synchronizer's asynchronously cleared output
// drives a synchronous reset and an output gate directly, as the slice did before its reset
// synchronizers had plain flops after them.
module rlu_reset_bad (clk, rst_n, d, ready_in, q, ready);
  input clk;
  input rst_n;
  input d;
  input ready_in;
  output q;
  output ready;
  wire stage_n;
  wire stage;
  wire sync_n;
  wire sync;
  wire reset_d;
  wire q_n;

  DFFASRHQNx1_ASAP7_75t_R stage_reg (.CLK(clk), .D(1'b0), .QN(stage_n), .RESETN(1'b1), .SETN(rst_n));
  INVx1_ASAP7_75t_R stage_inv (.A(stage_n), .Y(stage));
  DFFASRHQNx1_ASAP7_75t_R sync_reg (.CLK(clk), .D(stage_n), .QN(sync), .RESETN(1'b1), .SETN(rst_n));
  INVx1_ASAP7_75t_R sync_inv (.A(sync), .Y(sync_n));
  AND2x2_ASAP7_75t_R reset_gate (.A(d), .B(sync_n), .Y(reset_d));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(reset_d), .QN(q_n));
  INVx1_ASAP7_75t_R data_inv (.A(q_n), .Y(q));
  AND2x2_ASAP7_75t_R ready_gate (.A(ready_in), .B(sync_n), .Y(ready));
endmodule
