# ============================================================================
# eco_spares.tcl
# Spare cell groups placed into the frozen routed design
# ============================================================================
# Every frozen cell stays where it is. The groups take free sites, their
# flops join ungated clock leaves and scan chains, and only the nets whose
# pins changed lose their wires. eco_route.tcl appends to the report.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------- group content

set content {
  sdfh_0  SDFHx1_ASAP7_75t_L
  sdfh_1  SDFHx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_SL
  nand2_1 NAND2x1_ASAP7_75t_SL
  nor2_0  NOR2x1_ASAP7_75t_SL
  nor2_1  NOR2x1_ASAP7_75t_SL
  aoi22_0 AOI22x1_ASAP7_75t_SL
  aoi22_1 AOI22x1_ASAP7_75t_SL
  oai21_0 OAI21x1_ASAP7_75t_SL
  xnor2_0 XNOR2x1_ASAP7_75t_SL
  inv_0   INVx1_ASAP7_75t_SL
  inv_1   INVx1_ASAP7_75t_SL
  buf_0   BUFx4_ASAP7_75t_SL
  tielo_0 TIELOx1_ASAP7_75t_SL
}
set lattice_step   17.0
set reach_um       20.0
set plan_reach_um  17.0
set dedicated_gap  8.0
set leaf_reach_um  15.0

# ---------------------------------------------------------------- standard cells

proc is_standard {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cells {}
foreach inst [$block getInsts] {
  if {[is_standard $inst]} {
    lappend cells {*}[centre $inst]
  }
}

# ---------------------------------------------------------------- blocked area
# Macros with their halos and the lane fences take no lattice point; a fence
# holds a group of its own.

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo [dbu $macro_halo]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict set fence_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y box margin} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

proc blocked {x y} {
  global macro_boxes fence_boxes core_box
  set margin [dbu 1.0]
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + $margin || $x > $x1 - $margin || $y < $y0 + $margin || $y > $y1 - $margin} {
    return 1
  }
  foreach box $macro_boxes {
    if {[inside $x $y $box $margin]} {
      return 1
    }
  }
  dict for {name box} $fence_boxes {
    if {[inside $x $y $box $margin]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- group sites
# Dedicated groups first: two in each lane fence, two beside cfg on clk_cfg,
# one beside lms, and the centre lines of the channels between macros.

set sites {}
proc add_site {kind domain x y {region ""}} {
  global sites
  lappend sites [dict create kind $kind domain $domain x [expr {round($x)}] y [expr {round($y)}] region $region]
}

foreach lane {a b} {
  set box [dict get $fence_boxes fence_lane_$lane]
  lassign $box x0 y0 x1 y1
  foreach share {0.25 0.75} {
    add_site fence fclk_$lane [expr {($x0 + $x1) / 2}] [expr {$y0 + $share * ($y1 - $y0)}] fence_lane_$lane
  }
}

proc unit_centroid {prefix} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix/*" [$inst getName]] && [is_standard $inst]} {
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco_spares: no cells under $prefix"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

lassign [unit_centroid u_cfg] cx cy
add_site cfg clk_cfg [expr {$cx - [dbu 4.0]}] $cy
add_site cfg clk_cfg [expr {$cx + [dbu 4.0]}] $cy
lassign [unit_centroid u_lms] lx ly
add_site lms clk_core $lx $ly

# A channel is the gap between two macros side by side whose heights
# overlap, with no macro between them. Its points stand on the centre line
# in equal steps of at most one lattice step.
set channels {}
foreach left $macro_boxes {
  foreach right $macro_boxes {
    lassign $left  lx0 ly0 lx1 ly1 lname
    lassign $right rx0 ry0 rx1 ry1 rname
    if {$rx0 <= $lx1 || $rx0 - $lx1 > [dbu 40.0]} {
      continue
    }
    set bottom [expr {max($ly0, $ry0)}]
    set top    [expr {min($ly1, $ry1)}]
    if {$top - $bottom < [dbu 10.0]} {
      continue
    }
    set between 0
    foreach other $macro_boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 >= $lx1 && $ox1 <= $rx0 && $oy1 > $bottom && $oy0 < $top} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    lappend channels [list $lname $rname $lx1 $rx0 $bottom $top]
    set x     [expr {($lx1 + $rx0) / 2}]
    set count [expr {int(ceil(($top - $bottom) / double([dbu $lattice_step])))}]
    set step  [expr {($top - $bottom) / double($count)}]
    for {set k 0} {$k < $count} {incr k} {
      add_site channel clk_core $x [expr {$bottom + ($k + 0.5) * $step}]
    }
  }
}

# The lattice: points one step apart where the row and column indices sum
# to an even number. Each point's Manhattan reach of one step then meets its
# neighbours', and the plan keeps 3 um of the 20 um for the group's extent.
set dedicated [llength $sites]
lassign $core_box x0 y0 x1 y1
set step [dbu $lattice_step]
for {set i 0} {$x0 + $i * $step <= $x1 + $step / 2} {incr i} {
  for {set j 0} {$y0 + $j * $step <= $y1 + $step / 2} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set x [expr {min($x0 + $i * $step + $step / 2, $x1 - [dbu 2.0])}]
    set y [expr {min($y0 + $j * $step + $step / 2, $y1 - [dbu 2.0])}]
    if {[blocked $x $y]} {
      continue
    }
    set near 0
    foreach site [lrange $sites 0 [expr {$dedicated - 1}]] {
      if {abs([dict get $site x] - $x) + abs([dict get $site y] - $y) < [dbu $dedicated_gap]} {
        set near 1
      }
    }
    if {!$near} {
      add_site lattice clk_core $x $y
    }
  }
}
set lattice [expr {[llength $sites] - $dedicated}]

# A cell still beyond the plan's reach gets a group at its own place.
proc uncovered {cells sites reach} {
  set far {}
  foreach {x y} $cells {
    set best 1e12
    foreach site $sites {
      set distance [expr {abs([dict get $site x] - $x) + abs([dict get $site y] - $y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $reach} {
      lappend far $x $y
    }
  }
  return $far
}

set far [uncovered $cells $sites [dbu $plan_reach_um]]
set added_for_cells 0
while {[llength $far] > 0} {
  lassign $far x y
  add_site cover clk_core $x $y
  incr added_for_cells
  set far [uncovered $far [lrange $sites end end] [dbu $plan_reach_um]]
}
puts [format "eco_spares: %d groups (%d dedicated, %d lattice, %d for uncovered cells), %d channels" \
  [llength $sites] $dedicated $lattice $added_for_cells [llength $channels]]

# ---------------------------------------------------------------- timing at the sinks
# Setup and hold slack at every scan flop's D and QN, on sign-off's
# parasitics, scores the clock leaves. A leaf is routed again whole, which
# moves its sinks' clock by a few tenths of a picosecond either way.

proc slack_value {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return 1e6
  }
  return $value
}

set flop_slack {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set d  [get_pins $name/D]
  set qn [get_pins $name/QN]
  dict set flop_slack $name [expr {min([slack_value $d max], [slack_value $qn max], [slack_value $d min], [slack_value $qn min])}]
}

# ---------------------------------------------------------------- clock leaves
# A leaf is eligible when it drives scan flops of its domain, no clock gate
# stands between it and the clock port, and it is no capture column. The
# east bank's leaves are left out, since the east port's insertion window
# is drawn from them.

proc gated_or_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list 0 [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {1 ""}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return {1 ""}
    }
    set source [$inst findITerm A]
    if {$source eq "NULL"} {
      return {1 ""}
    }
    set net [$source getNet]
  }
  return {1 ""}
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clk_column_* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set bank 0
  foreach sink $sinks {
    if {[string match $bank_pattern [$sink getName]]} {
      set bank 1
    }
  }
  if {$bank} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [gated_or_port $net] gated port
  if {$gated} {
    continue
  }
  set score 1e6
  set slew 0.0
  foreach sink $sinks {
    set score [expr {min($score, [dict get $flop_slack [$sink getName]])}]
    set slew  [expr {max($slew, [get_property [get_pins [$sink getName]/CLK] slew_max])}]
  }
  dict set leaves [$net getName] [dict create net $net port $port sinks $sinks score $score slew $slew]
}

# Release 1.2's worst clock pin slew is 54.0 ps at TT against the 60 ps
# limit. A leaf whose worst clock pin at SS comes within 15% of the worst
# eligible leaf's is passed over where its domain has another, since two
# more pins and their wire add about a tenth to a leaf's load.
set worst_slew 0.0
dict for {name leaf} $leaves {
  set worst_slew [expr {max($worst_slew, [dict get $leaf slew])}]
}
set slew_limit [expr {0.85 * $worst_slew}]
set slow_leaves 0
dict for {name leaf} $leaves {
  if {[dict get $leaf slew] > $slew_limit} {
    incr slow_leaves
  }
}
puts [format "eco_spares: %d leaves with clock pin slew above %.1f ps at SS" $slow_leaves $slew_limit]
foreach domain {clk_core clk_cfg fclk_a fclk_b} {
  set count 0
  dict for {name leaf} $leaves {
    if {[dict get $leaf port] eq $domain} {
      incr count
    }
  }
  puts "eco_spares: $count eligible leaves on $domain"
}

# Of the leaves within reach that keep 15 ps, the one carrying the fewest
# groups so far is taken, and among those the one with the best score, so
# that groups do not pile onto one leaf. Where none within reach keeps
# 15 ps, the five nearest are searched: near cfg the only clk_cfg leaves
# within reach launch release 1.2's worst hold path (+5.6 ps at FF) or
# carry its worst clock pin slew.
set leaf_uses {}
proc leaf_for {domain x y} {
  global leaves leaf_reach_um leaf_uses slew_limit
  set ranked {}
  set fast 0
  dict for {name leaf} $leaves {
    if {[dict get $leaf port] eq $domain && [dict get $leaf slew] <= $slew_limit} {
      set fast 1
    }
  }
  dict for {name leaf} $leaves {
    if {[dict get $leaf port] ne $domain || ($fast && [dict get $leaf slew] > $slew_limit)} {
      continue
    }
    set best 1e12
    foreach sink [dict get $leaf sinks] {
      lassign [centre $sink] sx sy
      set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
    }
    lappend ranked [list $best $name]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {[llength $ranked] == 0} {
    error "eco_spares: no eligible leaf on $domain"
  }
  set within {}
  foreach item $ranked {
    if {[lindex $item 0] <= [dbu $leaf_reach_um]} {
      lappend within $item
    }
  }
  if {[llength $within] == 0} {
    set within [lrange $ranked 0 4]
  }
  set good {}
  foreach item [concat $within [lrange $ranked 0 4]] {
    set name [lindex $item 1]
    if {[dict get $leaves $name score] >= 15.0 && [lsearch -exact -index 1 $good $name] < 0} {
      lappend good $item
    }
  }
  set near {}
  foreach item $good {
    if {[lsearch -exact $within $item] >= 0} {
      lappend near $item
    }
  }
  if {[llength $near] > 0} {
    set within $near
  } elseif {[llength $good] > 0} {
    set within $good
  }
  set chosen ""
  foreach item $within {
    set name  [lindex $item 1]
    set score [dict get $leaves $name score]
    set uses  [expr {[dict exists $leaf_uses $name] ? [dict get $leaf_uses $name] : 0}]
    if {$chosen eq "" || $uses < $chosen_uses || ($uses == $chosen_uses && $score > $chosen_score)} {
      set chosen $name
      set chosen_score $score
      set chosen_uses $uses
    }
  }
  dict incr leaf_uses $chosen
  return $chosen
}

# ---------------------------------------------------------------- chain cut
# The chain is cut after a flop X of the chosen leaf whose QN drives one
# scan input of another scan flop, never after a synchronizer's first
# stage, whose output must reach its second stage alone. Of the ten nearest, X keeps the most
# setup slack at QN, among those whose successor keeps 15 ps of shift hold.

proc successor_of {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return NULL
  }
  return [lindex $found 0]
}

set plans {}
set index 0
foreach site $sites {
  set group [format "g%02d" $index]
  set leaf_name [leaf_for [dict get $site domain] [dict get $site x] [dict get $site y]]
  set ranked {}
  foreach sink [dict get $leaves $leaf_name sinks] {
    if {[successor_of $sink] eq "NULL" || [first_stage $sink]} {
      continue
    }
    lassign [centre $sink] sx sy
    lappend ranked [list [expr {abs($sx - [dict get $site x]) + abs($sy - [dict get $site y])}] $sink]
  }
  if {[llength $ranked] == 0} {
    error "eco_spares: no chain flop on $leaf_name for $group"
  }
  dict set site group $group
  dict set site leaf $leaf_name
  dict set site candidates [lrange [lsort -real -index 0 $ranked] 0 9]
  lappend plans $site
  incr index
}

unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
set shift_hold {}
foreach site $plans {
  foreach item [dict get $site candidates] {
    set next [successor_of [lindex $item 1]]
    set name [[$next getInst] getName]
    dict set shift_hold $name [slack_value [get_pins $name/SI] min]
  }
}
read_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------- groups

set new_cells {}
set touched   {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

set groups {}
set cut_flops {}
foreach site $plans {
  set group [dict get $site group]
  set x [dict get $site x]
  set y [dict get $site y]

  # Two groups may rank the same flops, so the successor is read again and
  # a flop already cut or followed by a spare is passed over.
  set chosen ""
  foreach item [dict get $site candidates] {
    set flop [lindex $item 1]
    set next [successor_of $flop]
    if {$next eq "NULL" || [dict exists $cut_flops [$flop getName]] || [string match spare_* [[$next getInst] getName]]} {
      continue
    }
    set hold [dict get $shift_hold [[$next getInst] getName]]
    set slack [slack_value [get_pins [$flop getName]/QN] max]
    set rank [expr {$hold >= 15.0 ? $slack : $hold - 1e6}]
    if {$chosen eq "" || $rank > $chosen_rank} {
      set chosen $flop
      set chosen_rank $rank
      set chosen_slack $slack
      set chosen_hold $hold
      set chosen_next $next
    }
  }
  if {$chosen eq ""} {
    error "eco_spares: no chain flop left to cut on [dict get $site leaf] for $group"
  }
  dict set cut_flops [$chosen getName] 1

  set insts {}
  foreach {suffix master_name} $content {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set insts $suffix $inst
    lappend new_cells $inst
  }

  set tie [odb::dbNet_create $block spare_${group}_tie]
  [[dict get $insts tielo_0] findITerm L] connect $tie
  dict for {suffix inst} $insts {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SI SE}} {
        $iterm connect $tie
      }
    }
  }
  touch $tie

  set leaf [dict get $leaves [dict get $site leaf] net]
  set enable [[$chosen findITerm SE] getNet]
  set cut [[$chosen findITerm QN] getNet]
  set scan_0 [odb::dbNet_create $block spare_${group}_scan_0]
  set scan_1 [odb::dbNet_create $block spare_${group}_scan_1]
  set flop_0 [dict get $insts sdfh_0]
  set flop_1 [dict get $insts sdfh_1]
  foreach flop [list $flop_0 $flop_1] {
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect $enable
  }
  [$flop_0 findITerm SI] connect $cut
  [$flop_0 findITerm QN] connect $scan_0
  [$flop_1 findITerm SI] connect $scan_0
  [$flop_1 findITerm QN] connect $scan_1
  $chosen_next disconnect
  $chosen_next connect $scan_1
  foreach net [list $leaf $enable $cut $scan_0 $scan_1] {
    touch $net
  }

  if {[dict get $site region] ne ""} {
    set fence_group [$block findGroup [dict get $site region]]
    if {$fence_group eq "NULL"} {
      error "eco_spares: no group for region [dict get $site region]"
    }
    dict for {suffix inst} $insts {
      $fence_group addInst $inst
    }
  }

  dict set site insts $insts
  dict set site after [$chosen getName]
  dict set site before [[$chosen_next getInst] getName]
  dict set site enable [$enable getName]
  dict set site score [dict get $leaves [dict get $site leaf] score]
  dict set site slew [dict get $leaves [dict get $site leaf] slew]
  dict set site shift_hold $chosen_hold
  dict set site qn_slack $chosen_slack
  dict set site leaf_driver [[[driver_of $leaf] getInst] getName]
  lappend groups $site
}

# ---------------------------------------------------------------- placement
# Fill within 10 um and six rows of a group's site is removed. Each spare
# then takes the free run nearest its site in those rows with one free site
# on either side, so that no spare abuts a frozen cell in its row. The lane
# fences are packed with no free site between cells, so a fence group may
# take any row of its fence, abutting the cells there, whose nets are then
# routed again, and the fill of the whole fence is removed. The
# spares are placed here rather than by the legalizer, which places every
# member of a fence's group once one can move, and fails on the locked ones
# (DPL-0017).

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach_x [dbu 10.0]
set reach_y [expr {6 * $row_height}]
set fill_removed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match FILLER* $name] && ![string match DECAP* $name]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  set remove 0
  foreach site $groups {
    if {abs($fx - [dict get $site x]) <= $reach_x && abs($fy - [dict get $site y]) <= $reach_y} {
      set remove 1
      break
    }
  }
  dict for {name box} $fence_boxes {
    if {[inside $fx $fy $box 0]} {
      set remove 1
    }
  }
  if {$remove} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

set occupied {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The free slot for a cell of the given width nearest x in the row at y,
# inside the fence box when one is given and outside every fence otherwise.
proc slot_in_row {y x width fence pad} {
  global occupied row_spans site_width fence_boxes
  if {![dict exists $row_spans $y]} {
    return ""
  }
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set best ""
  foreach span [dict get $row_spans $y] {
    lassign $span row_x0 row_x1 orient
    set limits [list [list $row_x0 $row_x1]]
    if {$fence ne ""} {
      lassign $fence fx0 fy0 fx1 fy1
      if {$y < $fy0 || $y + 1 > $fy1} {
        continue
      }
      set limits [list [list [expr {max($row_x0, $fx0)}] [expr {min($row_x1, $fx1)}]]]
    } else {
      dict for {name box} $fence_boxes {
        lassign $box fx0 fy0 fx1 fy1
        if {$y >= $fy0 && $y < $fy1} {
          set cut {}
          foreach limit $limits {
            lassign $limit l0 l1
            if {$fx0 > $l0} {
              lappend cut [list $l0 [expr {min($l1, $fx0)}]]
            }
            if {$fx1 < $l1} {
              lappend cut [list [expr {max($l0, $fx1)}] $l1]
            }
          }
          set limits $cut
        }
      }
    }
    foreach limit $limits {
      lassign $limit l0 l1
      set gap_start $l0
      foreach item [concat $taken [list [list $l1 $l1]]] {
        lassign $item t0 t1
        if {$t1 <= $l0} {
          continue
        }
        set gap_end [expr {min($t0, $l1)}]
        set low  [expr {$gap_start + $pad}]
        set high [expr {$gap_end - $pad - $width}]
        if {$high >= $low} {
          set want [expr {max($low, min($high, $x))}]
          set aligned [expr {$row_x0 + (($want - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$aligned > $high} {
            set aligned [expr {$aligned - $site_width}]
          }
          if {$aligned >= $low && $aligned <= $high} {
            set distance [expr {abs($aligned - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $aligned $orient]
            }
          }
        }
        set gap_start [expr {max($gap_start, $t1)}]
        if {$gap_start >= $l1} {
          break
        }
      }
    }
  }
  return $best
}

foreach site $groups {
  set fence ""
  if {[dict get $site region] ne ""} {
    set fence [dict get $fence_boxes [dict get $site region]]
  }
  set row_y [expr {[dict get $site y] - ([dict get $site y] - [lindex $core_box 1]) % $row_height}]
  set rows 6
  set pad $site_width
  if {$fence ne ""} {
    set rows 24
    set pad 0
  }
  dict for {suffix inst} [dict get $site insts] {
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set k -$rows} {$k <= $rows} {incr k} {
      set y [expr {$row_y + $k * $row_height}]
      set slot [slot_in_row $y [expr {[dict get $site x] - $width / 2}] $width $fence $pad]
      if {$slot eq ""} {
        continue
      }
      set cost [expr {[lindex $slot 0] + abs($k) * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $slot 1] $y [lindex $slot 2]]
      }
    }
    if {$best eq ""} {
      error [format "eco_spares: no free site for %s near %.2f %.2f" [$inst getName] [um [dict get $site x]] [um [dict get $site y]]]
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] sx sy orient status
    if {[lrange [$inst getLocation] 0 1] ne [list $sx $sy] || [$inst getOrient] ne $orient} {
      error "eco_spares: frozen cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
check_placement
global_connect
foreach inst $new_cells {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------- wires
# Nets of frozen cells that abut a spare in its row are routed again too,
# since a new neighbour can take a pin's access (DRT-1231, runs R12 and R13).

set spare_rows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $spare_rows [$box yMin]]} {
    continue
  }
  foreach span [dict get $spare_rows [$box yMin]] {
    lassign $span sx0 sx1
    if {[$box xMin] <= $sx1 && [$box xMax] >= $sx0} {
      if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
        incr neighbours
      }
      break
    }
  }
}

# A net whose wire has a point on a gcell line inside one of its own pins
# is routed again too, from no wire, as in the timing ECO: the router
# otherwise takes such a pin in by the wire's end with no access point in
# its window and stops with DRT-1231 (runs R13 and R28a).
set grid [$block getGCellGrid]
array set grid_x {}
array set grid_y {}
foreach gx [$grid getGridX] {
  set grid_x($gx) 1
}
foreach gy [$grid getGridY] {
  set grid_y($gy) 1
}
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
set split_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set points {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    set point [$path cget -point]
    lappend points [$point x] [$point y]
    while {[$path_itr getNextShape $shape]} {
      set point [$shape cget -point]
      lappend points [$point x] [$point y]
    }
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set split 0
  foreach {px py} $points {
    if {![info exists grid_x($px)] && ![info exists grid_y($py)]} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set split 1
        break
      }
    }
    if {$split} {
      break
    }
  }
  if {$split} {
    touch $net
    incr split_nets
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

# ---------------------------------------------------------------- reach
# The distance from every standard cell to its nearest group, with the
# groups where they were placed.

set placed_centres {}
foreach site $groups {
  set gx0 1e12
  set gy0 1e12
  set gx1 -1e12
  set gy1 -1e12
  dict for {suffix inst} [dict get $site insts] {
    set box [$inst getBBox]
    set gx0 [expr {min($gx0, [$box xMin])}]
    set gy0 [expr {min($gy0, [$box yMin])}]
    set gx1 [expr {max($gx1, [$box xMax])}]
    set gy1 [expr {max($gy1, [$box yMax])}]
  }
  lappend placed_centres [dict create x [expr {($gx0 + $gx1) / 2}] y [expr {($gy0 + $gy1) / 2}] \
    width [expr {$gx1 - $gx0}] height [expr {$gy1 - $gy0}]]
}
set largest 0
foreach {x y} $cells {
  set best 1e12
  foreach site $placed_centres {
    set best [expr {min($best, abs([dict get $site x] - $x) + abs([dict get $site y] - $y))}]
  }
  set largest [expr {max($largest, $best)}]
}

# ---------------------------------------------------------------- report

set area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $::env(STAGE_REPORT) w]
puts $report [format "spare groups            %d (%d dedicated, %d lattice, %d for uncovered cells)" \
  [llength $groups] $dedicated $lattice $added_for_cells]
puts $report [format "spare cells added       %d, %.1f um2" [llength $new_cells] $area]
puts $report [format "spare reach             %.2f um, largest from a standard cell to a group" [um $largest]]
puts $report [format "spare leaves            %d, at most %d groups on one" [dict size $leaf_uses] [tcl::mathfunc::max {*}[dict values $leaf_uses]]]
puts $report [format "eco fill removed        %d" $fill_removed]
puts $report [format "eco neighbours          %d" $neighbours]
puts $report [format "nets split on a pin     %d" $split_nets]
puts $report [format "nets routed again       %d" $rerouted]
foreach site $groups placed $placed_centres {
  puts $report [format "group                   %s %-7s %-8s %7.2f %7.2f  %4.1f x %3.1f um  leaf %s (%s, %.1f ps, slew %.1f ps)  after %s (%.1f ps)  before %s (shift hold %.1f ps)  enable %s" \
    [dict get $site group] [dict get $site kind] [dict get $site domain] \
    [um [dict get $placed x]] [um [dict get $placed y]] [um [dict get $placed width]] [um [dict get $placed height]] \
    [dict get $site leaf] [dict get $site leaf_driver] [dict get $site score] [dict get $site slew] \
    [dict get $site after] [dict get $site qn_slack] [dict get $site before] [dict get $site shift_hold] [dict get $site enable]]
}
foreach inst $new_cells {
  lassign [$inst getLocation] ix iy
  puts $report [format "added                   %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $ix] [um $iy]]
}
close $report
write_db $::env(STAGE_OUT)
