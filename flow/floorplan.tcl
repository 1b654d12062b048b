# Floorplan: die, rows, macros, pins and channel blockages
source flow/load.tcl

# Die 1.5 to 1; the core is 7020 sites by 790 rows, 3229.20 x 2148.80 um. The grid has no ring and
# the pins need no more than 5.5 um, so the core reaches that close to the die's edges.
initialize_floorplan -site unithd -die_area {0 0 3240 2160} -core_area {5.52 5.44 3234.72 2154.24}
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

set site_width 0.46
set row_height 2.72
set halo 10.0

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Top edges 0.8 to 1.6 um above a multiple of 6.9 um routed clean beside SRAM pins, and 2.5 or 3.6 um
# overflowed, so a macro takes the nearest row within eight that gives such an edge.
proc macro_bottom {wanted height} {
    global core_bottom row_height
    set centre [snap $wanted $core_bottom $row_height]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set bottom [expr {$centre + $step * $row_height}]
        set above [expr {fmod($bottom + $height, 6.9)}]
        if {$above >= 0.8 && $above <= 1.6} {
            return $bottom
        }
    }
    return $centre
}

# Macros by master
set buffers {}
set stores {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend buffers $inst }
        sky130_sram_1kbyte_1rw1r_32x256_8 { lappend stores $inst }
    }
}
set lanes [llength $buffers]
set rows [expr {($lanes + 1) / 2}]
set slot [expr {$core_height / (2 * $rows)}]

# Mapping buffers: even lanes in column A, odd lanes in column B, row r level with the slots of lanes 2r and 2r+1.
# A macro that would leave a strip too low for taps under it sits flush with the core's edge instead.
set column_x [list [expr {$core_left + 300 + $halo}] [expr {$core_left + 1320 + $halo}]]
foreach inst $buffers {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    set centre [expr {$core_top - ($lane / 2 * 2 + 1) * $slot}]
    set y [macro_bottom [expr {$centre - $height / 2}] $height]
    if {$y - $core_bottom < $halo + 14} {
        set y $core_bottom
    }
    set x [snap [lindex $column_x [expr {$lane % 2}]] $core_left $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}

# Timestamp store: side by side in the north of the east band, below a channel for the AHB slave
set x [expr {$core_left + 2023 + 50}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [macro_bottom [expr {$core_top - 100 - $height}] $height]
    place_macro -macro_name [$inst getName] -location [list [snap $x $core_left $site_width] $y] -orientation R0 -exact
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
    set x [expr {$x + $width + 60}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels between macros take no logic at first, so the buses that cross them find room.
# Soft blockages still take the buffers that repair puts there.
set macros [concat $buffers $stores]
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set a_left [ord::dbu_to_microns [$a xMin]]
        set a_right [ord::dbu_to_microns [$a xMax]]
        set a_bottom [ord::dbu_to_microns [$a yMin]]
        set a_top [ord::dbu_to_microns [$a yMax]]
        set b_left [ord::dbu_to_microns [$b xMin]]
        set b_right [ord::dbu_to_microns [$b xMax]]
        set b_bottom [ord::dbu_to_microns [$b yMin]]
        set b_top [ord::dbu_to_microns [$b yMax]]
        set overlap_x [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
        set overlap_y [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
        if {$overlap_x > 0 && $b_bottom > $a_top && $b_bottom - $a_top < 150} {
            create_blockage -soft -region [list [expr {max($a_left, $b_left) - $halo}] [expr {$a_top + $halo}] \
                [expr {min($a_right, $b_right) + $halo}] [expr {$b_bottom - $halo}]]
        }
        if {$overlap_y > 0 && $b_left > $a_right && $b_left - $a_right < 150} {
            create_blockage -soft -region [list [expr {$a_right + $halo}] [expr {max($a_bottom, $b_bottom) - $halo}] \
                [expr {$b_left - $halo}] [expr {min($a_top, $b_top) + $halo}]]
        }
    }
}

# Clock pins above and below the column gap, where the core trunk runs
set gap_x [expr {$core_left + (1003 + 1320) / 2.0}]
place_pin -pin_name core_clk -layer met2 -location [list $gap_x $die_top] -force_to_die_boundary
place_pin -pin_name scan_clk -layer met2 -location [list $gap_x 0] -force_to_die_boundary

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

# West and east: each lane in its own slot, lane 0 at the north
for {set lane 0} {$lane < $lanes} {incr lane} {
    set slot_top [expr {$core_top - $lane * $slot}]
    set region "[expr {$slot_top - $slot}]-$slot_top"
    set west [list "rx_clk\[$lane\]"]
    for {set bit [expr {20 * $lane}]} {$bit < 20 * ($lane + 1)} {incr bit} {
        lappend west "rx_data\[$bit\]"
    }
    set east [list "odu_valid\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend east "odu_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $west -region left:$region
    set_io_pin_constraint -pin_names $east -region right:$region
}
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names odu_fs -region right:[expr {$middle - 20}]-[expr {$middle + 20}]

# North: reset and ToD over the column gap, AHB over the east band
set gap "[expr {$core_left + 1003}]-[expr {$core_left + 1320}]"
set_io_pin_constraint -pin_names [concat rst_n [port_names tod*]] -region top:$gap
set ahb [port_names {hclk hresetn hsel hwrite hready haddr* htrans* hsize* hwdata* hrdata* hreadyout hresp}]
set_io_pin_constraint -pin_names $ahb -region top:[expr {$core_left + 2023}]-$core_right

# South: test controls under the gap, one slot per scan chain along the edge
set_io_pin_constraint -pin_names {scan_mode scan_en} -region bottom:$gap
set chains [llength [get_ports scan_in*]]
set chain_slot [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set left [expr {$core_left + $chain * $chain_slot}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region bottom:$left-[expr {$left + $chain_slot}]
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Release 2.0 keeps release 1.4's pins. place_pins places them by the cells that they meet, so a new
# netlist moves them, and every signal pin takes its layer, box and status from PIN_DEF instead.
if {$::env(PIN_DEF) ne ""} {
    set tech [ord::get_db_tech]
    set channel [open $::env(PIN_DEF)]
    set pins {}
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set inside 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ USE (\S+)} $line -> pin use]} {
            set name [expr {$use eq "SIGNAL" ? $pin : ""}]
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict set pins $name box [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
            dict set pins $name place [list $status $x $y]
        } elseif {[regexp {^\s+\+ PORT} $line]} {
            continue
        } else {
            close $channel
            error "floorplan: $::env(PIN_DEF): unread pin line: $line"
        }
    }
    close $channel
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name box] || ![dict exists $pins $name place]} {
            error "floorplan: pin $name is not in $::env(PIN_DEF)"
        }
        lassign [dict get $pins $name box] layer x1 y1 x2 y2
        lassign [dict get $pins $name place] status x y
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr moved
        dict unset pins $name
    }
    if {[dict size $pins]} {
        error "floorplan: [dict size $pins] pins of $::env(PIN_DEF) are not in the design: [lrange [dict keys $pins] 0 4]"
    }
    puts "floorplan: $moved pins placed as in $::env(PIN_DEF)"
}

# Scan flop swap goes here, before the taps and the grid
if {[file exists flow/scan_swap.tcl]} {
    source flow/scan_swap.tcl
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
