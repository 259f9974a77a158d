# ============================================================================
# place.tcl
# Global placement, scan stitching and legalization
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- global placement
# The global placer sees 93% of each lane fence as blocked (GPL-0301) and
# diverges on an empty one (GPL-0304). The fences are therefore taken out for
# global placement and rebuilt before legalization, which then packs their
# cells into them beside the lane pins. Members are kept by name, since the
# placer's own repair frees instances whose handles are then reused.

set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box    [lindex [$region getBoundaries] 0]
  set names  {}
  foreach inst [$group getInsts] {
    lappend names [$inst getName]
  }
  lappend fences [list [$group getName] [$region getRegionType] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $names]
}
foreach fence $fences {
  set group  [$block findGroup [lindex $fence 0]]
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

foreach fence $fences {
  lassign $fence name type box members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $group addInst $inst
    }
  }
}

# Legalization alone would pile each lane's cells against the fence edge
# nearest their global positions, fully packed, and the global router then
# detoured the lane nets out of that pile. Members are first mapped from
# their own bounding box onto the fence, which keeps their relative order
# and spreads them over its whole area.
foreach fence $fences {
  lassign $fence name type box members
  lassign $box fence_x0 fence_y0 fence_x1 fence_y1
  set insts {}
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach inst $insts x $xs y $ys {
    set master [$inst getMaster]
    set span_x [expr {$fence_x1 - $fence_x0 - [$master getWidth]}]
    set span_y [expr {$fence_y1 - $fence_y0 - [$master getHeight]}]
    set new_x [expr {$fence_x0 + round(($x - $x0) * double($span_x) / max(1, $x1 - $x0))}]
    set new_y [expr {$fence_y0 + round(($y - $y0) * double($span_y) / max(1, $y1 - $y0))}]
    $inst setLocation $new_x $new_y
  }
}

# Lane B then takes lane A's arrangement, member by member at the same
# offset in its own fence, so that both lanes have the same capture column
# and the same wiring. Mapped from its own global positions, lane B's cells
# had 2.9 times lane A's wire length inside the fence (run R11).
set template [$block findGroup fence_lane_a]
set copy     [$block findGroup fence_lane_b]
set template_box [lindex [[$template getRegion] getBoundaries] 0]
set copy_box     [lindex [[$copy getRegion] getBoundaries] 0]
set dx [expr {[$copy_box xMin] - [$template_box xMin]}]
set dy [expr {[$copy_box yMin] - [$template_box yMin]}]
set copied 0
foreach inst [$copy getInsts] {
  set twin [$block findInst [string map {u_lane_capture_b/ u_lane_capture_a/} [$inst getName]]]
  if {$twin eq "NULL" || [$twin getGroup] ne $template || [$twin getMaster] ne [$inst getMaster]} {
    continue
  }
  lassign [$twin getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  incr copied
}
puts "place: $copied of [llength [$copy getInsts]] lane B cells placed as their lane A twins"

# ---------------------------------------------------------------- scan stitching
# Each flop joins the chains of the clock port that drives it, traced back
# through buffers, inverters and clock gates. The flops of one domain are
# ordered along a serpentine over horizontal bands and cut into that domain's
# chains, so each chain covers one compact part of the die.

array set domain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lappend domain_flops([clock_port_of $inst]) $inst
}
foreach port [array names domain_flops] {
  if {![dict exists $scan_chains $port]} {
    error "scan: [llength $domain_flops($port)] flops on clock '$port', which has no chains"
  }
}

# Synthesis drives each scan_out from a tie cell through a buffer. Once the
# port leaves that net, the buffer and tie cell drive nothing, so they go
# with their nets.
proc remove_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst  [$driver getInst]
  set input [$inst findITerm A]
  set feed  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $inst
  if {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
    remove_tie_driver $feed
  }
}

set band [expr {round(5.0 * $dbu)}]
set chain_index 0
set chain_report {}
foreach {port count} $scan_chains {
  set flops {}
  foreach inst $domain_flops($port) {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x   [$box xMin]
    lappend flops [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach item [lsort -command {apply {{a b} {
      if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
      return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}]
    }}} $flops] {
    lappend order [lindex $item 0]
  }

  # first stages move right ahead of the flop that they feed
  set firsts {}
  foreach inst $order {
    if {[first_stage $inst]} {
      lappend firsts $inst
    }
  }
  foreach inst $firsts {
    set next [second_stage_of $inst]
    set order [lsearch -all -inline -not -exact $order $inst]
    set at [lsearch -exact $order $next]
    set order [linsert $order [expr {$at < 0 ? 0 : $at}] $inst]
  }

  # no chain ends on a first stage or an east output flop
  set total [llength $order]
  set ends_bad {}
  foreach inst $order {
    lappend ends_bad [expr {[lsearch -exact $firsts $inst] >= 0 || [drives_output_port $inst]}]
  }
  set last [expr {$total - 1}]
  while {$last > 0 && [lindex $ends_bad $last]} {
    incr last -1
  }
  set order    [concat [lrange $order [expr {$last + 1}] end] [lrange $order 0 $last]]
  set ends_bad [concat [lrange $ends_bad [expr {$last + 1}] end] [lrange $ends_bad 0 $last]]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count - 1}]
    while {$end < $total - 1 && [lindex $ends_bad $end]} {
      incr end
    }
    set chain [lrange $order $start $end]
    set start [expr {$end + 1}]

    set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
        $qn connect $net
      }
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
      remove_tie_driver $tied
    }
    lappend chain_report [format "chain %2d  %-8s  %5d flops" $chain_index $port [llength $chain]]
    incr chain_index
  }
}

set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan: inputs left on the scan tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# ---------------------------------------------------------------- port buffers
# Every switching port meets a buffer or an inverter ahead of any logic. Each
# lane input takes one equal buffer in its lane's fence, kept from repair, so
# that the lane's bits keep equal paths to the capture column. Clock ports
# get their buffers with the trees, and scan_en with its delay cells.

set port_buffer [[ord::get_db] findMaster $port_buffer_master]
set buffered 0
set lane_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk_core clk_cfg fclk_a fclk_b scan_en}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block "port_buffer_net_$buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "port_buffer_net_$buffered"]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[regexp {^adc_([ab])_(data|frame)} $name -> lane]} {
    [$block findGroup fence_lane_$lane] addInst $buffer
    lappend lane_buffers $buffer
  }
  incr buffered
}
puts "place: $buffered port buffers"

# global_connect passes over cells kept from repair, so the lane buffers
# take their supplies first.
global_connect
foreach buffer $lane_buffers {
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# ---------------------------------------------------------------- repair and legalization

estimate_parasitics -placement
repair_design

repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 70
global_connect
set_cell_padding
detailed_placement

# Legalization moves cells up to 60 um out of the crowded coefficient
# channels, so setup repair runs once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 70
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports

set report [open $::env(STAGE_REPORT) w]
set cell_area  0.0
set fixed_area 0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
estimate_parasitics -placement
puts $report [format "cells           %d" $cells]
puts $report [format "slvt share      %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area       %.1f um2" $cell_area]
puts $report [format "core area       %.1f um2" $core_area]
puts $report [format "utilization     %.1f %%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
puts $report [format "setup wns       %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup tns       %.1f ps" [sta::total_negative_slack -max]]
foreach line $chain_report {
  puts $report $line
}
close $report

name_port_nets
write_db $::env(STAGE_OUT)
