# Spare cells: groups placed by reach from the configuration registers and over the rows

source [file join [file dirname [info script]] settings.tcl]

open_stage $pnr_dir/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $pnr_dir/reports

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# What the planner reaches
# Rows are already cut around the macros. The bus bands are exclusive
# fences, so no group may stand in them.
set plan_input $pnr_dir/reports/3_spares_plan_input.txt
set out [open $plan_input w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [format "row %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set keepouts {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend keepouts $keepout
    puts $out "keepout $keepout"
  }
}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  if {![string match "${spare_register_unit}.*" [plain_name $inst]]} continue
  puts $out "register [plain_name $inst] [join [center $inst]]"
  incr registers
}
close $out
puts "spares: $registers registers of $spare_register_unit"

set plan $pnr_dir/reports/3_spares_plan.txt
set planner [file join $flow_dir spare_plan.py]
set reach_options [list --row-reach $spare_row_reach --register-reach $spare_register_reach \
  --register-groups $spare_register_groups]
puts [exec python3 $planner --input $plan_input --output $plan {*}$reach_options \
  --row-margin $spare_row_margin --register-margin $spare_register_margin --group-width $spare_group_width \
  --minimum-groups $spare_groups_minimum]

# Group layout
# Each group is laid out on legal sites around its planned point, widest
# cell first, over a few rows of spare_group_width, and held there (FIRM), so that
# legalization moves the logic around it and the planned reach holds. Only
# the flop is left placed, since it is a clock sink like any other.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs([microns [$box yMin]] - $y) < 1e-3 && [microns [$box xMin]] <= $x && $x < [microns [$box xMax]]} {
      return $row
    }
  }
  return "NULL"
}

proc overlaps {x0 y x1} {
  foreach taken $::taken {
    lassign $taken other_x0 other_y other_x1
    if {abs($other_y - $y) < 1e-3 && $x0 < $other_x1 - 1e-6 && $other_x0 < $x1 - 1e-6} {
      return 1
    }
  }
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y < $ky1 && $ky0 < $y + $::row_height} {
      return 1
    }
  }
  return 0
}

# The next free stretch of a row for a cell of the given width, searched
# outwards from the group's point, or "" where the row has none nearby
proc free_x {y width goal_x} {
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$goal_x + $sign * $step * $::site_width}]
      set row [row_at $x0 $y]
      if {$row eq "NULL"} continue
      set box [$row getBBox]
      set origin [microns [$box xMin]]
      set x0 [expr {$origin + round(($x0 - $origin) / $::site_width) * $::site_width}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < $origin || $x1 > [microns [$box xMax]] + 1e-6} continue
      if {![overlaps $x0 $y $x1]} {
        return $x0
      }
    }
  }
  return ""
}

proc put_cell {inst x y status} {
  set row [row_at $x $y]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus $status
  lappend ::taken [list $x $y [expr {$x + [microns [[$inst getMaster] getWidth]]}]]
}

proc row_y {y} {
  set core_y0 [microns [[$::block getCoreArea] yMin]]
  return [expr {$core_y0 + floor(($y - $core_y0) / $::row_height + 1e-6) * $::row_height}]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name in the views"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  return $inst
}

set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set taken {}
set group_count 0
set spare_insts {}
set plan_file [open $plan]
set plan_lines [split [string trim [read $plan_file]] \n]
close $plan_file

foreach line $plan_lines {
  lassign $line group goal_x goal_y
  set prefix [format "spare_g%02d" $group]

  # Cells
  set gates {}
  foreach {master kind count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
      lappend gates [new_inst $master $name]
    }
  }
  set low_inputs {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend low_inputs [list $gate [$mterm getName]]
      }
    }
  }
  set flop [new_inst $spare_flop "${prefix}_flop"]
  lappend low_inputs [list $flop D]

  # Ties
  # Every low input takes one of the group's own tielo cells, at most
  # spare_tie_fanout to a cell, and the flop's reset its own tiehi.
  set ties {}
  set low_count [expr {int(ceil(double([llength $low_inputs]) / $spare_tie_fanout))}]
  for {set index 0} {$index < $low_count} {incr index} {
    set tie [new_inst $spare_tie_low "${prefix}_tielo_$index"]
    set net [odb::dbNet_create $block "${prefix}_low_$index"]
    connect $tie L_LO $net
    foreach input [lrange $low_inputs [expr {$index * $spare_tie_fanout}] \
        [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      connect {*}$input $net
    }
    lappend ties $tie
  }
  set tie [new_inst $spare_tie_high "${prefix}_tiehi"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  connect $tie L_HI $high_net
  connect $flop RESET_B $high_net
  lappend ties $tie

  # The flop joins the core clock and scan enable; the chain is stitched later
  connect $flop CLK $clock_net
  connect $flop SCE $scan_enable_net

  # Placement
  set cells [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} [concat [list $flop] $gates $ties]]
  set base_y [row_y $goal_y]
  set offsets {0 1 -1 2 -2 3 -3 4 -4}
  set row_index 0
  set used 0.0
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    set placed 0
    while {!$placed && $row_index < [llength $offsets]} {
      set y [expr {$base_y + [lindex $offsets $row_index] * $row_height}]
      if {$used + $width <= $spare_group_width} {
        set x [free_x $y $width [expr {$goal_x - $spare_group_width / 2.0 + $used}]]
        if {$x ne "" && abs($x - $goal_x) < 2.0 * $spare_group_width} {
          put_cell $inst $x $y [expr {$inst eq $flop ? "PLACED" : "FIRM"}]
          set used [expr {$used + $width}]
          set placed 1
          continue
        }
      }
      incr row_index
      set used 0.0
    }
    if {!$placed} {
      error "spares: no room for [plain_name $inst] near $goal_x $goal_y"
    }
  }

  foreach inst [concat $gates $ties] {
    set_dont_touch [get_cells [plain_name $inst]]
  }
  foreach net [$block getNets] {
    if {[string match "${prefix}_*" [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  lappend spare_insts {*}$cells
  incr group_count
}

# Reach as placed
# A group's point is the centre of its gates, which the check takes again on
# every later layout.
set placed_groups $pnr_dir/reports/3_spares_groups.txt
set out [open $placed_groups w]
for {set group 0} {$group < $group_count} {incr group} {
  set prefix [format "spare_g%02d_" $group]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $spare_insts {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0 || [string match *_flop $name] || [string match *_tie* $name]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  puts $out [format "%d %.3f %.3f" $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
close $out
puts [exec python3 $planner --input $plan_input --check $placed_groups {*}$reach_options]

# Inventory
set area 0.0
set counts [dict create]
foreach inst $spare_insts {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $pnr_dir/reports/3_spares.rpt w]
puts $report [format "%d groups, %d cells, %.1f um2" $group_count [llength $spare_insts] $area]
dict for {name count} $counts {
  puts $report [format "  %-18s %4d" $name $count]
}
foreach inst $spare_insts {
  puts $report [format "%-26s %-18s %9.2f %9.2f %s" [plain_name $inst] [[$inst getMaster] getName] {*}[center $inst] \
    [$inst getPlacementStatus]]
}
close $report
puts [format "spares: %d groups, %d cells, %.1f um2" $group_count [llength $spare_insts] $area]

save_stage 3_2_spares
