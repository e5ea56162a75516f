# Release 4.1: the reset centre on tap 5, wired into spare gates of release
# 4.0's routed five-lane block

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

proc distance_to {inst x y} {
  lassign [center $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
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

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Registers that a net reaches through at most DEPTH gates
proc registers_reached {net depth} {
  set reached {}
  set frontier [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [loads_of $current] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          lappend reached "[plain_name $inst]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $reached]
}

# Registers in the fan-in of a net, up to DEPTH gates back
proc registers_behind {net depth} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set inst [[driver_of $current] getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [regsub {\$.*$} [plain_name $inst] {}]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Nets of the change
# The synthesized netlist keeps no name of the tap update's ports. The nets
# below were found by comparing every net of release 4.0's netlist with the
# RTL's bank requests, mask and start-up decode over a simulated run, and the
# proofs of the ECO'd netlist confirm them. Each is checked here for the
# structure that the edits rely on.
set startup_decode [find_net _1807_]
set early_steps_n [find_net _1912_]
set counter_high [find_net net13051]
set startup_idle [find_net _1753_]
set top_steps_n [find_net _1750_]
set requests [dict create \
  0 [find_net _2077_] \
  2 [find_net {gen_lane[2].u_mac_lane._0934_}] \
  3 [find_net {gen_lane[3].u_mac_lane._2118_}] \
  4 [find_net {gen_lane[4].u_mac_lane._0858_}]]
set masks [list [find_net _2073_] [find_net _2110_]]

proc driver_inst {net} {
  return [[driver_of $net] getInst]
}

proc inputs_of {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc expect_cell {net master pins} {
  set inst [driver_inst $net]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: [plain_name $net] comes from [[$inst getMaster] getName], not $master"
  }
  set inputs [inputs_of $inst]
  dict for {pin source} $pins {
    if {![dict exists $inputs $pin] || [dict get $inputs $pin] ne $source} {
      error "eco: [plain_name $net]'s driver does not have [plain_name $source] on $pin"
    }
  }
  return $inst
}

# Start-up steps 10 to 13 (the NOR of the counter's high steps and of the
# start-up access's inverse) and not steps 10 and 11 (its NAND with not
# steps 12 to 15), from the start-up flag and counter alone
set counter {u_slot_control.startup u_slot_control.startup_count[0] u_slot_control.startup_count[1]
  u_slot_control.startup_count[2] u_slot_control.startup_count[3] u_slot_control.startup_count[4]
  u_slot_control.startup_count[5] u_slot_control.startup_count[6] u_slot_control.startup_count[7]
  u_slot_control.startup_count[8]}
foreach net [list $startup_decode $early_steps_n $counter_high $startup_idle $top_steps_n] {
  set behind [registers_behind $net 8]
  if {[llength [lmap register $behind {expr {$register in $counter ? [continue] : $register}}]] > 0} {
    error "eco: [plain_name $net] is not decoded from the start-up counter alone: $behind"
  }
}
expect_cell $startup_decode sg13g2_nor2_1 [dict create A $counter_high B $startup_idle]
expect_cell $early_steps_n sg13g2_nand2_1 [dict create A $startup_decode B $top_steps_n]
note "decode: [plain_name $startup_decode] is steps 10 to 13, the NOR of [plain_name $counter_high] and\
  [plain_name $startup_idle], and [plain_name $early_steps_n] is not steps 10 and 11"

# Where the start-up steps enter the requests
# Lane 2's request is the AND of not steps 10 and 11 with other terms,
# through a NAND3 that feeds nothing else. Lane 0's request is an inverter
# of an AOI whose A1 is lane 0's tap decode; lane 4's is a NOR whose first
# input is an OAI with lane 4's tap decode on A1. The same comparison showed
# that lane 4's request logic with lane 0's tap decode in place of its own
# gives lane 0's new request, with steps 10 and 11, and that lane 0's with
# lane 4's gives lane 4's new one, without them.
set lane2_nand [driver_inst [dict get [inputs_of [driver_inst [dict get $requests 2]]] B1]]
if {[[$lane2_nand getMaster] getName] ne "sg13g2_nand3_1" || [dict get [inputs_of $lane2_nand] A] ne $early_steps_n ||
    [llength [loads_of [[$lane2_nand findITerm Y] getNet]]] != 1} {
  error "eco: lane 2's request does not take not steps 10 and 11 through a NAND3 of its own"
}
set lane0_inverter [expect_cell [dict get $requests 0] sg13g2_inv_2 {}]
set lane0_aoi [driver_inst [dict get [inputs_of $lane0_inverter] A]]
set lane0_decode [find_net _2076_]
set lane4_decode [find_net net16419]
if {[[$lane0_aoi getMaster] getName] ne "sg13g2_a21oi_1" || [dict get [inputs_of $lane0_aoi] A1] ne $lane0_decode} {
  error "eco: lane 0's request is not an inverted AOI with [plain_name $lane0_decode] on A1"
}
set lane4_nor [expect_cell [dict get $requests 4] sg13g2_nor2_1 {}]
set lane4_oai [driver_inst [dict get [inputs_of $lane4_nor] A]]
if {[[$lane4_oai getMaster] getName] ne "sg13g2_o21ai_1" || [dict get [inputs_of $lane4_oai] A1] ne $lane4_decode} {
  error "eco: lane 4's request is not a NOR of an OAI with [plain_name $lane4_decode] on A1"
}
note "lane 2: [plain_name $lane2_nand] takes [plain_name $early_steps_n] on A; lane 0: [plain_name $lane0_aoi] takes\
  [plain_name $lane0_decode]; lane 4: [plain_name $lane4_oai] takes [plain_name $lane4_decode]"

# Each request net reaches its own lane's bank enable and no other lane
dict for {lane net} $requests {
  set reached [registers_reached $net 3]
  if {"gen_lane\[$lane\].u_mac_lane.bank_enable\$_DFF_PP0_/D" ni $reached} {
    error "eco: [plain_name $net] does not reach the bank enable of lane $lane"
  }
  foreach register $reached {
    if {![string match "gen_lane\\\[$lane\\\].*" $register]} {
      error "eco: [plain_name $net] reaches $register outside lane $lane"
    }
  }
  note "lane $lane request: [plain_name $net], [llength [loads_of $net]] loads, reaches [llength $reached] registers of lane $lane"
}

# Each mask bit goes to the bank mask multiplexer of all five lanes
foreach net $masks bit {0 1} {
  set lanes {}
  foreach iterm [loads_of $net] {
    if {![regexp {^gen_lane\[(\d)\]\.u_mac_lane\.} [plain_name [$iterm getInst]] -> lane]} {
      error "eco: mask bit $bit drives [plain_name [$iterm getInst]] outside the lanes"
    }
    lappend lanes $lane
    set reached {}
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reached {*}[registers_reached [$output getNet] 0]
      }
    }
    if {"gen_lane\[$lane\].u_mac_lane.bank_mask\[$bit\]\$_DFF_PP0_/D" ni $reached} {
      error "eco: mask bit $bit does not reach lane $lane's bank_mask\[$bit\] through [plain_name [$iterm getInst]]"
    }
  }
  if {[lsort $lanes] ne {0 1 2 3 4}} {
    error "eco: mask bit $bit reaches lanes $lanes"
  }
  note "mask bit $bit: [plain_name $net], the bank mask multiplexer of each lane"
}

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
# A pin counts as reachable where a Via1 fits on it under a Metal2 track,
# with a landing of the layer's minimum area clear of every other net's
# Metal2. The tie nets that spare inputs leave are routed again, so their
# wires do not count. The router stays the judge.
set bin [dbu 5.0]
set held_shapes [dict create]

proc hold_shape {layer x0 y0 x1 y1} {
  if {[$layer getName] ne "Metal2"} return
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      dict lappend ::held_shapes "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

set shape [odb::new_dbShape]
set shape_itr [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[regexp {^spare_g\d+_(low_\d+|high)$} [plain_name $net]]} continue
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

proc clear_of_held {x0 y0 x1 y1} {
  set spacing [dbu 0.21]
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::held_shapes "$bx $by"]} continue
      foreach box [dict get $::held_shapes "$bx $by"] {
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
  foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
      set box [$geometry getBox]
      $transform apply $box
      foreach x $::metal2_tracks {
        if {$x < [$box xMin] + $inset || $x > [$box xMax] - $inset} continue
        foreach y $::metal3_tracks {
          if {$y < [$box yMin] + $inset || $y > [$box yMax] - $inset} continue
          if {[clear_of_held [expr {$x - $half_width}] [expr {$y - $half_pad}] [expr {$x + $half_width}] [expr {$y + $half_pad}]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc reachable_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![reachable $inst [[$iterm getMTerm] getName]]} {
      return 0
    }
  }
  return 1
}

# Reserve of AND2 for a later configuration fix
# Every configuration register keeps at least this many free AND2 with every
# pin reachable within the reach rule, counted as the spare access check
# counts them (centre to centre, x plus y).
set reserve_and2 16
set config_registers {}
foreach inst [$block getInsts] {
  if {[string match "${spare_register_unit}.*" [plain_name $inst]] && [[$inst getMaster] isSequential]} {
    lappend config_registers $inst
  }
}
set reserve_pool {}
foreach gate [free_spares and2] {
  if {[reachable_gate $gate]} {
    lappend reserve_pool $gate
  }
}
proc keeps_reserve {gate} {
  lassign [center $gate] gx gy
  foreach register $::config_registers {
    lassign [center $register] rx ry
    if {abs($rx - $gx) + abs($ry - $gy) > $::spare_register_reach} continue
    set near 0
    foreach other $::reserve_pool {
      if {$other eq $gate || $other in $::taken} continue
      lassign [center $other] ox oy
      if {abs($rx - $ox) + abs($ry - $oy) <= $::spare_register_reach} {
        incr near
      }
    }
    if {$near < $::reserve_and2} {
      return 0
    }
  }
  return 1
}

# Spare choice
# The change takes one group: the one with every kind it needs free and
# reachable that lies nearest, in sum, to the nets that its gates join. The
# decode nets come from single-drive gates, so a short way to them counts
# as much as the way to the lanes.
set taken {}
set needs {or2 1 and2 2 mux2 1 inv 2 nand2 1 a21oi 1 nor2 1 o21ai 1}
set anchors [list [[driver_of $startup_decode] getInst] [[driver_of $early_steps_n] getInst]]
foreach net [concat [dict values $requests] $masks] {
  foreach iterm [loads_of $net] {
    lappend anchors [$iterm getInst]
  }
}
set group_spares [dict create]
foreach kind [dict keys $needs] {
  foreach gate [free_spares $kind] {
    if {![reachable_gate $gate]} continue
    if {$kind eq "and2" && ![keeps_reserve $gate]} continue
    regexp {^(spare_g\d+)_} [plain_name $gate] -> group
    dict lappend group_spares "$group $kind" $gate
  }
}
set best ""
foreach key [dict keys $group_spares] {
  set group [lindex $key 0]
  set complete 1
  dict for {kind count} $needs {
    if {![dict exists $group_spares "$group $kind"] || [llength [dict get $group_spares "$group $kind"]] < $count} {
      set complete 0
    }
  }
  if {!$complete} continue
  lassign [center [lindex [dict get $group_spares "$group and2"] 0]] gx gy
  set length 0.0
  foreach inst $anchors {
    set length [expr {$length + [distance_to $inst $gx $gy]}]
  }
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $group]
  }
}
if {$best eq ""} {
  error "eco: no spare group with [join [lmap {kind count} $needs {expr {"$count $kind"}}] {, }] free and reachable"
}
set chosen_group [lindex $best 1]
note [format "group: %s, %.0f um in sum from the decode drivers and the request and mask loads" $chosen_group [lindex $best 0]]

# Within the group, the nearest free spare of the kind to the mean of the
# pins that its new nets join
proc choose_spare {kind pins {groups main}} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [center [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best ""
  set candidates {}
  dict for {key gates} $::group_spares {
    lassign $key group gate_kind
    if {$gate_kind eq $kind && ($groups eq "any" || $group eq $::chosen_group)} {
      lappend candidates {*}$gates
    }
  }
  foreach gate $candidates {
    if {$gate in $::taken} continue
    set length [distance_to $gate $x $y]
    if {$kind eq "and2" && ![keeps_reserve $gate]} continue
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $gate]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left in $::chosen_group"
  }
  lappend ::taken [lindex $best 1]
  return [lindex $best 1]
}

# Edits
# Each spare input leaves its tie net, whose dont_touch the spare stage set,
# as it did on the gates. Every pin that leaves a net is noted with the
# Via1 that reached it, and every pin that joins one.
set changed_nets {}
set left_ties {}
set lost {}
set joined {}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[regexp {^spare_g\d+_(low_\d+|high)$} [plain_name $net]]} {
      $net setDoNotTouch 0
      if {$net ni $::left_ties} {
        lappend ::left_ties $net
      }
    }
  }
}

# Via1 of a net's wiring on a pin's Metal1
proc pin_via {net iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
      set box [$geometry getBox]
      $transform apply $box
      lappend boxes $box
    }
  }
  set found {}
  if {[$net getWire] eq "NULL"} {
    return $found
  }
  $::shape_itr begin [$net getWire]
  while {[$::shape_itr next $::shape]} {
    if {![$::shape isVia]} continue
    set via [$::shape getTechVia]
    if {$via eq "NULL" || ![string match Via1* [$via getName]]} continue
    lassign [$::shape getViaXY] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found [list $x $y]
      }
    }
  }
  return [lsort -unique $found]
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::lost [list $old [pin_via $old $iterm] [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend ::joined [list $net [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
  }
}

proc output_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]] connect $net
  lappend ::changed_nets $net
  return $net
}

proc gate_pins {pins} {
  set iterms {}
  foreach item $pins {
    if {[llength $item] == 2} {
      lassign $item inst pin
      lappend iterms [$inst findITerm $pin]
    } else {
      lappend iterms [driver_of $item]
      lappend iterms {*}[loads_of $item]
    }
  }
  return $iterms
}

proc add_gate {name kind inputs output_loads near {groups main}} {
  set gate [choose_spare $kind [gate_pins $near] $groups]
  release $gate
  set new [output_net $gate eco_$name]
  foreach iterm $output_loads {
    move_pin $iterm $new
  }
  dict for {pin net} $inputs {
    move_pin [$gate findITerm $pin] $net
  }
  note [format "%s: %s at %.1f %.1f, %d loads" $name [plain_name $gate] {*}[center $gate] [llength $output_loads]]
  return $new
}

# Lanes 0 and 4
# Each request's logic takes the other lane's tap decode, and each drives
# the other lane's loads: lane 4's logic, with steps 10 and 11 in it, then
# serves lane 0.
set lane0_loads [loads_of [dict get $requests 0]]
set lane4_loads [loads_of [dict get $requests 4]]
move_pin [$lane0_aoi findITerm A1] $lane4_decode
move_pin [$lane4_oai findITerm A1] $lane0_decode
foreach iterm $lane0_loads {
  move_pin $iterm [dict get $requests 4]
}
foreach iterm $lane4_loads {
  move_pin $iterm [dict get $requests 0]
}
note "lanes 0 and 4: [plain_name [dict get $requests 4]] now drives lane 0's [llength $lane0_loads] loads and\
  [plain_name [dict get $requests 0]] lane 4's [llength $lane4_loads]"

# Lane 2: its NAND3 takes not steps 10 to 13, the OR of the counter's early
# nets, in place of not steps 10 and 11, which drops steps 12 and 13
set late_n [add_gate steps_10_13_n or2 [dict create A $counter_high B $startup_idle] [list [$lane2_nand findITerm A]] \
  [list [list $lane2_nand A] [list [driver_inst $startup_decode] A]]]

# Steps 12 and 13 and their inverse
set late [add_gate steps_12_13 nor2 [dict create A $late_n B $top_steps_n] {} \
  [list [list [driver_inst $early_steps_n] B] [list $lane2_nand A]]]
set late_steps_n [add_gate steps_12_13_n inv [dict create A $late] {} \
  [list [list [driver_inst $early_steps_n] B] [list $lane2_nand A]]]

# Lane 3
# Its request is an AOI of the tap access, its tap decode and the request
# common to every lane, and lane 3 takes the AOI's inverted output. No input
# of the AOI can take the steps without a spare on its way, so the AOI and
# the tap decode (a NOR2B) are rebuilt here from the decode's own inputs,
# which come from two-drive multiplexers, and the new AOI is ANDed with not
# steps 12 and 13 by a NAND2 and an inverter, which drives the way back.
# The old AOI's output is left open.
set lane3_loads [loads_of [dict get $requests 3]]
set lane3_aoi [driver_inst [dict get $requests 3]]
set aoi_inputs [inputs_of $lane3_aoi]
set decode_inputs [inputs_of [expect_cell [dict get $aoi_inputs A2] sg13g2_nor2b_1 {}]]
[$lane3_aoi findITerm Y] disconnect
lappend lost [list [dict get $requests 3] {} [plain_name $lane3_aoi] Y]

# The NOR2B's inverted input: an OAI with both OR inputs on it and the
# group's tie-high on B1
set tie_high [$block findNet ${chosen_group}_high]
$tie_high setDoNotTouch 0
set decode_a_n [add_gate req3_decode_a_n o21ai [dict create A1 [dict get $decode_inputs A] A2 [dict get $decode_inputs A] \
  B1 $tie_high] {} [list [dict get $decode_inputs A]]]
set tap_half [add_gate req3_tap and2 [dict create A [dict get $aoi_inputs A1] B [dict get $decode_inputs B_N]] {} \
  [list [dict get $decode_inputs B_N]]]
set lane3_new_aoi [add_gate req3_aoi a21oi [dict create A1 $tap_half A2 $decode_a_n B1 [dict get $aoi_inputs B1]] {} \
  [list [dict get $aoi_inputs B1]]]
set lane3_nand [add_gate req3 nand2 [dict create A $lane3_new_aoi B $late_steps_n] {} [list [dict get $aoi_inputs B1]]]
add_gate req3_n inv [dict create A $lane3_nand] $lane3_loads \
  [lmap iterm $lane3_loads {list [$iterm getInst] [[$iterm getMTerm] getName]}]

# Mask bits: bit 0 takes a multiplexer that selects steps 12 and 13 when
# they are true, an OR of the two
set mask0_loads [loads_of [lindex $masks 0]]
add_gate mask0 mux2 [dict create A0 [lindex $masks 0] A1 $late S $late] $mask0_loads [list [lindex $masks 0]]
set mask1_loads [loads_of [lindex $masks 1]]
add_gate mask1 and2 [dict create A [lindex $masks 1] B $late_steps_n] $mask1_loads [list [lindex $masks 1]]

# The reserve with every AND2 of the change taken. This count of reachable
# pins is a little stricter than the spare access check's, which judges the
# final block, so a register is held only to the AND2 that the change takes
# from its reach.
set fewest ""
foreach register $config_registers {
  lassign [center $register] rx ry
  set before 0
  set after 0
  foreach gate $reserve_pool {
    if {[distance_to $gate $rx $ry] > $spare_register_reach} continue
    incr before
    if {$gate ni $taken} {
      incr after
    }
  }
  if {$after < $before && $after < $reserve_and2} {
    error "eco: [plain_name $register] is left with $after free AND2 in reach, $reserve_and2 needed"
  }
  if {$fewest eq "" || $after < [lindex $fewest 0]} {
    set fewest [list $after [plain_name $register] [expr {$before - $after}]]
  }
}
note "reserve: fewest free AND2 in reach of a configuration register [lindex $fewest 0] at [lindex $fewest 1],\
  [lindex $fewest 2] of them taken by the change"

# Nets to route, cuts and branches
# A net that lost a pin and lies on Metal1 to Metal3 alone is routed again
# in full. One that also has Metal4 or Metal5 keeps its wiring, and the cut
# stage removes only what led to its lost pins. A net that gained inputs
# and keeps its wiring gets a branch in the route stage. A net left with no
# pin goes.
proc upper_wiring {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  $::shape_itr begin [$net getWire]
  while {[$::shape_itr next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via ne "NULL" && ![string match Via1* [$via getName]] && ![string match Via2* [$via getName]]} {
        return 1
      }
    } elseif {[[$::shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
      return 1
    }
  }
  return 0
}

set rerouted {}
set cuts {}
set kept {}
set removed {}
foreach item $lost {
  lassign $item net vias inst pin
  if {$net in $changed_nets || $net in $rerouted || $net in $kept || $net in $removed || $net in $left_ties} continue
  if {[llength [$net getITerms]] == 0} {
    lappend removed $net
    note "[plain_name $net]: no pin left, removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[llength [loads_of $net]] == 0} {
    error "eco: [plain_name $net] is left with a driver and no load"
  }
  if {[upper_wiring $net]} {
    lappend kept $net
  } else {
    lappend rerouted $net
  }
}
foreach item $lost {
  lassign $item net vias inst pin
  if {$net in $removed || $net ni $kept} continue
  if {[llength $vias] != 1} {
    error "eco: [plain_name $net] reaches $inst/$pin by [llength $vias] Via1, one expected"
  }
  lappend cuts [list [plain_name $net] {*}[lindex $vias 0]]
}
set branches {}
set trunks {}
foreach item $joined {
  lassign $item net inst pin
  if {$net in $rerouted || $net in $changed_nets} continue
  lappend branches [list [plain_name $net] $inst $pin]
  if {$net ni $trunks} {
    lappend trunks $net
  }
}
foreach net $left_ties {
  if {[llength [loads_of $net]] > 0} {
    lappend rerouted $net
  } else {
    note "[plain_name $net]: no load left, wiring removed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_nets [concat $changed_nets $rerouted]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Fanout of the new and changed drivers against the library's limit of 8
foreach net [concat $trunks $changed_nets] {
  set fanout [llength [loads_of $net]]
  if {$fanout > 8} {
    error "eco: [plain_name $net] has a fanout of $fanout"
  }
}

set out [open $pnr_dir/9_1_changed_nets.txt w]
foreach net $changed_nets {
  puts $out [plain_name $net]
}
close $out
set out [open $pnr_dir/9_1_branch.txt w]
foreach branch $branches {
  puts $out $branch
}
close $out
set out [open $pnr_dir/9_1_cuts.txt w]
foreach item $cuts {
  puts $out $item
}
close $out
note "[llength $cuts] lost pins cut from [join [lmap net $kept {plain_name $net}] {, }]"
note "[llength $changed_nets] nets to route, and [llength $branches] branch pins on\
  [join [lmap net $trunks {plain_name $net}] {, }]"

set out [open $pnr_dir/9_1_used_spares.txt w]
foreach gate $taken {
  puts $out [plain_name $gate]
}
close $out
close $report

save_stage 9_1_connect
