# Power recovery on the routed block, timed as sign-off times it

source [file join [file dirname [info script]] settings.tcl]

proc instance_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set ::clock_tree_built 1
open_stage $pnr_dir/5_route.odb both
set block [ord::get_db_block]
bar_removed_cells
set_dont_use $decap_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_corner_parasitics 5_3_recover_input $pnr_dir/5_route.def
report_stage_timing 5_3_recover_input
set setup_before [worst_slack max]
set area_before [rsz::design_area]

# Recovery
# Cells that setup repair made larger than the slack needs are sized down,
# and buffers that no longer pay are taken out, on paths with more than the
# recovery margin. Every placed cell is locked while the resized ones are
# legalized, so the rest of the routing stays where it is.
remove_fillers
set placed {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [instance_signal_nets $inst]]
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# A resized, added or removed cell's nets lose their wires, which no longer
# meet its pins, and are routed anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    foreach net [instance_signal_nets $inst] {
      dict set touched $net 1
    }
  }
  dict unset before $name
}
dict for {name entry} $before {
  foreach net [lindex $entry 1] {
    dict set touched $net 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "recover: [dict size $touched] nets touched, $cleared wires cleared for routing"
global_route -end_incremental
puts [format "recover: setup %.3f ns before, %.3f ns on the old wires; cell area %.0f um2 before, %.0f um2 after" \
  $setup_before [worst_slack max] [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]

# Route the touched nets and fill again, with the spare outputs held open
filler_placement $fill_cells
global_connect
check_supply_pins
source [file join $flow_dir spare_keepout.tcl]
spare_keepout_add $block
detailed_route -output_drc $pnr_dir/reports/5_3_recover_drc.rpt -verbose 1
spare_keepout_remove $block
check_placement -verbose -report_file_name $pnr_dir/reports/5_3_recover_legality.rpt
save_stage 5_3_recover

extract_corner_parasitics 5_3_recover $pnr_dir/5_3_recover.def
report_stage_timing 5_3_recover
