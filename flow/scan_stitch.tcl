# Scan chains stitched by location, run after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Clock root of a net and the parity of inverters on the way, traced back
# through buffers, clock gates and clock muxes. A clock mux is followed on its
# functional input (A0), so a flop belongs to the clock that reaches it in func.
proc clock_root {net} {
  upvar #0 scan_clock_roots clock_roots
  set start [$net getName]
  set path {}
  set inverted 0
  while 1 {
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      lassign [dict get $clock_roots $name] root parity
      set inverted [expr {$inverted ^ $parity}]
      break
    }
    lappend path $name $inverted
    if {[$net getBTermCount] > 0} {
      set root [plain_name [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
    switch -regexp -- $cell {
      {^mux2_}                       { set pin A0 }
      {^mux2i_}                      { set pin A0; set inverted [expr {!$inverted}] }
      {^s?dlclkp_}                   { set pin CLK }
      {^(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} { set pin A }
      {^(inv|clkinv|clkinvlp)_}      { set pin A; set inverted [expr {!$inverted}] }
      default {
        error "scan_stitch: cannot trace the clock of net $start through [plain_name [$inst getName]] ($cell)"
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: pin $pin of [plain_name [$inst getName]] is open on the clock of net $start"
    }
  }
  foreach {name before} $path {
    dict set clock_roots $name [list $root [expr {$inverted ^ $before}]]
  }
  return [list $root $inverted]
}

# A synchronizer's or reset_sync's first stage must not drive a port or a latch
proc first_stage {name} {
  set name [regsub {\$.*$} [plain_name $name] ""]
  return [regexp {(^|\.)(meta_q(_reg)?(\[\d+\])?|stage_q(_reg)?\[0\])$} $name]
}

# Scan flops
# Flow hooks are sourced inside a proc, so the memo of clock roots is global.
set ::scan_clock_roots [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__se?df} $master_name]} {
    continue
  }
  set scd [$inst findITerm SCD]
  if {[$scd getNet] ne "NULL"} {
    error "scan_stitch: [plain_name [$inst getName]] is already stitched"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [plain_name [$inst getName]] is not placed"
  }
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [plain_name [$inst getName]] has no clock"
  }
  lassign [clock_root $clock_net] root parity
  set domain [expr {$parity ^ $inverted ? "$root:fall" : $root}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $domain $x $y [first_stage [$inst getName]]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan_stitch: no scan flops; run scan_swap.tcl after the floorplan"
}

# Chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}
for {set k 0} {$k < $chain_count} {incr k} {
  if {[$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
    error "scan_stitch: scan_out\[$k\] is missing"
  }
}

# Serpentine inside each domain
# For flops spread evenly at a density d, strips sqrt(3/d) high give the
# shortest mean hop (about as far across as along). Each domain gets four
# orders, one from each corner of its bounding box.
set members [dict create]
foreach flop $flops {
  dict lappend members [lindex $flop 1] $flop
}
set orders [dict create]
dict for {domain list} $members {
  set xs [lsort -integer [lmap flop $list {lindex $flop 2}]]
  set ys [lsort -integer [lmap flop $list {lindex $flop 3}]]
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set strip [expr {max(1, int(sqrt(3.0 * $area / [llength $list])))}]
  foreach flip_x {0 1} {
    foreach flip_y {0 1} {
      set keyed {}
      foreach flop $list {
        lassign $flop inst - x y
        set row [expr {$flip_y ? ($y1 - $y) / $strip : ($y - $y0) / $strip}]
        set along [expr {($row % 2) != $flip_x ? $x1 - $x : $x - $x0}]
        lappend keyed [list [expr {wide($row) * 100000000 + $along}] $flop]
      }
      set ordered {}
      foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
      }
      dict lappend orders $domain $ordered
    }
  }
}

# Domain order
# From the south-west corner of the core, the next domain is the one whose
# nearest start lies closest to where the last one ended. Each domain is
# entered once, so a chain changes domain only between whole domains.
set core [$block getCoreArea]
set at_x [$core xMin]
set at_y [$core yMin]
set domain_order {}
set sequence {}
while {[dict size $orders]} {
  set best ""
  dict for {domain variants} $orders {
    foreach ordered $variants {
      lassign [lindex $ordered 0] - - x y
      set distance [expr {hypot($x - $at_x, $y - $at_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $domain
        set best_order $ordered
        set best_distance $distance
      }
    }
  }
  lappend domain_order $best
  lappend sequence {*}$best_order
  lassign [lindex $best_order end] - - at_x at_y
  dict unset orders $best
}

# Chain lengths within one flop of each other
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chain_start {}
set position 0
for {set k 0} {$k < $chain_count} {incr k} {
  lappend chain_start $position
  incr position [expr {$base + ($k < $extra)}]
}
lappend chain_start $flop_count

# Chain ends and domain changes
set ends [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set first [lindex $chain_start $k]
  set last [expr {[lindex $chain_start [expr {$k + 1}]] - 1}]
  dict set ends $last 1
  for {set i $first} {$i < $last} {incr i} {
    if {[lindex $sequence $i 1] ne [lindex $sequence [expr {$i + 1}] 1]} {
      dict set ends $i 1
    }
  }
}

# First stages moved away from the ends
# Each is swapped with the nearest flop of its domain that is no first stage
# and no end itself, which keeps every chain length.
foreach end [lsort -integer [dict keys $ends]] {
  if {![lindex $sequence $end 4]} {
    continue
  }
  set domain [lindex $sequence $end 1]
  set found -1
  for {set step 1} {$step < $flop_count && $found < 0} {incr step} {
    foreach candidate [list [expr {$end - $step}] [expr {$end + $step}]] {
      if {$candidate < 0 || $candidate >= $flop_count} {
        continue
      }
      set flop [lindex $sequence $candidate]
      if {[lindex $flop 1] eq $domain && ![lindex $flop 4] && ![dict exists $ends $candidate]} {
        set found $candidate
        break
      }
    }
  }
  if {$found < 0} {
    error "scan_stitch: no place for first stage [plain_name [[lindex $sequence $end 0] getName]] away from a chain end"
  }
  set moved [lindex $sequence $end]
  lset sequence $end [lindex $sequence $found]
  lset sequence $found $moved
}

proc output_net {inst name} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] $name]
    $q connect $net
  }
  return $net
}

proc input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Constant drivers of the scan outputs
# The RTL ties scan_out low, so its buffer and tie cell are taken out before
# the port moves onto the chain's last Q.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set busy 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[$input getBTermCount] == 0 && [llength [$input getITerms]] == 1} {
        remove_driver $input
      }
      if {[$input getBTermCount] == 0 && [llength [$input getITerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitching
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
if {$latch_master eq "NULL"} {
  error "scan_stitch: no sky130_fd_sc_hd__dlxtn_1 in the libraries"
}
set latch_count 0
set summary {}
set order {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [lindex $chain_start $k]
  set last [expr {[lindex $chain_start [expr {$k + 1}]] - 1}]

  lassign [lindex $sequence $first] inst domain
  [$inst findITerm SCD] connect [input_net $block "scan_in\[$k\]"]
  set domains [list $domain]
  set latches 0
  lappend order "chain $k"
  lappend order "  [plain_name [$inst getName]] $domain"

  for {set i [expr {$first + 1}]} {$i <= $last} {incr i} {
    lassign [lindex $sequence [expr {$i - 1}]] previous previous_domain
    lassign [lindex $sequence $i] inst domain
    set net [output_net $previous "scan_q_${k}_$i"]
    if {$domain ne $previous_domain} {
      # Lockup latch on the launching flop's own clock, placed beside it,
      # to hold the bit for half a cycle against the skew between trees.
      set latch_name "scan_lockup_${k}_$latches"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set clock_pin [$previous findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$previous findITerm CLK_N]
      }
      [$latch findITerm GATE_N] connect [$clock_pin getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend order "  $latch_name lockup"
      lappend domains $domain
      incr latches
    }
    [$inst findITerm SCD] connect $net
    lappend order "  [plain_name [$inst getName]] $domain"
  }

  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    remove_driver $old
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect [output_net $inst "scan_q_${k}_end"]

  incr latch_count $latches
  lappend summary [format "%-5d  %-11s  %-12s  %6d  %7d  %s" $k "scan_in\[$k\]" "scan_out\[$k\]" \
    [expr {$last - $first + 1}] $latches [join $domains ">"]]
}

# Chain report
set report [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) : "build/flow/scan_chains.txt"}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# Scan chains of [$block getName], stitched after global placement"
puts $out "chains $chain_count"
puts $out "flops $flop_count"
puts $out "lockup_latches $latch_count"
puts $out "domains [join $domain_order " "]"
puts $out ""
puts $out "chain  scan_in      scan_out      length  latches  domains"
foreach line $summary {
  puts $out $line
}
close $out

set out [open "[file rootname $report].order" w]
puts $out [join $order "\n"]
close $out

puts "scan_stitch: $chain_count chains, $flop_count flops, lengths $base to [expr {$base + ($extra > 0)}], $latch_count lockup latches"
puts "scan_stitch: report in $report"
