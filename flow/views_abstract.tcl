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
# Every layer in use, TopMetal1 included, is blocked over the whole block.
# The chip's grid generator still lands its vias on the strap pins under the
# TopMetal1 blockage, which the feed check shows.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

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
