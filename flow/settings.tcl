# Layout flow settings, shared by every stage

set design grundy_xpic
set flow_dir [file dirname [file normalize [info script]]]
set pnr_dir $::env(PNR_DIR)
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set macro_lefs $::env(MACRO_LEFS)
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set rc_file $::env(RC_FILE)
set rcx_rules $::env(RCX_RULES)

# Floorplan
set target_utilization 0.52
set die_aspect 1.6
set macro_halo 6.0
set bank_channel 60.0
set bank_pair_gap 30.0
set east_strip 40.0
set correlation_gap 12.0
set tap_bank_master RM_IHPSG13_1P_64x64_c2_bm_bist
set history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bus_band_rows 8

# Spare cells
# A group holds what a small metal-only fix needs, such as the clear of a
# 16-bit register on the data side (sixteen AND gates and one or two more).
# No tie drives more than the library's fanout limit of 8. The floorplan
# plans area for the count that the reach rules gave on the last layout,
# derived in the floorplan document; the spare stage places what the rules
# need on the layout at hand.
set spare_gates {
  sg13g2_and2_1 and2 8
  sg13g2_nand2_1 nand2 1
  sg13g2_nor2_1 nor2 1
  sg13g2_or2_1 or2 1
  sg13g2_xor2_1 xor2 1
  sg13g2_mux2_1 mux2 1
  sg13g2_a21oi_1 a21oi 1
  sg13g2_o21ai_1 o21ai 1
  sg13g2_inv_2 inv 2
  sg13g2_buf_2 buf 1
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_row_reach 200.0
set spare_register_reach 100.0
set spare_register_groups 2
set spare_register_unit u_config_regs
# Groups are planned this far inside both reaches, for the sampling of the
# rows and for registers that legalization and repair move later. The reach
# is planned to a group's centre while the check counts each AND2 gate, which
# stands up to half a group's width (13 um) from it, so the register margin
# holds that half width on top of the 12 um of later movement: at 12 um the
# fold of release 2.1 placed a register with 13 AND2 in reach.
set spare_row_margin 5.0
set spare_register_margin 25.0
set spare_group_width 26.0
# A layout may keep redundant row groups up to a count of its own
set spare_groups_minimum 0

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set bus_end_margin 10.0

# Scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chains 8

# Power grid
set rail_width 0.44
set topmetal1_strap_width 3.20
set topmetal1_strap_pitch 80.64
set topmetal1_strap_spacing 2.0
set metal5_strap_width 2.0
set metal5_strap_rows 9
set metal5_strap_first_row 2
set metal5_strap_spacing 0.24

# Clock trees
# The liberty fanout limit of 8 binds clock nets too, so leaf clusters hold 8.
# No buffer distance is given, because the tree builder then went from 9 to
# 17 levels and from 1.3 to 2.4 ns of latency.
set clock_cluster_size 8
# Slew aimed at on the register clock pins at the slow corner. The tree
# builder's own aim, 92.5 ps from the libraries' pace, set the tree of
# release 3.0; 0.2 ns builds it with 1,022 cells in place of 1,145 and about
# a tenth less clock power, and stays within sign-off's 150 ps at the
# typical corner.
set clock_max_slew 0.2
set sram_clock_buffer sg13g2_buf_8
set sram_trunk_buffer sg13g2_buf_16
set sram_repeater_distance 500.0
# The chain at the root of the register tree is also the trim of core_clk's
# insertion delay, which the chip relies on (release 2.0's 2.180 ns slow and
# 0.954 ns fast). With release 3.1's gated leaves and the slower clock edges
# of the tree a stage of sg13g2_buf_2 there is about 0.108 ns slow and
# 0.046 ns fast, and seven stages gave 2.314 and 0.993 ns, so six are left.
# A layout sets its own count when its tree comes out otherwise.
# The tree of tx_clk came out 70 ps early at the slow corner with those
# edges, and one sg13g2_buf_8 at its root brings it back; a sg13g2_buf_2
# there was 124 ps.
set register_tree_delay_buffer sg13g2_buf_2
set register_tree_delay_stages 6
set tx_tree_delay_buffer sg13g2_buf_8
set tx_tree_delay_stages 1

# Repair margins
# Hold into the SRAMs is repaired with some margin, because the timer of the
# router reads the clock tree a little differently from sign-off.
# Setup is repaired to 0.15 ns. Release 1.1 used 0.25 ns, because sign-off
# read up to 0.16 ns less than the routed flow at four lanes and a repair to
# 0.05 ns left weak gates driving 50 to 115 fF on the lanes' tap write paths.
# The slew limit of placement repair now keeps those gates strong, and with
# the spares in the area budget, 0.25 ns cost 5,000 um2 of repair buffers for
# a routed slack of +0.54 ns where 0.15 ns gave +0.50 ns.
set setup_margin 0.15
set max_slew 0.5
set hold_margin 0.05
# Power recovery on the routed block stops 0.20 ns above setup: the
# 160 MHz grade keeps at least 0.15 ns at sign-off, and the rerouted nets of
# the resized cells may read up to about 0.05 ns worse than before.
set recover_setup_margin 0.20
set eco_setup_margin 0.02
set eco_hold_margin 0.02

# Placement and routing
set signal_layers Metal2-Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_4 sg13g2_decap_8}

# Layout
# The outline, the pin source, the bank arrangement and the planned spares
# belong to each layout: the four-lane drop-in or the five-lane derivative.
set layout four_lane
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
  set layout $::env(LAYOUT)
}
# A drop-in layout reads its pins from this reference, which the project's
# drop-in check compares against; the five-lane layout names its own
set drop_in_reference release20_drop_in.json
set layout_settings [file join $flow_dir layout_$layout.tcl]
if {![file exists $layout_settings]} {
  error "settings: no layout $layout ($layout_settings)"
}
source $layout_settings

# Reading the views and checkpoints

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# From the clock tree on, hold is repaired at the fast corner while setup is
# judged at the slow one
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# The restricted views already lack the removed cells. They are barred here
# too, so that a run pointed at the kit's own views by mistake stays clean.
proc bar_removed_cells {} {
  set names {}
  set list [open [file join $::flow_dir library removed_cells.txt]]
  foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $list
  set_dont_use $names
}

# Constraints must read without a warning, because a pattern that matches
# nothing only warns
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::func_sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -line -nocase {^\[?(warning|error)} $log]
  if {$warnings > 0} {
    error "constraints: $warnings warnings while reading $::func_sdc"
  }
  source $::rc_file
}

proc open_stage {odb {corners slow}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $odb
  read_constraints
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
}

# Port buffers
# Setup repair after the tree can take out a port's buffer and hang logic on
# the port itself (a reset synchronizer's first stage on core_rst_n once), so
# each input port gets a buffer of its own again after every repair. An
# output port that lost its buffer stops the stage.
proc mend_port_buffers {} {
  set mended 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk tx_clk}} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    set buffered [expr {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]}]
    if {[$bterm getIoType] eq "INPUT" && !$buffered && [llength $loads] > 0} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
        -buffer_name "[$bterm getName]_port_buffer_$mended" -net_name "[$bterm getName]_buffered_$mended"
      incr mended
    }
    if {[$bterm getIoType] eq "OUTPUT" && ([llength $loads] > 0 || $driver eq "" ||
        ![string match sg13g2_buf_* [[$driver getMaster] getName]])} {
      error "port buffers: output [$bterm getName] is not driven by a buffer of its own"
    }
  }
  puts "port buffers: $mended input ports given a buffer again"
}

# Extraction
# The routed block is timed as sign-off times it: the nominal extraction of
# OpenROAD on the DEF, with the technology LEF's cut resistances, and its
# capacitance scaled to maximum and minimum RC at the slow and fast corners,
# 1.12 and 0.88, as sign-off's SPEF files are. The router's own extraction
# gives every cut the 2 ohm of setRC.tcl (the LEF has 20 ohm on Via1 to
# Via4) and read 2% more capacitance with the same rules; with it the flow
# read the routed block of release 3.0 0.14 ns better than sign-off, and its
# tap write-back class 0.31 ns better, and with only the cuts and the scale
# mended 0.06 ns worse.
set extraction_capacitance_scale {slow 1.12 fast 0.88}

# Writes NAME_typ.spef (nominal), NAME_slow.spef and NAME_fast.spef from the
# DEF, and reads each scaled one into its corner. NAME.spef is the router's
# own nominal extraction, the one that release 2.0's insertion delays were
# read from, so that the clock check compares like with like.
proc extract_corner_parasitics {name def} {
  define_process_corner -ext_model_index 0 $::rcx_rules
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::pnr_dir/$name.spef
  set nominal_spef $::pnr_dir/${name}_typ.spef
  file delete $nominal_spef
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$nominal_spef $::env(EXTRACTOR) -exit -no_init -threads 4 \
    [file join $::flow_dir extract.tcl] > $::pnr_dir/logs/${name}_extract.log 2>@1
  if {![file exists $nominal_spef]} {
    error "extraction: no $nominal_spef, see logs/${name}_extract.log"
  }
  foreach {corner scale} $::extraction_capacitance_scale {
    set nominal [open $nominal_spef]
    set scaled [open $::pnr_dir/${name}_$corner.spef w]
    set unit_found 0
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        set unit_found 1
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    if {!$unit_found} {
      error "extraction: no *C_UNIT line in $nominal_spef"
    }
    read_spef -corner $corner $::pnr_dir/${name}_$corner.spef
  }
}

# Microns to database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every supply pin must be on a supply net, new buffers and tie cells included
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "supply: $unconnected supply pins are unconnected"
  }
}

# Worst setup (max) or hold (min) slack over every clock and corner
proc worst_slack {delay} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $path 0] slack]
}

# Setup and hold by clock, worst over the loaded corners, with a report of the
# worst paths
proc report_stage_timing {stage} {
  set report $::pnr_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  foreach clock {core_clk tx_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns over %d endpoints" $stage $clock \
      [get_property [lindex $paths 0] slack] $total [llength $paths]]
    set paths [find_timing_paths -path_delay min -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts [format "%s: %s hold WNS %.3f ns, TNS %.3f ns" $stage $clock [get_property [lindex $paths 0] slack] $total]
  }
}
