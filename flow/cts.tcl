# Clock trees, then timing repair on propagated clocks in both modes at both corners
source flow/load_scenes.tcl
source flow/metrics.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set block [ord::get_db_block]
set core [$block getCoreArea]

# Lockup latches stay the size that the scan rules name
set_dont_touch [get_cells scan_lockup_*]

# Clock muxes at their ports
# The placer pulls each mux towards scan_clk in the south, which costs a tree up to a
# nanosecond of wire before the mux, so every mux goes back beside its functional port.
set clock_muxes {}
foreach inst [$block getInsts] {
    if {[string match *clk_mux.u_mux [$inst getName]]} {
        lappend clock_muxes $inst
    }
}
foreach inst $clock_muxes {
    set port [lindex [[[$inst findITerm A0] getNet] getBTerms] 0]
    set pin [$port getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}
detailed_placement
foreach inst $clock_muxes {
    $inst setPlacementStatus FIRM
}

# Every port that switches gets a buffer of its own, as sign-off asks
buffer_ports -inputs -outputs
detailed_placement

# Wires are estimated with the slow corner's extraction rules, which the routed trees came close to
set_extraction_rules_file $::env(RC_RULES_MAX)

# Trees
# Copies of the clock gates keep each gated branch local; without them the correction
# stages' gates, which fan out over a millimetre, set the insertion delay of all of core_clk.
# Trunks go on met3 and met4, whose resistance is a sixth of met1's and met2's.
# The default slew aim built core_clk 17 to 20 cells deep, and the depth swings with the aim
# from one placement to the next, so three looser aims are tried and the earliest tree is kept.
# Up to a load ratio of 0.8 the register clock pins stay under 0.25 ns at the slow corner.
proc core_clk_latest {} {
    estimate_parasitics -placement
    with_output_to_variable text {report_clock_latency -clocks core_clk -scenes func_slow}
    if {![regexp {[-0-9.]+\s+([-0-9.]+)\s+latency} $text -> latest]} {
        error "cts: no latency of core_clk"
    }
    return $latest
}

set best_ratio {}
foreach ratio {0.6 0.7 0.8} {
    clock_tree_synthesis -max_skew 0.55 -clone_clock_gates -load_ratio $ratio -apply_ndr none
    set latest [core_clk_latest]
    puts [format "cts: load ratio %.1f, core_clk reaches its last register at %.3f ns" $ratio $latest]
    if {$best_ratio eq {} || $latest < $best_latest} {
        set best_ratio $ratio
        set best_latest $latest
    }
}
if {$best_ratio != $ratio} {
    clock_tree_synthesis -max_skew 0.55 -clone_clock_gates -load_ratio $best_ratio -apply_ndr none
    puts [format "cts: load ratio %.1f kept, core_clk reaches its last register at %.3f ns" $best_ratio [core_clk_latest]]
}
report_clock_latency > $::env(FLOW_OUTPUT)_latency.rpt

# Port budgets count from the mean register arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
write_stage_metrics $::env(FLOW_OUTPUT)_tree.metrics "Clock trees built, before repair, wires estimated from placement"

# Scan clock
# scan_clk enters in the south and reaches every tree through its mux, so each mux gets a
# repeated branch of its own from the port, and the branches into the short trees (rx, hclk)
# are delayed until every register sees scan_clk at about the same time in shift.
proc pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2}
}

proc insert_before {pin cell x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name scan_clk_branch -net_name scan_clk_branch]
    return [get_full_name $inst]/A
}

# Buffers on the scan_clk net, from placement or the tree builder, come out first, so each branch starts at the port
set scan_net [[$block findBTerm scan_clk] getNet]
set old_buffers {}
foreach inst $clock_muxes {
    set pin [$inst findITerm A1]
    set net [$pin getNet]
    while {$net ne $scan_net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ni $old_buffers} {
            lappend old_buffers $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    $pin disconnect
    $pin connect $scan_net
}
foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_clk: [llength $old_buffers] buffers taken off the port net"

set scan_port [[$block findBTerm scan_clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$scan_port xMin] + [$scan_port xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set branch_step 500.0
foreach inst $clock_muxes {
    lassign [$inst getLocation] x y
    set mux_x [ord::dbu_to_microns $x]
    set mux_y [ord::dbu_to_microns $y]
    # West-edge muxes are reached along the south rows and up the west band, the others up the column gap
    if {$mux_x < $core_left + 50} {
        set bend_x $mux_x
        set bend_y $port_y
    } else {
        set bend_x $port_x
        set bend_y $mux_y
    }
    set points {}
    set leg [expr {abs($mux_x - $bend_x) + abs($mux_y - $bend_y)}]
    set length [expr {$leg + abs($bend_x - $port_x) + abs($bend_y - $port_y)}]
    for {set distance 0.0} {$distance < $length - 30} {set distance [expr {$distance + $branch_step}]} {
        if {$distance <= $leg} {
            set share [expr {$leg > 0 ? $distance / $leg : 0}]
            lappend points [list [expr {$mux_x + ($bend_x - $mux_x) * $share}] [expr {$mux_y + ($bend_y - $mux_y) * $share}]]
        } else {
            set share [expr {($distance - $leg) / ($length - $leg)}]
            lappend points [list [expr {$bend_x + ($port_x - $bend_x) * $share}] [expr {$bend_y + ($port_y - $bend_y) * $share}]]
        }
    }
    lappend points [list $port_x [expr {$port_y + 10}]]
    set load "[$inst getName]/A1"
    foreach point $points {
        set load [insert_before $load sky130_fd_sc_hd__clkbuf_8 {*}$point]
    }
}
detailed_placement

set mux_clocks {}
foreach inst $clock_muxes {
    set port [[lindex [[[$inst findITerm A0] getNet] getBTerms] 0] getName]
    foreach clock [all_clocks] {
        if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
            dict set mux_clocks [$inst getName] [get_name $clock]
        }
    }
}
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {mux clock} $mux_clocks {
        set tree [expr {[mean_clock_arrival $clock func_slow] - [pin_arrival $mux/X $clock func_slow]}]
        dict set arrivals $mux [expr {[pin_arrival $mux/A1 scan_clk shift_slow] + $tree}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    dict for {mux arrival} $arrivals {
        set short [expr {$latest - $arrival}]
        puts [format "scan_clk round %d: %-40s %6.3f ns early" $round [string map [list \\ ""] $mux] $short]
        if {$short < 0.15} {
            continue
        }
        # A delay gate takes about 1.0 ns at the slow corner and a clkbuf_2 about 0.13 ns; each round
        # fills four fifths of the gap, since a pad that overshoots makes another branch the latest.
        lassign [[$block findInst $mux] getLocation] x y
        set gap [expr {0.8 * $short}]
        set cells [lrepeat [expr {int($gap / 1.0)}] sky130_fd_sc_hd__dlygate4sd3_1]
        lappend cells {*}[lrepeat [expr {int(fmod($gap, 1.0) / 0.13)}] sky130_fd_sc_hd__clkbuf_2]
        if {![llength $cells]} {
            set cells sky130_fd_sc_hd__clkbuf_2
        }
        foreach cell $cells {
            insert_before $mux/A1 $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        }
        incr padded
    }
    if {!$padded} {
        break
    }
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[string match scan_clk_branch* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Repair
# Routing at the max rules came out up to three times slower on some long nets than estimated,
# so slew and load keep a margin here.
repair_design_all -slew_margin 20 -cap_margin 20
# Only the failing paths are repaired here: sizing every cell for slack upsized 15,000 cells on paths
# that met, and the few that still fail are repaired on the global routes, whose wires are closer.
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.15 -few_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_stage_metrics $::env(FLOW_OUTPUT).metrics "After clock trees and repair, wires estimated from placement"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_clock_latency -scenes $scene >> $::env(FLOW_OUTPUT)_latency.rpt
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
