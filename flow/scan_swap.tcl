# Scan flop swap, run on the floorplanned design before placement

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: no net on port scan_en"
}
set scan_en_net [$scan_en_port getNet]

# Plain flops and their twins
# Every sky130hd flop (dfxtp, dfrtp, dfstp, dfbbp, edfxtp and the rest) has a
# twin named with a leading s, with the same pins plus SCD and SCE. The twin
# has more pins, which dbInst::swapMaster refuses, so each flop is rebuilt
# under its own name with its connections and place.
set swapped [dict create]
set failed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
    continue
  }
  set twin [$db findMaster "${prefix}s${base}"]
  if {$twin eq "NULL"} {
    lappend failed "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  dict incr swapped $master_name
}

if {[llength $failed]} {
  error "scan_swap: [llength $failed] flops have no scan twin: [lrange $failed 0 9]"
}

set total 0
dict for {master_name count} $swapped {
  puts [format "scan_swap: %-28s %6d" $master_name $count]
  incr total $count
}
puts "scan_swap: $total flops swapped, SCE on net [$scan_en_net getName]"
