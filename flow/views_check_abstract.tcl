# Abstract read back and held to the routed database

set design grundy_xpic
set tolerance 0.001
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc same_box {box x0 y0 x1 y1} {
  foreach {edge value} [list xMin $x0 yMin $y0 xMax $x1 yMax $y1] {
    if {abs([ord::dbu_to_microns [$box $edge]] - $value) > $::tolerance} {
      return 0
    }
  }
  return 1
}

proc covers {box x0 y0 x1 y1} {
  expr {[ord::dbu_to_microns [$box xMin]] <= $x0 + $::tolerance && [ord::dbu_to_microns [$box yMin]] <= $y0 + $::tolerance
    && [ord::dbu_to_microns [$box xMax]] >= $x1 - $::tolerance && [ord::dbu_to_microns [$box yMax]] >= $y1 - $::tolerance}
}

# Layout's outline, pins and straps
set reference [open $::env(CHECK_REFERENCE)]
set layout_pins {}
set straps {}
set die {}
foreach line [split [string trim [read $reference]] \n] {
  switch [lindex $line 0] {
    die { set die [lrange $line 1 2] }
    pin { lappend layout_pins [lrange $line 1 end] }
    strap { lappend straps [lrange $line 1 end] }
  }
}
close $reference
if {$die eq "" || [llength $layout_pins] == 0 || [llength $straps] == 0} {
  error "$::env(CHECK_REFERENCE) lacks the outline, the pins or the straps"
}

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_ABSTRACT)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(CHECK_ABSTRACT) has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# Size
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign $die die_width die_height
if {abs($width - $die_width) > $tolerance || abs($height - $die_height) > $tolerance} {
  fail "size $width x $height um, the layout's die is $die_width x $die_height um"
}

# Signal pins, each shape on the layout's layer and place
set sides {}
set layout_names {}
foreach entry $layout_pins {
  lassign $entry name direction layer x0 y0 x1 y1
  lappend layout_names $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    fail "pin $name is [$mterm getIoType], $direction in the layout"
  }
  set found 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [same_box $box $x0 $y0 $x1 $y1]} {
        set found 1
      }
    }
  }
  if {!$found} {
    fail "pin $name has no $layer shape at ($x0 $y0) ($x1 $y1) as in the layout"
  }
  if {$x0 <= $tolerance} {
    set side west
  } elseif {$x1 >= $width - $tolerance} {
    set side east
  } elseif {$y0 <= $tolerance} {
    set side south
  } elseif {$y1 >= $height - $tolerance} {
    set side north
  } else {
    set side inside
    fail "pin $name lies inside the outline"
  }
  dict lappend sides "$side $layer" $name
}

set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name has a shape off TopMetal1"
        }
      }
    }
  } elseif {$name ni $layout_names} {
    fail "pin $name is not a port of the layout"
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fail "supply pins are {$supply_pins}, not VDD and VSS"
}

# Every strap a pin of its own net
set blockages {}
foreach box [$master getObstructions] {
  dict lappend blockages [[$box getTechLayer] getName] $box
}
foreach strap $straps {
  lassign $strap net x0 y0 x1 y1
  set mterm [$master findMTerm $net]
  set pinned 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[same_box $box $x0 $y0 $x1 $y1]} {
          set pinned 1
        }
      }
    }
  }
  if {!$pinned} {
    fail "$net strap at x = $x0 um is no $net pin"
  }
}

# Metal1 to TopMetal1 blocked over the whole block, TopMetal2 left free
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set whole 0
  foreach box [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}] {
    if {[covers $box 0 0 $width $height]} {
      set whole 1
    }
  }
  if {!$whole} {
    fail "$layer is not blocked over the whole block"
  }
}
if {[dict exists $blockages TopMetal2]} {
  fail "[llength [dict get $blockages TopMetal2]] blockages on TopMetal2"
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "pin [$mterm getName] has a TopMetal2 shape"
      }
    }
  }
}

foreach key [lsort [dict keys $sides]] {
  puts [format "abstract pins: %-17s %3d" $key [llength [dict get $sides $key]]]
}
puts [format "abstract: %.2f x %.2f um, %d signal pins, %d straps as pins on TopMetal1" \
  $width $height [llength $layout_pins] [llength $straps]]
if {[llength $failures] > 0} {
  error "abstract: [llength $failures] failures"
}
puts "abstract: pass"
