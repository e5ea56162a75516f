# Metal2 keepouts that hold a Via1 site free on every open spare output through routing

# An open output has no net, so without a keepout the router runs other nets'
# Metal2 over it. Each one gets the Metal2 landing of Via1_YY_s (0.20 x 0.72
# um, the layer's width and minimum area) grown by the Metal2 spacing of
# 0.21 um, so the landing stays clear even where the router keeps its wires
# only off the obstruction. Inputs get none, because their ties must reach
# them and the tie's own Via1 is the way in for a later fix.

proc spare_keepout_layers {block} {
  set tech [ord::get_db_tech]
  set layers [dict create metal1 [$tech findLayer Metal1] metal2 [$tech findLayer Metal2] \
    metal3 [$tech findLayer Metal3] via [$tech findVia Via1_YY_s]]
  dict for {name object} $layers {
    if {$object eq "NULL"} {
      error "spare keepout: no $name in the technology"
    }
  }
  foreach box [[dict get $layers via] getBoxes] {
    dict set layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set layers spacing [[dict get $layers metal2] getSpacing]
  dict set layers grid [expr {max(1, [$tech getManufacturingGrid])}]
  foreach {name layer axis} {x_tracks metal2 getGridX y_tracks metal3 getGridY} {
    set grid [$block findTrackGrid [dict get $layers $layer]]
    if {$grid eq "NULL"} {
      error "spare keepout: no [[dict get $layers $layer] getName] tracks"
    }
    dict set layers $name [lsort -integer -unique [$grid $axis]]
  }
  return $layers
}

# Via1 sites of a pin, on Metal2 and Metal3 tracks or the centre lines of its
# Metal1 shapes, where the cut has its Metal1 enclosure either way round
proc spare_keepout_sites {block layers inst iterm} {
  set enclosure [dict get $layers Metal1]
  set insets [list [list [lindex $enclosure 2] [lindex $enclosure 3]] [list [lindex $enclosure 3] [lindex $enclosure 2]]]
  set grid [dict get $layers grid]
  set x_tracks [dict get $layers x_tracks]
  set y_tracks [dict get $layers y_tracks]
  set transform [$inst getTransform]
  set sites {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne [dict get $layers metal1]} continue
      set box [$geometry getBox]
      $transform apply $box
      foreach inset $insets {
        lassign $inset inset_x inset_y
        set xs [spare_keepout_coordinates $x_tracks [$box xMin] [$box xMax] $inset_x $grid]
        set ys [spare_keepout_coordinates $y_tracks [$box yMin] [$box yMax] $inset_y $grid]
        foreach x [lindex $xs 0] {
          foreach y [concat [lindex $ys 0] [lindex $ys 1]] {
            dict set sites "$x $y" 0
          }
        }
        foreach x [lindex $xs 1] {
          foreach y [concat [lindex $ys 0] [lindex $ys 1]] {
            if {![dict exists $sites "$x $y"]} {
              dict set sites "$x $y" 1
            }
          }
        }
      }
    }
  }
  return $sites
}

# {tracks inside, centre if it fits off the tracks}
proc spare_keepout_coordinates {tracks low high inset grid} {
  set low [expr {$low + $inset}]
  set high [expr {$high - $inset}]
  set first [lsearch -integer -sorted -bisect $tracks [expr {$low - 1}]]
  set inside {}
  for {set index [expr {$first + 1}]} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track > $high} break
    lappend inside $track
  }
  set middle [expr {($low + $high) / 2 / $grid * $grid}]
  set centre {}
  if {$middle >= $low && $middle <= $high && $middle ni $inside} {
    set centre [list $middle]
  }
  return [list $inside $centre]
}

proc spare_keepout_landing {layers x y grow} {
  lassign [dict get $layers Metal2] x0 y0 x1 y1
  return [list [expr {$x + $x0 - $grow}] [expr {$y + $y0 - $grow}] [expr {$x + $x1 + $grow}] [expr {$y + $y1 + $grow}]]
}

proc spare_keepout_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Landings of a pin's sites that keep the Metal2 spacing from every box given
proc spare_keepout_open_sites {layers sites boxes} {
  set spacing [dict get $layers spacing]
  set open 0
  foreach site [dict keys $sites] {
    set landing [spare_keepout_landing $layers {*}$site $spacing]
    set clear 1
    foreach box $boxes {
      if {[spare_keepout_overlap $landing $box]} {
        set clear 0
        break
      }
    }
    incr open $clear
  }
  return $open
}

proc spare_keepout_is_spare {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[regexp {^spare_g\d+_} $name] && ![regexp {^spare_g\d+_tie(lo|hi)(_\d+)?$} $name]}]
}

proc spare_keepout_add {block} {
  set layers [spare_keepout_layers $block]
  set metal2 [dict get $layers metal2]
  set spacing [dict get $layers spacing]
  if {[odb::dbStringProperty_find $block spare_keepouts] ne "NULL"} {
    error "spare keepout: the block already holds spare keepouts"
  }

  # Instances and supply Metal2 in bins of 5 um
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        lappend inst_bins($bx,$by) $inst
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set boxes [$sbox getViaBoxes]
        } else {
          set boxes [list $sbox]
        }
        foreach box $boxes {
          if {[$box getTechLayer] ne $metal2} continue
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
              lappend held_bins($bx,$by) $shape
            }
          }
        }
      }
    }
  }

  set keepouts {}
  set open_outputs 0
  set left_open {}
  foreach inst [$block getInsts] {
    if {![spare_keepout_is_spare $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      incr open_outputs
      set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"

      # Pins that a keepout here could crowd, with the supply Metal2 and
      # keepouts already made around them
      set reach [expr {2 * [lindex [dict get $layers Metal2] 3] + 3 * $spacing}]
      set box [$inst getBBox]
      set near {}
      set nearby {}
      for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
          if {[info exists inst_bins($bx,$by)]} {
            lappend near {*}$inst_bins($bx,$by)
          }
          if {[info exists held_bins($bx,$by)]} {
            lappend nearby {*}$held_bins($bx,$by)
          }
        }
      }
      foreach keepout $keepouts {
        if {[spare_keepout_overlap $keepout [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]]} {
          lappend nearby $keepout
        }
      }
      set neighbours {}
      foreach other [lsort -unique $near] {
        foreach other_iterm [$other getITerms] {
          if {$other_iterm eq $iterm || [[$other_iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set sites [spare_keepout_sites $block $layers $other $other_iterm]
          set open [spare_keepout_open_sites $layers $sites $nearby]
          if {$open > 0} {
            lappend neighbours $sites
          }
        }
      }

      # Sites on tracks first, then the one farthest from the cell's inputs,
      # and the first that leaves every nearby pin a site of its own
      set candidates {}
      dict for {site off_track} [spare_keepout_sites $block $layers $inst $iterm] {
        lassign $site x y
        set landing [spare_keepout_landing $layers $x $y 0]
        if {[spare_keepout_open_sites $layers [dict create $site 0] $nearby] == 0} continue
        set room 1e9
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          foreach input_site [dict keys [spare_keepout_sites $block $layers $inst $input]] {
            lassign $input_site ix iy
            set room [expr {min($room, abs($ix - $x) + abs($iy - $y))}]
          }
        }
        lappend candidates [list $off_track [expr {-$room}] $x $y]
      }
      set chosen ""
      foreach candidate [lsort -index 0 -integer [lsort -index 1 -real $candidates]] {
        lassign $candidate off_track room x y
        set keepout [spare_keepout_landing $layers $x $y $spacing]
        set fits 1
        foreach sites $neighbours {
          if {[spare_keepout_open_sites $layers $sites [concat $nearby [list $keepout]]] == 0} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set chosen $keepout
          break
        }
      }
      if {$chosen eq ""} {
        lappend left_open $pin
        continue
      }
      odb::dbObstruction_create $block $metal2 {*}$chosen
      lappend keepouts $chosen
    }
  }

  # The boxes are kept on the block, so that the keepouts can be found again
  # after the block is written and read back
  odb::dbStringProperty_create $block spare_keepouts [join $keepouts ";"]
  puts "spare keepout: [llength $keepouts] Metal2 obstructions over $open_outputs open spare outputs"
  if {[llength $left_open] > 0} {
    puts "spare keepout: [llength $left_open] open outputs without a keepout, no site leaves its neighbours one:\
      [join [lrange $left_open 0 9] {, }]"
  }
  return [llength $keepouts]
}

proc spare_keepout_remove {block} {
  set property [odb::dbStringProperty_find $block spare_keepouts]
  if {$property eq "NULL"} {
    error "spare keepout: the block holds no spare keepouts to remove"
  }
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  foreach keepout [split [$property getValue] ";"] {
    if {$keepout ne ""} {
      dict incr recorded $keepout
    }
  }
  set expected [expr {[info exists recorded] ? [tcl::mathop::+ {*}[dict values $recorded]] : 0}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal2 || [$obstruction getInstance] ne "NULL"} continue
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![info exists recorded] || ![dict exists $recorded $key] || [dict get $recorded $key] == 0} continue
    dict incr recorded $key -1
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  odb::dbProperty_destroy $property
  if {$removed != $expected} {
    error "spare keepout: $removed of $expected keepouts found and removed"
  }
  puts "spare keepout: $removed Metal2 obstructions removed"
  return $removed
}
