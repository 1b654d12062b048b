# Taps and power grid
source flow/load.tcl

# Taps every 14 um in a checkerboard keep every cell within 15 um of one along both wells
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

# Supplies
set power $::env(SUPPLY_POWER)
set ground $::env(SUPPLY_GROUND)
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# Core grid: rails, met4 straps down, met5 straps across the die and over every macro.
# The grid is fed only at the west and east edges, so the met5 straps are this heavy to hold the static
# drop near 1.5% per rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 12.0 -pitch 30.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their vccd1 and vssd1 pins run up both sides on met4, and the met5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo {10 10 10 10}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins only where the met5 straps meet the west and east edges, as a chip's ring would feed them
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 4.0]
set met5 [[ord::get_db_tech] findLayer met5]
foreach {net_name use} [list $power POWER $ground GROUND] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $use
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
                continue
            }
            foreach {edge inner} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [$die xMax] [expr {[$die xMax] - $pin_length}]] {
                if {min([$wire xMin], [$wire xMax]) <= $edge && max([$wire xMin], [$wire xMax]) >= $edge} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $met5 [expr {min($edge, $inner)}] [$wire yMin] [expr {max($edge, $inner)}] [$wire yMax]
                    $pin setPlacementStatus FIRM
                }
            }
        }
    }
}

check_power_grid -net $power
check_power_grid -net $ground

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
