# Area and power recovery on a routed database: cells with spare slack go one size down in place,
# their nets are routed again, and nothing else moves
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
set database [ord::get_db]

# Extracted wires of the start database
foreach corner {slow fast} {
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $::env(FLOW_INPUT_SPEF)_$corner.spef
    }
}

# Guards, derived in the recovery record: a cell is taken only where every path through it and
# through the nets at its pins has this much setup slack at the slow corner, and keeps it after
set setup_guard $::env(RECOVERY_SETUP_GUARD)
set setup_pick $::env(RECOVERY_SETUP_PICK)
set hold_guard $::env(RECOVERY_HOLD_GUARD)
set hold_window $::env(RECOVERY_HOLD_WINDOW)
set slew_limit $::env(RECOVERY_SLEW_LIMIT)
set cap_share $::env(RECOVERY_CAP_SHARE)
set long_wire [expr {$::env(RECOVERY_LONG_WIRE) * 1e-12}]
set rounds $::env(RECOVERY_ROUNDS)

# scan_en and scan_mode are constant in every mode, so the timer gives their nets no slew. They are set
# free for the limits and held again by hand, since reading the SDCs again moves the port budgets.
proc free_scan_ports {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
}
proc hold_scan_ports {} {
    set_mode func
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set_mode shift
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    set_mode func
}

proc scene_worsts {} {
    set figures {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        lappend figures [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
    }
    return $figures
}
proc report_worsts {label} {
    set line "recovery: $label"
    foreach scene {func_slow func_fast shift_slow shift_fast} {value_max value_min} [scene_worsts] {
        append line [format " %s %.3f/%.3f" $scene $value_max $value_min]
    }
    puts $line
}
set start_worsts [scene_worsts]
set start_wiring_faults [check_wiring]
remove_fillers
report_worsts "start, setup/hold"

# Output capacitance limits of the slow corner's Liberty, which the timer does not give by pin
set max_cap [dict create]
set liberty [open $::env(CELL_LIB_SLOW)]
set cell {}
set pin {}
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne {} && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set max_cap $cell/$pin [expr {$value * 1e-12}]
    }
}
close $liberty
if {[dict size $max_cap] < 300} {
    error "recovery: only [dict size $max_cap] output capacitance limits read from the slow Liberty"
}

# The clock network, from the clock ports through buffers, inverters, muxes and clock gates
proc clock_network {} {
    global block
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(core_clk|hclk|scan_clk|rx_clk)} [$bterm getName]]} {
            lappend queue [$bterm getNet]
        }
    }
    set members [dict create]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [regexp {__(s?e?df|dl[xr]|sdlclkp|dlclkp)} $master]
                && [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
                continue
            }
            dict set members [$inst getName] 1
            if {[regexp {__(s?e?df|dl[xr])} $master]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $members
}
set clock_cells [clock_network]

# Smaller sizes of each cell family; no cell goes to a size 0, whose pins sit close to the edge
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use $pattern
}
set family_sizes [dict create]
foreach library [$database getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> family size] || $size == 0} {
            continue
        }
        set usable 1
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable && [get_lib_cells -quiet */$name] ne {}} {
            dict lappend family_sizes $family $size
        }
    }
}
# The next smaller size that is at least RECOVERY_MIN_SITES narrower, so that each rerouted net buys
# some area
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set least_saving [expr {$::env(RECOVERY_MIN_SITES) * $site_width}]
proc smaller_master {name} {
    global family_sizes database least_saving
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> family size] || ![dict exists $family_sizes $family]} {
        return {}
    }
    set width [[$database findMaster $name] getWidth]
    set best {}
    foreach other [lsort -integer -decreasing [dict get $family_sizes $family]] {
        if {$other < $size && [[$database findMaster ${family}_$other] getWidth] <= $width - $least_saving} {
            return [$database findMaster ${family}_$other]
        }
    }
    return {}
}

# Candidates: logic outside the clock network, scan path and scan enable, with a smaller size
set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [dict exists $clock_cells [$inst getName]]
        || [regexp {__(s?e?df|dl[xr]|sdlclkp|dlclkp|tap|fill|decap|diode|conb|clkdlybuf|dlygate|dlymetal|probe|lpflow)} $master]} {
        continue
    }
    set scan 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] in {SCD SCE}} {
                    set scan 1
                }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                if {[string match scan_* [$bterm getName]]} {
                    set scan 1
                }
            }
        }
    }
    if {$scan} {
        dict incr kept scan
        continue
    }
    if {[smaller_master $master] ne {}} {
        lappend candidates $inst
    }
}
puts "recovery: [llength $candidates] candidates, [dict size $clock_cells] clock network cells kept, [dict get $kept scan] scan path and enable drivers kept"

# Slack of the paths through a cell and through every net at its pins: the driver of a net carries
# the worst slack of all its loads
proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}
proc net_drivers {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend pins [sta::db_to_sta_pin $other]
                }
            }
        }
    }
    return $pins
}
proc worst_of {pins property} {
    set worst 1e30
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne {} && $value ne "INF" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
# Slew at the driver and every load of the output net, and the load against the cell's limit
proc electrical_ok {inst} {
    global slew_limit cap_share max_cap
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[[$load getInst] isBlock]} {
                return 0
            }
            set slew [get_property [sta::db_to_sta_pin $load] slew_max]
            if {$slew ne {} && $slew > $slew_limit} {
                return 0
            }
        }
        set key $master/[[$iterm getMTerm] getName]
        if {![dict exists $max_cap $key]} {
            error "recovery: no capacitance limit for $key"
        }
        set sta_net [sta::db_to_sta_net $net]
        if {[$sta_net wire_capacitance [sta::find_scene func_slow] max] > $::long_wire} {
            return 0
        }
        set load_cap [$sta_net capacitance [sta::find_scene func_slow] max]
        if {$load_cap > $cap_share * [dict get $max_cap $key]} {
            return 0
        }
    }
    return 1
}

# Pins on the paths near each scene's worst setup and hold, which no change may touch, so that no
# worst slack falls
# Worst slack of every path group in every scene and check: a clock's setup and hold, and the
# recovery and removal checks, each keep their own worst
proc group_worsts {} {
    set worsts [dict create]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set_mode [lindex [split $scene _] 0]
        foreach group [sta::path_group_names] {
            foreach side {max min} {
                set path [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene -group_path_count 1]
                if {[llength $path]} {
                    dict set worsts [list $scene $group $side] [get_property [lindex $path 0] slack]
                }
            }
        }
    }
    set_mode func
    return $worsts
}
proc near_worst_pins {} {
    global setup_guard hold_window
    set pins [dict create]
    dict for {key worst} [group_worsts] {
        lassign $key scene group side
        set window [expr {$side eq "max" ? $setup_guard : $hold_window}]
        set_mode [lindex [split $scene _] 0]
        foreach path [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene \
            -slack_max [expr {$worst + $window}] -group_path_count 200000 -endpoint_path_count 4] {
            foreach point [get_property $path points] {
                dict set pins [get_full_name [get_property $point pin]] 1
            }
        }
    }
    set_mode func
    return $pins
}
proc touches {inst pins} {
    foreach pin [concat [output_pins $inst] [net_drivers $inst]] {
        if {[dict exists $pins [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

set start_groups [group_worsts]

# Rounds: every cell with the slack takes the next smaller size together, then each is timed again
# and goes back where it broke a guard or a limit
set resized [dict create]
set previous_master [dict create]
set done [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set near [near_worst_pins]
    set chosen {}
    foreach inst $candidates {
        if {[dict exists $done [$inst getName]]} {
            continue
        }
        set smaller [smaller_master [[$inst getMaster] getName]]
        if {$smaller eq {}} {
            dict set done [$inst getName] 1
            continue
        }
        set outputs [output_pins $inst]
        set drivers [net_drivers $inst]
        if {[worst_of $outputs slack_max] < $setup_pick || [worst_of $drivers slack_max] < $setup_guard
            || [worst_of [concat $outputs $drivers] slack_min] < $hold_guard || [touches $inst $near]} {
            dict set done [$inst getName] 1
            continue
        }
        lappend chosen [list $inst [$inst getMaster] [$inst getOrigin]]
        $inst swapMaster $smaller
    }
    set near [near_worst_pins]
    set undone 0
    foreach item $chosen {
        lassign $item inst previous origin
        set outputs [output_pins $inst]
        set drivers [net_drivers $inst]
        if {[worst_of $outputs slack_max] < $setup_guard || [worst_of [concat $outputs $drivers] slack_min] < $hold_guard
            || [touches $inst $near] || ![electrical_ok $inst]} {
            $inst swapMaster $previous
            dict set done [$inst getName] 1
            incr undone
        } else {
            dict set resized [$inst getName] $inst
            if {![dict exists $previous_master [$inst getName]]} {
                dict set previous_master [$inst getName] $previous
            }
        }
        if {[$inst getOrigin] ne $origin} {
            error "recovery: [$inst getName] moved when resized"
        }
    }
    puts "recovery: round $round, [llength $chosen] cells one size down, $undone taken back"
    report_worsts "round $round"
    if {[llength $chosen] == 0} {
        break
    }
}

# Slew and load with scan_en and scan_mode set free, as sign-off holds their nets to the limits too;
# a resized cell that breaks one goes back to its first size
for {set pass 1} {$pass <= 10} {incr pass} {
    free_scan_ports
    set taken 0
    dict for {name inst} $resized {
        if {![electrical_ok $inst]} {
            $inst swapMaster [dict get $previous_master $name]
            dict unset resized $name
            incr taken
        }
    }
    hold_scan_ports
    puts "recovery: limits pass $pass, $taken cells taken back"
    report_worsts "limits pass $pass"
    if {$taken == 0} {
        break
    }
}

# A path group whose worst path still ends below its start takes back every resized cell on it or
# loading a net of it
for {set pass 1} {$pass <= 100} {incr pass} {
    set fallen {}
    dict for {key after} [group_worsts] {
        if {[dict exists $start_groups $key] && $after < [dict get $start_groups $key] - 5e-4} {
            lappend fallen {*}$key
        }
    }
    if {![llength $fallen]} {
        break
    }
    set taken 0
    foreach {scene group side} $fallen {
        set_mode [lindex [split $scene _] 0]
        set path [lindex [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scene -group_path_count 1] 0]
        set on_path [dict create]
        foreach point [get_property $path points] {
            dict set on_path [get_full_name [get_property $point pin]] 1
        }
        dict for {name inst} $resized {
            if {[touches $inst $on_path]} {
                $inst swapMaster [dict get $previous_master $name]
                dict unset resized $name
                incr taken
            }
        }
    }
    set_mode func
    puts "recovery: pass $pass, [expr {[llength $fallen] / 3}] worst slacks below their start, $taken cells taken back"
    if {$taken == 0} {
        error "recovery: a worst slack fell with no resized cell on its path"
    }
}

# Each worst slack stays where it was; the guards keep the resized cells off those paths
foreach before $start_worsts after [scene_worsts] {
    if {$after < $before - 1e-3} {
        error "recovery: a worst slack fell from $before to $after ns before routing"
    }
}
set saved 0.0
set by_change [dict create]
dict for {name inst} $resized {
    set before [dict get $previous_master $name]
    set after [$inst getMaster]
    set saved [expr {$saved + ([$before getWidth] - [$after getWidth]) * [$after getHeight] / 1e6}]
    dict incr by_change "[$before getName] [$after getName]"
}
puts [format "recovery: %d cells resized, %.1f um2 of cell area recovered" [dict size $resized] $saved]
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $by_change] {
    puts "recovery:   $change $count"
}

# Every net at a resized cell is routed again, since the smaller cell's pins lie elsewhere. Their wires
# and guides stay, and the router mends the ways into the new pins: with the wires taken away, or new
# global routes, it rerouted them whole and moved clock and reset wires beside them, up to 16 ps on
# the worst shift paths.
set touched [dict create]
dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
puts "recovery: [dict size $touched] nets at resized cells"

# The router loads the wires it keeps and may move them to make way. Clock nets and the nets of the
# paths near each scene's worst go first and give way last, so that the trees and those paths keep
# their wires where they can.
set kept_nets [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|hclk|scan_clk|rx_clk)} [$bterm getName]]} {
        dict set kept_nets [[$bterm getNet] getName] 1
    }
}
dict for {name -} $clock_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set kept_nets [[$iterm getNet] getName] 1
        }
    }
}
dict for {pin -} [near_worst_pins] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne {}} {
        dict set kept_nets [[sta::sta_to_db_net $net] getName] 1
    }
}
foreach name [dict keys $touched] {
    dict unset kept_nets $name
}
puts "recovery: [dict size $kept_nets] clock and near-worst nets routed first"
set first_nets [dict keys $kept_nets]

# Old cells stay locked, since antenna repair legalizes its diodes, and are written back as placed
set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend existing $inst
    }
}
proc lock_old {status} {
    global existing
    foreach inst $existing {
        $inst setPlacementStatus $status
    }
}
proc antenna_violations {} {
    set count [check_antennas]
    if {![string is integer -strict $count]} {
        error "recovery: check_antennas gave no count ($count)"
    }
    return $count
}
# Antennas are mended with metal bridges and diodes only, since a repeater or load gate would change
# the logic
lock_old LOCKED
repair_antennas -jumper_only -ratio_margin 30
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1 \
    -first_nets $first_nets
for {set round 1} {$round <= 3 && [antenna_violations] > 0} {incr round} {
    puts "recovery: antenna round $round"
    repair_antennas -diode_only -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1 \
    -first_nets $first_nets
}
set wiring_faults [check_wiring]
puts "recovery: $wiring_faults wiring faults after routing, $start_wiring_faults before"
if {$wiring_faults > $start_wiring_faults} {
    error "recovery: routing left $wiring_faults wiring faults"
}
filler_placement $fillers
check_placement
global_connect
lock_old PLACED
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $fillers $output.v
read_extraction $output

# Figures on extracted wires; any limit missed or slack below zero fails the stage
report_worsts "after routing, setup/hold"
set misses 0
foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        incr misses
    }
}
free_scan_ports
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance
hold_scan_ports
if {$misses > 0} {
    error "recovery: $misses scenes or limits missed after routing"
}
write_stage_metrics $output.metrics "After area and power recovery, wires extracted (max rules at slow, min at fast)"
