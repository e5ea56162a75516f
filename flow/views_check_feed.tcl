# The abstract placed in a scratch chip whose TopMetal2 mesh must reach every strap

set design grundy_xpic
set offset 100.0
set failures 0

set reference [open $::env(CHECK_REFERENCE)]
set straps {}
set die {}
foreach line [split [string trim [read $reference]] \n] {
  switch [lindex $line 0] {
    die { set die [lrange $line 1 2] }
    strap { lappend straps [lrange $line 1 end] }
  }
}
close $reference
if {$die eq "" || [llength $straps] == 0} {
  error "$::env(CHECK_REFERENCE) lacks the outline or the straps"
}

# Scratch chip of one block instance
set top_file $::env(CHECK_WORK)/feed_top.v
set top [open $top_file w]
puts $top "module feed_top (inout VDD, inout VSS);\n  $design u_block (.VDD(VDD), .VSS(VSS));\nendmodule"
close $top

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_CELL_LEF)
read_lef $::env(CHECK_ABSTRACT)
read_verilog $top_file
link_design feed_top

lassign $die width height
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $offset}] [expr {$height + 2 * $offset}]] \
  -core_area [list 40 40 [expr {$width + 2 * $offset - 40}] [expr {$height + 2 * $offset - 40}]] -site CoreSite
place_inst -name u_block -location [list $offset $offset] -status FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Chip mesh as the drop figure assumes it: VDD and VSS every 100 um, pairs 50 um apart
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 5 -pitch 100 -spacing 45 -offset 50 -starts_with POWER
define_pdn_grid -macro -instances u_block -name block -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Every crossing of a strap with a mesh line of its net must hold a via
set block [ord::get_db_block]
set origin [[$block findInst u_block] getBBox]
set x_origin [ord::dbu_to_microns [$origin xMin]]
set y_origin [ord::dbu_to_microns [$origin yMin]]
foreach net {VDD VSS} {
  set lines($net) {}
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      if {[$box isVia]} {
        lappend vias($net) $rect
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines($net) $rect
      }
    }
  }
}

array set crossings {VDD 0 VSS 0}
array set missing {VDD 0 VSS 0}
foreach strap $straps {
  lassign $strap net x0 y0 x1 y1
  set x0 [expr {$x0 + $x_origin}]
  set x1 [expr {$x1 + $x_origin}]
  set y0 [expr {$y0 + $y_origin}]
  set y1 [expr {$y1 + $y_origin}]
  foreach line $lines($net) {
    lassign $line lx0 ly0 lx1 ly1
    if {$ly0 < $y0 || $ly1 > $y1 || $lx0 > $x0 || $lx1 < $x1} {
      continue
    }
    incr crossings($net)
    set found 0
    foreach via $vias($net) {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $ly1 && $vy1 > $ly0} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missing($net)
      if {$missing($net) <= 5} {
        puts [format "FAIL feed: %s strap at x = %.2f um has no via to the mesh line at y = %.2f um" \
          $net [expr {$x0 - $x_origin}] [expr {($ly0 + $ly1) / 2 - $y_origin}]]
      }
    }
  }
}

foreach net {VDD VSS} {
  if {$crossings($net) == 0} {
    puts "FAIL feed: no $net strap crosses a mesh line"
    incr failures
  }
  incr failures $missing($net)
  puts "feed $net: [expr {$crossings($net) - $missing($net)}] of $crossings($net) crossings joined by a via"
}
if {$failures > 0} {
  error "feed: $failures failures"
}
puts "feed: pass"
