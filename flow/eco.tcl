# ECO on the routed design: hold and electrical repair on extracted wires, round by round, each
# followed by incremental routing and a new extraction
source flow/load_scenes.tcl
source flow/metrics.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set_dont_touch [get_cells scan_lockup_*]
set output $::env(FLOW_OUTPUT)
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction drops the router's patches, so the views are written before each extraction
proc write_views {output fillers} {
    write_db $output.odb
    write_def $output.def
    write_verilog -remove_cells $fillers $output.v
}

# Sign-off's extraction read two pins at 1.006 ns against the 1 ns slew limit that this extraction put
# at 0.856 ns (release trial rel3), since it counts far less resistance in the upper vias, so a pin
# counts here from 0.85 ns on and the repair aims a fifth under the limit.
proc electrical_violations {} {
    set count 0
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition 0.85 [current_design]
        incr count [sta::max_slew_violation_count]
        incr count [sta::max_capacitance_violation_count]
    }
    read_modes
    set_mode func
    return $count
}

# Edits on the routed design: the body runs between the incremental global routes, then the
# changed nets are routed again and the design extracted
proc routed_edit {body} {
    global output fillers
    remove_fillers
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1
    filler_placement $fillers
    check_placement
    global_connect
    write_views $output $fillers
    read_extraction $output
}

write_views $output $fillers
read_extraction $output

# Hold on extracted wires
set hold [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
puts [format "eco: worst hold slack %.3f ns" $hold]
if {$hold < 0.02} {
    routed_edit {
        repair_timing -hold -hold_margin 0.05
    }
}

# A repair can move a net onto a detour round a crowded spot, as the routed stage's own round did
# beside column B (393 fF on one buf_4), so the rounds go on until extraction finds nothing.
set round 0
while {[set violations [electrical_violations]] > 0 && $round < 4} {
    incr round
    puts "eco: round $round, $violations pins over a slew or load limit"
    report_check_types -max_slew -max_capacitance -violators -max_count 20
    routed_edit {
        repair_design_all -slew_margin 20 -cap_margin 10
    }
}
puts "eco: $violations pins over a slew or load limit after $round rounds"

write_stage_metrics $output.metrics "After the ECO, wires extracted (max rules at slow, min at fast)"
