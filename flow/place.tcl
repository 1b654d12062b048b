# Placement: global placement for timing, scan stitching, repair, legalization
source flow/load.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# The placer's own timing repair kept 13,700 buffers (0.075 mm2) for slack estimated on ideal
# clocks; it is left out, and the repairs after the tree buffer only the paths that need it.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Release 2.0's clock gates take compact groups of their banks' flops
if {$::env(CLOCK_GATE_REGROUP)} {
    source flow/gate_regroup.tcl
}

# Scan chains are stitched here, by location, once the flops have their places
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
}

# Ports under case analysis (scan_mode, scan_en) are buffered too, as they reach every flop or clock mux
estimate_parasitics -placement
repair_design -case_ports

# conb_1 and and2_0 beside some cells break npc.2, so they keep a site free on each side
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# Stitching and repair add cells, which need their supplies
global_connect

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
