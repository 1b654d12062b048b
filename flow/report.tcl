# Setup timing by clock group and utilization of the placed design, slow corner, func mode
source flow/load.tcl
estimate_parasitics -placement

set out [open $::env(FLOW_OUTPUT).rpt w]
puts $out "Setup at ss_100C_1v60 (SRAMs at their typical view), func mode, wires estimated from placement"
puts $out ""
puts $out [format "%-16s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" failing]
set groups 0
# Group names such as "path delay" hold a space, so each goes in as a one-element list
foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {![llength $worst]} {
        continue
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay max -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $out [format "%-16s %10.3f %12.3f %10d" $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
    incr groups
}
if {!$groups} {
    error "report: no path group has a timed path"
}

# Utilization: cells and taps with the macros over the core; fill and decap are left out
set block [ord::get_db_block]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *tapvpwrvgnd* $name]} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } elseif {![regexp {__(fill|decap)_} $name]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out ""
puts $out [format "%-22s %10d %10.4f mm2" "cells" $cells [expr {$cell_area / 1e6}]]
puts $out [format "%-22s %10d %10.4f mm2" "taps" $taps [expr {$tap_area / 1e6}]]
puts $out [format "%-22s %10s %10.4f mm2" "macros" "" [expr {$macro_area / 1e6}]]
puts $out [format "%-22s %10s %10.4f mm2" "core" "" [expr {$core_area / 1e6}]]
puts $out [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $::env(FLOW_OUTPUT)_paths.rpt
