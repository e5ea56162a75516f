# Setup slack of the worst endpoints of a routed block, with the SPEF files
# given for the slow and fast corners, as a table for checks/slack_compare.py

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(SLACK_ODB)
read_constraints
read_spef -corner slow $::env(SLACK_SPEF_SLOW)
read_spef -corner fast $::env(SLACK_SPEF_FAST)
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tsetup_ns"
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $out
puts [format "endpoint slacks: setup %.3f ns, hold %.3f ns" [worst_slack max] [worst_slack min]]
