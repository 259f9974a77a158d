# ============================================================================
# eco.tcl
# Timing ECO on the routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding

set block [ord::get_db_block]

# ---------------------------------------------------------------- routed timing
# The route stage's figures and parasitics are read, since extracting here
# would drop the router's patch wires from the database to be repaired.

set route_report [file join [file dirname $::env(STAGE_REPORT)] 7_route.txt]
set figures {}
set route_file [open $route_report r]
foreach line [split [read $route_file] "\n"] {
  if {[regexp {^(router violations|routed setup wns|routed hold wns|routed shift hold wns)\s+(-?[0-9.]+)} $line -> key value]} {
    dict set figures $key $value
  }
}
close $route_file
if {[dict size $figures] != 4} {
  error "eco: [dict size $figures] of 4 figures in $route_report"
}

read_spef -corner slow $route_report.spef
read_spef -corner fast $route_report.spef
dict set figures {routed slew misses} [sta::max_slew_violation_count]

set report [open $::env(STAGE_REPORT) w]
dict for {key value} $figures {
  puts $report [format "%-23s %s" $key $value]
}
set scan_full_drive 0
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]] && [lsearch -exact [list $scan_leaf_buffer $scan_branch_buffer] [[$inst getMaster] getName]] >= 0} {
    incr scan_full_drive
  }
}
if {[dict get $figures {routed setup wns}] >= 0 && [dict get $figures {routed hold wns}] >= 0
    && [dict get $figures {routed shift hold wns}] >= 0 && [dict get $figures {router violations}] == 0
    && [dict get $figures {routed slew misses}] == 0 && $scan_full_drive == 0} {
  puts $report "no repair needed"
  close $report
  write_db $::env(STAGE_OUT)
  exit 0
}

# ---------------------------------------------------------------- repair
# Cells that the repair adds, resizes or moves lose their nets' wires, and
# only those nets are routed again.

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# repair_design takes no annotated parasitics and fell back to wire load
# models, so it found 5 slew misses where sign-off found 465 at the lane
# fences' SE pins (run R11). It runs first, on the global route's
# estimate, and the route's parasitics are read again for timing repair.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "eco: no global route estimate ($message), placement estimate taken"
  estimate_parasitics -placement
}
repair_design

# A new repair buffer whose loads all lie in one lane fence joins that
# fence, so that legalization keeps it beside its loads and not at the fence
# edge. Hold buffers join no fence: with the 102 hold buffers of run R13
# fenced, legalization moved the fences' cells, and the router stopped on
# DRT-1231 at an SI pin in the lane B fence.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set group [[$iterm getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
    }
  }
  if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
    [$block findGroup [lindex [dict keys $groups] 0]] addInst $inst
  }
}

# ---------------------------------------------------------------- scan enable tree
# The scan enable switches only in shift mode at 100 MHz and is held at 0
# in func, so its tree needs no more drive than the slew limit asks. Each
# leaf and branch buffer goes down one step: in run R25 that was 852
# buffers (576 leaves, 276 branches) and 36.9 um2 off run R24's 9,199.2 um2
# against the 9,190 um2 target. The slew sizing below
# takes any of them whose net then passes the limit back up.
set scan_leaf_eco_buffer   BUFx2_ASAP7_75t_R
set scan_branch_eco_buffer BUFx4_ASAP7_75t_R
set scan_downsized 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match scan_en_leaf_* $name] && $master eq $scan_leaf_buffer} {
    $inst swapMaster [[ord::get_db] findMaster $scan_leaf_eco_buffer]
    incr scan_downsized
  } elseif {[string match scan_en_branch_* $name] && $master eq $scan_branch_buffer} {
    $inst swapMaster [[ord::get_db] findMaster $scan_branch_eco_buffer]
    incr scan_downsized
  }
}
puts "eco: $scan_downsized scan enable buffers one drive step down"

read_spef -corner slow $route_report.spef
read_spef -corner fast $route_report.spef

# repair_design reads no annotated parasitics: on the global route's
# estimate it found no slew miss where sign-off read 7 data pins over the
# 0.32 ns limit at SS, worst 0.336 ns (run R12). On the route's parasitics,
# the driver of each net with a pin over the limit is sized up one drive
# step of its own function and Vt, for at most four rounds.
proc drive_of {master} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(?:p([0-9]+))?(f?)_ASAP7_75t_(L|R|SL)$} $master -> base point whole part fast vt]} {
    return ""
  }
  set value [expr {$point eq "p" ? double("0.$whole") : double($whole) + ($part eq "" ? 0.0 : double("0.$part"))}]
  return [list $base $vt $value]
}

proc stronger_master {master dont_use} {
  set own [drive_of [$master getName]]
  if {$own eq ""} {
    return ""
  }
  lassign $own base vt value
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set drive [drive_of $name]
      if {$drive eq "" || [lindex $drive 0] ne $base || [lindex $drive 1] ne $vt || [lindex $drive 2] <= $value} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set other_pins {}
      foreach mterm [$other getMTerms] {
        lappend other_pins [$mterm getName]
      }
      if {$barred || [lsort $other_pins] ne [lsort $pins]} {
        continue
      }
      if {$best eq "" || [lindex $drive 2] < [lindex [drive_of [$best getName]] 2]} {
        set best $other
      }
    }
  }
  return $best
}

# The sizing works to a limit below sign-off's 0.32 ns, since the route of
# the repaired nets moves slews a little: in run R13 the route after the
# ECO left 3 pins at up to 0.3224 ns that the ECO had not seen over.
set_max_transition $eco_slew_limit_ps [current_design]
set slew_file [file join [file dirname $::env(STAGE_REPORT)] 8_eco_slew.rpt]
for {set round 0} {$round < 4} {incr round} {
  report_check_types -max_slew -violators > $slew_file
  set drivers {}
  set file [open $slew_file r]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/([A-Za-z0-9_]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # The database keeps the bus brackets of instance names escaped.
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [[$inst findITerm $pin_name] getNet]]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  close $file
  set sized 0
  dict for {name inst} $drivers {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [stronger_master [$inst getMaster] $::env(DONT_USE_CELLS)]
    if {$master eq "" && ![string match BUF* [[$inst getMaster] getName]]} {
      # A scan flop has no stronger cell that synthesis may use, so a
      # buffer beside it drives the net.
      set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
      set net    [get_nets -of_objects $output]
      lassign [$inst getLocation] x y
      insert_buffer -net $net -buffer_cell $slew_buffer_master \
        -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
        -buffer_name eco_slew_$round -net_name eco_slew_net_$round
      puts "eco: buffer after [$inst getName] ([[$inst getMaster] getName])"
      incr sized
      continue
    }
    if {$master eq ""} {
      puts "eco: no stronger cell for [$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    $inst swapMaster $master
    incr sized
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over the limit, $sized sized up"
  if {$sized == 0} {
    break
  }
}

set_max_transition 320 [current_design]

# Setup repair keeps a margin, as hold repair does. In run R24 it closed
# setup at 0 ps, and the route of the 566 nets that it touched left one
# endpoint at -0.6 ps on sign-off's extraction.
set eco_setup_margin_ps 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 6 -max_utilization 72
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 72
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 72
read_sdc $::env(FLOW_SDC)

detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
}

# An unchanged neighbour of a new or moved cell can lose its pin access,
# and the router then stops with DRT-1231 (run R12, an SE pin beside a hold
# buffer). Nets of cells within a micron of a changed cell are routed again
# too.
set bin [expr {round(4.0 * [$block getDefUnits])}]
set reach [expr {round(1.0 * [$block getDefUnits])}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} {
        continue
      }
      foreach other $bins($bx,$by) {
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}

set touched {}
foreach inst [concat $changed [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# The incremental route stopped on DRT-1231 at u_lane_capture_b/storage
# [13][17]/SI in run R13, in its third pass, in a fresh process too. The
# route stage had split that pin's net at the gcell line x = 9.120 um, and
# the split end lies on the 2 nm of the pin's M2 shape east of the line; a
# pass whose window starts at that line takes the pin in by the wire's end
# while all its access points lie west of the line. Nets with a wire point
# on a gcell line inside one of their own pins' boxes (181 on R13's route)
# are therefore routed again too, from no wire.
set grid [$block getGCellGrid]
array set grid_x {}
array set grid_y {}
foreach x [$grid getGridX] {
  set grid_x($x) 1
}
foreach y [$grid getGridY] {
  set grid_y($y) 1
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
  foreach {x y} $points {
    if {![info exists grid_x($x)] && ![info exists grid_y($y)]} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set split 1
        break
      }
    }
    if {$split} {
      break
    }
  }
  if {$split} {
    dict set touched [$net getName] $net
    incr split_nets
  }
}
puts $report [format "nets split on a pin     %d" $split_nets]

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report [format "repaired cells          %d, neighbours %d" [llength $changed] [dict size $neighbours]]
puts $report [format "nets routed again       %d" [dict size $touched]]

global_route -end_incremental -resistance_aware

# The detailed route runs in a process of its own (eco_route.tcl). In the
# same session, after the repair and the incremental global route, the
# router stopped twice on DRT-1231 at a lane B SI pin whose cell and
# neighbours the repair had left alone, and the whole route taken again in
# that session stalled at 291 violations, 114 of them against the supply
# rails (run R13).
close $report
write_db $::env(STAGE_OUT)
