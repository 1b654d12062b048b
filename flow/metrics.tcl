# Stage figures: setup and hold by path group in every scene, area and utilization.
# Written to $FLOW_OUTPUT.metrics; the stage sets its parasitics first.

proc path_group_slack {group scene side} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    list [get_property [lindex $worst 0] slack] $total [llength $failing]
}

proc write_stage_metrics {file title} {
    set out [open $file w]
    puts $out $title
    puts $out ""
    puts $out [format "%-14s %-10s %-5s %9s %11s %8s" group scene check "WNS (ns)" "TNS (ns)" failing]
    # Path groups follow the clocks of the mode
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set_mode [lindex [split $scene _] 0]
        foreach side {max min} {
            foreach group [sta::path_group_names] {
                set figures [path_group_slack $group $scene $side]
                if {![llength $figures]} {
                    continue
                }
                lassign $figures wns tns count
                puts $out [format "%-14s %-10s %-5s %9.3f %11.3f %8d" [string map {" " _} $group] $scene \
                    [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns $count]
            }
        }
    }
    set_mode func

    # Utilization as the specification counts it: cells and taps with the macros, no fill or decap
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {__(fill|decap)_} $name]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[regexp {__(clk)?(buf|dlygate|clkdlybuf|inv)} $name]} {
                incr buffers
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $out ""
    puts $out [format "%-22s %10d" "cells and taps" $cells]
    puts $out [format "%-22s %10d" "  buffers, inverters" $buffers]
    puts $out [format "%-22s %10.4f mm2" "cell area" [expr {$cell_area / 1e6}]]
    puts $out [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $out
}
