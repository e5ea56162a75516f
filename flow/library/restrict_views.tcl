#!/usr/bin/env tclsh
# Restricted Liberty and cell LEF views from the kit's standard cells

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh restrict_views.tcl OUTPUT_DIR"
    exit 2
}
set output_dir [lindex $argv 0]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "restrict_views: PDK_ROOT is not set"
    exit 1
}
set kit_dir [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc fail {message} {
    puts stderr "restrict_views: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.partial $path
}

# Cell list
set removed {}
foreach line [split [read_text [file join [file dirname [info script]] removed_cells.txt]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend removed $line
}
if {[llength $removed] == 0} { fail "the removed-cell list is empty" }

# Braces outside quoted strings, for Liberty group depth
proc brace_balance {line} {
    set balance 0
    set quoted 0
    foreach char [split $line ""] {
        if {$char eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {!$quoted && $char eq "\{"} {
            incr balance
        } elseif {!$quoted && $char eq "\}"} {
            incr balance -1
        }
    }
    return $balance
}

proc liberty_cells {text} {
    regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text
}

proc restrict_liberty {source target removed} {
    set kept {}
    set dropped {}
    set depth 0
    set skip_until -1
    foreach line [split [read_text $source] \n] {
        if {$skip_until < 0 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> cell]
                && $cell in $removed} {
            lappend dropped $cell
            set skip_until $depth
        }
        incr depth [brace_balance $line]
        if {$depth < 0} { fail "$source: unbalanced braces" }
        if {$skip_until >= 0} {
            if {$depth == $skip_until} { set skip_until -1 }
            continue
        }
        lappend kept $line
    }
    if {$depth != 0 || $skip_until >= 0} { fail "$source: file ends inside a group" }
    check_removal $source $removed $dropped
    set text [join $kept \n]
    foreach {match cell} [liberty_cells $text] {
        if {$cell in $removed} { fail "$target: $cell remains" }
    }
    set before [llength [liberty_cells [read_text $source]]]
    set after [llength [liberty_cells $text]]
    if {$before - $after != 2 * [llength $removed]} {
        fail "$target: [expr {($before - $after) / 2}] cells removed, expected [llength $removed]"
    }
    write_text $target $text
    puts "restrict_views: $target, [expr {$after / 2}] cells"
}

proc restrict_lef {source target removed} {
    set kept {}
    set dropped {}
    set inside ""
    foreach line [split [read_text $source] \n] {
        if {$inside eq "" && [regexp {^\s*MACRO\s+(\S+)} $line -> cell] && $cell in $removed} {
            lappend dropped $cell
            set inside $cell
            continue
        }
        if {$inside ne ""} {
            if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $inside} { set inside "" }
            continue
        }
        lappend kept $line
    }
    if {$inside ne ""} { fail "$source: MACRO $inside has no END" }
    check_removal $source $removed $dropped
    set text [join $kept \n]
    set macros [regexp -all -inline -line {^MACRO\s+(\S+)} $text]
    foreach {match cell} $macros {
        if {$cell in $removed} { fail "$target: $cell remains" }
    }
    write_text $target $text
    puts "restrict_views: $target, [expr {[llength $macros] / 2}] cells"
}

# Every listed cell must be found exactly once
proc check_removal {source removed dropped} {
    foreach cell $removed {
        set count [llength [lsearch -all -exact $dropped $cell]]
        if {$count != 1} { fail "$source: $cell found $count times, expected once" }
    }
}

file mkdir $output_dir

foreach corner $corners {
    set name sg13g2_stdcell_$corner.lib
    restrict_liberty [file join $kit_dir lib $name] [file join $output_dir $name] $removed
}

restrict_lef [file join $kit_dir lef sg13g2_stdcell.lef] [file join $output_dir sg13g2_stdcell.lef] $removed
