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
set start_places {}
foreach inst $start_cells {
  $inst setDoNotTouch true
  lappend start_places [list $inst {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [llength $new_cells] new cells, [llength $start_cells] cells of the start held"

# Tool options of the repair, where the router has any
set options [file join [file dirname [info script]] .. .. tools eco_repair.tcl]
if {[file exists $options]} {
  source $options
}

# Setup is repaired with a margin of 0.5 ns. The new cones are ripple
# compares of small cells on placed but unrepaired wires, and sign-off read
# one of them 0.24 ns worse than the router did with a margin of 0.25 ns.
# Hold is repaired only where it misses, so that paths of the start are not
# padded again.
set eco_repair_setup_margin 0.5
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $eco_repair_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Repair may shift a neighbour to make room for a larger cell; every cell of
# the start goes back to its place, and only the new ones are legalized
set returned 0
foreach place $start_places {
  lassign $place inst x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setLocation $x $y
    $inst setOrient $orient
    incr returned
  }
}
puts "eco: $returned cells of the start put back where they were"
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
