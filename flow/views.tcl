# Parasitics and timing model of the routed block at one corner

set design grundy_xpic
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set rcx_rules $::env(VIEWS_RCX_RULES)

# One corner a session, because with several corners loaded the timing model
# takes the slow clock-to-output at every corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set tech [ord::get_db_tech]

# Via resistance
# Every cut takes the technology LEF's resistance, as sign-off's extraction
# does. The database still holds the estimates of setRC.tcl, ten times lower.
set lef [open $::env(VIEWS_TECH_LEF)]
set layer NULL
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    puts "views: [$layer getName] $ohms ohm per cut"
  }
}
close $lef

# Parasitics
# Max and min RC are made as sign-off makes them: the nominal extraction with
# every capacitance scaled (1.12 at the slow corner, 0.88 at the fast one) and
# resistance left alone. Only the SPEF's capacitance unit changes.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set spef $views_dir/${design}_$corner.spef
write_spef $spef.nominal

set capacitance_scale $::env(VIEWS_CAPACITANCE_SCALE)
set nominal [open $spef.nominal]
set scaled [open $spef w]
set unit_found 0
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
    puts $scaled "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    set unit_found 1
    break
  }
  puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $spef.nominal
if {!$unit_found} {
  error "views: no *C_UNIT line in the extracted SPEF"
}
read_spef $spef

# Timing model
# The constraints are the functional ones without set_driving_cell, which
# would put the slow library's buffer into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set model $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.raw

# Model notes
# The chip needs the reference of the port budgets and the status of the SRAM
# models, so both go into the library's comment.
set notes {}
foreach clock {core_clk tx_clk} {
  lappend notes [format "%s port budgets count from the mean clock arrival at the registers, %.3f ns after the %s pin" \
    $clock [mean_clock_arrival $clock] $clock]
}
foreach lib $::env(VIEWS_LIBS) {
  set handle [open $lib]
  set header [read $handle 4000]
  close $handle
  if {![regexp {library\s*\(\s*(RM_\w+)\s*\)} $header -> sram]} {
    continue
  }
  set revision unknown
  set temperature unknown
  regexp {revision\s*:\s*([^;\s]+)} $header -> revision
  regexp {nom_temperature\s*:\s*([^;\s]+)} $header -> temperature
  lappend notes "SRAM model $sram, the kit's characterized view, revision $revision, at $temperature C"
}
if {[llength $notes] < 3} {
  error "views: no SRAM Liberty among $::env(VIEWS_LIBS)"
}
set raw [open $model.raw]
set text [read $raw]
close $raw
file delete $model.raw
set comment "Routed block at $corner with its clock tree. [join $notes {. }]."
if {![regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text]} {
  error "views: the timing model has no comment attribute"
}
set out [open $model w]
puts -nonewline $out $text
close $out

# Flat required times at the inputs
# The model's setup and hold arcs carry the 5% derate and no uncertainty, so
# the required times are taken with the derate and without uncertainty. They
# do not depend on the input delays, whose reference pins the model lacks.
file mkdir $views_dir/check
set flat [open $views_dir/check/flat_$corner.txt w]
set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set late [lindex [find_timing_paths -from $port -path_delay max] 0]
  set early [lindex [find_timing_paths -from $port -path_delay min] 0]
  if {$late eq "" && $early eq ""} {
    puts $flat "input $name unclocked"
  } elseif {$early eq ""} {
    # A reset is bounded by a maximum delay with hold cut, where the model
    # holds a setup arc to the synchronizer instead
    puts $flat "input $name bounded"
  } else {
    puts $flat [format "input %s %s %.4f %.4f" $name [get_name [get_property $late endpoint_clock]] \
      [expr {[get_property $late slack] + [get_property [lindex [get_property $late points] 0] arrival]}] \
      [expr {[get_property [lindex [get_property $early points] 0] arrival] - [get_property $early slack]}]]
  }
}

# Flat arrivals at the outputs
# The model's delay arcs carry no derate, so the arrivals that the check
# compares them with are taken without one too.
unset_timing_derate
foreach port [get_ports -filter "direction == output"] {
  set late [lindex [find_timing_paths -to $port -path_delay max] 0]
  set early [lindex [find_timing_paths -to $port -path_delay min] 0]
  if {$late eq "" || $early eq ""} {
    puts $flat "output [get_full_name $port] unclocked"
    continue
  }
  puts $flat [format "output %s %s %.4f %.4f" [get_full_name $port] [get_name [get_property $late endpoint_clock]] \
    [get_property [lindex [get_property $late points] end] arrival] \
    [get_property [lindex [get_property $early points] end] arrival]]
}

# Flat clock trees
# The model's clock-tree arcs give the earliest arrival at any register
# clock pin, SRAMs included, and the latest, both without derate.
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    error "views: no register is clocked by [get_name $clock]"
  }
  puts $flat [format "clock %s %.4f %.4f" [get_name $clock] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $flat
