# Functional ECO of release 1.3: code-group synchronization of every lane (eco/sync.patch)

# While a lane is not synchronized, its mapping side is held as in a lane reset. The hold net
# replaces the lane reset at the held registers; the lane reset still reaches the rest.
[hold]
lanes = 7
root = "g_lane[{lane}].u_ingress.lane_reset"

# Registers that keep the lane reset, checked first
raw = [
  "g_lane[{lane}].u_frontend.*",
  "g_lane[{lane}].u_ingress.*",
  "g_lane[{lane}].u_parser.u_sync.*",
  "g_lane[{lane}].u_parser.disparity_q",
  "g_lane[{lane}].u_parser.s1_valid_q",
  "g_lane[{lane}].u_parser.mark_line_q[*]",
  "g_lane[{lane}].u_parser.mark_sof_q[*]",
  "g_lane[{lane}].u_parser.s2_valid_q",
  "g_lane[{lane}].u_parser.s2_pop_q",
  "g_lane[{lane}].u_parser.frames[*]",
  "g_lane[{lane}].u_parser.bad_fcs[*]",
  "g_lane[{lane}].u_parser.code_errors[*]",
  "u_regs.*",
]

# Registers and macros that follow the hold
held = [
  "g_lane[{lane}].u_parser.*",
  "g_lane[{lane}].u_map_buffer.*",
  "g_lane[{lane}].u_correction.*",
  "g_lane[{lane}].u_transcoder.*",
  "g_lane[{lane}].u_gmp.*",
  "u_ts_store.*",
]

# lane_hold = lane_reset | !synced
[hold.gate]
cell = "sky130_fd_sc_hd__or2b_4"
output = "X"
pins = { A = "root", B_N = "g_lane[{lane}].u_parser.u_sync.synced" }
