# Picture of a placed layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros only; wires, rails and tracks would hide them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Tracks/Pref" false] -display_option [list "Tracks/Non Pref" false]
save_image -width 560 {*}$options $::env(PNG)
