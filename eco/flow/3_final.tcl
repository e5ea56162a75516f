# Final database, DEF and netlist of the ECO, with its checks and timing

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set ::clock_tree_built 1
read_corner_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $pnr_dir/9_2_route.def
read_constraints
set block [ord::get_db_block]

# Layout checks
# The router's own check runs on the joined wires: the scratch session saw
# each decode net and its branch as two nets.
check_placement -verbose -report_file_name $pnr_dir/reports/9_final_legality.rpt
detailed_route -check_only -output_drc $pnr_dir/reports/9_final_drc.rpt -verbose 0
set file [open $pnr_dir/reports/9_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "final: $violations routing violations"
}
set antennas [check_antennas -report_file $pnr_dir/reports/9_final_antennas.rpt]
if {$antennas > 0} {
  error "final: $antennas antenna violations"
}
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/9_final_$net.rpt
}

save_stage 9_final

# Routed timing of the whole block
extract_corner_parasitics 9_final $pnr_dir/9_final.def
report_stage_timing 9_final
report_design_area

# Paths through the new gates, to the lanes' bank registers
set bank_pins [get_pins -hierarchical {gen_lane*.u_mac_lane.bank_*/D}]
report_checks -path_delay max -through [get_pins {spare_g*/X spare_g*/Y}] -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $pnr_dir/reports/9_final_spares.rpt
report_checks -path_delay min -through [get_pins {spare_g*/X spare_g*/Y}] -group_path_count 10 -digits 3 \
  >> $pnr_dir/reports/9_final_spares.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/reports/9_final_electrical.rpt
