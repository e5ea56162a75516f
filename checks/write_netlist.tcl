# Verilog netlist of a DEF, for the simulations

foreach name {CHECK_DESIGN CHECK_LEF_FILES CHECK_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write netlist: $name is not set"
        exit 2
    }
}
foreach lef $::env(CHECK_LEF_FILES) {
    read_lef $lef
}
read_def $::env(CHECK_DESIGN)
write_verilog $::env(CHECK_NETLIST)
