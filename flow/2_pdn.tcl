# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps across the core

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]

# Supply nets
# VDDARRAY! is the SRAM array supply and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and vertical TopMetal1 straps, which are the block's supply
# pins. The straps are laid out from the floorplan: close VDD and VSS pairs at
# about the strap pitch in every column that is free of upright banks, so that
# every channel between banks gets a pair, and one strap over each supply
# window of each upright bank.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]

proc on_grid {microns} {
  return [format %.2f $microns]
}

proc topmetal1_strap {net center width} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr {$::core_x1 - $::core_x0}] \
    -offset [on_grid [expr {$center - $width / 2.0 - $::core_x0}]] -number_of_straps 1 -nets $net
}

# A pair is one strap set, because of two separate straps this close the
# second is dropped.
proc topmetal1_pair {center} {
  set width $::topmetal1_strap_width
  set spacing $::topmetal1_strap_spacing
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
    -pitch [expr {$::core_x1 - $::core_x0}] -number_of_straps 1 -nets {VDD VSS} \
    -offset [on_grid [expr {$center - $width - $spacing / 2.0 - $::core_x0}]]
}

# The grid takes instance names as regular expressions
proc exact_name {inst} {
  return [list "^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$"]
}

# SRAM supply windows, measured from the pin edge of the macro
set vdd_window 38.825
set array_window 45.465
set window_strap_width 6.0

# Upright banks
# Their Metal4 supply stripes run west-east, so a strap crosses every stripe
# of its window and joins it by a via stack. The windows are 38.8 um (VDD!)
# and 18.9 um (VDDARRAY!) wide, so regular straps would miss some of them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_bank_master} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set width [microns [$box getDX]]
  set centers [list VDD [expr {$vdd_window / 4.0}] VSS [expr {$vdd_window * 3.0 / 4.0}] \
    VDD [expr {($array_window + $width) / 2.0}]]
  foreach {net center} $centers {
    if {[$inst getOrient] eq "R90"} {
      set center [expr {$width - $center}]
    }
    topmetal1_strap $net [expr {$x0 + $center}] $window_strap_width
  }
  lappend banks [list [expr {$x0 - $macro_halo}] [expr {$x0 + $width + $macro_halo}]]

  define_pdn_grid -name "bank_[$inst getId]" -macro -instances [exact_name $inst] -halo 0 -grid_over_boundary
  add_pdn_connect -grid "bank_[$inst getId]" -layers {Metal4 TopMetal1}
}

# Strap pairs in the free columns
set free_start $core_x0
foreach bank [lsort -real -index 0 $banks] {
  lassign $bank bank_x0 bank_x1
  lappend columns [list $free_start $bank_x0]
  set free_start $bank_x1
}
lappend columns [list $free_start $core_x1]
foreach column $columns {
  lassign $column x0 x1
  set pairs [expr {max(1, round(($x1 - $x0) / $topmetal1_strap_pitch))}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    topmetal1_pair [expr {$x0 + ($pair + 0.5) * ($x1 - $x0) / $pairs}]
  }
}

# A pair in the gap east of the history banks, which share their x, because
# no column pair reaches the rows there
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $history_master} continue
  set history_x1 [microns [[$inst getBBox] xMax]]
  set next_x0 $core_x1
  foreach bank $banks {
    set bank_x0 [expr {[lindex $bank 0] + $macro_halo}]
    if {$bank_x0 > $history_x1 && $bank_x0 < $next_x0} {
      set next_x0 $bank_x0
    }
  }
  topmetal1_pair [expr {($history_x1 + $next_x0) / 2.0}]
  break
}

# History banks
# Their stripes run north-south, so Metal5 straps cross them, two in the VDD!
# band and two in the VDDARRAY! band, and join the TopMetal1 straps above.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $history_master} continue
  set grid "history_[$inst getId]"
  set height [microns [[$inst getBBox] getDY]]
  define_pdn_grid -name $grid -macro -instances [exact_name $inst] -halo 0 -grid_over_boundary
  set array_band [expr {$height - $array_window}]
  set centers [list VDD [expr {$vdd_window / 4.0}] VSS [expr {$vdd_window * 3.0 / 4.0}] \
    VDD [expr {$array_window + $array_band / 4.0}] VSS [expr {$array_window + $array_band * 3.0 / 4.0}]]
  foreach {net center} $centers {
    if {[$inst getOrient] eq "MX"} {
      set center [expr {$height - $center}]
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $window_strap_width -pitch [expr {2 * $height}] \
      -offset [on_grid [expr {$center - $window_strap_width / 2.0}]] -nets $net
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

set rows_before [llength [$block getRows]]
set row_length_before 0
foreach row [$block getRows] {
  incr row_length_before [[$row getBBox] getDX]
}

pdngen

# Core Metal5 straps
# They go in over the finished grid, because with Metal5 straps in the core
# grid the generator left the rails of a strap's own net within two rows of it
# without a via, in every column, and stopped. Each strap lies midway between
# two rails, on the first such line near its nominal place that keeps clear of
# the Metal5 shapes already there, the via stacks of the rails and the banks
# included. It then crosses the upright banks unbroken, since their
# blockages stop at Metal4, and no strap ends beside a bank.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] getDY]]

proc metal5_boxes {net_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $::metal5} continue
          lappend boxes [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
        }
      } elseif {[$sbox getTechLayer] eq $::metal5} {
        lappend boxes [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# A line is clear when no Metal5 shape of the other net comes within the
# spacing, and every shape of its own net either overlaps it or keeps the
# spacing too, since a narrower gap to its own net is a spacing fault as well.
proc clear_of {net_name y0 y1} {
  set gap [dbu $::metal5_strap_spacing]
  foreach {net boxes} $::metal5_shapes {
    foreach box $boxes {
      lassign $box box_y0 box_y1
      set apart [expr {max($box_y0 - $y1, $y0 - $box_y1)}]
      if {$apart >= $gap} continue
      if {$net eq $net_name && $apart < 0} continue
      return 0
    }
  }
  return 1
}

set metal5_shapes [list VDD [metal5_boxes VDD] VSS [metal5_boxes VSS]]
set rails [expr {int(round(($core_y1 - $core_y0) / $row_height))}]
set metal5_straps {}
set index 0
for {set nominal $metal5_strap_first_row} {$nominal < $rails - 1} {incr nominal $metal5_strap_rows} {
  set net_name [expr {$index % 2 ? "VDD" : "VSS"}]
  incr index
  set found 0
  foreach step {0 -1 1 -2 2 -3 3} {
    set row [expr {$nominal + $step}]
    if {$row < 1 || $row > $rails - 2} continue
    set y [expr {$core_y0 + ($row + 0.5) * $row_height}]
    set y0 [dbu [expr {$y - $metal5_strap_width / 2.0}]]
    set y1 [dbu [expr {$y + $metal5_strap_width / 2.0}]]
    if {[clear_of $net_name $y0 $y1]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "pdn: no clear line for the $net_name Metal5 strap within 3 rows of row $nominal"
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $metal5 [$core xMin] $y0 [$core xMax] $y1 STRIPE
  lappend metal5_straps [list $net_name $y $step]
}
set moved 0
foreach strap $metal5_straps {
  if {[lindex $strap 2] != 0} {
    incr moved
  }
}
puts [format "pdn: %d Metal5 straps, %d of them moved off their nominal row" [llength $metal5_straps] $moved]

# Metal5 to TopMetal1 vias, by a second pass over the wires now in place
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name metal5_joins
add_pdn_connect -grid metal5_joins -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Supply checks
# The generator drops rows whose rails it cannot reach, and the nets then
# still read as connected, so the rows are counted as well.
set row_length_after 0
foreach row [$block getRows] {
  incr row_length_after [[$row getBBox] getDX]
}
if {[llength [$block getRows]] != $rows_before || $row_length_after != $row_length_before} {
  error [format "pdn: the grid removed rows, %d of %.2f um before and %d of %.2f um after" \
    $rows_before [microns $row_length_before] [llength [$block getRows]] [microns $row_length_after]]
}
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $pnr_dir/reports/2_pdn_$net.rpt
}

save_stage 2_pdn
