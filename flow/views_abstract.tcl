# Abstract and netlist of the routed block

set design grundy_xpic
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# The abstract blocks every layer in use over the whole die. The TopMetal1
# straps are the only TopMetal1 shapes and are pins, so that layer's blockage
# is taken out again to leave the straps open to the chip's vias.
set abstract $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.full
set full [open $abstract.full]
set text [read $full]
close $full
file delete $abstract.full

set obs_start [string first "\n  OBS" $text]
if {$obs_start < 0} {
  error "views: the abstract has no blockages"
}
set head [string range $text 0 $obs_start-1]
set tail [string range $text $obs_start end]
if {![regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^;]*;\n)+} $tail \n tail]} {
  error "views: the abstract has no TopMetal1 blockage to take out"
}
set out [open $abstract w]
puts -nonewline $out $head$tail
close $out

write_verilog $views_dir/$design.v
