# Worst setup slack by class of endpoint, at placement (estimated wires) or
# on a routed block (with the SPEF files given), for the run records

source [file join [file dirname [info script]] settings.tcl]

set classes {
  "tap write-back into bank_data"   {gen_lane*.u_mac_lane.bank_data*}
  "lane multipliers"                {gen_lane*.u_mac_lane.product_k*}
  "lane tap operands"               {gen_lane*.u_mac_lane.tap_operand*}
  "correlation multiplier"          {u_decorrelator.u_correlation_multiplier.*}
  "correlation word"                {u_decorrelator.correlation_word*}
  "penalty multiplier"              {u_decorrelator.u_penalty_multiplier.*}
  "update products"                 {u_tap_update.u_product.*}
  "SRAM read into its register"     {*.read_data*}
}

set ::clock_tree_built [expr {$::env(CLASS_STAGE) ne "place"}]
read_corner_libraries
read_db $::env(CLASS_ODB)
read_constraints
if {$::env(CLASS_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(CLASS_SPEF_SLOW)
  read_spef -corner fast $::env(CLASS_SPEF_FAST)
}

proc class_slack {pattern} {
  set pins [get_pins -quiet -hierarchical $pattern/D]
  if {[llength $pins] == 0} {
    error "class timing: no register pin matches $pattern/D"
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

foreach {label pattern} $classes {
  puts [format "class %-34s %+.3f ns" $label [class_slack $pattern]]
}

# Clock gates: the enable's setup at each gate cell
set gates [get_pins -quiet -hierarchical *u_*gate.u_cell/GATE]
if {[llength $gates] == 0} {
  error "class timing: no clock gate enable found"
}
set worst ""
foreach pin $gates {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts [format "class %-34s %+.3f ns (%s, %d gates)" "clock gate enables" $worst $worst_pin [llength $gates]]
puts [format "class %-34s %+.3f ns" "all" [worst_slack max]]
