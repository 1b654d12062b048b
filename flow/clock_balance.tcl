# Clock balance: delay cells in front of the early branches of a clock, on estimated wires

proc pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock balance: no arrival of $clock at $pin"
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock balance: arrival of $clock at $pin unread: $text"
    }
    expr {($early + $late) / 2}
}

# Regions are given as cell, input pin and output pin. Each stands for the register and SRAM clock
# pins that its output reaches, of which some twenty are sampled.
proc region_samples {regions} {
    set samples {}
    foreach {cell input output} $regions {
        set pins [lmap pin [get_fanout -from [get_pins $cell/$output] -endpoints_only] { get_full_name $pin }]
        set pins [lsearch -all -inline -not $pins $cell/$output]
        if {![llength $pins]} {
            error "clock balance: $cell drives no clock pin"
        }
        set step [expr {max(1, [llength $pins] / 24)}]
        set sample {}
        for {set i 0} {$i < [llength $pins]} {incr i $step} {
            lappend sample [lindex $pins $i]
        }
        dict set samples $cell/$input $sample
    }
    return $samples
}

proc region_arrivals {clock samples} {
    set arrivals {}
    dict for {input sample} $samples {
        set values [lmap pin $sample { pin_arrival $pin $clock func_slow }]
        dict set arrivals $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $arrivals
}

# Cells in front of one input, placed at its cell and kept from later repair
proc pad_input {input cells prefix} {
    set owner [file dirname $input]
    set inst [[ord::get_db_block] findInst $owner]
    lassign [$inst getLocation] x y
    set touch [$inst isDoNotTouch]
    unset_dont_touch [get_cells $owner]
    foreach cell $cells {
        set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $input] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_balance -net_name ${prefix}_balance_net]
        set_dont_touch $inst
    }
    if {$touch} {
        set_dont_touch [get_cells $owner]
    }
}

# Pads every input that is more than least early against the latest, with delay gates and small
# clock buffers of the given delays at the slow corner. A round fills four fifths of the gap, since a
# pad that overshoots makes another branch the latest. Returns the inputs padded.
proc pad_inputs {arrivals prefix gate_delay buffer_delay least} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    dict for {input arrival} $arrivals {
        set short [expr {$latest - $arrival}]
        if {$short < $least} {
            continue
        }
        set gap [expr {0.8 * $short}]
        set cells [lrepeat [expr {int($gap / $gate_delay)}] sky130_fd_sc_hd__dlygate4sd3_1]
        lappend cells {*}[lrepeat [expr {int(fmod($gap, $gate_delay) / $buffer_delay)}] sky130_fd_sc_hd__clkbuf_2]
        if {![llength $cells]} {
            set cells sky130_fd_sc_hd__clkbuf_2
        }
        pad_input $input $cells $prefix
        incr padded
    }
    puts [format "%s balance: latest %.3f ns, %d inputs padded" $prefix $latest $padded]
    return $padded
}

# Pads every input that is at least half a buffer early against a fixed target with the nearest
# whole number of clock buffers, so that rounds do not climb. Returns the inputs padded.
proc pad_to_target {arrivals target prefix buffer_delay} {
    set padded 0
    dict for {input arrival} $arrivals {
        set count [expr {int(round(($target - $arrival) / $buffer_delay))}]
        if {$count > 0} {
            pad_input $input [lrepeat $count sky130_fd_sc_hd__clkbuf_2] $prefix
            incr padded
        }
    }
    puts [format "%s balance: target %.3f ns, %d inputs padded" $prefix $target $padded]
    return $padded
}

# scan_clk reaches each functional tree through that tree's mux, so a mux's arrival in shift is
# scan_clk's arrival at its A1 pin plus the functional tree below the mux
proc scan_arrivals {mux_clocks} {
    set arrivals {}
    dict for {mux clock} $mux_clocks {
        set tree [expr {[mean_clock_arrival $clock func_slow] - [pin_arrival $mux/X $clock func_slow]}]
        dict set arrivals $mux/A1 [expr {[pin_arrival $mux/A1 scan_clk shift_slow] + $tree}]
    }
    return $arrivals
}

# On a routed layout the shift arrival of each mux's tree is read at its registers themselves, a
# sample of about a hundred of them
proc scan_tree_arrivals {mux_clocks} {
    set arrivals {}
    dict for {mux clock} $mux_clocks {
        set pins [lmap pin [get_fanout -from [get_pins $mux/X] -endpoints_only] { get_full_name $pin }]
        set pins [lsearch -all -inline -not $pins $mux/X]
        if {![llength $pins]} {
            error "clock balance: $mux drives no clock pin"
        }
        set step [expr {max(1, [llength $pins] / 96)}]
        set values {}
        for {set i 0} {$i < [llength $pins]} {incr i $step} {
            lappend values [pin_arrival [lindex $pins $i] scan_clk shift_slow]
        }
        dict set arrivals $mux/A1 [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock balance: %s in shift, %d pins sampled of %d, mean %.3f ns, %.3f to %.3f" $mux \
            [llength $values] [llength $pins] [dict get $arrivals $mux/A1] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values]]
    }
    return $arrivals
}

# Clock muxes by the functional clock at their A0 pin
proc mux_clocks {} {
    set clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *clk_mux.u_mux [$inst getName]]} {
            continue
        }
        set port [[lindex [[[$inst findITerm A0] getNet] getBTerms] 0] getName]
        foreach clock [all_clocks] {
            if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
                dict set clocks [$inst getName] [get_name $clock]
            }
        }
    }
    return $clocks
}

# Regions of the two gated clocks: core_clk's taps and gates, hclk's tap and gate
proc clock_regions {} {
    set core {}
    set fabric {}
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match core_clk_tap_* $name]} {
            lappend core $name A X
        } elseif {$name in {hclk_tap hclk_gate_tap}} {
            lappend fabric $name A X
        } elseif {[regexp {^(rx_clk_\d+)_(gate_)?tap$} $name -> lane_clock]} {
            dict lappend lanes $lane_clock $name A X
        } elseif {[$inst findITerm GCLK] ne "NULL" && ![leaf_gate $inst]} {
            if {[catch {pin_arrival $name/CLK core_clk func_slow}]} {
                lappend fabric $name CLK GCLK
            } else {
                lappend core $name CLK GCLK
            }
        }
    }
    dict merge [dict create core_clk $core hclk $fabric] $lanes
}
