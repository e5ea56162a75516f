# Constraint check of one mode on a gate netlist, in OpenSTA
# Environment: NETLIST, MODE (func or shift), MODE_SDC (constraints/MODE.sdc
# when unset), REPORT_DIR, PDK_ROOT

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty build/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design grundy_xpic

# Any warning while the constraints are read counts as a failure, such as a name that matches nothing
set mode $::env(MODE)
set sdc constraints/$mode.sdc
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    set sdc $::env(MODE_SDC)
}
puts "CHECK $mode: constraints $sdc"
log_begin $::env(REPORT_DIR)/check_$mode.log
read_sdc $sdc
log_end

set channel [open $::env(REPORT_DIR)/check_$mode.log r]
set read_log [read $channel]
close $channel
set failures 0
foreach line [split $read_log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts "CHECK $mode: $line"
        incr failures
    }
}

# Unclocked registers, loops and outputs without a budget
if {![check_setup -verbose -multiple_clock -no_clock -no_output_delay -loops -generated_clocks]} {
    incr failures
}

# The resets are the only inputs without a budget. check_setup counts the first
# flop of each synchronizer as unconstrained, although set_max_delay bounds it.
set asynchronous_inputs {core_rst_n tx_rst_n}
set bounded {}
foreach pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only] {
    lappend bounded [get_full_name $pin]
}
proc listed {mode check} {
    set path $::env(REPORT_DIR)/check_${mode}_$check.log
    check_setup -verbose -$check > $path
    set channel [open $path r]
    set lines [lrange [split [read $channel] \n] 1 end]
    close $channel
    return [lmap line $lines { set line [string trim $line]; if {$line eq ""} continue; set line }]
}
foreach port [listed $mode no_input_delay] {
    if {$port ni $asynchronous_inputs} {
        puts "CHECK $mode: input $port has no input delay"
        incr failures
    }
}
foreach pin [listed $mode unconstrained_endpoints] {
    if {$pin ni $bounded} {
        puts "CHECK $mode: endpoint $pin is unconstrained"
        incr failures
    }
}

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns -digits 3
report_wns -digits 3

if {$failures} {
    puts "CHECK $mode: FAIL"
    exit 1
}
puts "CHECK $mode: PASS"
