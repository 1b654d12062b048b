# Extracted wires of a routed design: max rules at the slow corner and min rules at the fast one,
# written as SPEF beside the stage's output and read into both modes
proc read_extraction {output} {
    foreach {corner rules} [list slow $::env(RC_RULES_MAX) fast $::env(RC_RULES_MIN)] {
        set_extraction_rules_file $rules
        extract_parasitics
        write_spef ${output}_$corner.spef
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner ${output}_$corner.spef
        }
    }
}
