# Final database, DEF and netlist, extracted parasitics and routed timing

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $pnr_dir/5_3_recover.odb both
set block [ord::get_db_block]

# Layout checks
check_placement -verbose -report_file_name $pnr_dir/reports/6_final_legality.rpt
set antennas [check_antennas -report_file $pnr_dir/reports/6_final_antennas.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/6_final_$net.rpt
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final

# Routed timing
extract_corner_parasitics 6_final $pnr_dir/6_final.def
report_stage_timing 6_final
report_design_area
