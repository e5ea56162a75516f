# Release 2.1: the floor clear on RESTART, wired into spare gates of release 2.0

source [file join [file dirname [info script]] .. .. flow settings.tcl]

open_stage $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $pnr_dir/reports
set report [open $pnr_dir/reports/9_1_connect.rpt w]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc distance {first second} {
  lassign [center $first] x0 y0
  lassign [center $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [plain_name $net] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc note {line} {
  puts $::report $line
  puts "eco: $line"
}

# Floor register
# The clear goes on each bit's data input, so the register must be clocked
# straight from the core tree: a clock gate would hold it through a RESTART.
set floor_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config_regs\.penalty_floor\[(\d+)\]} [plain_name $inst] -> bit]} {
    lappend floor_flops [list $bit $inst]
  }
}
set floor_flops [lsort -integer -index 0 $floor_flops]
if {[llength $floor_flops] != 16} {
  error "eco: [llength $floor_flops] penalty floor flops found, 16 expected"
}
foreach pair $floor_flops {
  lassign $pair bit flop
  set clock_driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
  if {![string match sg13g2_buf_* [[$clock_driver getMaster] getName]] || ![string match clkbuf_* [plain_name $clock_driver]]} {
    error "eco: penalty_floor\[$bit\] is clocked by [plain_name $clock_driver], not by a leaf of the core tree"
  }
}
note "floor: 16 flops, each on a leaf buffer of the core clock tree"

# RESTART decode
# The data input of restart_req is the decode of a COMMAND write with bit 1,
# true in the cycle of cfg_go, the same cycle as the floor's own load enable.
set restart_flop [$block findInst {u_config_regs.restart_req$_DFF_PP0_}]
if {$restart_flop eq "NULL"} {
  error "eco: no restart_req flop"
}
set decode_net [[$restart_flop findITerm D] getNet]
set decode_driver [driver_of $decode_net]
note "decode: [plain_name $decode_net], driven by [plain_name [$decode_driver getInst]] ([[[$decode_driver getInst] getMaster] getName]), [llength [loads_of $decode_net]] load"

# Free spares
# A spare gate is free while its output has no net.
proc free_spares {kind} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_g\\d+_${kind}(_\\d+)?\$" [plain_name $inst]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# Pin access
# The spare outputs never had a net, so the router ran other nets' Metal2
# and Metal3 over them, and many are shut in once every other wire is held.
# A pin counts as reachable where a Via1 fits on it under a Metal2 track,
# with a landing of the layer's minimum area clear of every held shape. The
# tie nets that the spare inputs leave are routed again, so their wires do
# not count. The router stays the judge: the route stage fails on any pin
# that it cannot reach.
set window_margin 150.0
set window_x0 1e9
set window_y0 1e9
set window_x1 -1e9
set window_y1 -1e9
foreach pair $floor_flops {
  lassign [center [lindex $pair 1]] x y
  set window_x0 [expr {min($window_x0, $x - $window_margin)}]
  set window_y0 [expr {min($window_y0, $y - $window_margin)}]
  set window_x1 [expr {max($window_x1, $x + $window_margin)}]
  set window_y1 [expr {max($window_y1, $y + $window_margin)}]
}
set bin [dbu 5.0]
set held_shapes [dict create]

proc hold_shape {layer x0 y0 x1 y1} {
  if {[$layer getName] ne "Metal2"} return
  if {$x1 < [dbu $::window_x0] || $x0 > [dbu $::window_x1] || $y1 < [dbu $::window_y0] || $y0 > [dbu $::window_y1]} return
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      dict lappend ::held_shapes "[$layer getName] $bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

set shape [odb::new_dbShape]
set shape_itr [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[regexp {^spare_g\d+_low_[014]$} [plain_name $net]]} continue
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            hold_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        } else {
          hold_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        hold_shape $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      hold_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

proc clear_of_held {layer x0 y0 x1 y1} {
  set spacing [dbu 0.21]
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::held_shapes "$layer $bx $by"]} continue
      foreach box [dict get $::held_shapes "$layer $bx $by"] {
        lassign $box hx0 hy0 hx1 hy1
        if {$hx0 < $x1 && $x0 < $hx1 && $hy0 < $y1 && $y0 < $hy1} {
          return 0
        }
      }
    }
  }
  return 1
}

set metal2_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
set metal3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridY]

proc reachable {inst pin} {
  set half_pad [dbu 0.36]
  set half_width [dbu 0.10]
  set inset [dbu 0.105]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
      set box [$geometry getBox]
      $transform apply $box
      lappend boxes $box
    }
  }
  foreach box $boxes {
    foreach x $::metal2_tracks {
      if {$x < [$box xMin] + $inset || $x > [$box xMax] - $inset} continue
      foreach y $::metal3_tracks {
        if {$y < [$box yMin] + $inset || $y > [$box yMax] - $inset} continue
        if {[clear_of_held Metal2 [expr {$x - $half_width}] [expr {$y - $half_pad}] [expr {$x + $half_width}] [expr {$y + $half_pad}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc reachable_gate {inst pins} {
  foreach pin $pins {
    if {![reachable $inst $pin]} {
      return 0
    }
  }
  return 1
}

# AND gates, the nearest free one to each floor bit in turn, closest pairs first
set free_and {}
set shut 0
foreach gate [free_spares and2] {
  if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} continue
  lassign [center $gate] x y
  if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} continue
  if {[reachable_gate $gate {A B X}]} {
    lappend free_and $gate
  } else {
    incr shut
  }
}
note "spares: [llength $free_and] free AND2 in reach of the floor with every pin reachable, $shut shut in"
set pairs {}
foreach pair $floor_flops {
  lassign $pair bit flop
  foreach gate $free_and {
    lappend pairs [list [distance $flop $gate] $bit $gate]
  }
}
set and_of [dict create]
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length bit gate
  if {[dict exists $and_of $bit] || $gate in $taken} continue
  dict set and_of $bit $gate
  lappend taken $gate
}
if {[dict size $and_of] != 16} {
  error "eco: only [dict size $and_of] floor bits found a reachable spare AND2"
}

# Inverters: both of the free group nearest to the chosen AND gates
set x_sum 0.0
set y_sum 0.0
foreach gate $taken {
  lassign [center $gate] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set best ""
set free_inverters [free_spares inv]
foreach inverter $free_inverters {
  regexp {^(spare_g\d+)_} [plain_name $inverter] -> group
  set partner [$block findInst [expr {[string match *_0 [plain_name $inverter]] ? "${group}_inv_1" : "${group}_inv_0"}]]
  if {$partner ni $free_inverters} continue
  lassign [center $inverter] x y
  if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} continue
  if {![reachable_gate $inverter {A Y}] || ![reachable_gate $partner {A Y}]} continue
  set length [expr {abs($x - $x_sum / 16.0) + abs($y - $y_sum / 16.0)}]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $group]
  }
}
if {$best eq ""} {
  error "eco: no spare group with both inverters free"
}
set inverter_group [lindex $best 1]
set inverters [list [$block findInst ${inverter_group}_inv_0] [$block findInst ${inverter_group}_inv_1]]

# Edits
# Each spare input leaves its tie net, whose dont_touch the spare stage set,
# as it did on the gates.
set changed_nets {}
set left_ties {}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[string match spare_g*_low_* [plain_name $net]] || [string match spare_g*_high [plain_name $net]]} {
      $net setDoNotTouch 0
      if {$net ni $::left_ties} {
        lappend ::left_ties $net
      }
    }
  }
}

proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

foreach inverter $inverters index {0 1} {
  release $inverter
  move_input $inverter A $decode_net
  set net [odb::dbNet_create $block "eco_restart_n_$index"]
  [$inverter findITerm Y] connect $net
  lappend changed_nets $net
  note "[plain_name $inverter]: A on [plain_name $decode_net], Y on [plain_name $net] at [format {%.1f %.1f} {*}[center $inverter]]"
}

# The lower eight AND gates take the first inverter, the upper eight the second
set by_height {}
foreach pair $floor_flops {
  lassign $pair bit flop
  lappend by_height [list $bit $flop [lindex [center [dict get $and_of $bit]] 1]]
}
set position 0
foreach item [lsort -real -index 2 $by_height] {
  lassign $item bit flop
  set gate [dict get $and_of $bit]
  set inverter [lindex $inverters [expr {$position < 8 ? 0 : 1}]]
  incr position
  set data_net [[$flop findITerm D] getNet]
  release $gate
  move_input $gate A $data_net
  move_input $gate B [[$inverter findITerm Y] getNet]
  [$flop findITerm D] disconnect
  set cleared_net [odb::dbNet_create $block "eco_floor_d_$bit"]
  [$gate findITerm X] connect $cleared_net
  [$flop findITerm D] connect $cleared_net
  lappend changed_nets $data_net $cleared_net
  note [format "penalty_floor\[%d\]: %s at %.1f %.1f, %.1f um from the flop, A on %s, B on %s" $bit [plain_name $gate] \
    {*}[center $gate] [distance $gate $flop] [plain_name $data_net] [plain_name [[$inverter findITerm Y] getNet]]]
}

# Fanout of the new and changed drivers against the library's limit of 8
foreach net [concat [list $decode_net] $changed_nets] {
  set fanout [llength [loads_of $net]]
  if {$fanout > 8} {
    error "eco: [plain_name $net] has a fanout of $fanout"
  }
}
note "decode: [llength [loads_of $decode_net]] loads after the edits"

# Wires
# Every net whose pins changed loses its wiring and is routed again. The
# decode net keeps its own wires: the route stage adds a branch to the
# inverters, so that its Metal4 stays as it is.
foreach net $left_ties {
  set loads [llength [loads_of $net]]
  if {$loads > 0} {
    lappend changed_nets $net
  } else {
    note "[plain_name $net]: no load left, wiring removed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $pnr_dir/9_1_changed_nets.txt w]
foreach net $changed_nets {
  puts $out [plain_name $net]
}
close $out
set out [open $pnr_dir/9_1_branch.txt w]
foreach inverter $inverters {
  puts $out "[plain_name $decode_net] [plain_name $inverter] A"
}
close $out
note "[llength $changed_nets] nets to route, and a branch of [plain_name $decode_net]"

set out [open $pnr_dir/9_1_used_spares.txt w]
foreach gate [concat $inverters $taken] {
  puts $out [plain_name $gate]
}
close $out
close $report

save_stage 9_1_connect
