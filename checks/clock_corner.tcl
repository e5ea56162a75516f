# Clock arrivals and SRAM hold at one corner, as RESULT lines for clock_report.py

proc give_up {message} {
    puts "RESULT error $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Views of this corner
foreach liberty [setting CLOCK_LIBERTY] {
    if {![file readable $liberty]} {
        give_up "cannot read $liberty"
    }
    read_liberty $liberty
}
set design [setting CHECK_DESIGN]
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [setting CHECK_LEF_FILES] {
        read_lef $lef
    }
    read_def $design
}

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "RESULT parasitics [file tail $::env(CLOCK_SPEF)]"
} else {
    source [setting CLOCK_RC_SCRIPT]
    estimate_parasitics -placement
    puts "RESULT parasitics placement estimate"
}

proc is_macro_pin {pin} {
    return [get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]
}

# Insertion delay and skew at the flops, SRAM clock pins against them
set sram_pins {}
foreach name [setting CLOCK_NAMES] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
        puts "RESULT missing_clock $name"
        continue
    }
    set late {}
    set early {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro_pin $pin]} {
            lappend macros $pin
            lappend sram_pins $pin
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
        puts "RESULT missing_clock $name (no flops)"
        continue
    }
    set late [lsort -real $late]
    set early_mean [mean $early]
    puts [format "RESULT clock %s %d %.4f %.4f %.4f %.4f" $name [llength $late] \
        [lindex $late 0] [mean $late] [lindex $late end] $early_mean]
    foreach pin $macros {
        set arrival [get_property $pin arrival_max_rise]
        puts [format "RESULT sram %s %s %.4f %.4f" $name [get_full_name $pin] $arrival \
            [expr {$early_mean - $arrival}]]
    }
}

# Registers that no clock reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "RESULT unclocked [llength $unclocked] [join [lrange $unclocked 0 4] { }]"

# Worst hold slack into the SRAM inputs
foreach clock_pin $sram_pins {
    set instance [get_cells -of_objects $clock_pin]
    set worst ""
    set worst_pin ""
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        puts "RESULT sram_hold [get_full_name $instance] none"
    } else {
        puts [format "RESULT sram_hold %s %.4f %s" [get_full_name $instance] $worst $worst_pin]
    }
}
puts "RESULT done"
