# ============================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set violations 0

proc violation {text} {
  global violations
  puts "VIOLATION $text"
  incr violations
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# ---------------------------------------------------------------- utilization at floorplan
# The floorplan database is read beside the placed one.

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu       [$floorplan getDefUnits]
set area 0.0
foreach inst [$floorplan getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core        [$floorplan getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {$area / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]
puts [format "floorplan: utilization %.4f, aspect %.4f, core %.2f x %.2f um" $utilization $aspect $core_width $core_height]
# The core was sized from 53% at RTL freeze and is fixed since, so a later
# netlist may fill it less but never more.
if {abs($core_width - $frozen_core_width) > 0.001 || abs($core_height - $frozen_core_height) > 0.001} {
  violation [format "core %.3f x %.3f um, frozen %.3f x %.3f um" $core_width $core_height $frozen_core_width $frozen_core_height]
}
if {$utilization > $core_utilization + 0.005} {
  violation [format "utilization %.4f at floorplan, above the %.2f of RTL freeze" $utilization $core_utilization]
}
if {abs($aspect - $core_aspect) > 0.01} {
  violation [format "core aspect %.4f, target %.2f" $aspect $core_aspect]
}

# ---------------------------------------------------------------- placed database

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$tech getManufacturingGrid]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    violation "[$inst getName] not placed"
  }
}

# ---------------------------------------------------------------- macros

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set coef_insts {}
set snap_insts {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $coef_master { lappend coef_insts $inst } \
    $snap_master { lappend snap_insts $inst } \
    default      { violation "unexpected macro [$inst getName]" }
}
if {[llength $coef_insts] != 4 || [llength $snap_insts] != 2} {
  violation "[llength $coef_insts] coefficient and [llength $snap_insts] snapshot macros, expected 4 and 2"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    violation "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    violation "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation "$name is [$inst getPlacementStatus], not fixed"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    violation "$name has no halo"
  } else {
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {abs([um $side] - $macro_halo) > 1e-6} {
        violation "$name halo [um $side] um, target $macro_halo"
      }
    }
  }
  set keep($inst) [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

foreach a $macros {
  foreach b $macros {
    if {[$a getId] < [$b getId] && [overlap [box_um [$a getBBox]] $keep($b)]} {
      violation "[$a getName] inside the halo of [$b getName]"
    }
  }
}

# Set 0 faces east and set 1 west in each pair, both on the south edge.
set coef_east 0.0
set coef_west 1e9
set coef_top  0.0
foreach inst $coef_insts {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set coef_east [expr {max($coef_east, $x1)}]
  set coef_west [expr {min($coef_west, $x0)}]
  set coef_top  [expr {max($coef_top, $y1)}]
  if {abs($y0 - $core_bottom) > 1e-6} {
    violation "$name not on the south core edge"
  }
  if {[catch {coef_set_lane $name} set_lane]} {
    violation "$name has no coefficient macro index"
  } else {
    set expected [expr {[lindex $set_lane 0] == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      violation "$name is [$inst getOrient], expected $expected"
    }
  }
}
if {$coef_west - $core_left > 0.432 + 1e-6} {
  violation [format "coefficient row starts %.2f um east of the west core edge" [expr {$coef_west - $core_left}]]
}

set orients {}
foreach inst $snap_insts {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$core_top - $y1 > 0.048 + 1e-6} {
    violation "[$inst getName] not on the north core edge"
  }
  if {$x0 - $macro_halo < $coef_east + $macro_halo} {
    violation "[$inst getName] not clear of the coefficient row in x"
  }
  lappend orients [$inst getOrient]
}
if {[lsort $orients] ne {MY R0}} {
  violation "snapshot macros are $orients, expected a facing pair MY and R0"
}

# ---------------------------------------------------------------- keep-outs

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 3} {
  violation "$soft soft blockages over the channel mouths, expected 3"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach macro $macros {
    if {[overlap $box $keep($macro)]} {
      violation "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}

# ---------------------------------------------------------------- lane fences

proc lane_port_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^adc_([ab])_(data|frame)} [$bterm getName] -> lane]} {
      return $lane
    }
  }
  return ""
}

foreach lane {a b} {
  set region [$block findRegion fence_lane_$lane]
  if {$region eq "NULL"} {
    violation "no fence for lane $lane"
    continue
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    violation "fence of lane $lane is [$region getRegionType]"
  }
  set fence [box_um [lindex [$region getBoundaries] 0]]
  lassign $fence fx0 fy0 fx1 fy1
  set fence_span($lane) [list $fy0 $fy1]
  set group [$block findGroup fence_lane_$lane]
  set members [expr {$group eq "NULL" ? {} : [$group getInsts]}]
  foreach inst $members {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $fx0 - 1e-6 || $y0 < $fy0 - 1e-6 || $x1 > $fx1 + 1e-6 || $y1 > $fy1 + 1e-6} {
      violation "[$inst getName] outside the lane $lane fence"
    }
  }
  # After the clock tree and the ECOs, the fences also hold the buffers
  # that those stages added beside the capture cells, and from release 1.3
  # the spare groups placed in them.
  set captured 0
  set buffers  0
  set later    0
  set spares   0
  foreach inst $members {
    if {[string match "u_lane_capture_$lane/*" [$inst getName]]} {
      incr captured
    } elseif {[string match "port_buffer_*" [$inst getName]] && [lane_port_buffer $inst] eq $lane} {
      incr buffers
    } elseif {[info exists ::env(ROUTED)] && [string match "spare_*" [$inst getName]]} {
      incr spares
    } elseif {[info exists ::env(ROUTED)] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr later
    }
  }
  if {$later > 0} {
    puts "lane $lane fence: $later buffers added after placement"
  }
  if {$spares > 0} {
    puts "lane $lane fence: $spares spare cells"
  }
  if {$captured == 0 || $captured + $buffers + $later + $spares != [llength $members]} {
    violation "lane $lane fence holds $captured capture cells and $buffers port buffers of [llength $members] members"
  }
  if {$buffers != 21} {
    violation "lane $lane fence holds $buffers port buffers, expected 21"
  }
}

# Both fences stand above the coefficient row, lane A above lane B.
if {[info exists fence_span(a)] && [info exists fence_span(b)]} {
  if {[lindex $fence_span(b) 0] < $coef_top + $macro_halo} {
    violation [format "lane B fence starts at %.2f, below the coefficient row's halo at %.2f" \
      [lindex $fence_span(b) 0] [expr {$coef_top + $macro_halo}]]
  }
  if {[lindex $fence_span(a) 0] < [lindex $fence_span(b) 1]} {
    violation "lane A fence is not above the lane B fence"
  }
}

# ---------------------------------------------------------------- pins

proc pin_side {bterm} {
  global die_left die_bottom die_right die_top
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {$x0 <= $die_left + 1e-6}   { return [list west $layer [expr {($y0 + $y1) / 2}]] }
      if {$x1 >= $die_right - 1e-6}  { return [list east $layer [expr {($y0 + $y1) / 2}]] }
      if {$y0 <= $die_bottom + 1e-6} { return [list south $layer [expr {($x0 + $x1) / 2}]] }
      if {$y1 >= $die_top - 1e-6}    { return [list north $layer [expr {($x0 + $x1) / 2}]] }
    }
  }
  return [list none none 0]
}

# Lane pins lie within the height of their own fence.
proc beside_fence {lane along} {
  global fence_span
  if {![info exists fence_span($lane)]} {
    return 0
  }
  lassign $fence_span($lane) low high
  return [expr {$along >= $low && $along <= $high}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer along
  switch -glob $name {
    adc_a_* - fclk_a - rst_fclk_a_n { set want {west M4} ; set ok [beside_fence a $along] }
    adc_b_* - fclk_b - rst_fclk_b_n { set want {west M4} ; set ok [beside_fence b $along] }
    clk_* - rst_core_n - rst_cfg_n - east_* { set want {east M4} ; set ok 1 }
    s_axi_*                         { set want {north M5} ; set ok 1 }
    scan_*                          { set want {south M5} ; set ok [expr {$along > $coef_east}] }
    default                         { set want {none none} ; set ok 0 }
  }
  if {[list $side $layer] ne $want || !$ok} {
    violation "pin $name on $side $layer at [format %.2f $along], expected [join $want { }]"
  }
}

# ---------------------------------------------------------------- supplies and layers

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
    violation "supply $net has no pins"
    continue
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          violation "$net pin on [[$box getTechLayer] getName], expected $top_layer"
        }
      }
    }
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via   [$wire getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$wire getBlockVia] getTopLayer]}]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        violation "$net wire on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        violation "pin [$bterm getName] above $top_layer"
      }
    }
  }
}
if {[lindex [split $signal_layers -] end] ne $top_layer || [lindex [split $clock_layers -] end] ne $top_layer} {
  violation "routing layers $signal_layers and $clock_layers do not end at $top_layer"
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      set want [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr floating
        if {$floating <= 10} {
          violation "[$inst getName]/[[$iterm getMTerm] getName] not on $want"
        }
      }
    }
  }
}
if {$floating > 10} {
  violation "[expr {$floating - 10}] more supply pins unconnected"
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from its scan input through SI and QN to its scan
# output, and must stay in the clock domain that its index names.

set domains {}
foreach {port count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    lappend domains $port
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# Repair buffers and inverters on a chain are passed through. The next link
# is the one scan input that a net reaches, or else its output ports.
proc chain_next {net} {
  set nets  [list $net]
  set flops {}
  set ports {}
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set net [lindex $nets $i]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] == 4} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  if {[llength $flops] > 1} {
    return [list fork [lindex $flops 0]]
  }
  return [list ports $ports]
}

# An east output flop drives its port through one inverter. A chain's own
# scan_out buffer is not counted.
proc drives_port_by_inverter {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
  }
  return 0
}

set chained 0
set index 0
foreach port $domains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    violation "chain $index has no scan ports"
    incr index
    continue
  }
  lassign [chain_next [$scan_in getNet]] kind next
  set length 0
  set last   NULL
  while {$kind eq "flop" && $length <= $scan_flops} {
    incr length
    set last $next
    if {[clock_port_of $next] ne $port} {
      violation "chain $index ($port) holds [$next getName] of [clock_port_of $next]"
    }
    lassign [chain_next [[$next findITerm QN] getNet]] kind next
  }
  if {$kind eq "fork"} {
    violation "chain $index forks after [expr {$last eq "NULL" ? "its scan input" : [$last getName]}]"
  } elseif {$kind ne "ports" || [lsearch -exact $next $scan_out] < 0} {
    violation "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "NULL" && [first_stage $last]} {
    violation "chain $index ends on synchronizer first stage [$last getName]"
  }
  if {$last ne "NULL" && [drives_port_by_inverter $last]} {
    violation "chain $index ends on output port flop [$last getName]"
  }
  if {$length == 0} {
    violation "chain $index is empty"
  }
  puts [format "chain %2d  %-8s  %5d flops" $index $port $length]
  incr chained $length
  incr index
}
if {$chained != $scan_flops} {
  violation "$chained of $scan_flops scan flops on chains"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    violation "[$inst getName] is no scan flop"
  }
}

# ---------------------------------------------------------------- verdict

puts "check_floorplan: $violations violations"
exit [expr {$violations > 0}]
