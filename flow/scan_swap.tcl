# ============================================================================
# scan_swap.tcl
# Plain flops replaced by ASAP7 scan flops
# ============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- scan nets
# The scan enable comes from its port. Scan inputs are tied low until the
# chains are stitched after global placement.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set tie_master [$db findMaster [string map {TAPCELL TIELOx1} $::env(TAP_CELL_NAME)]]
set tie        [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# ---------------------------------------------------------------- swap
# swapMaster refuses masters with more pins (ODB-0045), so each flop is
# rebuilt under its own name, module and fence with the same nets.

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $flop
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan: $swapped flops swapped, $remaining plain flops left"
if {$remaining > 0} {
  error "scan: plain flops remain"
}

write_db $::env(STAGE_OUT)
