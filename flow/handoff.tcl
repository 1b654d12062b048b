# Hand-off views of the routed block at one corner: SPEF and Liberty, and the LEF once
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set output $::env(FLOW_OUTPUT)

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# The model's SDC has no driving cells, which would add the port driver's delay to every arc of the model
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set_extraction_rules_file $::env(CORNER_RULES)
extract_parasitics
write_spef ${output}_$corner.spef
read_spef ${output}_$corner.spef

write_timing_model -library_name ${::env(TOP)}_$corner ${output}_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef $output.lef
}
