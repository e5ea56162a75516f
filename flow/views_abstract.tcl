# Abstract and netlists of the routed block

set design grundy_xpic
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Supply straps on TopMetal1
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$net getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "views: no TopMetal1 straps in $::env(VIEWS_DB)"
}

# Abstract
# Every layer in use is blocked over the whole die except TopMetal1, where the
# blockage is cut back to the straps themselves. A full-width TopMetal1
# blockage would also cover the straps' pins and could keep the chip's
# TopVia2 off them.
set abstract $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.full
set full [open $abstract.full]
set text [read $full]
close $full
file delete $abstract.full

set obs_start [string first "\n  OBS" $text]
if {$obs_start < 0} {
  error "views: the abstract has no blockages"
}
set head [string range $text 0 $obs_start-1]
set tail [string range $text $obs_start end]
regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^;]*;\n)+} $tail \n tail

set strap_obs "    LAYER TopMetal1 ;\n"
foreach strap $straps {
  append strap_obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lrange $strap 1 end]]
}
if {![regsub {\n  END\n} $tail "\n$strap_obs  END\n" tail]} {
  error "views: the abstract's blockage section has no end"
}
set out [open $abstract w]
puts -nonewline $out $head$tail
close $out

# Reference for the abstract's read-back: outline, signal pins and straps
file mkdir $views_dir/check
set reference [open $views_dir/check/layout_pins.txt w]
puts $reference [format "die %.3f %.3f" [ord::dbu_to_microns [[$block getDieArea] dx]] \
  [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $reference "instances [llength [$block getInsts]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $reference [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
foreach strap $straps {
  puts $reference [format "strap %s %.3f %.3f %.3f %.3f" {*}$strap]
}
close $reference

# Netlists, with and without supply connections
write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_supplies.v
