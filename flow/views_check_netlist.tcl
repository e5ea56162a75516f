# Routed netlist, one corner's parasitics and one mode's constraints read back

set design grundy_xpic
set label "$::env(CHECK_CORNER) $::env(CHECK_MODE)"
set failures 0

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

set reference [open $::env(CHECK_REFERENCE)]
set expected ""
regexp -line {^instances (\d+)$} [read $reference] -> expected
close $reference
set instances [llength [get_cells *]]
if {$instances != $expected} {
  puts "FAIL netlist: $instances instances, the layout has $expected"
  incr failures
}

# Parasitics
# A driver without a load (an SRAM output that nothing reads) has no wire and
# so no SPEF net, and is not counted.
read_spef $::env(CHECK_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "FAIL spef: driver $name has loads and no parasitics"
    incr unannotated
  }
}
incr failures $unannotated

# Constraints must stand alone and read without a warning
set constraints [open $::env(CHECK_SDC)]
set text [read $constraints]
close $constraints
foreach line [split $text \n] {
  if {[regexp {^\s*source\M|\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
    puts "FAIL sdc: sources another script: [string trim $line]"
    incr failures
  }
}
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -line -nocase {^\s*(warning|error)} $log]
if {$read_failed} {
  puts "FAIL sdc: $message"
  incr failures
}
if {$warnings > 0} {
  puts "FAIL sdc: $warnings warnings while reading $::env(CHECK_SDC)"
  incr failures
}
if {[llength [all_clocks]] == 0} {
  puts "FAIL sdc: no clock"
  incr failures
}

# Clock periods against the design file's, in the functional mode
set periods {}
set expected [expr {[info exists ::env(CHECK_PERIODS)] ? $::env(CHECK_PERIODS) : ""}]
if {[llength $expected] % 2} {
  puts "FAIL sdc: no clock periods read from the design file"
  incr failures
  set expected {}
}
foreach {name period} $expected {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "FAIL sdc: no clock $name"
    incr failures
  } elseif {abs([get_property $clock period] - $period) > 1e-4} {
    puts [format "FAIL sdc: %s period %.4f ns, the design file gives %.4f ns" $name [get_property $clock period] $period]
    incr failures
  } else {
    lappend periods [format "%s %.4f ns" $name $period]
  }
}

# A path object lives only until the next search, so each slack is taken at once
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "netlist %s: setup %+.3f ns, hold %+.3f ns%s" $label $setup $hold \
  [expr {[llength $periods] ? "; [join $periods {, }] as the design file gives" : ""}]]

if {$failures > 0} {
  error "views $label: $failures failures"
}
puts "views $label: netlist, parasitics and constraints pass"
