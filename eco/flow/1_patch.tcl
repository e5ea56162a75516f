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
