# Floorplan: die and core, tracks, macros, keep-outs, pins, scan flops and bus bands

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins
# Every flop becomes its scan twin before the core is sized, so the core is
# sized from the scan-inserted netlist.
source [file join [file dirname [info script]] scan_swap.tcl]

# Core size from the netlist's area and the planned spares
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Planned spare area
# One group is its gates, its flop and enough ties for every low input at
# the fanout limit, plus the tiehi of the flop's reset.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no cell $name in the views"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set group_area [master_area $spare_flop]
set low_inputs 1
foreach {master kind count} $spare_gates {
  set group_area [expr {$group_area + $count * [master_area $master]}]
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr low_inputs $count
    }
  }
}
set group_area [expr {$group_area + ceil(double($low_inputs) / $spare_tie_fanout) * [master_area $spare_tie_low] \
  + [master_area $spare_tie_high]}]
set spare_area [expr {$spare_groups_planned * $group_area}]
puts [format "floorplan: %d spare groups planned, %.1f um2 each, %.0f um2" $spare_groups_planned $group_area $spare_area]

# A fixed outline is the four-lane drop-in, and the utilization that this
# netlist starts at is reported against the 52% that sized it. A derived one
# is sized here at the target utilization and ratio.
if {$outline eq "fixed"} {
  set rows $core_rows
  set sites $core_sites
} elseif {$outline eq "derived"} {
  set core_area [expr {($cell_area + $spare_area + $macro_area) / $target_utilization}]
  set rows [expr {int(round(sqrt($core_area / $die_aspect) / $row_height))}]
  set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
} else {
  error "floorplan: outline is fixed or derived, not $outline"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set start_utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, spares %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $spare_area $macro_area $core_width $core_height $rows $sites]
puts [format "floorplan: starting utilization %.1f%% of the core (the outline was sized at %.0f%%)" \
  [expr {100.0 * $start_utilization}] [expr {100.0 * $target_utilization}]]

# Margins keep the die's ratio, on the row and site grid that the core starts on
set core_margin_y [expr {$core_margin_rows * $row_height}]
set core_margin_x [expr {round($die_aspect * $core_margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' pin grid, which the die margins keep in step
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1

set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set third [expr {($core_x1 - $core_x0) / 3.0}]
set west_third_end [expr {$core_x0 + $third}]
set east_third_start [expr {$core_x0 + 2.0 * $third}]

# Macros
# Positions snap down to the site and row grid so that rows end cleanly at a macro.
proc snap_x {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}

proc snap_y {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

proc find_macro {master_name path_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string match $path_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $path_pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu [snap_x $x]] [dbu [snap_y $y]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-4s at %.2f %.2f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
}

set bank_master [$db findMaster $tap_bank_master]
set bank_width [microns [$bank_master getHeight]]
set bank_height [microns [$bank_master getWidth]]
set history_width [microns [[$db findMaster $history_master] getWidth]]
set history_height [microns [[$db findMaster $history_master] getHeight]]
set bank_y [expr {$core_y0 + ($core_y1 - $core_y0 - $bank_height) / 2.0}]

# Tap banks
# The layout's arrangement runs west from the east strip and must place every
# bank that the netlist has, so the floorplan stops rather than guess one.
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_bank_master &&
      [string match "gen_lane*u_mac_lane*u_bank*" [string map {\\ {}} [$inst getName]]]} {
    incr lanes
  }
}
if {[llength $bank_arrangement] != 3 * $lanes} {
  error "floorplan: the $layout arrangement places [expr {[llength $bank_arrangement] / 3}] tap banks, the netlist has $lanes"
}

# The SRAM pins sit on the bottom edge of the LEF view, so R90 turns them to
# the east and R270 to the west.
set x [expr {$core_x1 - $east_strip - $bank_width}]
foreach {lane orient gap} $bank_arrangement {
  set inst [find_macro $tap_bank_master "gen_lane?$lane?*u_mac_lane*u_bank*"]
  put_macro $inst $x $bank_y $orient
  set x [expr {$x - $gap - $bank_width}]
}

set correlation_x [expr {$west_third_end - $correlation_gap - $bank_width}]
put_macro [find_macro $tap_bank_master "*u_decorrelator*u_correlation_bank*"] \
  $correlation_x $bank_y R270

# The history banks sit in the corners, flush with the core, so no sliver of
# rows is left between them and the edges.
put_macro [find_macro $history_master "*u_decorrelator*u_history1*"] \
  $core_x0 [expr {$core_y1 - $history_height}] R0
put_macro [find_macro $history_master "*u_decorrelator*u_history2*"] \
  $core_x0 $core_y0 MX

# Every macro inside the core, on the manufacturing grid and clear of the others
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs
# Rows are cut back around each macro by the halo, which keeps cells off its pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Fixed pins first, then the streams spread over their stretch of edge.
proc put_pin {name edge position layer} {
  switch $edge {
    north { set location [list $position [microns [[$::block getDieArea] yMax]]] }
    south { set location [list $position [microns [[$::block getDieArea] yMin]]] }
    west { set location [list [microns [[$::block getDieArea] xMin]] $position] }
    east { set location [list [microns [[$::block getDieArea] xMax]] $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

set bus_x0 [expr {$west_third_end + $bus_end_margin}]
set bus_pitch [expr {($third - 2.0 * $bus_end_margin) / 128.0}]
for {set bit 0} {$bit < 128} {incr bit} {
  set x [expr {$bus_x0 + ($bit + 0.5) * $bus_pitch}]
  put_pin "tx_bus_in\[$bit\]" north $x $pin_layer_vertical
  put_pin "tx_bus_out\[$bit\]" south $x $pin_layer_vertical
}
put_pin tx_clk north [expr {$bus_x0 + 64 * $bus_pitch}] $pin_layer_vertical
put_pin scan_tx_in north [expr {$bus_x0 - 2.0}] $pin_layer_vertical
put_pin tx_rst_n north [expr {$bus_x0 - 5.0}] $pin_layer_vertical
put_pin scan_tx_out south [expr {$bus_x0 - 2.0}] $pin_layer_vertical

# The core clock enters at the middle of the west edge, where its tree is rooted.
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
put_pin core_clk west $middle_y $pin_layer_horizontal
put_pin core_rst_n west [expr {$middle_y + 4.0}] $pin_layer_horizontal
put_pin scan_en west [expr {$middle_y - 4.0}] $pin_layer_horizontal
put_pin test_mode west [expr {$middle_y - 8.0}] $pin_layer_horizontal

# Chain i runs through the i-th band of flops from the south, so its ports are
# spread in that order over the west edge between the history banks.
set open_y0 [expr {$core_y0 + $history_height + $macro_halo}]
set open_y1 [expr {$core_y1 - $history_height - $macro_halo}]
set band_height [expr {($open_y1 - $open_y0) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set y [expr {$open_y0 + ($chain + 0.5) * $band_height}]
  put_pin "scan_in\[$chain\]" west [expr {$y + 2.0}] $pin_layer_horizontal
  put_pin "scan_out\[$chain\]" west [expr {$y - 2.0}] $pin_layer_horizontal
}

# Pins by the layout's source
# A fixed pin counts as occupied, and so does every stream pin once placed.
set placed_pins 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$pin_source eq "drop_in"} {
  # Every pin keeps its place in the drop-in reference, release 2.0's at four
  # lanes and release 4.0's at five, for the chip as a drop-in. In release 2.0
  # the stream pins were chosen by the pin placer within 150 um of the middle
  # of the west and east edges, and the pins above by these rules up to the
  # snapping of a pin that falls between two tracks (core_clk, one Metal3
  # track); release 4.0 placed its pins by the edge rules below. All are read
  # from the drop-in reference that the project's drop-in check compares
  # against, and the rules stay as the way they were first derived.
  set reference_pins [exec python3 -c {
import json, sys
reference = json.load(open(sys.argv[1]))
units = reference["units"]
x0, y0, x1, y1 = reference["die"]
for name, pin in sorted(reference["pins"].items()):
    if pin["use"] != "SIGNAL":
        continue
    x, y, orient = pin["positions"][0]
    layer = pin["shapes"][0][0]
    if x <= x0 + 1000:
        edge, position = "west", y
    elif x >= x1 - 1000:
        edge, position = "east", y
    elif y <= y0 + 1000:
        edge, position = "south", x
    else:
        edge, position = "north", x
    print(name, edge, position / units, layer)
} [file join $flow_dir .. checks reference $drop_in_reference]]
  foreach {name edge position layer} $reference_pins {
    put_pin $name $edge $position $layer
    incr placed_pins
  }
  if {$placed_pins != $signal_ports} {
    error "floorplan: $placed_pins signal pins in the drop-in reference for $signal_ports signal ports"
  }
} elseif {$pin_source eq "edge_rules"} {
  # The receive stream takes the west edge upwards from just above the clock
  # and reset pins, stepping over the scan ports, and the output stream the
  # east edge about its middle, both in port order.
  proc stream_pins {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        lappend names [list $base $bit $name]
      } else {
        lappend names [list $name -1 $name]
      }
    }
    set ordered {}
    foreach entry [lsort -index 1 -integer [lsort -index 0 $names]] {
      lappend ordered [lindex $entry 2]
    }
    return $ordered
  }

  proc edge_pin_positions {edge} {
    set positions {}
    foreach bterm [$::block getBTerms] {
      foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} continue
        set box [$pin getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set die [$::block getDieArea]
        if {$edge eq "west" && $x < [microns [$die xMin]] + 1.0} { lappend positions $y }
        if {$edge eq "east" && $x > [microns [$die xMax]] - 1.0} { lappend positions $y }
      }
    }
    return $positions
  }

  proc place_stream {names edge first_y} {
    set taken [edge_pin_positions $edge]
    set y $first_y
    foreach name $names {
      while {1} {
        set clear 1
        foreach other $taken {
          if {abs($other - $y) < $::stream_pin_clearance} {
            set clear 0
            break
          }
        }
        if {$clear} break
        set y [expr {$y + $::stream_pin_pitch}]
      }
      put_pin $name $edge $y $::pin_layer_horizontal
      lappend taken $y
      set y [expr {$y + $::stream_pin_pitch}]
    }
    return $y
  }

  set receive [concat [stream_pins s_axis_tdata*] [stream_pins s_axis_tuser*] s_axis_tvalid s_axis_tready]
  set output [concat [stream_pins m_axis_tdata*] [stream_pins m_axis_tuser*] m_axis_tvalid m_axis_tready]
  set last_y [place_stream $receive west [expr {$middle_y + 10.0}]]
  if {$last_y > $open_y1} {
    error "floorplan: the receive stream runs past the history bank to $last_y um"
  }
  place_stream $output east [expr {$middle_y - [llength $output] * $stream_pin_pitch / 2.0}]

  set placed_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        incr placed_pins
        break
      }
    }
  }
  if {$placed_pins != $signal_ports} {
    error "floorplan: the edge rules placed $placed_pins of $signal_ports signal pins"
  }
} else {
  error "floorplan: pin source is drop_in or edge_rules, not $pin_source"
}

# Bus bands
# Each bus stage is fenced into a band of rows at its own edge of the middle
# third, so the bus keeps its bit order and the stage stays next to its pins.
# A port may reach its flop through a buffer or two.
proc bus_flop {net side depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set buffer [expr {$depth > 0 && [string match *_buf_* [$master getName]]}]
    if {$side eq "in" && [$iterm isInputSignal]} {
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {$buffer} {
        set flop [bus_flop [[$inst findITerm X] getNet] in [expr {$depth - 1}]]
        if {$flop ne ""} {
          return $flop
        }
      }
    }
    if {$side eq "out" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        return $inst
      }
      if {$buffer} {
        return [bus_flop [[$inst findITerm A] getNet] out [expr {$depth - 1}]]
      }
    }
  }
  return ""
}

proc bus_flops {port_pattern side} {
  set flops {}
  foreach port [get_ports $port_pattern] {
    set net [[$::block findBTerm [get_full_name $port]] getNet]
    set flop [bus_flop $net $side 2]
    if {$flop ne ""} {
      lappend flops $flop
    }
  }
  return $flops
}

proc fence {name x0 y0 x1 y1 insts {type EXCLUSIVE}} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

set band [expr {$bus_band_rows * $row_height}]
set stage1 [bus_flops tx_bus_in* in]
set stage2 [bus_flops tx_bus_out* out]
if {[llength $stage1] != 128 || [llength $stage2] != 128} {
  error "floorplan: found [llength $stage1] and [llength $stage2] bus flops, expected 128 and 128"
}
fence bus_stage1 $west_third_end [expr {$core_y1 - $band}] $east_third_start $core_y1 $stage1
fence bus_stage2 $west_third_end $core_y0 $east_third_start [expr {$core_y0 + $band}] $stage2

# Tap bank read registers
# Each bank's read data flops are held to the strip in front of its pins, over
# the bank's height, since the placer otherwise pulls a lane's flops towards
# its arithmetic, round the back of a bank whose pins face away from it. At
# four lanes the strips of a facing pair are one and the same. Other cells may
# still use the strip.
set strips {}
set strip_width [expr {$bank_channel - 2.0 * $macro_halo}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_bank_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![string match "gen_lane*" $name]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $strip_width}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $strip_width}]
  }
  set wrapper "[string range $name 0 [expr {[string last . $name] - 1}]]."
  set flops {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock] &&
        [string first $wrapper [string map {\\ {}} [$cell getName]]] == 0} {
      lappend flops $cell
    }
  }
  lappend strips [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]] $flops]
}

# The two strips of a pair differ by the snapping of the banks, so strips
# that overlap become one
set merged {}
foreach strip [lsort -real -index 0 $strips] {
  lassign $strip x0 y0 x1 y1 flops
  lassign [lindex $merged end] last_x0 last_y0 last_x1 last_y1 last_flops
  if {[llength $merged] > 0 && $x0 < $last_x1} {
    set merged [lreplace $merged end end [list $last_x0 [expr {min($y0, $last_y0)}] [expr {max($x1, $last_x1)}] \
      [expr {max($y1, $last_y1)}] [concat $last_flops $flops]]]
  } else {
    lappend merged $strip
  }
}
set index 0
foreach strip $merged {
  lassign $strip x0 y0 x1 y1 flops
  fence "bank_registers_$index" $x0 $y0 $x1 $y1 $flops INCLUSIVE
  incr index
}

# Planned use by region
# The input side and the decorrelation cluster fill the west third. The lanes
# spread over the east half of the middle third and the east third, so the
# rest of the logic is weighed against the rows of both together. Bus cells
# are left out, since their bands hold them.
proc row_area {x0 x1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
    if {$overlap > 0} {
      set area [expr {$area + $overlap * [microns [$box getDY]]}]
    }
  }
  return $area
}

set west_units {u_stream_in u_config_regs u_decorrelator u_error_unit u_core_reset}
set bus_units {u_tx_bus_pipe u_tx_reset}
set west_cells 0.0
set east_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$unit in $west_units} {
    set west_cells [expr {$west_cells + $area}]
  } elseif {$unit ni $bus_units} {
    set east_cells [expr {$east_cells + $area}]
  }
}
set west_rows [row_area $core_x0 $west_third_end]
set east_rows [expr {[row_area $west_third_end $core_x1] - 2.0 * $third * $band}]
puts [format "floorplan: west third %.0f um2 of cells on %.0f um2 of rows, %.1f%%" \
  $west_cells $west_rows [expr {100.0 * $west_cells / $west_rows}]]
puts [format "floorplan: middle and east thirds %.0f um2 of cells on %.0f um2 of rows, %.1f%%" \
  $east_cells $east_rows [expr {100.0 * $east_cells / $east_rows}]]

save_stage 1_floorplan
