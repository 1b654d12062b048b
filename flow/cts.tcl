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
# core_clk has a trunk of its own down to taps and clock gate copies (flow/clock_trunk.tcl), and the
# tree builder works only below them. hclk's registers outside the status mirror's gate get a tap
# beside the gate, so the gated and the free branch can be balanced against each other. The rx
# trees are built from their muxes. Trunks go on met3 and met4, whose resistance is a sixth of
# met1's and met2's.
source flow/clock_trunk.tcl
source flow/clock_balance.tcl

proc centred_stage {name loads} {
    set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
    stage sky130_fd_sc_hd__clkbuf_16 $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $loads
}

foreach inst $clock_muxes {
    if {[[[$inst findITerm A0] getNet] getName] eq "hclk"} {
        set hclk_net [[$inst findITerm X] getNet]
    }
}
set hclk_loads {}
set hclk_gates {}
set hclk_leaf_gates {}
foreach iterm [$hclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[leaf_gate [$iterm getInst]]} {
        lappend hclk_leaf_gates $iterm
    } elseif {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend hclk_gates [[$iterm getInst] getName]
    } else {
        lappend hclk_loads $iterm
    }
}
unset_dont_touch [get_cells scan_lockup_*]
centred_stage hclk_tap $hclk_loads
set_dont_touch [get_cells scan_lockup_*]
set clock_nets [concat $tap_nets $gate_nets hclk_tap_net]
if {[llength $hclk_leaf_gates]} {
    centred_stage hclk_gate_tap $hclk_leaf_gates
    lappend clock_nets hclk_gate_tap_net
}

# The rx trees start at their muxes. Where a lane has small gates, its registers and its gates
# get a tap each, so that the two branches can be balanced like core_clk's.
set mux_nets {}
foreach inst $clock_muxes {
    if {$inst eq $clock_mux} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    lappend mux_nets [$net getName]
    if {[[[$inst findITerm A0] getNet] getName] eq "hclk"} {
        continue
    }
    set registers {}
    set leaf_gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[leaf_gate [$iterm getInst]]} {
            lappend leaf_gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {![llength $leaf_gates]} {
        continue
    }
    set clock [dict get [mux_clocks] [$inst getName]]
    unset_dont_touch [get_cells scan_lockup_*]
    centred_stage ${clock}_tap $registers
    centred_stage ${clock}_gate_tap $leaf_gates
    set_dont_touch [get_cells scan_lockup_*]
    lappend mux_nets ${clock}_tap_net ${clock}_gate_tap_net
}
detailed_placement

foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && ![leaf_gate $inst] && [[$gclk getNet] getName] ni $clock_nets} {
        lappend clock_nets [[$gclk getNet] getName]
    }
}
lappend clock_nets {*}$mux_nets
# A slew aim of 0.25 ns at the registers at the slow corner, against the default 0.18 ns, lets a leaf
# drive more of them, so the trees below the taps are a level shallower. An aim of 0.35 ns gave 176 ps
# at the typical corner, over sign-off's 150 ps (runs/clock_tree.rst).
clock_tree_synthesis -clk_nets $clock_nets -max_skew 0.3 -max_slew 0.25 -apply_ndr none

# Balance below the trunk
# The regions' own trees differ in depth with their sinks, so each tap or gate that is more than
# 0.25 ns early gets delay cells in front of it (flow/clock_balance.tcl). A delay gate there takes
# about 0.9 ns at the slow corner and a clkbuf_2 about 0.2 ns.
dict for {clock regions} [clock_regions] {
    set samples [region_samples $regions]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        if {![pad_inputs [region_arrivals $clock $samples] $clock 0.9 0.2 0.25]} {
            break
        }
        detailed_placement
    }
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
proc insert_before {pin cell x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name scan_clk_branch -net_name scan_clk_branch_net]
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

# A delay gate in front of a mux takes about 1.0 ns at the slow corner and a clkbuf_2 about 0.13 ns.
set mux_clocks [mux_clocks]
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    if {![pad_inputs [scan_arrivals $mux_clocks] scan_clk 1.0 0.13 0.15]} {
        break
    }
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[string match scan_clk_* [$inst getName]]} {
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
