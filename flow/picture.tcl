# Picture of a placed or routed layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# A placement shows cells and macros only, since wires, rails and tracks
# would hide them. A routed layout keeps its signal wires and the TopMetal1
# straps and leaves out the Metal1 rails.
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  set hidden {Metal1 TopMetal2}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Tracks/Pref" false] -display_option [list "Tracks/Non Pref" false]
save_image -width 560 {*}$options $::env(PNG)
