# Netlist with supply connections read back

set design grundy_xpic
set failures 0

set reference [open $::env(CHECK_REFERENCE)]
set expected ""
regexp -line {^instances (\d+)$} [read $reference] -> expected
close $reference
if {$expected eq ""} {
  error "$::env(CHECK_REFERENCE) has no instance count"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
set block [ord::get_db_block]

set instances [llength [$block getInsts]]
if {$instances != $expected} {
  puts "FAIL supplies: $instances instances, $expected in the layout"
  incr failures
}

# Every supply pin on its own net
set connected 0
set wrong 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr wrong
      if {$wrong <= 10} {
        puts "FAIL supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    } else {
      incr connected
    }
  }
}
incr failures $wrong
foreach port {VDD VSS} {
  if {[$block findBTerm $port] eq "NULL"} {
    puts "FAIL supplies: no port $port"
    incr failures
  }
}

puts "supplies: $instances instances, $connected supply pins on VDD and VSS, $wrong off them"
if {$failures > 0} {
  error "supplies: $failures failures"
}
puts "supplies: pass"
