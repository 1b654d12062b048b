# Synthesis of oboe_gmp at the mission clock, slow corner
# Arguments: output folder, SDC, then the RTL files. Kit views come from the environment.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Views; the SRAMs go last, since the first library sets the units
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Plain flops only: the scan flops are swapped in after the floorplan
set_dont_use [list {*}$::env(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*]

# Registers stay as written, so the register checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Parameters of the top, such as LANES=6, override the RTL's defaults
set parameters {}
foreach setting $::env(RTL_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(TOP) {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/$::env(TOP).v

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt

# Short summary: cells and area, with the SRAMs apart
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set registers 0
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(sky130\S+)$} $line -> count area name]} {
        continue
    }
    if {[string match sky130_sram_* $name]} {
        incr macros $count
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells $count
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {__(s?e?df|dlx|dlr)} $name]} {
            incr registers $count
        }
    }
}
close $usage
if {!$cells || !$macros} {
    error "synth: no cells or no SRAMs found in $out_dir/cell_usage.rpt"
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-22s %10d" "standard cells" $cells]
puts $summary [format "%-22s %10d" "  of which registers" $registers]
puts $summary [format "%-22s %10d" "macros" $macros]
puts $summary [format "%-22s %10.4f mm2" "standard cell area" [expr {$cell_area / 1e6}]]
puts $summary [format "%-22s %10.4f mm2" "macro area" [expr {$macro_area / 1e6}]]
close $summary
