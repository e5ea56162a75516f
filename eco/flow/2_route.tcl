# Routing of the changed nets alone, in a scratch copy of the layout

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The scratch session starts from the DEF: the router stops on a database
# that has been through the full flow.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $pnr_dir/9_1_cut.def
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set changed [read_lines $pnr_dir/9_1_changed_nets.txt]
set branch_lines [read_lines $pnr_dir/9_1_branch.txt]
set shape [odb::new_dbShape]
set shape_itr [odb::new_dbWireShapeItr]

# Taps of the decode nets
# Each branch starts on its decode net's own wire: the straight Metal2 or
# Metal3 piece nearest to the new inputs. That piece becomes a pin of the
# branch here and stays the decode net's in the splice.
set trunks [lsort -unique [lmap line $branch_lines {lindex $line 0}]]
set taps [dict create]
foreach trunk_name $trunks {
  set trunk [$block findNet $trunk_name]
  set x_sum 0
  set y_sum 0
  set count 0
  foreach line $branch_lines {
    if {[lindex $line 0] ne $trunk_name} continue
    set box [[$block findInst [lindex $line 1]] getBBox]
    incr x_sum [$box xCenter]
    incr y_sum [$box yCenter]
    incr count
  }
  set goal_x [expr {$x_sum / $count}]
  set goal_y [expr {$y_sum / $count}]
  set tap ""
  $shape_itr begin [$trunk getWire]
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
    error "route: $trunk_name has no straight piece on Metal2 or Metal3"
  }
  dict set taps $trunk_name [lrange $tap 1 end]
  lassign $tap length layer x0 y0 x1 y1
  puts [format "route: %s tapped on %s from (%.3f, %.3f) to (%.3f, %.3f), %.1f um from its new inputs" $trunk_name \
    [$layer getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1] [microns $length]]
}

# Held nets
# Every other signal net becomes a special net with its routed shapes as
# special wires, so that the router treats them as fixed and leaves every
# wire and via outside the changed nets as it is.
set held {}
set shapes 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[$net isSpecial] || $name in $changed} continue
  set tap {}
  if {[dict exists $taps $name]} {
    set tap [dict get $taps $name]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
      if {$tap ne {} && ![$shape isVia] && [$shape getTechLayer] eq [lindex $tap 0] &&
          [list [[$shape getBox] xMin] [[$shape getBox] yMin] [[$shape getBox] xMax] [[$shape getBox] yMax]] eq [lrange $tap 1 end]} continue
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

# Branches
# The new inputs on a decode net leave it for a branch net, whose wiring
# joins the decode net when the routes are spliced back.
set branch_nets {}
foreach trunk_name $trunks {
  set trunk [$block findNet $trunk_name]
  set branch [odb::dbNet_create $block eco_branch_[llength $branch_nets]]
  foreach line $branch_lines {
    lassign $line net_name inst_name pin
    if {$net_name ne $trunk_name} continue
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne $trunk} {
      error "route: $inst_name/$pin is not on $trunk_name"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  lassign [dict get $taps $trunk_name] layer x0 y0 x1 y1
  set tap_term [odb::dbBTerm_create $branch eco_tap_[llength $branch_nets]]
  $tap_term setIoType INPUT
  set tap_pin [odb::dbBPin_create $tap_term]
  odb::dbBox_create $tap_pin $layer $x0 $y0 $x1 $y1
  $tap_pin setPlacementStatus FIRM
  lappend branch_nets [list [$branch getName] $trunk_name]
  lappend changed [$branch getName]
}
set out [open $pnr_dir/9_2_branches.txt w]
foreach pair $branch_nets {
  puts $out $pair
}
close $out

# Spare outputs
# Every open spare output keeps a Via1 site free of the new wires, as in the
# block's own routing, so that the spares left stay reachable.
source [file join $flow_dir spare_keepout.tcl]
spare_keepout_add $block

# Routes
# Metal2 and Metal3 only, so that no mask above Via2 changes.
set_routing_layers -signal Metal2-Metal3
global_route -allow_congestion -congestion_report_file $pnr_dir/reports/9_2_route_congestion.rpt -verbose
detailed_route -output_drc $pnr_dir/reports/9_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -verbose 1
spare_keepout_remove $block

# Violations between a decode net and its branch, at the ends of the tap,
# are of one net once spliced, and the final stage checks the joined wires.
# Those between held shapes and the keepouts alone involve no new wire and
# are gone with the keepouts; the final stage checks those wires too.
set joined_nets {}
set routed_nets {}
foreach pair $branch_nets {
  lassign $pair branch trunk
  lappend joined_nets "net:$trunk" "net:$branch"
}
foreach name $changed {
  lappend routed_nets "net:$name"
}
set file [open $pnr_dir/reports/9_2_route_drc.rpt]
set violations 0
set joined 0
set held_only 0
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set sources [lsort -unique $sources]
  set new_wire 0
  set outside 0
  foreach source $sources {
    if {$source in $routed_nets} {
      set new_wire 1
    }
    if {$source ni $joined_nets} {
      set outside 1
    }
  }
  if {!$outside} {
    incr joined
  } elseif {!$new_wire && [lsearch -glob $sources {net:eco_branch_*}] < 0} {
    incr held_only
  } else {
    incr violations
    puts "route: violation between $sources"
  }
}
close $file
puts "route: $violations routing violations on the new wires, $joined between a decode net and its branch,\
  $held_only between held shapes and keepouts alone"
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
