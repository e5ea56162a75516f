# Scan twins for every flop, shift enable on scan_en, scan data left open for stitching

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set twin [$db findMaster [dict get $scan_twins $plain]]
  if {$twin eq "NULL"} {
    error "scan: no view of [dict get $scan_twins $plain]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
    incr left
    puts "scan: no twin for [$inst getName] ([$master getName])"
  }
}
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}
puts "scan: $swapped flops swapped to their scan twins"
