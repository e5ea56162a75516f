# Routing of the changed nets alone, in a scratch copy of the layout

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The scratch session starts from the DEF: the router stops on a database
# that has been through the full flow.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $pnr_dir/9_1_connect.def
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set changed [read_lines $pnr_dir/9_1_changed_nets.txt]
set branch_lines [read_lines $pnr_dir/9_1_branch.txt]
set decode_net [$block findNet [lindex [lindex $branch_lines 0] 0]]

# Tap of the decode net
# The branch to the new inverter inputs starts on the decode net's own wire:
# its straight Metal2 or Metal3 piece nearest to the inverters. That piece
# becomes a pin of the branch here and stays the decode net's in the splice.
set x_sum 0
set y_sum 0
foreach line $branch_lines {
  set box [[$block findInst [lindex $line 1]] getBBox]
  incr x_sum [$box xCenter]
  incr y_sum [$box yCenter]
}
set goal_x [expr {$x_sum / [llength $branch_lines]}]
set goal_y [expr {$y_sum / [llength $branch_lines]}]
set tap ""
set shape [odb::new_dbShape]
set shape_itr [odb::new_dbWireShapeItr]
$shape_itr begin [$decode_net getWire]
while {[$shape_itr next $shape]} {
  if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} continue
  set box [$shape getBox]
  if {max([$box dx], [$box dy]) < [dbu 1.0]} continue
  set x [expr {max([$box xMin], min($goal_x, [$box xMax]))}]
  set y [expr {max([$box yMin], min($goal_y, [$box yMax]))}]
  set length [expr {abs($x - $goal_x) + abs($y - $goal_y)}]
  if {$tap eq "" || $length < [lindex $tap 0]} {
    set tap [list $length [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$tap eq ""} {
  error "route: [$decode_net getName] has no straight piece on Metal2 or Metal3"
}
lassign $tap length tap_layer tap_x0 tap_y0 tap_x1 tap_y1
puts [format "route: decode tap on %s from (%.3f, %.3f) to (%.3f, %.3f)" [$tap_layer getName] \
  [microns $tap_x0] [microns $tap_y0] [microns $tap_x1] [microns $tap_y1]]

# Held nets
# Every other signal net becomes a special net with its routed shapes as
# special wires, so that the router treats them as fixed and leaves every
# wire and via outside the changed nets as it is.
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string map {\\ {}} [$net getName]] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
      if {$net eq $decode_net && ![$shape isVia] && [$shape getTechLayer] eq $tap_layer &&
          [[$shape getBox] xMin] == $tap_x0 && [[$shape getBox] yMin] == $tap_y0 &&
          [[$shape getBox] xMax] == $tap_x1 && [[$shape getBox] yMax] == $tap_y1} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "route: [llength $held] nets held as special nets, $shapes shapes"

# Decode branch
# The two new inverter inputs leave the held decode net for a branch net,
# whose wiring joins the decode net when the routes are spliced back.
set branch [odb::dbNet_create $block eco_decode_branch]
foreach line $branch_lines {
  lassign $line net_name inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne $decode_net} {
    error "route: $inst_name/$pin is not on [$decode_net getName]"
  }
  $iterm disconnect
  $iterm connect $branch
}
set tap_term [odb::dbBTerm_create $branch eco_decode_tap]
$tap_term setIoType INPUT
set tap_pin [odb::dbBPin_create $tap_term]
odb::dbBox_create $tap_pin $tap_layer $tap_x0 $tap_y0 $tap_x1 $tap_y1
$tap_pin setPlacementStatus FIRM
lappend changed eco_decode_branch

# Routes
# Metal2 and Metal3 only, so that no mask above Via2 changes.
set_routing_layers -signal Metal2-Metal3
global_route -allow_congestion -congestion_report_file $pnr_dir/reports/9_2_route_congestion.rpt -verbose
detailed_route -output_drc $pnr_dir/reports/9_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -verbose 1

# Violations between the decode net and its branch, at the ends of the tap,
# are of one net once spliced, and the final stage checks the joined wires.
set file [open $pnr_dir/reports/9_2_route_drc.rpt]
set violations 0
set joined 0
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set others {}
  foreach source $sources {
    if {$source ni [list "net:[$decode_net getName]" net:eco_decode_branch]} {
      lappend others $source
    }
  }
  if {[llength $others] == 0} {
    incr joined
  } else {
    incr violations
  }
}
close $file
puts "route: $violations routing violations, $joined between the decode net and its branch"
if {$violations > 0} {
  error "route: $violations routing violations on the changed nets"
}

set out [open $pnr_dir/9_2_routed_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "route: $name has no wiring"
  }
  puts $out $name
}
close $out

# Only the changed nets' routes leave this session, so the held shapes go
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $pnr_dir/9_2_scratch.def
