# Timing ECO on the routed block, timed with sign-off's own parasitics

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $pnr_dir/6_final.odb both
set block [ord::get_db_block]
bar_removed_cells
set_dont_use $decap_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off parasitics
# A sign-off timing run on 6_final leaves one SPEF a corner. Without them the
# round times the final stage's corner parasitics, which read as sign-off's,
# and without those the router's own nominal extraction, which reads up to
# 0.24 ns better on the five-lane block at 6.25 ns (run record pnr-15).
set slow_spef [glob -nocomplain $::env(SIGNOFF_SPEF_DIR)/slow_*.spef]
set fast_spef [glob -nocomplain $::env(SIGNOFF_SPEF_DIR)/fast_*.spef]
if {!([llength $slow_spef] == 1 && [llength $fast_spef] == 1)} {
  set slow_spef [glob -nocomplain $pnr_dir/6_final_slow.spef]
  set fast_spef [glob -nocomplain $pnr_dir/6_final_fast.spef]
}
if {[llength $slow_spef] == 1 && [llength $fast_spef] == 1} {
  read_spef -corner slow [lindex $slow_spef 0]
  read_spef -corner fast [lindex $fast_spef 0]
  puts "eco: timed with [file tail [lindex $slow_spef 0]] and [file tail [lindex $fast_spef 0]]"
} else {
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $pnr_dir/7_eco_input.spef
  read_spef $pnr_dir/7_eco_input.spef
  puts "eco: no sign-off parasitics in $::env(SIGNOFF_SPEF_DIR), timed with the router's extraction"
}
report_stage_timing 7_eco_input

# Repair
# Only a slack under the round's margin, setup or hold, is repaired. Every placed cell is locked while
# the new and resized cells are legalized, so the rest of the routing stays
# where it is.
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
if {$setup_worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_worst < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
mend_port_buffers
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
  puts [format "eco: setup %.3f ns and hold %.3f ns are above the margins, nothing to repair" $setup_worst $hold_worst]
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route the touched nets and fill again
detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $pnr_dir/reports/7_eco_legality.rpt
set antennas [check_antennas -report_file $pnr_dir/reports/7_eco_antennas.rpt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}
save_stage 7_eco

# Routed timing, with the corner parasitics of the final stage
extract_corner_parasitics 7_eco $pnr_dir/7_eco.def
report_stage_timing 7_eco
report_design_area
