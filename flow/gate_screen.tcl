# Enable screen of the clock gates on the placed design, slow corner, func mode, ideal clocks.
# A gate's clock pin will see the clock one gate delay before its registers, and a buffer level more
# where one follows the gate, so each enable needs that lead on top of its setup slack here.
source flow/load.tcl
estimate_parasitics -placement

set lead $::env(GATE_LEAD)
set out [open $::env(FLOW_OUTPUT) w]
puts $out [format "%-60s %6s %10s %10s" gate flops "slack (ns)" "margin"]
set total 0
set gates 0
set short 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    incr total
    set name [$inst getName]
    set flops [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $out [format "%-60s %6d %10s %10s" $name $flops untimed -]
        incr short
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set margin [expr {$slack - $lead}]
    puts $out [format "%-60s %6d %10.3f %10.3f" $name $flops $slack $margin]
    incr gates
    if {$margin < 0} {
        incr short
    }
}
close $out
puts "gate screen: $gates gates timed, $short short of a $lead ns lead or untimed"
if {$short || !$gates} {
    error "gate screen: $short of $total gates short of their lead or untimed"
}
