// Bad input of the ready path check: a top whose commit ready ports reach
// their partitions' pins through buffers, with a hold cell on the second
module riesa_tss (commit0_ready, commit1_ready, commit2_ready, commit3_ready);
  input commit0_ready;
  input commit1_ready;
  input commit2_ready;
  input commit3_ready;
  wire ready0, ready1, ready1_held, ready2, ready3;
  BUFx2_ASAP7_75t_R input0 (.A(commit0_ready), .Y(ready0));
  BUFx2_ASAP7_75t_R input1 (.A(commit1_ready), .Y(ready1));
  HB1xp67_ASAP7_75t_R hold1 (.A(ready1), .Y(ready1_held));
  BUFx2_ASAP7_75t_R input2 (.A(commit2_ready), .Y(ready2));
  BUFx2_ASAP7_75t_R input3 (.A(commit3_ready), .Y(ready3));
  tss_partition u_partition0 (.commit_ready(ready0));
  tss_partition u_partition1 (.commit_ready(ready1_held));
  tss_partition u_partition2 (.commit_ready(ready2));
  tss_partition u_partition3 (.commit_ready(ready3));
endmodule
