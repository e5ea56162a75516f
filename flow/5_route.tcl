# Routing: global route, setup repair on its wires, antennas, fill and detailed route

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $pnr_dir/4_cts.odb both
set block [ord::get_db_block]
bar_removed_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Congestion is judged here. A route that overflows stops the stage, since
# detailed routing would only spend hours on it.
global_route -congestion_report_file $pnr_dir/reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# Setup on global-route wires, with the routes of the touched nets redone
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_global_route_repaired

# Detailed routing starts only with setup within 5% of the period, since a
# wider miss would need new placement rather than routing
set worst [worst_slack max]
set period [get_property [get_clocks core_clk] period]
if {$worst < -0.05 * $period} {
  error [format "route: setup misses by %.3f ns on global routes, over 5%% of the period" [expr {-$worst}]]
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $pnr_dir/reports/5_route_legality.rpt

# Fill before detailed routing, plain fill only, because decap cells break
# the Metal1 spacing rule M1.b. The router refills the gaps it opens for
# antenna diodes from the spacer cells that are not barred, so decap cells
# are barred as well.
set_dont_use $decap_cells
filler_placement $fill_cells
global_connect
check_supply_pins
write_db $pnr_dir/5_1_global_route.odb

# Spare outputs
# Every open spare output keeps a Via1 site free of other nets' Metal2 while
# the block is routed, so that a later metal-only fix can reach it. The
# keep-outs go in after the last placement change and come out before the
# database is saved, so the routed block carries no obstruction.
source [file join $flow_dir spare_keepout.tcl]
spare_keepout_add $block

# Detailed route
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -verbose 1
spare_keepout_remove $block
save_stage 5_route

estimate_parasitics -global_routing
report_stage_timing 5_route
