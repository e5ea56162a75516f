# Scan chains stitched by location: eight core chains and one transmit chain

# Clock source of a flop
# The library has no lockup latch, so a chain must stay within one clock.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  dict lappend flops_by_clock $root $inst
}
if {[lsort [dict keys $flops_by_clock]] ne {core_clk tx_clk}} {
  error "scan: flops on clocks [dict keys $flops_by_clock], expected core_clk and tx_clk"
}

# Units of the chains
# Each reset synchronizer goes in as one unit, its first stage straight into
# its second, so that no chain ends on a first stage and the first stage
# drives nothing new.
proc chain_units {flops} {
  set second_stages [dict create]
  foreach inst $flops {
    set name [plain_name $inst]
    if {[string match *_reset*stage2* $name]} {
      dict set second_stages $name $inst
    }
  }
  set units {}
  foreach inst $flops {
    set name [plain_name $inst]
    if {[dict exists $second_stages $name]} continue
    if {[string match *_reset*stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $second_stages $partner]} {
        error "scan: no second stage for $name"
      }
      lappend units [concat [location $inst] [list [list $inst [dict get $second_stages $partner]]]]
    } else {
      lappend units [concat [location $inst] [list [list $inst]]]
    }
  }
  return $units
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Core chains
# The flops are cut by height into as many bands as chains, with equal counts.
# Each chain starts at the west edge, runs east through the upper half of its
# band and comes back west through the lower half.
set units [lsort -real -index 1 [chain_units [dict get $flops_by_clock core_clk]]]
set total [llength [unit_flops $units]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set goal [expr {round(double($total) * ($chain + 1) / $core_chains)}]
  set band {}
  set count [llength [unit_flops [lrange $units 0 [expr {$start - 1}]]]]
  while {$start < [llength $units] && $count < $goal} {
    set unit [lindex $units $start]
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    incr start
  }
  set half [expr {[llength $band] / 2}]
  set lower [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 0 [lrange $band $half end]]
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" [unit_flops [concat $upper $lower]]]
}

# Transmit chain
# In at the north end of the bus, west to east through stage 1, then through
# the rest of the domain, and east to west through stage 2 to the south end.
set north {}
set middle {}
set south {}
set die_y1 [microns [[$block getDieArea] yMax]]
foreach unit [chain_units [dict get $flops_by_clock tx_clk]] {
  set group [[lindex $unit 2 0] getGroup]
  if {$group ne "NULL" && [$group getName] eq "bus_stage1"} {
    lappend north $unit
  } elseif {$group ne "NULL" && [$group getName] eq "bus_stage2"} {
    lappend south $unit
  } else {
    lappend middle $unit
  }
}
set order [concat [lsort -real -index 0 $north] [lsort -real -decreasing -index 1 $middle] \
  [lsort -real -decreasing -index 0 $south]]
lappend chains [list scan_tx_in scan_tx_out [unit_flops $order]]

# Stitching
# The scan outputs are tied low in the netlist, directly or through a buffer;
# each is moved onto the Q net of its chain's last flop. The old driver is then
# removed back to the tie, so that no net keeps the port's name without the
# port, which a netlist writer would have to rename.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    set input "NULL"
    if {[string match *_buf_* $master]} {
      set input [[$driver findITerm A] getNet]
    } elseif {![string match *tie* $master]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain_file [open $pnr_dir/scan_chains.txt w]
set report [open $pnr_dir/reports/scan_chains.rpt w]
puts $report [format "%-12s %-12s %6s  %s" chain_in chain_out flops "first and last flop"]
foreach chain $chains {
  lassign $chain scan_in scan_out flops
  set previous [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set bterm [$block findBTerm $scan_out]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  remove_dead_drivers $old_net

  puts $chain_file "$scan_in $scan_out [llength $flops] [join [lmap inst $flops {plain_name $inst}] " "]"
  puts $report [format "%-12s %-12s %6d  %s ... %s" $scan_in $scan_out [llength $flops] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $chain_file
close $report
puts "scan: [llength $chains] chains stitched, lengths [lmap chain $chains {llength [lindex $chain 2]}]"
