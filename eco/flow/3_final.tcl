# Final database of the ECO, its DEF and netlist, extraction and routed timing

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set ::clock_tree_built 1
open_stage $pnr_dir/8_2_repair.odb both
set block [ord::get_db_block]

check_placement -verbose -report_file_name $pnr_dir/reports/8_final_legality.rpt
set antennas [check_antennas -report_file $pnr_dir/reports/8_final_antennas.rpt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/8_final_$net.rpt
}
save_stage 8_final

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/8_final.spef
read_spef $pnr_dir/8_final.spef
report_stage_timing 8_final
report_design_area
