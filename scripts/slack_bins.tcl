# Slack of every timed endpoint, and of every cell output pin, in one mode at one corner
read_liberty $::env(SLACK_CELL_LIB)
foreach lib $::env(SLACK_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design oboe_gmp
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

# Endpoints
# One path an endpoint, in every path group, so each endpoint is listed under the clock that
# captures it. Unconstrained endpoints are not listed.
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
        puts [format "SLACK end %s %s %s %.4f" $delay $clock_name \
                  [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    puts "SLACK ends $delay [llength $ends]"
}

# Worst slack through each cell output
if {$::env(SLACK_THROUGH)} {
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {![string is double -strict $late]} {
            set late nan
        }
        if {![string is double -strict $early]} {
            set early nan
        }
        puts "SLACK pin [get_full_name $pin] $late $early"
    }
}
puts "SLACK done"
