# Timing repair of the patched block: only the new cells are sized, and new
# buffers go only where setup, hold, slew or load ask for them

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set ::clock_tree_built 1
open_stage $pnr_dir/8_1_patch.odb both
set block [ord::get_db_block]
bar_removed_cells
set_dont_use $decap_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $pnr_dir/8_1_patch.spef

# Cells of the start stay as they are
set new_cells {}
set channel [open $pnr_dir/new_cells.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    lappend new_cells $name
  }
}
close $channel
set sorted_new [lsort $new_cells]
set start_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $sorted_new [$inst getName]] < 0} {
    lappend start_cells $inst
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch true
}
puts "eco: [llength $new_cells] new cells, [llength $start_cells] cells of the start held"

global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $start_cells {
  $inst setDoNotTouch false
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $pnr_dir/reports/8_2_repair_legality.rpt
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/8_2_repair_drc.rpt -verbose 1

# Antennas of the rerouted nets, then fill
set antennas [check_antennas -report_file $pnr_dir/reports/8_2_repair_antennas.rpt]
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/reports/8_2_repair_antenna_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_supply_pins
save_stage 8_2_repair
