# Abstract and timing model read back, and one instance of the block timed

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

# Abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_ABSTRACT)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(CHECK_ABSTRACT) has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract: class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne "TopMetal1"} {
      fail "abstract: supply pin $name on {$layers}, not on TopMetal1 alone"
    }
    lappend supply_pins $name
  } else {
    if {[llength $layers] == 0} {
      fail "abstract: pin $name has no shape"
    }
    lappend signal_pins $name
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fail "abstract: supply pins are {$supply_pins}, not VDD and VSS"
}
foreach bit $bits {
  if {$bit ni $signal_pins} {
    fail "abstract: no pin for port $bit"
  }
}
foreach pin $signal_pins {
  if {$pin ni $bits} {
    fail "abstract: pin $pin is not a port of the netlist"
  }
}

# Every layer from Metal1 to Metal5 blocked over the whole block, TopMetal1 left open
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
  if {$layer eq "TopMetal1"} {
    fail "abstract: blockage on TopMetal1"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked} {
    fail "abstract: $layer is not blocked over the whole block"
  }
}
puts [format "abstract: %.2f x %.2f um, %d signal pins, supply pins on TopMetal1" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $signal_pins]]

# Timing model in a wrapper of one instance
read_liberty $::env(CHECK_LIBERTY)
foreach bit $bits {
  if {[get_lib_pins -quiet $design/$bit] eq ""} {
    fail "liberty: no pin for port $bit"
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

# Arrivals at the outputs against the flat layout's at the same corner
proc arrival {port delay} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set flat [open $::env(CHECK_FLAT)]
set layout_arrivals [split [string trim [read $flat]] \n]
close $flat
foreach line $layout_arrivals {
  lassign $line port clock
  if {$clock ne "unclocked"} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

set compared 0
set worst_difference 0.0
set latest 0.0
foreach line $layout_arrivals {
  lassign $line port clock layout_late layout_early
  set model_late [arrival $port max]
  set model_early [arrival $port min]
  if {$clock eq "unclocked"} {
    if {$model_late ne ""} {
      fail "liberty: $port is clocked in the model and unclocked in the layout"
    }
    continue
  }
  if {$model_late eq "" || $model_early eq ""} {
    fail "liberty: $port has no clocked arrival in the model"
    continue
  }
  foreach {kind model layout} [list late $model_late $layout_late early $model_early $layout_early] {
    set difference [expr {$model - $layout}]
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
    }
    if {abs($difference) > $tolerance} {
      fail [format "liberty: %s %s arrival %.3f ns in the model, %.3f ns in the layout" $port $kind $model $layout]
    }
  }
  set latest [expr {max($latest, $model_late)}]
  incr compared
}
if {$compared == 0} {
  fail "liberty: no output arrival to compare"
}
puts [format "liberty %s: %d outputs, latest clock to output %.3f ns, model less layout at most %+.3f ns" \
  $corner $compared $latest $worst_difference]

if {[llength $failures] > 0} {
  error "views $corner: [llength $failures] failures"
}
puts "views $corner: abstract and timing model pass"
