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

# Extraction keeps no parasitics of a layout with shorts, and a further detailed route goes on from
# the wires that the last one left, so the route is called again while its report lists violations.
proc route_violations {report} {
    if {![file exists $report]} {
        error "route: the detailed route wrote no report $report"
    }
    set channel [open $report]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc route_clean {output} {
    for {set call 1} {$call <= 3} {incr call} {
        file delete ${output}_drc.rpt
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc ${output}_drc.rpt -verbose 1
        set count [route_violations ${output}_drc.rpt]
        if {$count == 0} {
            return
        }
        puts "route: $count violations left after detailed route call $call"
    }
    error "route: $count violations left after three detailed route calls"
}
