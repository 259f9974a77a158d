# ============================================================================
# eco_netlist.tcl
# Connectivity dump of a database for the ECO cones
# ============================================================================
# Lines: I instance master x y, P instance pin net direction, B port
# direction net.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $out "I\t$name\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "P\t$name\t[[$iterm getMTerm] getName]\t[$net getName]\t[[$iterm getMTerm] getIoType]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}

close $out
