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

# Extraction keeps no parasitics of a layout with shorts. When a detailed route leaves violations
# (a trial left 18 shorts at a timestamp macro's corner, where the same wires came back on a
# further call, and 11 and 5 on calls with new seeds), finish_route mends the markers, and a
# further call with a new seed follows if any remain. Each count is read from a report that the
# router writes.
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

# Returns 1 once the route is clean, or 0 after the given number of calls, so that a caller can
# take an edit back instead
proc route_clean {output {calls 5}} {
    set report ${output}_drc.rpt
    for {set call 1} {$call <= $calls} {incr call} {
        file delete $report
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report -verbose 1 \
            -or_seed [expr {$call - 1}]
        set count [route_violations $report]
        if {$count == 0} {
            return 1
        }
        puts "route: $count violations left after detailed route call $call"
        finish_route
        file delete $report
        detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report
        set count [route_violations $report]
        puts "route: $count violations left after finish_route"
        if {$count == 0} {
            return 1
        }
    }
    return 0
}
