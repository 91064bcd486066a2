// Bad input of the ready path check: a partition whose commit_ready input
// buffer drives a hold cell on its net, as the 800 MHz grade's partition
// of release 1.1 did
module tss_partition (clk, commit_ready);
  input clk;
  input commit_ready;
  wire ready, ready_held, branch;
  BUFx6f_ASAP7_75t_SL input1 (.A(commit_ready), .Y(ready));
  HB1xp67_ASAP7_75t_R hold1876 (.A(ready), .Y(ready_held));
  AND2x2_ASAP7_75t_R gate (.A(ready_held), .B(ready), .Y(branch));
  DFFHQNx1_ASAP7_75t_R retire (.D(branch), .CLK(clk), .QN());
endmodule
