# Picture of the routed layout, small enough for a README
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUTPUT)
