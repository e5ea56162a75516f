# Clock trees, the SRAM clock branch, then setup and hold repair on propagated clocks

source [file join [file dirname [info script]] settings.tcl]

open_stage $pnr_dir/3_place.odb both
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
bar_removed_cells
estimate_parasitics -placement

# SRAM clock pins off the register tree
# The SRAMs hold their data and mask inputs up to 1.05 ns after the clock, so
# they must see the clock well before the registers that feed them. They are
# left out of the balanced tree and get a short branch of their own below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# Register trees
# Left to itself the tree builder keeps to the buffer family of sg13g2_buf_16
# (CTS-0934), which it says adds 20% to the latency (CTS-0946): on the first
# 160 MHz placement tx_clk came out 109 ps later than release 2.0's tree at
# the slow corner. The chip takes each clock early by the block's insertion
# delay, so the trees are built from buffers and inverters, as release 2.0's
# were, and the root trims below bring them to release 2.0's figures.
set clock_tree_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_tree_cells -max_slew $clock_max_slew

# Hand-built clock buffers
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc add_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block "${name}_clock"]
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

set db [ord::get_db]
set clock_port [$block findBTerm core_clk]
set root_y [lindex [center [lindex [$clock_port getBPins] 0]] 1]
set root_x [expr {[microns [[$block getCoreArea] xMin]] + 4.0}]

# Register tree delay
# The far tap banks sit about 1,600 um from the clock pin, and even a direct
# branch reaches them only about 0.5 ns before the balanced registers. A chain
# of buffers at the root of the register tree makes up the rest of the
# advance. The chain is common to every register path, so it adds no skew.
set register_tree_root {}
foreach iterm [[$clock_port getNet] getITerms] {
  lappend register_tree_root $iterm
}
set net [$clock_port getNet]
for {set stage 0} {$stage < $register_tree_delay_stages} {incr stage} {
  set net [add_buffer "core_clk_delay$stage" $register_tree_delay_buffer $net $root_x $root_y]
}
foreach iterm $register_tree_root {
  $iterm disconnect
  $iterm connect $net
}

# Transmit tree delay
# The same chain trims tx_clk's insertion delay, at the root of its tree
# beside the clock pin on the north edge
set tx_port [$block findBTerm tx_clk]
set tx_box [[lindex [$tx_port getBPins] 0] getBBox]
set tx_x [microns [$tx_box xCenter]]
set tx_y [expr {[microns [[$block getCoreArea] yMax]] - 4.0}]
set tx_tree_root {}
foreach iterm [[$tx_port getNet] getITerms] {
  lappend tx_tree_root $iterm
}
set net [$tx_port getNet]
for {set stage 0} {$stage < $tx_tree_delay_stages} {incr stage} {
  set net [add_buffer "tx_clk_delay$stage" $tx_tree_delay_buffer $net $tx_x $tx_y]
}
foreach iterm $tx_tree_root {
  $iterm disconnect
  $iterm connect $net
}

# SRAM clock branch
# A trunk of repeaters runs east from the clock pin along the middle of the
# core, and each SRAM clock pin gets a buffer of its own beside it, fed from
# the nearest repeater to its west.
set farthest 0.0
foreach iterm $sram_clock_pins {
  set farthest [expr {max($farthest, [lindex [center $iterm] 0])}]
}
set taps [expr {int(ceil(($farthest - $root_x) / $sram_repeater_distance))}]
set trunk [list [add_buffer sram_clock_root $sram_trunk_buffer [$clock_port getNet] $root_x $root_y]]
for {set tap 1} {$tap < $taps} {incr tap} {
  set x [expr {$root_x + $tap * $sram_repeater_distance}]
  lappend trunk [add_buffer "sram_clock_repeater$tap" $sram_trunk_buffer [lindex $trunk end] $x $root_y]
}
foreach iterm $sram_clock_pins {
  lassign [center $iterm] x y
  set tap [expr {min($taps - 1, int(($x - $root_x) / $sram_repeater_distance))}]
  set name "sram_clock_[[$iterm getInst] getId]"
  set net [add_buffer $name $sram_clock_buffer [lindex $trunk $tap] $x $y]
  $iterm connect $net
}

# Later repair must leave both hand-built parts as they are
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match core_clk_delay* [$inst getName]] ||
      [string match tx_clk_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# Constraints on the built tree
# The port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Placement buffers out
# Timing-driven global placement buffers long nets on ideal clocks, about
# 4,400 buffers and 38,000 um2 here. Setup repair on the built tree takes
# most of them out again only on some placements, which swung the routed
# area by 6,000 um2, so they are all taken out and the repair buffers anew
# what the real clocks need.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend placement_buffers [$inst getName]
  }
}
puts "cts: [llength $placement_buffers] placement buffers taken out"
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
estimate_parasitics -placement

# Setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_port_buffers
detailed_placement
check_placement -verbose -report_file_name $pnr_dir/reports/4_cts_legality.rpt
global_connect
check_supply_pins

save_stage 4_cts

# Timing on propagated clocks
estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
