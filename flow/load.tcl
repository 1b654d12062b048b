# Opens a stage: timing views, the previous stage's design, constraints and wire values
set_thread_count $::env(THREADS)

read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}

if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(TOP)
} else {
    read_db $::env(FLOW_INPUT)
}

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
