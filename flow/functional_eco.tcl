# Functional ECO on the routed release database: the netlist edits of scripts/eco_netlist, new cells
# placed beside their logic with every existing cell locked, incremental routing, then hold and
# electrical repair on new and touched nets only
source flow/load_scenes.tcl
source flow/metrics.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set ::output $::env(FLOW_OUTPUT)
set ::fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set block [ord::get_db_block]

proc write_views {output fillers} {
    write_db $output.odb
    write_def $output.def
    write_verilog -remove_cells $fillers $output.v
}
set database [ord::get_db]

# Existing cells, without the fill
remove_fillers
set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        lappend existing $inst
    }
}
global_route -start_incremental

# Edits
set touched [dict create]
proc eco_net {name} {
    global block touched
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
}
proc eco_cell {name master x y} {
    global block database
    set cell [$database findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
    global block touched
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: $name/$pin or net $net_name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        dict set touched [$previous getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}
source $::env(ECO_EDITS)
global_connect
puts "eco: [dict size $touched] nets touched"

# Old cells and the nets that the edits left alone are held, so that the placer and the repairs
# work on new cells and touched nets only
proc hold_old {state} {
    global existing block touched
    foreach inst $existing {
        $inst setDoNotTouch $state
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![string match eco_* [$net getName]]} {
            $net setDoNotTouch $state
        }
    }
}
# The legalizer knows nothing of the well taps, and short rows at the macro halos have none, so a
# new cell that lands over 13 um from a tap in its row goes back beside the nearest one
proc taps_by_row {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
            lassign [$inst getOrigin] x y
            dict lappend rows $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
        }
    }
    return $rows
}
proc far_from_taps {rows} {
    global existing
    set old [dict create]
    foreach inst $existing {
        dict set old [$inst getName] 1
    }
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old [$inst getName]] || [string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getOrigin] x y
        set middle [expr {$x + [[$inst getMaster] getWidth] / 2}]
        set nearest {}
        if {[dict exists $rows $y]} {
            foreach tap [dict get $rows $y] {
                if {$nearest eq {} || abs($tap - $middle) < abs($nearest - $middle)} {
                    set nearest $tap
                }
            }
        }
        if {$nearest eq {} || abs($nearest - $middle) > 13000} {
            lappend far [list $inst $nearest $y]
        }
    }
    return $far
}
# Old cells stay locked for the whole stage, since antenna repair legalizes its diodes too, and
# are written back as placed
proc lock_old {status} {
    global existing
    foreach inst $existing {
        if {[$inst getPlacementStatus] eq [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]} {
            $inst setPlacementStatus $status
        }
    }
}
proc place_new {} {
    global existing
    detailed_placement -max_displacement {400 100}
    set rows [taps_by_row]
    for {set round 1} {$round <= 3} {incr round} {
        set far [far_from_taps $rows]
        if {[llength $far] == 0} {
            break
        }
        puts "eco: [llength $far] new cells over 13 um from a tap, moved beside one"
        foreach item $far {
            lassign $item inst tap y
            if {$tap eq {}} {
                error "eco: no tap in the row of [$inst getName]"
            }
            $inst setLocation [expr {$tap + 2000}] $y
            $inst setPlacementStatus PLACED
        }
        detailed_placement -max_displacement {400 100}
    }
    check_placement
}

# New cells go beside their logic; the rest stays where it is
lock_old LOCKED
place_new

# The root of a clock net through the tree's buffers and inverters, with the number of inversions, or
# nothing behind a clock gate
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set result {}
    set inversions 0
    set current $net
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *__buf_* $master] || [string match *dlygate* $master]
            || [string match *clkdlybuf* $master]} {
            set current [[$inst findITerm A] getNet]
        } elseif {[string match *inv* $master]} {
            incr inversions
            set current [[$inst findITerm A] getNet]
        } elseif {[string match *mux2* $master]} {
            set result [list [$inst getName] [expr {$inversions % 2}]]
            break
        } else {
            break
        }
    }
    set roots($net) $result
    return $result
}

# Once placed, each new register takes the leaf net of the nearest old register on the same clock
# root, with the same polarity and no clock gate, so its clock arrives with its neighbours' and the
# leaf takes a short stub. Its clock buffer from the plan, which only carried the leaf's name, goes.
# Among leaves within 60 um of the nearest, the nearest with fewer than two new sinks is taken, so
# that no leaf's load grows by more than two flops where it can.
proc clock_new_registers {} {
    global existing
    set sinks {}
    foreach inst $existing {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getOrigin] x y
        lappend sinks [list $x $y [$clock getNet]]
    }
    set taken [dict create]
    set count 0
    foreach buffer [[ord::get_db_block] getInsts] {
        if {![string match eco_clock_* [$buffer getName]]} {
            continue
        }
        set leaf [[$buffer findITerm A] getNet]
        set stub [[$buffer findITerm X] getNet]
        set register {}
        foreach iterm [$stub getITerms] {
            if {[$iterm getInst] ne $buffer} {
                set register $iterm
            }
        }
        lassign [[$register getInst] getOrigin] x y
        set root [clock_root $leaf]
        if {$root eq {}} {
            error "eco: the leaf of [$buffer getName] has no clock root"
        }
        set nearest {}
        foreach sink $sinks {
            lassign $sink sink_x sink_y net
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest ne {} && $distance >= [lindex $nearest 0] + 60000} {
                continue
            }
            if {[clock_root $net] eq $root} {
                lappend nearest_list [list $distance $net]
                if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $net]
                }
            }
        }
        set best {}
        foreach candidate $nearest_list {
            lassign $candidate distance net
            if {$distance > [lindex $nearest 0] + 60000} {
                continue
            }
            set uses [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
            set full [expr {$uses >= 2 ? $uses : 0}]
            if {$best eq {} || $full < [lindex $best 0] || ($full == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $full $distance $net]
            }
        }
        unset nearest_list
        set net [lindex $best 2]
        dict incr taken [$net getName]
        $register disconnect
        $register connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $stub
        dict set ::touched [$leaf getName] 1
        dict set ::touched [$net getName] 1
        incr count
    }
    puts "eco: $count new registers on the nearest leaf nets, [dict size $taken] leaves, at most [tcl::mathfunc::max {*}[dict values $taken]] new sinks on one"
}

clock_new_registers

# Timing of the new logic on placement wires, repaired before routing
hold_old 1
estimate_parasitics -placement
repair_design_all -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
place_new
hold_old 0
report_worst_slack -max
report_worst_slack -min

# The router keeps no wire of a net whose pins changed or moved
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_* [$inst getName]]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Detailed routing, then antenna repair until clean, since rerouted long nets can break the rule
# again; fill, and the views with their extraction
proc antenna_violations {} {
    set count [check_antennas]
    if {![string is integer -strict $count]} {
        error "eco: check_antennas gave no count ($count)"
    }
    return $count
}
proc route_and_extract {} {
    global output fillers
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [antenna_violations] > 0} {incr round} {
        puts "eco: antenna round $round"
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1
    }
    filler_placement $fillers
    check_placement
    global_connect
    lock_old PLACED
    write_views $output $fillers
    lock_old LOCKED
    read_extraction $output
}
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
route_and_extract

# Repair rounds on extracted wires, on new cells and touched nets only, until nothing misses. The
# limits are counted with scan_en and scan_mode set free, as sign-off holds their nets to them too.
proc misses {} {
    set count 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
            incr count
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
        set_max_transition 0.85 [current_design]
        incr count [sta::max_slew_violation_count]
        incr count [sta::max_capacitance_violation_count]
    }
    read_modes
    set_mode func
    return $count
}
# A net that the router moved can miss a limit too; such a net is set free for the repair
proc free_missed_nets {} {
    global block
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
        set_max_transition 0.85 [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
                set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
                puts "eco: [$net getName] misses a limit at $pin_name"
                $net setDoNotTouch 0
            }
        }
    }
    read_modes
    set_mode func
}
proc worst {check} {
    return [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {
        worst_slack $check -scene $scene
    }]]
}
for {set round 1} {$round <= 3 && [misses] > 0} {incr round} {
    puts [format "eco: repair round %d, worst setup %.3f ns, worst hold %.3f ns" $round [worst -max] [worst -min]]
    remove_fillers
    global_route -start_incremental
    hold_old 1
    free_missed_nets
    repair_design_all -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 0.1
    repair_timing -hold -hold_margin 0.05
    hold_old 0
    place_new
    global_route -end_incremental
    route_and_extract
}
puts [format "eco: after the repair, worst setup %.3f ns, worst hold %.3f ns, %d scenes or limits missed" \
    [worst -max] [worst -min] [misses]]
write_stage_metrics $output.metrics "After the functional ECO, wires extracted (max rules at slow, min at fast)"
