# ============================================================================
# eco_functional.tcl
# Functional ECO cells placed into the frozen routed design
# ============================================================================
# ECO_PATCH comes from scripts/eco_cones.py. Every frozen cell stays where it
# is; the new cells take free sites, and only nets whose pins changed lose
# their wires. The report carries the figures that eco_route.tcl appends to.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------- patch
# Each new or removed cell's nets lose their wires; the new registers are
# scan flops of the synthesized drive and Vt.

set new_cells   {}
set new_flops   {}
set removed     {}
set touched     {}
set changed_pins {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc eco_remove {name} {
  global removed touched
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      touch $net
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      error "eco: removed cell $name leaves [$net getName] with loads"
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_pins {inst pins} {
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
}

# New gates take the SLVT flavour of their synthesized cell. The flags hang
# on the carry out of the accumulators' one-cycle add, and with the
# synthesized RVT OR3 the gain flag missed setup by 33.2 ps (run R27a).
proc eco_cell {name master_name args} {
  global new_cells
  regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  eco_pins $inst $args
  lappend new_cells $inst
}

proc eco_flop {name master_name args} {
  global new_cells new_flops
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: register $name is a $master_name"
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  eco_pins $inst $args
  lappend new_cells $inst
  lappend new_flops $inst
}

proc eco_connect {name pin net_name} {
  global changed_pins
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
  lappend changed_pins "$name/$pin"
}

global_route -start_incremental
source $::env(ECO_PATCH)

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ---------------------------------------------------------------- clock and scan
# Each new register takes the leaf clock net and the scan enable leaf of the
# nearest frozen register of its unit, follows that register in its scan
# chain and is placed beside it. Taken from the scan enable port itself, the
# enable missed shift hold by 44.1 ps (run R27a).

proc unit_of {name} {
  return [lindex [split $name /] 0]
}

set scan_report {}
set anchor {}
foreach flop $new_flops {
  set unit [unit_of [$flop getName]]
  set anchor_location {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $flop} {
        lappend anchor_location [lindex [[$other getInst] getLocation] 0] [lindex [[$other getInst] getLocation] 1]
      }
    }
  }
  set sx 0
  set sy 0
  set count 0
  foreach {x y} $anchor_location {
    incr sx $x
    incr sy $y
    incr count
  }
  set fx [expr {$count ? $sx / $count : 0}]
  set fy [expr {$count ? $sy / $count : 0}]

  set candidates {}
  foreach inst [$block getInsts] {
    if {[unit_of [$inst getName]] ne $unit || [$inst findITerm SI] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    if {[clock_port_of $inst] ne "clk_core"} {
      continue
    }
    set qn_net [[$inst findITerm QN] getNet]
    set next ""
    foreach other [$qn_net getITerms] {
      if {[[$other getMTerm] getName] eq "SI"} {
        set next $other
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $fx) + abs($y - $fy)}] $inst $next]
  }
  if {[llength $candidates] == 0} {
    error "eco: no clk_core scan register in $unit for [$flop getName]"
  }

  # Of the 20 nearest, the one whose output keeps the most setup slack takes
  # the new register on its scan output. The nearest alone was gain_acc[18],
  # whose output feeds the gain_b products, and its extra load left a gain_b
  # product path at -12.4 ps (run R27a).
  set best ""
  foreach item [lrange [lsort -integer -index 0 $candidates] 0 19] {
    lassign $item distance inst next
    set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $inst
      set best_next $next
      set best_slack $slack
    }
  }

  set clock_net [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  touch $enable_net
  dict set anchor [$flop getName] $best

  set previous [[$best findITerm QN] getNet]
  [$flop findITerm SI] connect $previous
  touch $previous
  set own [[$flop findITerm QN] getNet]
  $best_next disconnect
  $best_next connect $own
  touch $own
  lappend scan_report [format "%s after %s (%.1f ps), before %s, clock %s" [$flop getName] [$best getName] \
    $best_slack [[$best_next getInst] getName] [$clock_net getName]]
}

# ---------------------------------------------------------------- placement
# A new register starts at its anchor register. A new gate starts at the
# centre of the pins that it connects, taken twice so that gates fed only by
# new gates follow them. Fill cells within
# two rows and four microns of a start are removed, every frozen cell is
# locked, and the legalizer moves only the new cells.

# An input counts its net's driver and an output its net's loads, so that a
# gate on the lms reset leaf's net is not drawn to the middle of that net's
# hundreds of loads.
proc pin_centre {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![$owner isPlaced] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      lassign [$owner getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : ""}]
}

foreach flop $new_flops {
  $flop setLocation {*}[[dict get $anchor [$flop getName]] getLocation]
  $flop setPlacementStatus PLACED
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set centre [pin_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: no place for [$inst getName]"
  }
}

# A new gate that reads a frozen net of another unit more than 10 um away
# takes it through a buffer beside that net's driver, so that the frozen
# net gains one short branch and not the wire to the gate. Read directly,
# the read data cone's tap on gain[8] left a gain_b product path at -13.2 ps
# on the estimate (run R27a's inputs).
set far [expr {round(10.0 * $dbu)}]
set taps {}
foreach inst $new_cells {
  lassign [$inst getLocation] nx ny
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] >= 0} {
      continue
    }
    set source [$driver getInst]
    lassign [$source getLocation] dx dy
    if {[unit_of [$source getName]] eq [unit_of [$inst getName]] || abs($dx - $nx) + abs($dy - $ny) <= $far} {
      continue
    }
    dict lappend taps [list [$net getName] [unit_of [$inst getName]]] $iterm
  }
}
set tap_count 0
set tap_master [$db findMaster BUFx2_ASAP7_75t_SL]
dict for {key iterms} $taps {
  lassign $key net_name unit
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block $tap_master "$unit/eco_rail_tap_$tap_count"]
  set branch [odb::dbNet_create $block "$unit/eco_rail_tap_net_$tap_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  touch $branch
  $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr tap_count
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round(4.0 * $dbu)}]
set reach_y [expr {2 * $row_height}]
set fill_removed {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach new $new_cells {
    lassign [$new getLocation] nx ny
    if {abs($x - $nx) <= $reach_x && abs($y - $ny) <= $reach_y} {
      lappend fill_removed [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] x y orient status
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
      error "eco: frozen cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
check_placement
global_connect

# ---------------------------------------------------------------- wires
# Nets of frozen cells that abut a new cell in its row are routed again too,
# since a new neighbour can take a pin's access (DRT-1231, runs R12 and R13).
# The timing ECO's reach of a micron took 981 cells and 1,858 nets here.

set neighbours 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_cells {
    set nbox [$new getBBox]
    if {[$box xMin] <= [$nbox xMax] && [$box xMax] >= [$nbox xMin]
        && [$box yMin] < [$nbox yMax] && [$box yMax] > [$nbox yMin]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      incr neighbours
      break
    }
  }
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -resistance_aware

# ---------------------------------------------------------------- report

set cells_added [llength $new_cells]
set report [open $::env(STAGE_REPORT) w]
puts $report [format "eco registers added     %d" [llength $new_flops]]
puts $report [format "eco registers changed   %d (%s)" [llength $changed_pins] [join $changed_pins " "]]
puts $report [format "eco cells added         %d (%d of them tap buffers)" $cells_added $tap_count]
puts $report [format "eco cells removed       %d" [llength $removed]]
puts $report [format "eco fill removed        %d" [llength $fill_removed]]
puts $report [format "eco neighbours          %d" $neighbours]
puts $report [format "nets routed again       %d" $rerouted]
foreach line $scan_report {
  puts $report "scan                    $line"
}
foreach item $removed {
  puts $report "removed                 [lindex $item 0] [lindex $item 1]"
}
foreach name $fill_removed {
  puts $report "fill removed            $name"
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added                   %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
write_db $::env(STAGE_OUT)
