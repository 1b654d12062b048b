# Picture of a layout from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# The supply grid hides the cells at this scale
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUTPUT)
