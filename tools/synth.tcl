# Synthesis of grundy_xpic at the slow corner

set options [dict create lanes {} defines {} sdc constraints/func.sdc threads 4]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: bad word '$word', want out=DIR sources=FILE and optionally lanes=N defines=NAME=VALUE,... sdc=FILE threads=N"
    }
    dict set options $key $value
}
foreach key {out sources} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set out [dict get $options out]
set_thread_count [dict get $options threads]

proc words_of {path} {
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend words $line }
    }
    close $channel
    return $words
}

# Libraries: restricted cells first, since the first sets the units, then the macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set removed [words_of flow/library/removed_cells.txt]
read_liberty -dont_use $removed build/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef build/lib/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Hierarchy is kept only to name every cell by its unit, and logic is still
# optimised across the unit borders
set_keep_hierarchy -all -across

if {[dict get $options lanes] ne ""} {
    read_rtl -parameter LANES=[dict get $options lanes]
}
foreach define [split [dict get $options defines] ,] {
    read_rtl -define $define
}
read_rtl -top grundy_xpic [words_of [dict get $options sources]]

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Instantiated clock gates stay, even where the enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -effort max -stages $out/stages

# Results
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
write_netlist -flat -paths $out/grundy_xpic.v

# Cells per unit, taken from the hierarchical names of the flat netlist
set units [dict create]
foreach cell [get_cells *] {
    set unit (top)
    regexp {^(gen_lane\[[0-9]+\]\.[^./]+|[^./]+)[./]} [get_full_name $cell] -> unit
    dict incr units $unit
}
set channel [open $out/unit_cells.rpt w]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-32s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $channel [format "%-32s %8d" total $total]
close $channel
