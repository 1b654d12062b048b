// SFD age monitor in every correction stage
bind ptp_correction sfd_latency_monitor u_sfd_latency_monitor (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .lane_clear(lane_clear),
  .read_valid(read_valid),
  .read_fresh(read_fresh),
  .in_sof(in_sof),
  .egress_sfd(egress_sfd),
  .egress_owed_q(egress_owed_q),
  .sfd_latency(sfd_latency)
);
