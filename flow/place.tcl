# Placement: global placement for timing, scan stitching, repair, legalization
source flow/load.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains are stitched here, by location, once the flops have their places
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
}

# Ports under case analysis (scan_mode, scan_en) are buffered too, as they reach every flop or clock mux
estimate_parasitics -placement
repair_design -case_ports

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Stitching and repair add cells, which need their supplies
global_connect

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
