# Parasitics of the final layout at one corner, extracted from its DEF as sign-off extracts them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# The technology LEF gives no cut resistance, so each cut gets the resistance per via that the SKY130
# documentation gives for its layer
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(FLOW_OUTPUT).new
file rename -force $::env(FLOW_OUTPUT).new $::env(FLOW_OUTPUT)
