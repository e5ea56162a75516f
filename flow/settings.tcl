# Layout flow settings, shared by every stage

set design grundy_xpic
set pnr_dir $::env(PNR_DIR)
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set macro_lefs $::env(MACRO_LEFS)
set slow_libs $::env(SLOW_LIBS)
set rc_file $::env(RC_FILE)

# Floorplan
set target_utilization 0.52
set die_aspect 1.6
set core_margin_rows 2
set macro_halo 6.0
set bank_channel 60.0
set bank_pair_gap 30.0
set east_strip 40.0
set correlation_gap 12.0
set tap_bank_master RM_IHPSG13_1P_64x64_c2_bm_bist
set history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bus_band_rows 8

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

# Placement and routing
set signal_layers Metal2-Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Reading the views and checkpoints

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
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

proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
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
