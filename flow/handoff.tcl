# Hand-off views of the routed block at one corner: Liberty, and at the typical corner the LEF and the
# netlist with supplies
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set output $::env(FLOW_OUTPUT)

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# The model's SDC has no driving cells, which would add the port driver's delay to every arc of the model.
# Its budgets count from the register nearest the mean arrival, picked with the wires in place, and the
# SPEF is read again after it so that its set_load is timed with them too.
set ::clock_tree_built 1
read_spef $::env(CORNER_SPEF)
read_sdc $::env(MODEL_SDC)
read_spef $::env(CORNER_SPEF)

write_timing_model -library_name ${::env(TOP)}_$corner ${output}_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    # Abstract and supplies
    # The grid takes its supply only at the met5 pins on the west and east edges, so the LEF must carry
    # them as the block's power and ground pins.
    write_abstract_lef $output.lef
    set channel [open $output.lef]
    set pin ""
    set supplies {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
        } elseif {[regexp {^  END (\S+)$} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^    USE (POWER|GROUND) ;} $line -> use]} {
            dict set supplies $pin use $use
        } elseif {$pin ne "" && [regexp {^      LAYER met5 ;} $line]} {
            dict set supplies $pin met5 1
        }
    }
    close $channel
    foreach {net use} [list $::env(SUPPLY_POWER) POWER $::env(SUPPLY_GROUND) GROUND] {
        if {![dict exists $supplies $net met5] || [dict get $supplies $net use] ne $use} {
            error "handoff: $output.lef has no met5 $use pin $net"
        }
    }

    # Netlist for LVS, with the supplies and without fill, as the timing netlist
    set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    write_verilog -include_pwr_gnd -remove_cells $fillers ${output}_power.v
}
