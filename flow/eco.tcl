# ECO on the routed design: clock leaves split where a register clock pin is over the slew limit at the
# typical corner, then hold and electrical repair on extracted wires, round by round, each followed by
# incremental routing and a new extraction
# The typical Liberty is read ahead of the others, since a library read once scenes exist needs a
# corner; each scene still names its own libraries.
read_liberty $::env(CELL_LIB_TYPICAL)
source flow/load_scenes.tcl
source flow/metrics.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    define_scene ${mode}_typical -mode $mode -liberty [list sky130_fd_sc_hd__tt_025C_1v80 {*}$sram_libraries]
}
set_mode func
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
# changed nets are routed again and the design extracted. An edit whose wires do not close is taken
# back with its wiring, and the proc returns 0.
proc routed_edit {body} {
    global output fillers
    begin_trial
    remove_fillers
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental
    if {![route_clean $output 3]} {
        end_trial -undo
        puts "eco: the edit left routing violations, so it is taken back"
        return 0
    }
    end_trial -keep
    filler_placement $fillers
    check_placement
    global_connect
    write_views $output $fillers
    read_extraction $output
    read_typical_extraction $output
    return 1
}

# Clock pins at the typical corner
# Sign-off holds every register's clock pin to 150 ps at the typical corner, on its own extraction,
# which reads clock leaves up to about 15% slower than this extraction, so a pin counts here from
# 0.125 ns.
proc read_typical_extraction {output} {
    set_extraction_rules_file $::env(RC_RULES_NOM)
    extract_parasitics
    write_spef ${output}_typical.spef
    foreach mode {func shift} {
        read_spef -corner ${mode}_typical ${output}_typical.spef
    }
}

# Register clock pins at the typical corner in both modes: the worst slew and its pin, and a dict from
# each pin over the limit to its slew. A pin's property gives the worst over every scene, so the slews come
# from report_slews on the typical scenes alone.
proc typical_clock_pins {limit} {
    sta::redirect_string_begin
    foreach pin [all_registers -clock_pins] {
        report_slews -scenes {func_typical shift_typical} -digits 4 $pin
    }
    set text [sta::redirect_string_end]
    set worst 0.0
    set worst_pin ""
    set over {}
    set count 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+) \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $line -> name rise_min rise_max fall_min fall_max]} {
            error "eco: report_slews line not understood: $line"
        }
        incr count
        set slew [expr {max($rise_max, $fall_max)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            dict set over $name $slew
        }
    }
    if {$count != [llength [all_registers -clock_pins]]} {
        error "eco: report_slews gave $count pins of [llength [all_registers -clock_pins]]"
    }
    list $worst $worst_pin $over
}

proc signal_terms {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    list $input $output
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# A clock tree leaf whose loads stand in groups far apart (such as an rx leaf that drives registers
# beside the core and one beside its lane) gets a copy of its driver, the same
# cell on the same input net, so the same depth and polarity, at the centre of each group but the one
# nearest the driver, and that group's loads move to it. Loads within 200 um of each other, by
# single linkage, form a group. A leaf driven by a clock gate or by a port is not split. The driver itself moves to the centre of the group that it keeps.
# Returns the number of copies; with dry_run set, the number that it would make, and no edit.
proc split_leaf {net_name {dry_run 0}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # Only a buffer or inverter is copied: a clock gate's copy would need its enable too
    if {$driver eq "NULL" || [llength $loads] < 2 || [llength [lsearch -all -inline \
            [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] != 1} {
        return 0
    }
    set gap [ord::microns_to_dbu 200]
    set groups {}
    foreach load $loads {
        lassign [iterm_xy $load] x y
        set joined {}
        set kept {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign [iterm_xy $member] mx my
                if {abs($mx - $x) + abs($my - $y) <= $gap} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend kept $group
            }
        }
        set groups [linsert $kept end [linsert $joined end $load]]
    }
    if {[llength $groups] < 2} {
        return 0
    }
    if {$dry_run} {
        return [expr {[llength $groups] - 1}]
    }
    lassign [signal_terms $driver] driver_input driver_output
    set driver_box [$driver getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set centres {}
    set nearest 0
    set best {}
    foreach group $groups {
        set sx 0
        set sy 0
        foreach member $group {
            lassign [iterm_xy $member] mx my
            incr sx $mx
            incr sy $my
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set nearest [llength $centres]
        }
        lappend centres [list $cx $cy]
    }
    set master [$driver getMaster]
    set copies 0
    set in_net [$driver_input getNet]
    foreach group $groups centre $centres index [lsearch -all $groups *] {
        if {$index == $nearest} {
            lassign $centre cx cy
            $driver setLocation [expr {$cx - [$master getWidth] / 2}] $cy
            puts "eco: leaf $net_name: [llength $group] of [llength $loads] loads stay on [$driver getName], moved to\
                ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) um"
            continue
        }
        set name "[$driver getName]_split$copies"
        set copy [odb::dbInst_create $block $master $name]
        lassign $centre cx cy
        $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
        $copy setPlacementStatus PLACED
        lassign [signal_terms $copy] copy_input copy_output
        $copy_input connect $in_net
        set new_net [odb::dbNet_create $block "${net_name}_split$copies"]
        $new_net setSigType CLOCK
        $copy_output connect $new_net
        foreach member $group {
            $member disconnect
            $member connect $new_net
        }
        puts "eco: leaf $net_name: [llength $group] of [llength $loads] loads to $name at\
            ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) um"
        incr copies
    }
    # The wires of the nets whose pins changed are routed afresh
    foreach changed [list $net $in_net] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $copies
}

write_views $output $fillers
read_extraction $output
read_typical_extraction $output

set clock_slew_limit 0.125
set round 0
while 1 {
    lassign [typical_clock_pins $clock_slew_limit] worst worst_pin slow_pins
    set leaves {}
    dict for {pin slew} $slow_pins {
        set leaf [get_full_name [get_nets -of_objects [get_pins $pin]]]
        if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $slew} {
            dict set leaves $leaf $slew
        }
    }
    set split {}
    dict for {leaf slew} $leaves {
        set copies [split_leaf $leaf 1]
        puts [format "eco: leaf %s, worst clock pin %.3f ns at the typical corner, %s" $leaf $slew \
            [expr {$copies ? "loads in [expr {$copies + 1}] groups: split" : "loads in one group"}]]
        if {$copies} {
            lappend split $leaf
        }
    }
    if {![llength $split] || $round == 3} {
        break
    }
    incr round
    if {![routed_edit {
        foreach leaf $split {
            split_leaf $leaf
        }
    }]} {
        break
    }
}
puts [format "eco: worst register clock pin slew %.3f ns at the typical corner (%s), %d pins over %.3f ns after %d rounds of splits" \
    $worst $worst_pin [dict size $slow_pins] $clock_slew_limit $round]

# Scan clock balance on extracted wires
# The tree stage pads the muxes' scan inputs on estimated wires, which read the long core_clk and
# hclk trees about 0.2 ns faster than extracted wires do, so the rx trees come early in shift and the
# scan_clk skew can exceed its 0.6 ns limit at ss. The muxes are therefore padded again here, before
# the hold repair, by the mean shift arrival at each mux's registers. This layout's own extraction
# reads that skew about 0.25 ns lower than sign-off's, so the arrivals are read on the extraction
# that sign-off makes, run outside at the slow corner on the DEF (SIGNOFF_EXTRACT).
proc read_signoff_slow {output} {
    exec env CORNER=ss_100C_1v60 CORNER_RULES=$::env(RC_RULES_MAX) FLOW_INPUT=$output.def \
        FLOW_OUTPUT=${output}_signoff_slow.spef sh -c $::env(SIGNOFF_EXTRACT) > ${output}_signoff_slow.log 2>@1
    read_spef -corner shift_slow ${output}_signoff_slow.spef
}

# The target is the latest mean of the first reading. A clkbuf_2 in front of a mux adds 0.15 to
# 0.18 ns at ss.
source flow/clock_balance.tcl
set mux_clocks [mux_clocks]
read_signoff_slow $output
set arrivals [scan_tree_arrivals $mux_clocks]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < 3} {incr round} {
    if {![llength [lmap arrival [dict values $arrivals] { expr {$target - $arrival >= 0.08 ? 1 : [continue]} }]]} {
        break
    }
    if {![routed_edit {
        pad_to_target $arrivals $target scan_clk_eco 0.16
    }]} {
        break
    }
    read_signoff_slow $output
    set arrivals [scan_tree_arrivals $mux_clocks]
}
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
    if {![routed_edit {
        repair_design_all -slew_margin 20 -cap_margin 10
    }]} {
        break
    }
}
puts "eco: $violations pins over a slew or load limit after $round rounds"

# Setup on extracted wires
# The hold and slew repairs after the scan balance can add buffers to a near-critical path (lane
# 1's CODE_ERRORS counter is the closest), so setup is repaired here when it has less than 20 ps in
# hand, and the limits are read again after it.
set setup [tcl::mathfunc::min {*}[lmap scene {func_slow shift_slow} { worst_slack -max -scene $scene }]]
puts [format "eco: worst setup slack %.3f ns" $setup]
if {$setup < 0.02} {
    routed_edit {
        repair_timing -setup -setup_margin 0.05 -few_cells
    }
    set violations [electrical_violations]
    if {$violations > 0} {
        puts "eco: $violations pins over a slew or load limit after the setup repair"
        routed_edit {
            repair_design_all -slew_margin 20 -cap_margin 10
        }
        set violations [electrical_violations]
    }
    puts [format "eco: worst setup slack %.3f ns after its repair, %d pins over a slew or load limit" \
        [tcl::mathfunc::min {*}[lmap scene {func_slow shift_slow} { worst_slack -max -scene $scene }]] $violations]
}
lassign [typical_clock_pins $clock_slew_limit] worst worst_pin slow_pins
puts [format "eco: worst register clock pin slew %.3f ns at the typical corner (%s) after the repairs" $worst $worst_pin]

write_stage_metrics $output.metrics "After the ECO, wires extracted (max rules at slow, min at fast)"
