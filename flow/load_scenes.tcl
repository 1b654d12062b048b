# Opens a stage after placement: the previous stage's design in both modes at the slow and fast corners
set_thread_count $::env(THREADS)

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(CELL_LIB_FAST)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Modes and scenes
# Shift is timed beside func, so hold repair sees the scan hops and the functional crossings
# that scan_clk turns into ordinary paths, with the skew between the trees.
proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
}
read_modes
set sram_libraries {}
foreach lib [get_libs sky130_sram_*] {
    lappend sram_libraries [get_name $lib]
}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$sram_libraries]
    define_scene ${mode}_fast -mode $mode -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$sram_libraries]
}
set_mode func

# Electrical repair
# scan_en and scan_mode are constant in both modes, so the timer gives their nets no slew and
# repair leaves them alone, while sign-off still holds them to the slew limit. They are set
# free for the repair, and the modes are read again after it.
proc repair_design_all {args} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    repair_design {*}$args
    read_modes
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
