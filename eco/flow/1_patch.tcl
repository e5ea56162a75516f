# Functional patch of the routed release 1.1 block: new cones, dead gates
# removed, new cells legalized in free sites, touched nets rerouted

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set ::clock_tree_built 1
open_stage $::env(ECO_START) both
set block [ord::get_db_block]
bar_removed_cells
set_dont_use $decap_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every cell of the start stays where it is
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [$inst getName]
}
global_route -start_incremental

# The edits: removals, new cells at their first places, connections
source $::env(ECO_EDITS)
global_connect
check_supply_pins

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    set name [$inst getName]
    if {[$block findInst $name] ne "NULL" && ![string match eco1_* $name] && [lsearch -exact $::eco_new_registers $name] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $pnr_dir/reports/8_1_patch_legality.rpt

# Clock leaves for the new flops, chosen again at their legal places: the
# nearest leaf of the same tree and depth that still has room under the
# fanout limit. Nets that feed clock gates sit higher in the tree and would
# clock a flop early.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_depth {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set driver [leaf_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  dict set leaves [$net getName] [list [tree_root $net] [tree_depth $net]]
}
set moved_clocks 0
foreach name $::eco_new_registers {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set root [tree_root [$clock getNet]]
  set depth [tree_depth [$clock getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {leaf place} $leaves {
    lassign $place leaf_root leaf_depth
    if {$leaf_root ne $root || $leaf_depth != $depth} continue
    set net [$block findNet $leaf]
    if {[llength [$net getITerms]] > 8} continue
    lassign [[leaf_driver $net] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne [$clock getNet]} {
    lappend ::eco_touched_nets [[$clock getNet] getName] [$best getName]
    $clock disconnect
    $clock connect $best
    incr moved_clocks
  }
}
puts "eco: $moved_clocks new flops moved to a nearer clock leaf"

# Nearly every leaf near the patched logic is full, so a new flop may hang on
# a leaf far away. A long wire there breaks the clock slew limit, so such a
# flop moves to within 80 um of its leaf's buffer and is legalized again.
set reach [dbu 80.0]
set pulled 0
foreach name $::eco_new_registers {
  set inst [$block findInst $name]
  set driver [leaf_driver [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] lx ly
  set distance [expr {abs($lx - $x) + abs($ly - $y)}]
  if {$distance > $reach} {
    set scale [expr {double($reach) / $distance}]
    $inst setLocation [expr {round($lx + ($x - $lx) * $scale)}] [expr {round($ly + ($y - $ly) * $scale)}]
    incr pulled
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $pnr_dir/reports/8_1_patch_legality.rpt
puts "eco: $pulled new flops moved toward their clock leaf"

# Wires of every net whose pins changed are rebuilt
set rerouted 0
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted routed nets opened for rerouting"
global_route -end_incremental

detailed_route -output_drc $pnr_dir/reports/8_1_patch_drc.rpt -verbose 1
save_stage 8_1_patch

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/8_1_patch.spef
read_spef $pnr_dir/8_1_patch.spef
report_stage_timing 8_1_patch
