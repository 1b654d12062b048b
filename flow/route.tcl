# Global route, antenna repair, detailed route on met1 to met4, fill, final views
source flow/load_scenes.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set output $::env(FLOW_OUTPUT)
set_extraction_rules_file $::env(RC_RULES_MAX)

# Global route
# The stock adjustment of 0.2 on every layer left the detailed router too little room on met1
# and met2 beside the SRAM pins, so the lower layers give up more of their capacity.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file ${output}_congestion.rpt
estimate_parasitics -global_routing
write_stage_metrics ${output}_global.metrics "After global route, wires estimated from the routes"

# Antennas and timing on the global routes
set_dont_touch [get_cells scan_lockup_*]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
repair_design_all -slew_margin 20 -cap_margin 20
# Setup on global routes reads about 0.5 ns worse than after extraction, so no margin is kept there;
# a margin of 0.1 ns upsized 3,400 cells on paths that met.
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.12
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_metrics ${output}_repaired.metrics "After repair on global routes"

# Detailed route
source flow/extraction.tcl
if {![route_clean $output]} {
    write_db ${output}_unclean.odb
    error "route: the detailed route left violations after five calls"
}

# Electrical repair on extracted wires
# Some long nets came out over the slew limit once extracted, so one round of repair runs on the
# routed design and the router mends the nets that it touched. A repair whose wires do not close
# (trial e2: shorts beside the timestamp macro's corner that five calls left) is taken back with
# its wiring, and the ECO stage's rounds repair instead.
read_extraction $output
write_stage_metrics ${output}_routed.metrics "Routed, before the electrical repair, wires extracted"
begin_trial
global_route -start_incremental
repair_design_all -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
if {[route_clean $output 3]} {
    end_trial -keep
} else {
    end_trial -undo
    puts "route: the electrical repair left violations, so it is taken back"
}

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# Final views; the database and DEF come before extraction, which drops the router's patches
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $output.v

read_extraction $output
write_stage_metrics $output.metrics "Routed, wires extracted (max rules at slow, min at fast)"
file delete ${output}_latency.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_clock_latency -scenes $scene >> ${output}_latency.rpt
}
