# core_clk trunk: a root stage at the pin, a trunk down the column gap to two spines, a branch in
# every row channel to taps in the west band, the gap, the free foot of column B and the east band.
# The tree builder then works only below the taps and the clock gates.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo 10.0

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mapping buffers by column; the column gap lies between the two
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lassign [box_microns [$inst getBBox]] left bottom right top
        dict lappend columns $left [list $bottom $top $right]
    }
}
lassign [lsort -real [dict keys $columns]] column_a_left column_b_left
set column_a_right [lindex [dict get $columns $column_a_left] 0 2]
set column_b_right [lindex [dict get $columns $column_b_left] 0 2]

# The trunk runs at the core_clk pin's x, which the floorplan puts over the middle of the gap
set clock_port [$block findBTerm core_clk]
lassign [box_microns [$clock_port getBBox]] pin_left pin_bottom pin_right pin_top
set trunk_x [expr {($pin_left + $pin_right) / 2}]

# Row channels of column A, the strip above its top macro and the strip under its foot
set edges [list $core_bottom]
foreach macro [lsort -real -index 0 [dict get $columns $column_a_left]] {
    lassign $macro bottom top
    lappend edges [expr {$bottom - $halo}] [expr {$top + $halo}]
}
lappend edges $core_top
set channel_y {}
foreach {low high} $edges {
    lappend channel_y [expr {($low + $high) / 2}]
}

# Column B has no macro below its lowest one, so the lines under it get a tap there too
set column_b_foot [tcl::mathfunc::min {*}[lmap macro [dict get $columns $column_b_left] { lindex $macro 0 }]]
set west_x [expr {($core_left + $column_a_left - $halo) / 2}]
set east_left [expr {$column_b_right + $halo}]
set east_width [expr {$core_right - $east_left}]
set east_x [lmap part {1 3 5} { expr {$east_left + $part * $east_width / 6} }]
set column_b_x [expr {($column_b_left + $column_b_right) / 2}]

set lines {}
foreach y $channel_y {
    set taps [list $west_x $trunk_x {*}$east_x]
    if {$y < $column_b_foot - $halo} {
        lappend taps $column_b_x
    }
    dict set lines $y [lsort -real $taps]
}
puts "clock trunk: x $trunk_x, channels at [lmap y $channel_y { format %.0f $y }] um"

# Stages are built from the taps up. Each one is a new cell that takes over the given loads, all on
# one net, and hangs its input where they were. Its output net is named apart from the cell, since a
# SPEF reader takes a net's nodes for the pins of a cell of the same name.
proc stage {master name x y loads} {
    global block
    set source [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $source
        } else {
            set output [$inst findITerm [$mterm getName]]
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $output connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# A small clock gate is a sink of the tree where it stands, in a leaf buffer's place, and drives its
# registers straight. They are listed before the trunk copies the larger gates into every region.
set leaf_gate_names {}
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [[$gclk getNet] getITerms] {
        incr sinks [expr {![$iterm isOutputSignal]}]
    }
    if {$sinks <= $::env(LEAF_GATE_SINKS)} {
        dict set leaf_gate_names [$inst getName] 1
    }
}

proc leaf_gate {inst} {
    dict exists $::leaf_gate_names [$inst getName]
}

# Sinks of the root: register and SRAM clock pins, and the clock gates
set clock_mux {}
foreach iterm [[$clock_port getNet] getITerms] {
    set clock_mux [$iterm getInst]
}
set root_net [[$clock_mux findITerm X] getNet]
set sinks {}
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL"
            && ![leaf_gate [$iterm getInst]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend sinks $iterm
    }
}

# Each sink belongs to the nearest channel line, and to the nearest tap on it
proc tap_of {x y} {
    global lines
    set line {}
    foreach line_y [dict keys $lines] {
        if {$line eq {} || abs($line_y - $y) < abs($line - $y)} {
            set line $line_y
        }
    }
    set best {}
    foreach tap_x [dict get $lines $line] {
        if {$best eq {} || abs($tap_x - $x) < abs($best - $x)} {
            set best $tap_x
        }
    }
    list $best $line
}

set tap_loads {}
foreach iterm $sinks {
    dict lappend tap_loads [tap_of {*}[pin_centre $iterm]] $iterm
}

# Taps: a region with many sinks is cut by x into parts of at most most_sinks, each with a tap at
# the centre of its sinks, so the trees below the taps stay shallow
set tap_cell sky130_fd_sc_hd__clkbuf_16

# Pins are halved across the longer side of their box until a group has at most most of them
# within span um
proc compact_groups {pins most span} {
    if {![llength $pins]} {
        return {}
    }
    set xs [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_centre $iterm] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= 1 || ([llength $pins] <= $most && max($width, $height) <= $span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -command [list apply {{axis a b} {
        expr {[lindex [pin_centre $a] $axis] < [lindex [pin_centre $b] $axis] ? -1 : 1}
    }} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [compact_groups [lrange $sorted 0 $half-1] $most $span] [compact_groups [lrange $sorted $half end] $most $span]
}

proc centre_of {pins} {
    set xs [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_centre $iterm] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set most_sinks 900
set most_gates 16
set gate_span 150.0
set most_gate_taps 6
set gate_tap_span 400.0
unset_dont_touch [get_cells scan_lockup_*]
set trunk_cells {}
set tap_cells {}
set tap_nets {}
set branch_loads {}
set gate_branch_loads {}
set index 0
foreach key [lsort -real -index 0 [lsort -real -index 1 [dict keys $tap_loads]]] {
    set loads {}
    set leaf_gates {}
    foreach iterm [dict get $tap_loads $key] {
        if {[leaf_gate [$iterm getInst]]} {
            lappend leaf_gates $iterm
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            # An SRAM clock pin gets a tap of its own beside it, so it is balanced with the registers
            set inst [stage $tap_cell core_clk_tap_$index {*}[pin_centre $iterm] [list $iterm]]
            lappend trunk_cells [$inst getName]
            dict lappend tap_cells $key [$inst getName]
            dict lappend branch_loads $key [input_of $inst]
            incr index
        } else {
            lappend loads $iterm
        }
    }
    set loads [lsort -real -command {apply {{a b} {
        expr {[lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1}
    }}} $loads]
    set parts [expr {([llength $loads] + $most_sinks - 1) / $most_sinks}]
    set size [expr {$parts ? ([llength $loads] + $parts - 1) / $parts : 0}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set xs [lmap iterm $group { lindex [pin_centre $iterm] 0 }]
        set ys [lmap iterm $group { lindex [pin_centre $iterm] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set inst [stage $tap_cell core_clk_tap_$index $x $y $group]
        lappend trunk_cells [$inst getName]
        dict lappend tap_cells $key [$inst getName]
        dict lappend branch_loads $key [input_of $inst]
        lappend tap_nets core_clk_tap_${index}_net
        puts [format "clock trunk: tap %2d of the region at %6.0f %6.0f um, %5d sinks" $index {*}$key [llength $group]]
        incr index
    }

    # The region's small gates get taps of their own, each over a compact group of them that it
    # drives straight. The tree builder would even the gates' clock pins out with the registers', so
    # it builds nothing below these taps, and the gate's delay stands where a tree would be.
    foreach group [compact_groups $leaf_gates $most_gates $gate_span] {
        set inst [stage $tap_cell core_clk_tap_$index {*}[centre_of $group] $group]
        lappend trunk_cells [$inst getName]
        dict lappend tap_cells $key [$inst getName]
        dict lappend gate_branch_loads $key [input_of $inst]
        puts [format "clock trunk: tap %2d of the region at %6.0f %6.0f um, %5d gates" $index {*}$key [llength $group]]
        incr index
    }
}

# Clock gates: one copy of each gate for every tap region that its registers occupy, placed beside
# the tap and fed where the tap is, so a gate with its own tree stands in for a tap with its tree
set gate_nets {}
set gate_cells {}
foreach gate $gates {
    set regions {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend regions [tap_of {*}[pin_centre $iterm]] $iterm
        }
    }
    set copy 0
    dict for {key iterms} $regions {
        if {$copy == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gate getName]_copy${copy}_gclk"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            [$clone findITerm CLK] connect $root_net
        }
        lassign $key x y
        $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 5}]]
        $clone setPlacementStatus PLACED
        dict lappend branch_loads $key [$clone findITerm CLK]
        lappend gate_nets [[[$clone findITerm GCLK] getNet] getName]
        lappend gate_cells [$clone getName]
        incr copy
    }
    puts "clock trunk: gate [$gate getName] in [dict size $regions] regions"
}

# Branches: every tap is two cells from the spine, an inverting branch driver on the trunk and a
# repeater halfway, so the long branches to the east band keep their edges sharp and the short ones
# have the same cells. The driver is a mid-sized inverter, because a spine carries a dozen of them.
set middle [lindex $channel_y [expr {[llength $channel_y] / 2}]]
set spine_loads {upper {} lower {}}
set index 0
# A region's gate taps have repeaters of their own beside the registers' one, on the same driver, each
# for a compact group of them, so that they load neither the registers' branch nor the spine.
dict for {key loads} $gate_branch_loads {
    if {![dict exists $branch_loads $key]} {
        dict set branch_loads $key {}
    }
}
dict for {key loads} $branch_loads {
    lassign $key tap_x line
    set repeaters {}
    if {[llength $loads]} {
        lappend repeaters [stage sky130_fd_sc_hd__clkbuf_16 core_clk_repeater_$index [expr {($tap_x + $trunk_x) / 2}] \
            $line $loads]
    }
    if {[dict exists $gate_branch_loads $key]} {
        set part 0
        foreach group [compact_groups [dict get $gate_branch_loads $key] $most_gate_taps $gate_tap_span] {
            lassign [centre_of $group] x y
            lappend repeaters [stage sky130_fd_sc_hd__clkbuf_16 core_clk_gate_repeater_${index}_$part \
                [expr {($x + $trunk_x) / 2}] [expr {($y + $line) / 2}] $group]
            incr part
        }
    }
    set driver [stage sky130_fd_sc_hd__clkinv_8 core_clk_branch_$index $trunk_x $line [lmap repeater $repeaters {
        input_of $repeater
    }]]
    lappend trunk_cells {*}[lmap repeater $repeaters { $repeater getName }] [$driver getName]
    dict lappend spine_loads [expr {$line > $middle ? "upper" : "lower"}] [input_of $driver]
    incr index
}

# Two spine drivers in the middle channel, one for the channels above it and one for the rest, and
# the trunk from the root buffer at the pin down to them. The spine and the branch drivers invert,
# so every tap and gate sees the clock's own polarity.
set centre_loads {}
foreach spine {upper lower} {
    set inst [stage sky130_fd_sc_hd__clkinv_16 core_clk_${spine}_spine $trunk_x $middle [dict get $spine_loads $spine]]
    lappend trunk_cells [$inst getName]
    lappend centre_loads [input_of $inst]
}
set inst [stage sky130_fd_sc_hd__clkbuf_16 core_clk_root $trunk_x [expr {$core_top - 10}] $centre_loads]
lappend trunk_cells [$inst getName]

global_connect
detailed_placement
set_dont_touch [get_cells [concat $trunk_cells scan_lockup_*]]
