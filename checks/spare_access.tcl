# Spare pins that a metal-only fix can still reach on a routed block

proc give_up {message} {
    puts "spare access: $message"
    puts "SPARE ACCESS ERROR: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        give_up "$name is not set"
    }
    return $default
}

# Design
set design [setting CHECK_DESIGN]
if {![file readable $design]} {
    give_up "cannot read $design"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [setting CHECK_LEF_FILES] {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    give_up "no design in $design"
}
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set register_reach [setting SPARE_REGISTER_REACH 100.0]
set register_and2 [setting SPARE_REGISTER_AND2 16]
set register_unit [setting SPARE_REGISTER_UNIT u_config_regs]
set spare_and2 [setting SPARE_AND2 sg13g2_and2_1]
set shown 10

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
}

proc microns {units} {
    return [format %.3f [expr {$units / $::dbu}]]
}

# Via1 site
# The landing is the Metal2 of Via1_YY_s, 0.20 x 0.72 um, which alone meets
# the Metal2 minimum area, on a Metal2 track. Its cut needs 0.010 um of Metal1
# on two opposite sides and 0.050 um on the other two, so the pin must hold
# the cut grown by 0.105 and 0.145 um, in either direction.
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via [$tech findVia Via1_YY_s]
if {$metal1 eq "NULL" || $metal2 eq "NULL" || $metal3 eq "NULL" || $via eq "NULL"} {
    give_up "the technology has no Metal1, Metal2, Metal3 or Via1_YY_s"
}
foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    set via_box($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $via_box(Metal2) landing_x0 landing_y0 landing_x1 landing_y1
lassign $via_box(Metal1) enclosure_x0 enclosure_y0 enclosure_x1 enclosure_y1
set insets [list [list $enclosure_x1 $enclosure_y1] [list $enclosure_y1 $enclosure_x1]]
# Landing to any other net's Metal2, the layer's smallest spacing: a run of
# 0.72 um stays under the 1 um where the spacing table starts to grow
set spacing [$metal2 getSpacing]
if {$spacing <= 0} {
    give_up "Metal2 has no minimum spacing"
}
set metal2_grid [$block findTrackGrid $metal2]
set metal3_grid [$block findTrackGrid $metal3]
if {$metal2_grid eq "NULL" || $metal3_grid eq "NULL"} {
    give_up "$design has no Metal2 or Metal3 tracks"
}
set metal2_tracks [lsort -integer -unique [$metal2_grid getGridX]]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set metal3_tracks [lsort -integer -unique [$metal3_grid getGridY]]

# Spare cells
# Gates and flops are tested, ties are not: a fix never moves a tie's output.
set spares {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^spare_g(\d+)_([a-z0-9]+?)(_\d+)?$} $name -> group kind]} continue
    if {$kind in {tielo tiehi}} continue
    lappend spares $inst
}
if {[llength $spares] == 0} {
    give_up "no spare cells in $design"
}

proc is_tie_net {net} {
    return [regexp {^spare_g\d+_(low_\d+|high)$} [plain_name $net]]
}

# An output is used once its net has a load
proc is_used {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

# Held Metal2
# Only shapes near a spare cell are kept, in bins of 5 um.
set bin [expr {round(5.0 * $dbu)}]
set reach [expr {$landing_y1 + $spacing + $bin}]
foreach inst $spares {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
            set wanted($bx,$by) 1
        }
    }
}

proc hold_shape {owner layer x0 y0 x1 y1} {
    if {$layer ne $::metal2} return
    set kept 0
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {[info exists ::wanted($bx,$by)]} {
                lappend ::held($bx,$by) [list $x0 $y0 $x1 $y1 $owner]
                set kept 1
            }
        }
    }
    incr ::held_count $kept
}

set held_count 0
set shape [odb::new_dbShape]
set shape_itr [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set owner [plain_name $net]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    hold_shape $owner [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            } else {
                hold_shape $owner [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {![$shape isVia]} {
            hold_shape $owner [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        set via_master [$shape getTechVia]
        if {$via_master eq "NULL"} {
            set via_master [$shape getVia]
        }
        if {$via_master eq "NULL"} {
            give_up "a via of net $owner has no master"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via_master getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            hold_shape $owner $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# Obstructions left in the block stop a fix's router as well
set obstructions 0
set spare_obstructions 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal2} continue
    set before $held_count
    hold_shape "Metal2 obstruction" $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr obstructions
    incr spare_obstructions [expr {$held_count - $before}]
}

proc clear_of_held {x0 y0 x1 y1 removable} {
    set x0 [expr {$x0 - $::spacing}]
    set y0 [expr {$y0 - $::spacing}]
    set x1 [expr {$x1 + $::spacing}]
    set y1 [expr {$y1 + $::spacing}]
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![info exists ::held($bx,$by)]} continue
            foreach box $::held($bx,$by) {
                lassign $box hx0 hy0 hx1 hy1 owner
                if {$hx0 < $x1 && $x0 < $hx1 && $hy0 < $y1 && $y0 < $hy1 && $owner ni $removable} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Tracks between two coordinates, both included
proc tracks_within {tracks low high} {
    set first [lsearch -integer -sorted -bisect $tracks [expr {$low - 1}]]
    set found {}
    for {set index [expr {$first + 1}]} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track > $high} break
        lappend found $track
    }
    return $found
}

# Besides the tracks, the centre line of a pin shape is a place for a via,
# as for the router's own access points, since some outputs (sg13g2_xor2_1/X)
# and inputs (sg13g2_or2_1/B) cross no track where a cut fits.
proc coordinates {tracks low high inset} {
    set found [tracks_within $tracks [expr {$low + $inset}] [expr {$high - $inset}]]
    set middle [expr {($low + $high) / 2 / $::grid * $::grid}]
    if {$middle - $low >= $inset && $high - $middle >= $inset} {
        lappend found $middle
    }
    return $found
}

# Via sites of a pin: {site count, clear site count}
proc pin_sites {inst iterm removable} {
    set transform [$inst getTransform]
    set sites {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $::metal1} continue
            set box [$geometry getBox]
            $transform apply $box
            foreach inset $::insets {
                lassign $inset inset_x inset_y
                foreach x [coordinates $::metal2_tracks [$box xMin] [$box xMax] $inset_x] {
                    foreach y [coordinates $::metal3_tracks [$box yMin] [$box yMax] $inset_y] {
                        dict set sites "$x $y" 1
                    }
                }
            }
        }
    }
    set clear 0
    foreach site [dict keys $sites] {
        lassign $site x y
        if {[clear_of_held [expr {$x + $::landing_x0}] [expr {$y + $::landing_y0}] [expr {$x + $::landing_x1}] \
                [expr {$y + $::landing_y1}] $removable]} {
            incr clear
        }
    }
    return [list [dict size $sites] $clear]
}

# A Via1 of the pin's own net on its Metal1 shows a way in that the fix can
# take over, as for an input leaving its tie
proc reached_by_own_net {inst iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $::metal1} continue
            set box [$geometry getBox]
            $transform apply $box
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    $::shape_itr begin [$net getWire]
    while {[$::shape_itr next $::shape]} {
        if {![$::shape isVia]} continue
        set via_master [$::shape getTechVia]
        if {$via_master eq "NULL" || [$via_master getBottomLayer] ne $::metal1} continue
        lassign [$::shape getViaXY] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# Pins
# A pin's own net never blocks it. The tie nets on a cell's inputs are taken
# off and routed again by the fix that uses the cell, so their wires do not
# block any pin of that cell.
array set tested {}
array set shut {}
set shut_pins {}
set no_site 0
set by_own_net 0
set reachable_and2 {}
set all_and2 {}
set free_and2 {}
set shut_and2 0
foreach inst $spares {
    set master [[$inst getMaster] getName]
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [is_tie_net $net]} {
            lappend ties [plain_name $net]
        }
    }
    set all_reachable 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        set removable $ties
        if {[$iterm getNet] ne "NULL"} {
            lappend removable [plain_name [$iterm getNet]]
        }
        lassign [pin_sites $inst $iterm $removable] sites clear
        incr tested($master,$direction)
        if {$sites == 0} {
            incr no_site
        }
        if {$clear == 0 && [reached_by_own_net $inst $iterm]} {
            incr by_own_net
            continue
        }
        if {$clear == 0} {
            incr shut($master,$direction)
            lappend shut_pins "[plain_name $inst]/[[$iterm getMTerm] getName] ($direction, $sites sites)"
            set all_reachable 0
        }
    }
    if {$master eq $spare_and2} {
        lappend all_and2 $inst
    }
    if {$master eq $spare_and2 && ![is_used $inst]} {
        if {$all_reachable} {
            lappend reachable_and2 $inst
        } else {
            incr shut_and2
        }
        lappend free_and2 $inst
    }
}

# Configuration registers, found as the spare stage finds them. A DEF read
# without Liberty marks no cell sequential, so a CLK pin counts as well, as
# in the spare report.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clocked [expr {[$master isSequential] || [$master findMTerm CLK] ne "NULL"}]
    if {[$master isBlock] || !$clocked || [$master findMTerm GCLK] ne "NULL"} continue
    if {![string match "${register_unit}.*" [plain_name $inst]]} continue
    lappend registers $inst
}
if {[llength $registers] == 0} {
    give_up "no registers of $register_unit in $design"
}

# Report
puts "Spare pin access of $design"
puts ""
puts "A pin is reachable where a Via1 fits on its Metal1, on a Metal2 track or a shape's centre line and on a Metal3"
puts "track or a shape's centre height, with a Metal2 landing of [microns [expr {$landing_x1 - $landing_x0}]] x\
    [microns [expr {$landing_y1 - $landing_y0}]] um [microns $spacing] um clear of"
puts "every other net's Metal2 and of Metal2 obstructions, or where a Via1 of its own net already lands. The pin's own"
puts "net and the tie nets on the cell's inputs do not block it."
puts ""
puts "Metal2 shapes near the spares: $held_count, Metal2 obstructions in the block: $obstructions,\
    near the spares: $spare_obstructions"
puts ""
puts [format "%-18s %6s %6s %8s %8s" cell inputs shut outputs shut]
set total_tested 0
set total_shut 0
foreach master [lsort -unique [lmap key [array names tested] {lindex [split $key ,] 0}]] {
    set counts {}
    foreach direction {input output} {
        set count [expr {[info exists tested($master,$direction)] ? $tested($master,$direction) : 0}]
        set closed [expr {[info exists shut($master,$direction)] ? $shut($master,$direction) : 0}]
        lappend counts $count $closed
        incr total_tested $count
        incr total_shut $closed
    }
    puts [format "%-18s %6d %6d %8d %8d" $master {*}$counts]
}
puts ""
puts "spare pins tested: $total_tested on [llength $spares] gates and flops, shut in: $total_shut"
puts "pins with no Via1 site at all: $no_site, pins with no clear site but a Via1 of their own net: $by_own_net"
if {[llength $shut_pins] > 0} {
    puts "shut in, first $shown: [join [lrange $shut_pins 0 [expr {$shown - 1}]] {, }]"
}
puts "spare AND2: [llength $all_and2], free: [llength $free_and2], free with every pin reachable: [llength $reachable_and2], shut in: $shut_and2"

puts ""
puts "Spare AND2 within $register_reach um (x plus y, centre to centre) of each configuration register: all, free,"
puts "and free with every pin reachable"
puts ""
puts [format "%-52s %5s %5s %9s" register all free reachable]

proc count_near {x y gates} {
    set near 0
    foreach gate $gates {
        lassign [centre $gate] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $::register_reach} {
            incr near
        }
    }
    return $near
}

set fewest ""
set short 0
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $registers] {
    lassign [centre $inst] x y
    set near [count_near $x $y $reachable_and2]
    puts [format "%-52s %5d %5d %9d" [plain_name $inst] [count_near $x $y $all_and2] [count_near $x $y $free_and2] $near]
    if {$fewest eq "" || $near < [lindex $fewest 0]} {
        set fewest [list $near [plain_name $inst]]
    }
    if {$near < $register_and2} {
        incr short
    }
}
puts ""
puts "fewest free reachable spare AND2 near a configuration register: [lindex $fewest 0] at [lindex $fewest 1],\
    over [llength $registers] registers"

set failures {}
if {$spare_obstructions > 0} {
    lappend failures "$spare_obstructions Metal2 obstructions left near the spares, which hold off a fix's router too"
}
if {$total_shut > 0} {
    lappend failures "$total_shut of $total_tested spare pins shut in"
}
if {$short > 0} {
    lappend failures "$short of [llength $registers] configuration registers with fewer than $register_and2 free reachable\
        spare AND2 within $register_reach um"
}
puts ""
foreach failure $failures {
    puts "FAIL: $failure"
}
set summary "$total_tested spare pins, $total_shut shut in, fewest free reachable AND2 near a configuration register\
    [lindex $fewest 0]"
if {[llength $failures] > 0} {
    puts "SPARE ACCESS FAIL: $summary"
    exit 1
}
puts "SPARE ACCESS PASS: $summary"
exit 0
