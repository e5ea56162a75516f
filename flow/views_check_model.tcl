# Timing model read back, with one instance of the block timed

set design grundy_xpic
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set tolerance $::env(CHECK_TOLERANCE)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Ports of the routed netlist, bit by bit
set netlist [open $::env(CHECK_NETLIST)]
set text [read $netlist]
close $netlist
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $text]
set ports {}
set bits {}
foreach {-> direction msb lsb name} $declarations {
  lappend ports $direction $msb $lsb $name
  if {$msb eq ""} {
    lappend bits $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
}
if {[llength $bits] == 0} {
  error "no ports found in $::env(CHECK_NETLIST)"
}

# The wrapper links against the abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_ABSTRACT)

# Timing model in a wrapper of one instance
read_liberty $::env(CHECK_LIBERTY)
foreach bit $bits {
  if {[get_lib_pins -quiet $design/$bit] eq ""} {
    fail "liberty: no pin for port $bit"
  }
}
set port_names {}
foreach {direction msb lsb name} $ports {
  lappend port_names $name
}
foreach pin [get_lib_pins -quiet $design/*] {
  if {[get_name $pin] ni $bits && [get_name $pin] ni $port_names} {
    fail "liberty: pin [get_name $pin] is not a port"
  }
}

# The comment must state the budgets' reference and the SRAM models
set model [open $::env(CHECK_LIBERTY)]
set text [read $model]
close $model
if {![regexp {comment : "([^"]*)"} $text -> comment]} {
  set comment ""
}
foreach {pattern what} {{core_clk port budgets count from the mean clock arrival} "the core budgets' reference"
                        {tx_clk port budgets count from the mean clock arrival} "the transmit budgets' reference"
                        {SRAM model RM_IHPSG13_1P_64x64_c2_bm_bist} "the 64x64 SRAM model"
                        {SRAM model RM_IHPSG13_1P_256x32_c2_bm_bist} "the 256x32 SRAM model"} {
  if {[string first $pattern $comment] < 0} {
    fail "liberty: the comment does not state $what"
  }
}

set wrapper_file $work/wrapper_$corner.v
set wrapper [open $wrapper_file w]
set names {}
set connections {}
foreach {direction msb lsb name} $ports {
  lappend names $name
  lappend connections "    .$name\($name\)"
}
puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
foreach {direction msb lsb name} $ports {
  if {$msb eq ""} {
    puts $wrapper "  $direction $name;"
  } else {
    puts $wrapper "  $direction \[$msb:$lsb\] $name;"
  }
}
puts $wrapper "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${design}_wrapper

# Clocks, propagated, and output loads as the functional constraints give them.
# With an ideal clock the model leaves out its own clock tree, whose latency
# stands in separate clock-tree arcs.
set constraints [open $::env(CHECK_SDC)]
foreach line [split [read $constraints] \n] {
  if {[regexp {^(create_clock|set_propagated_clock|set_load)\s} $line]} {
    eval $line
  }
}
close $constraints

# Output arrivals and input required times against the flat layout's
proc arrival {port delay} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc required {port delay} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
  if {$path eq ""} {
    return ""
  }
  set arrival [get_property [lindex [get_property $path points] 0] arrival]
  if {$delay eq "max"} {
    return [expr {[get_property $path slack] + $arrival}]
  }
  return [expr {$arrival - [get_property $path slack]}]
}

set flat [open $::env(CHECK_FLAT)]
set layout_times [split [string trim [read $flat]] \n]
close $flat
foreach line $layout_times {
  lassign $line kind port clock
  if {$kind ni {input output} || $clock in {unclocked bounded}} {
    continue
  }
  if {$kind eq "output"} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
}

array set compared {input 0 output 0}
array set worst {input 0.0 output 0.0}
set latest 0.0
set bounded 0
foreach line $layout_times {
  lassign $line kind port clock layout_late layout_early
  if {$kind ni {input output}} {
    continue
  }
  if {$clock eq "bounded"} {
    incr bounded
    continue
  }
  if {$kind eq "output"} {
    set model_late [arrival $port max]
    set model_early [arrival $port min]
    set what arrival
  } else {
    set model_late [required $port max]
    set model_early [required $port min]
    set what "required time"
  }
  if {$clock eq "unclocked"} {
    if {$model_late ne ""} {
      fail "liberty: $port is clocked in the model and unclocked in the layout"
    }
    continue
  }
  if {$model_late eq "" || $model_early eq ""} {
    fail "liberty: $port has no clocked $what in the model"
    continue
  }
  foreach {edge model layout} [list late $model_late $layout_late early $model_early $layout_early] {
    set difference [expr {$model - $layout}]
    if {abs($difference) > abs($worst($kind))} {
      set worst($kind) $difference
    }
    if {abs($difference) > $tolerance} {
      fail [format "liberty: %s %s %s %.3f ns in the model, %.3f ns in the layout" $port $edge $what $model $layout]
    }
  }
  if {$kind eq "output"} {
    set latest [expr {max($latest, $model_late)}]
  }
  incr compared($kind)
}
if {$compared(output) == 0 || $compared(input) == 0} {
  fail "liberty: no output arrival or no input required time to compare"
}
puts [format "liberty %s: %d outputs, latest clock to output %.3f ns, model less layout at most %+.3f ns" \
  $corner $compared(output) $latest $worst(output)]
puts [format "liberty %s: %d inputs, required times, model less layout at most %+.3f ns; %d bounded resets not compared" \
  $corner $compared(input) $worst(input) $bounded]

# Clock-tree arcs against the flat layout's tree
# Each arc is a table over the clock pin's input slew, whose first entry
# must be at zero slew, as the flat layout's ideal clock source gives.
proc tree_delay {text clock type} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return ""
  }
  set stop [string first "pin(\"" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  foreach group [lrange [split [string map [list "timing()" \x01] $block] \x01] 1 end] {
    if {![regexp "timing_type\\s*:\\s*$type\\s*;" $group]} {
      continue
    }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $group -> template value]} {
      return ""
    }
    set axis "lu_table_template\\s*\\(\\s*$template\\s*\\)\[^\"\]*index_1\\s*\\(\\s*\"\\s*(\[-0-9.eE+\]+)"
    if {![regexp $axis $text -> first_slew] || $first_slew != 0} {
      return ""
    }
    return $value
  }
  return ""
}

set trees 0
foreach line $layout_times {
  lassign $line kind clock layout_early layout_late
  if {$kind ne "clock"} {
    continue
  }
  incr trees
  set model_early [tree_delay $text $clock min_clock_tree_path]
  set model_late [tree_delay $text $clock max_clock_tree_path]
  if {$model_early eq "" || $model_late eq ""} {
    fail "liberty: $clock has no clock-tree arc at zero slew in the model"
    continue
  }
  puts [format "liberty %s: %s clock tree %.3f to %.3f ns, layout %.3f to %.3f ns" \
    $corner $clock $model_early $model_late $layout_early $layout_late]
  foreach {edge model layout} [list earliest $model_early $layout_early latest $model_late $layout_late] {
    if {abs($model - $layout) > $tolerance} {
      fail [format "liberty: %s %s clock arrival %.3f ns in the model, %.3f ns in the layout" $clock $edge $model $layout]
    }
  }
}
if {$trees == 0} {
  fail "liberty: $::env(CHECK_FLAT) has no clock tree"
}

if {[llength $failures] > 0} {
  error "views $corner: [llength $failures] failures"
}
puts "views $corner: timing model pass"
