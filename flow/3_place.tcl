# Placement: scan stitching, port buffers, repair and legalization

source [file join [file dirname [info script]] settings.tcl]

open_stage $pnr_dir/3_2_spares.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Chains by location
# The chains go in after global placement, because stitched before, their nets
# pull each flop towards its chain neighbours and away from its logic. The
# spare flops are placed by then and join the chain of their band.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
# Every port meets a buffer of its own, so the block's port timing does not
# hang on the logic behind it. The scan and test inputs are held by case
# analysis in the functional constraints, which buffer_ports skips, so they
# get theirs one by one.
buffer_ports
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 0} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -buffer_name "${port}_port_buffer" -net_name "${port}_buffered"
  }
}

# The library's slew limit lets a one-drive gate pull a 100 fF wire, which
# cost the lanes' tap write paths over a nanosecond once routed
set_max_transition $max_slew [current_design]
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose -report_file_name $pnr_dir/reports/3_place_legality.rpt
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/reports/3_place_$net.rpt
}

# Constraint checks
# An endpoint without a check fails the stage. The reset inputs carry no input
# delay, since a set_max_delay bounds them, and check_setup still counts the
# first flop of each synchronizer, so endpoints reached only from inputs
# without a delay are left to that bound.
proc check_listing {flag} {
  utl::redirectStringBegin
  check_setup -verbose $flag
  set text [utl::redirectStringEnd]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

estimate_parasitics -placement
set bounded {}
set undelayed [check_listing -no_input_delay]
if {[llength $undelayed] > 0} {
  foreach pin [get_fanout -from [get_ports $undelayed] -endpoints_only] {
    lappend bounded [get_full_name $pin]
  }
}
set unconstrained 0
foreach pin [check_listing -unconstrained_endpoints] {
  if {$pin ni $bounded} {
    puts "place: endpoint $pin is unconstrained"
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  error "place: $unconstrained unconstrained endpoints"
}

save_stage 3_place

# Timing at the slow corner, ideal clocks
set report $pnr_dir/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
foreach clock {core_clk tx_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  puts [format "place: %s setup WNS %.3f ns, TNS %.3f ns over %d endpoints" $clock $worst $total [llength $paths]]
  set path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  puts [format "place: %s hold WNS %.3f ns, ideal clocks" $clock [get_property [lindex $path 0] slack]]
}
report_design_area

# Utilization by region
proc region_use {name x0 x1} {
  set cells 0.0
  set blocked 0.0
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
      set overlap [expr {max(0.0, min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]]))}]
      set blocked [expr {$blocked + $overlap * [microns [$box getDY]]}]
    } elseif {$x >= $x0 && $x < $x1} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$::block getCoreArea]
  set free [expr {($x1 - $x0) * [microns [$core getDY]] - $blocked}]
  puts [format "place: %-12s cells %8.0f um2 over %8.0f um2 free, %4.1f%%" $name $cells $free [expr {100.0 * $cells / $free}]]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set third [expr {[microns [$core getDX]] / 3.0}]
region_use "west third" $core_x0 [expr {$core_x0 + $third}]
region_use "middle third" [expr {$core_x0 + $third}] [expr {$core_x0 + 2.0 * $third}]
region_use "east third" [expr {$core_x0 + 2.0 * $third}] [expr {$core_x0 + 3.0 * $third}]

# Routability
# The placed design must route globally without overflow. The routes are not kept.
global_route -verbose -congestion_report_file $pnr_dir/reports/3_place_congestion.rpt
