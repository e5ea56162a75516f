# Hold-buffer area as a share of standard-cell area

proc give_up {message} {
    puts "hold buffers: $message"
    puts "HOLD BUFFERS ERROR: $message"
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set prefixes [setting HOLD_PREFIXES hold]
set limit_pct [setting HOLD_LIMIT_PCT 8.0]

# Buffers that synthesis, design repair, port buffering and the clock tree name
# are never taken for hold buffers, even in a chain at a port or SRAM input
set other_prefixes [setting HOLD_OTHER_PREFIXES \
    {rebuffer fanout load_slew wire split max_cap max_length input output clkbuf clkload delaybuf}]
array set other_count {}

proc claimed_by_other {inst} {
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name]} {
        set prefix synthesis
    } else {
        set prefix ""
        foreach other $::other_prefixes {
            if {[regexp "^${other}(_|\[0-9\])" $name]} {
                set prefix $other
                break
            }
        }
    }
    if {$prefix eq ""} {
        return 0
    }
    if {![info exists ::other_count($prefix)]} {
        set ::other_count($prefix) 0
    }
    incr ::other_count($prefix)
    return 1
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc from_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# Standard-cell area, fill, decap and macros aside
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [area_of $inst]}]
    incr cell_count
}
if {$cell_count == 0} {
    give_up "no standard cells in $design"
}

# Buffers named by hold repair
array set hold {}
foreach inst [$block getInsts] {
    foreach prefix $prefixes {
        if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]] && [is_buffer $inst]} {
            set hold([$inst getName]) $inst
        }
    }
}
set named [array size hold]

proc is_data_pin {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK* $pin]} {
        return 0
    }
    return [expr {[is_macro $inst] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]}]
}

# Single-load buffer chains behind an input port's own buffer, up to a register
set port_chain 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach port_load [loads_of $net] {
        set inst [$port_load getInst]
        if {![is_buffer $inst]} {
            continue
        }
        set chain {}
        set next [output_net $inst]
        while {$next ne "NULL" && [llength [loads_of $next]] == 1} {
            set load [lindex [loads_of $next] 0]
            set inst [$load getInst]
            if {![is_buffer $inst]} {
                if {[is_data_pin $load]} {
                    foreach member $chain {
                        if {![info exists hold([$member getName])] && ![claimed_by_other $member]} {
                            set hold([$member getName]) $member
                            incr port_chain
                        }
                    }
                }
                break
            }
            lappend chain $inst
            set next [output_net $inst]
        }
    }
}

# Single-load buffer chains in front of SRAM inputs
set sram_chain 0
foreach macro [$block getInsts] {
    if {![is_macro $macro]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_data_pin $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        while {[llength [loads_of $net]] == 1} {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
            if {![info exists hold([$inst getName])] && ![claimed_by_other $inst]} {
                set hold([$inst getName]) $inst
                incr sram_chain
            }
            set net [input_net $inst]
            if {$net eq "NULL"} {
                break
            }
        }
    }
}

# Where each buffer sits, from its chain's source and end
proc chain_end {inst} {
    set net [output_net $inst]
    while {$net ne "NULL"} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            return register
        }
        set next [[lindex $loads 0] getInst]
        if {[is_macro $next]} {
            return sram
        }
        if {![is_buffer $next]} {
            return register
        }
        set net [output_net $next]
    }
    return register
}

proc chain_source {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[from_input_port $net]} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return register
        }
        set net [input_net [$driver getInst]]
    }
    return register
}

array set place_count {port 0 sram 0 register 0}
array set place_area {port 0.0 sram 0.0 register 0.0}
array set master_count {}
array set master_area {}
set hold_area 0.0
foreach name [array names hold] {
    set inst $hold($name)
    set area [area_of $inst]
    set hold_area [expr {$hold_area + $area}]
    if {[chain_source $inst] eq "port"} {
        set where port
    } elseif {[chain_end $inst] eq "sram"} {
        set where sram
    } else {
        set where register
    }
    incr place_count($where)
    set place_area($where) [expr {$place_area($where) + $area}]
    set master [[$inst getMaster] getName]
    if {![info exists master_count($master)]} {
        set master_count($master) 0
        set master_area($master) 0.0
    }
    incr master_count($master)
    set master_area($master) [expr {$master_area($master) + $area}]
}

# Report
puts [format "%-34s %8s %12s" "hold buffers" count "area um2"]
foreach master [lsort [array names master_count]] {
    puts [format "%-34s %8d %12.1f" $master $master_count($master) $master_area($master)]
}
puts [format "%-34s %8d %12.1f" "at input ports" $place_count(port) $place_area(port)]
puts [format "%-34s %8d %12.1f" "at SRAM inputs" $place_count(sram) $place_area(sram)]
puts [format "%-34s %8d %12.1f" "between registers" $place_count(register) $place_area(register)]
puts "named by hold repair ([join $prefixes {, }]): $named"
puts "further buffers on port paths: $port_chain, on SRAM input paths: $sram_chain"
set others {}
foreach prefix [lsort [array names other_count]] {
    lappend others "$prefix $other_count($prefix)"
}
if {[llength $others]} {
    puts "not counted on those paths, named by other steps: [join $others {, }]"
}
puts [format "standard cells: %d, %.1f um2 (fill and decap aside)" $cell_count $cell_area]

set total [array size hold]
if {$total == 0} {
    puts "HOLD BUFFERS ERROR: no hold buffer identified in $design"
    exit 2
}
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share < $limit_pct} {
    puts [format "HOLD BUFFERS PASS: %d buffers, %.1f um2, %.2f%% of cell area (limit %s%%)" $total $hold_area $share $limit_pct]
    exit 0
}
puts [format "HOLD BUFFERS FAIL: %d buffers, %.1f um2, %.2f%% of cell area (limit %s%%)" $total $hold_area $share $limit_pct]
exit 1
