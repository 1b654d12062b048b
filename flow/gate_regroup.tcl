# Clock gates of one bank share their clock and enable, so once the flops have places the bank's flops
# are cut into compact groups, each with a gate of its own at its centre, in place of the runs of bit
# names that synthesis gave the gates. A gate drives its flops with no buffer, so a group is halved
# across the longer side of its box until it has at most GATE_FLOPS flops within GATE_SPAN um, which
# keeps the gate's load near 40 fF and its edge within 150 ps at the typical corner. A bank gains
# gates where it is spread and loses them where it is dense.
set most $::env(GATE_FLOPS)
set span [ord::microns_to_dbu $::env(GATE_SPAN)]
set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_groups {pins most span} {
    set xs [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= 1 || ([llength $pins] <= $most && max($width, $height) <= $span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [inst_centre [$a getInst]] $axis] - [lindex [inst_centre [$b getInst]] $axis]}
    }} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [flop_groups [lrange $sorted 0 $half-1] $most $span] [flop_groups [lrange $sorted $half end] $most $span]
}

# Banks: the gates that synthesis put in, by clock, enable and test enable
set banks {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_gate\d+$} [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set key [lmap pin {CLK GATE SCE} { [[$inst findITerm $pin] getNet] getName }]
    dict lappend banks $key $inst
}

set before 0
set after 0
set moved 0
dict for {key gates} $banks {
    set flops {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend flops $iterm
            }
        }
    }
    set groups [flop_groups $flops $most $span]
    incr before [llength $gates]
    incr after [llength $groups]

    # Gates for every group: the bank's own first, then copies named on from its last
    set template [lindex $gates 0]
    regexp {^(.*)_gate\d+$} [$template getName] -> label
    set next [llength $gates]
    while {[llength $gates] < [llength $groups]} {
        while {[$block findInst ${label}_gate$next] ne "NULL"} {
            incr next
        }
        set gate [odb::dbInst_create $block [$template getMaster] ${label}_gate$next]
        foreach pin {CLK GATE SCE} {
            [$gate findITerm $pin] connect [[$template findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${label}_gate${next}_clk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        lappend gates $gate
    }

    foreach gate [lrange $gates 0 [llength $groups]-1] group $groups {
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm $group {
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
        set xs [lmap iterm $group { lindex [inst_centre [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [inst_centre [$iterm getInst]] 1 }]
        $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $gate setPlacementStatus PLACED
    }

    # Gates left with no flops go
    foreach gate [lrange $gates [llength $groups] end] {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
    }
}
puts "gate regroup: [dict size $banks] banks, $before gates from synthesis, $after after, $moved flops moved to another gate of their bank"
