# Power of a routed block by instance, on an activity file of sign-off's
# workload, at the typical corner with the flow's typical extraction.
# Each instance's internal power is also read a second time with every
# register data pin held still, which leaves the part that its clock pin
# draws. Writes POWER_OUT (a table by instance) and prints the totals.

set typ_libs $::env(TYP_LIBS)
set odb $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
set sdc $::env(FUNC_SDC)
set activity $::env(POWER_ACTIVITY)
set out_file $::env(POWER_OUT)

foreach file [concat $typ_libs [list $odb $spef $sdc $activity]] {
  if {![file readable $file]} {
    error "power report: cannot read $file"
  }
}

foreach lib $typ_libs {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc
read_spef $spef
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Sign-off's activity file: one line a pin or port, "set NAME {DENSITY DUTY}"
# with the density in transitions a second and dots for the hierarchy
set activities [dict create]
set file [open $activity]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activities [string map {\\ {}} $name] [list $density $duty]
  } elseif {![regexp {^(foreach|    |\}|$)} $line]} {
    close $file
    error "power report: cannot read this line of $activity: $line"
  }
}
close $file
set annotated 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activities $name]} {
    lassign [dict get $activities $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activities $name]} {
    lassign [dict get $activities $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
if {$annotated < 0.95 * [dict size $activities]} {
  error "power report: $annotated of [dict size $activities] pins and ports of $activity found in the design"
}
puts "power report: $annotated pins and ports annotated from the activity file"

# Cell classes
proc cell_class {inst} {
  set cell [get_property $inst ref_name]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    return none
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return clock_gate
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock_tree
    }
  }
  return logic
}

set scene [sta::cmd_scene]
set rows {}
set totals [dict create]
foreach inst [sta::network_leaf_instances] {
  set class [cell_class $inst]
  if {$class eq "none"} continue
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set rows [get_full_name $inst] [list [get_property $inst ref_name] $class $internal $switching $leakage]
  dict incr totals $class 0
}

proc pin_duty {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $::activities $name]} {
    return [lindex [dict get $::activities $name] 1]
  }
  return 0.5
}

# Second reading: register and clock-gate data pins still, clocks as they are
set held 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {![dict exists $rows $name]} continue
  set class [lindex [dict get $rows $name] 1]
  if {$class ni {register clock_gate}} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [sta::is_clock $pin]} continue
    if {[get_property $pin direction] eq "input" && [string match *GATE* [get_name $pin]] && $class eq "clock_gate"} {
      set_power_activity -pins $pin -density 0 -duty [pin_duty $pin]
      incr held
      continue
    }
    if {$class eq "register"} {
      set_power_activity -pins $pin -density 0 -duty [pin_duty $pin]
      incr held
    }
  }
}
puts "power report: $held register and gate data pins held still"

set out [open $out_file w]
puts $out "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {![dict exists $rows $name]} continue
  lassign [dict get $rows $name] cell class internal switching leakage
  set clock_internal 0.0
  if {$class in {register clock_gate}} {
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
  }
  puts $out [join [list [string map {\\ {}} $name] $cell $class $internal $switching $leakage $clock_internal] \t]
}
close $out
puts "power report: wrote $out_file"
