# Clock gates of one bank share their enable, so once the flops have places each gate takes a compact
# group of them, in place of the run of bit names that synthesis gave it. Groups are halved across the
# longer side of their box, in proportion to the gates, and each gate goes to its group's centre.

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_flops {pins gates} {
    if {$gates == 1} {
        return [list $pins]
    }
    set xs [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $pins { lindex [inst_centre [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [inst_centre [$a getInst]] $axis] - [lindex [inst_centre [$b getInst]] $axis]}
    }} $axis] $pins]
    set left [expr {$gates / 2}]
    set cut [expr {round(double([llength $sorted]) * $left / $gates)}]
    concat [split_flops [lrange $sorted 0 $cut-1] $left] [split_flops [lrange $sorted $cut end] [expr {$gates - $left}]]
}

# Banks: gates with the same clock, enable and test enable
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL"} {
        continue
    }
    set key [lmap pin {CLK GATE SCE} { [[$inst findITerm $pin] getNet] getName }]
    dict lappend banks $key $inst
}

set regrouped 0
set moved 0
dict for {key gates} $banks {
    if {[llength $gates] < 2} {
        continue
    }
    set flops {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend flops $iterm
            }
        }
    }
    foreach gate $gates group [split_flops $flops [llength $gates]] {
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
    incr regrouped
}
puts "gate regroup: $regrouped banks of several gates, $moved flops moved to another gate of their bank"
