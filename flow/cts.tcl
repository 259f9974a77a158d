# ============================================================================
# cts.tcl
# Clock trees, east bank tap, clk_cfg balance and repair
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set_cell_padding
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# The platform takes clock wires at 51 ohm/um, while the tree runs on M5
# and above.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------- sinks held off the tree
# The macros' clock pins and the east bank are taken off their nets, so the
# tree builder neither puts the macros on a tree of their own nor balances
# the bank to the rest. Both are hung back on below. So is each lane's
# capture column: with the FIFO entries behind their gates, the tree
# builder balanced the column to the gated entries, and the column's
# insertion read 159.7 ps at SS against the 150 ps cap (run R22).

set macro_sinks  {}
set bank_sinks   {}
set column_sinks {}
foreach inst [$block getInsts] {
  set iterm [clock_pin_of $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_sinks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {[string match $bank_pattern [$inst getName]]} {
    lappend bank_sinks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {[string match $column_pattern [$inst getName]]} {
    dict lappend column_sinks [string index [lindex [split [$inst getName] /] 0] end] $inst
    $iterm disconnect
  }
}
puts "cts: [llength $macro_sinks] macro clock pins and [llength $bank_sinks] east bank flops held off the tree"
foreach lane {a b} {
  if {![dict exists $column_sinks $lane] || [llength [dict get $column_sinks $lane]] != 21} {
    error "cts: lane $lane capture column has [expr {[dict exists $column_sinks $lane] ? [llength [dict get $column_sinks $lane]] : 0}] flops, expected 21"
  }
}
puts "cts: capture columns of 21 flops a lane held off the tree"

# ---------------------------------------------------------------- trees

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer       $clock_leaf_buffer \
  -library                      $clock_library \
  -dont_use_dummy_load \
  -repair_clock_nets

# ---------------------------------------------------------------- root buffer
# A strong buffer at the clk_core pin drives the trunk to the tree's root,
# which the port's own driver would take 90 ps to reach.

set core_port [$block findBTerm clk_core]
set core_root [$core_port getNet]
set port_box  [lindex [[lindex [$core_port getBPins] 0] getBoxes] 0]
set core_box  [$block getCoreArea]
set root_x    [expr {([$core_box xMax] - round(2.0 * $dbu)) / double($dbu)}]
set root_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -net [get_nets [$core_root getName]] -buffer_cell $clock_port_buffer \
  -location [list $root_x $root_y] -buffer_name clkbuf_core_port -net_name clk_core_trunk
set port_buffer [[lindex [$core_root getITerms] 0] getInst]
set core_trunk  [[$port_buffer findITerm Y] getNet]
$core_trunk setSigType CLOCK

# The tree builder's root buffer drives only the first tree buffer, 0.5 um
# away, behind the repeater (wire*) that its clock net repair puts at the
# trunk's end: three stages in a row at the core's centre, 42 ps of every
# register's insertion, while the east bank's insertion is held near 160 ps
# by the east outputs' budget, so clk_core skew read 102.0 ps at SS (run
# R12). On sign-off's parasitics the 118 um of trunk up to the repeater
# took 11 ps and reached it with 37.5 ps of slew. A buffer on the trunk or
# one level below it whose only load is another tree buffer is taken out,
# and that buffer is driven from the trunk, so that the port buffer drives
# the register tree's first buffer itself. The repeater stays for the clock
# gates' tree, 60 um further on.
proc only_buffer_load {inst} {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}

set bypassed {}
set candidates {}
foreach iterm [$core_trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set stage [$iterm getInst]
  lappend candidates $stage
  set output [$stage findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend candidates [$next getInst]
      }
    }
  }
}
foreach stage $candidates {
  set load [only_buffer_load $stage]
  if {$load eq ""} {
    continue
  }
  set next_net [[$stage findITerm Y] getNet]
  $load disconnect
  [$stage findITerm A] disconnect
  $load connect $core_trunk
  lappend bypassed "[$stage getName] ([[$stage getMaster] getName])"
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $next_net
}
puts "cts: clk_core trunk stages taken out: [expr {[llength $bypassed] ? [join $bypassed {, }] : {none}}]"

# ---------------------------------------------------------------- macro clocks
# Each macro gets its own buffer beside its clock pin, fed from the net above
# the nearest leaf, since the 25 fF pin would slow a leaf net by 50 ps.

# A leaf below a clock gate runs only while its gate is open, so a macro
# never takes its clock from one. In a trial of the gated snapshot write
# word, the snapshot macro nearest that gate's tree was clocked from it.
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc clock_leaf_drivers {root_port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [behind_clock_gate $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        if {[clock_port_of [$iterm getInst]] eq $root_port} {
          lappend leaves [list [$driver getInst] {*}[location_of $driver]]
        }
        break
      }
    }
  }
  return $leaves
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_leaves [clock_leaf_drivers clk_core]
foreach sink $macro_sinks {
  lassign $sink inst original
  set iterm [clock_pin_of $inst]
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $core_leaves {
    lassign $leaf buffer lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set net [odb::dbNet_create $block clk_core_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer_master] clkbuf_$name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$inst getBBox]
  set outward [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? round(3.0 * $dbu) : -round(4.0 * $dbu)}]
  $buffer setLocation [expr {$x + $outward}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock buffered from %s, %.1f um away" [$inst getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# ---------------------------------------------------------------- fence members
# Clock buffers whose loads all lie in one lane fence join that fence, so
# legalization keeps them beside their flops.

foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[$sink getGroup] eq "NULL" || [[$sink getGroup] getName] ne [$group getName]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      $group addInst $inst
    }
  }
}

global_connect
detailed_placement

# ---------------------------------------------------------------- propagated clocks
# The SDC is read again, so the port budgets count from the built tree.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Sink latencies are read as sign-off reads them, midway between early and
# late, macro clock pins included, at the slow corner.
proc clock_latency_ps {clock} {
  set all [::clock_arrival::latencies {}]
  if {![dict exists $all $clock]} {
    error "cts: no register sinks on $clock"
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $times
}

proc sink_arrivals {clock} {
  return [dict values [clock_latency_ps $clock]]
}

# ---------------------------------------------------------------- east bank
# The bank gets its own buffer at its centre. Its feed is the tree net that
# brings the bank nearest the rest of clk_core less the bank window, without
# passing the east port's limit, tried net by net on the slow corner.

set bank_net [odb::dbNet_create $block clk_core_east_bank]
$bank_net setSigType CLOCK
set bank_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_buffer_master] clkbuf_east_bank]
[$bank_buffer findITerm Y] connect $bank_net
set sum_x 0
set sum_y 0
foreach sink $bank_sinks {
  set iterm [clock_pin_of [lindex $sink 0]]
  $iterm connect $bank_net
  lassign [pin_location $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
$bank_buffer setLocation [expr {$sum_x / [llength $bank_sinks]}] [expr {$sum_y / [llength $bank_sinks]}]
$bank_buffer setPlacementStatus PLACED

# Each east output is driven by its flop's QN through an inverter, since
# the scan flop has no Q. Both take SLVT for the shortest clock to output.
set output_flop     [[ord::get_db] findMaster $bank_output_flop]
set output_inverter [[ord::get_db] findMaster $bank_output_inverter]
foreach port [get_ports {east_iq[*] east_iq_valid}] {
  set inverter [[driver_of [[$block findBTerm [get_full_name $port]] getNet]] getInst]
  set flop [[driver_of [[$inverter findITerm A] getNet]] getInst]
  if {![string match INV* [[$inverter getMaster] getName]] || [$flop findITerm SI] eq "NULL"} {
    error "cts: [get_full_name $port] is not driven by a flop through an inverter"
  }
  $inverter swapMaster $output_inverter
  $flop swapMaster $output_flop
}

set leaf_names {}
foreach leaf $core_leaves {
  lappend leaf_names [[lindex $leaf 0] getName]
}
set feeds {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || $inst eq $bank_buffer} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK" || [lsearch -exact $leaf_names [$inst getName]] >= 0} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]] || [string match *clk_core_regs* [$inst getName]] == 0 && ![string match wire* [$inst getName]] && ![string match clkbuf_regs_*_clk_core [$inst getName]]} {
    continue
  }
  lappend feeds [$output getNet]
}
lappend feeds $core_trunk

[$bank_buffer findITerm A] connect $core_trunk
estimate_parasitics -placement
set latest 0.0
dict for {pin time} [clock_latency_ps clk_core] {
  if {![string match $bank_pattern $pin] && $time > $latest} {
    set latest $time
  }
}
set target [expr {$latest - $bank_window_ps}]
puts [format "cts: latest clk_core sink %.1f ps, east bank target %.1f ps, %d feeds" $latest $target [llength $feeds]]

proc east_output_slack {} {
  set paths [find_timing_paths -to [get_ports {east_iq[*] east_iq_valid}] -path_delay max]
  if {[llength $paths] == 0} {
    error "cts: no timed path to the east outputs"
  }
  return [get_property [lindex $paths 0] slack]
}

# Feeds are ranked by their own arrival plus the bank buffer's delay, and
# the nearest few are tried. A feed counts only while the east outputs keep
# their margin at the slow corner.
set ranked {}
foreach net $feeds {
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  lappend ranked [list [expr {abs($arrival + $bank_buffer_ps - $target)}] $net]
}

set best ""
set best_error 0
foreach item [lrange [lsort -real -index 0 $ranked] 0 4] {
  set net [lindex $item 1]
  [$bank_buffer findITerm A] disconnect
  [$bank_buffer findITerm A] connect $net
  estimate_parasitics -placement
  set bank {}
  dict for {pin time} [clock_latency_ps clk_core] {
    if {[string match $bank_pattern $pin]} {
      lappend bank $time
    }
  }
  set insertion [tcl::mathfunc::max {*}$bank]
  set slack [east_output_slack]
  puts [format "cts: east bank from %s, insertion %.1f ps, east output slack %.1f ps" [$net getName] $insertion $slack]
  if {$slack < $bank_output_margin_ps} {
    continue
  }
  set error [expr {abs($insertion - $target)}]
  if {$best eq "" || $error < $best_error} {
    set best $net
    set best_error $error
    set best_insertion $insertion
  }
}
if {$best eq ""} {
  set best $core_trunk
  set best_insertion 0.0
  puts "cts: no feed keeps the east output margin, bank on the trunk"
}
[$bank_buffer findITerm A] disconnect
[$bank_buffer findITerm A] connect $best

# Delay buffers between the feed and the bank buffer close the rest of the
# gap, while the east outputs keep their margin.
estimate_parasitics -placement
for {set step 0} {$step < 8 && $best_insertion + $bank_delay_step_ps < $target} {incr step} {
  set delayed [odb::dbNet_create $block clk_core_east_delay_$step]
  $delayed setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_delay_buffer] clkbuf_east_delay_$step]
  [$bank_buffer findITerm A] disconnect
  [$bank_buffer findITerm A] connect $delayed
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$bank_buffer getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set bank {}
  dict for {pin time} [clock_latency_ps clk_core] {
    if {[string match $bank_pattern $pin]} {
      lappend bank $time
    }
  }
  set insertion [tcl::mathfunc::max {*}$bank]
  set slack [east_output_slack]
  puts [format "cts: east bank with %d delay buffers, insertion %.1f ps, east output slack %.1f ps" [expr {$step + 1}] $insertion $slack]
  if {$slack < $bank_output_margin_ps} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    [$bank_buffer findITerm A] disconnect
    [$bank_buffer findITerm A] connect $best
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    break
  }
  set best $delayed
  set best_insertion $insertion
}
puts [format "cts: east bank fed from %s, insertion %.1f ps" [$best getName] $best_insertion]

# Bank flops far from the bank buffer get a buffer of their own on the bank
# net, halfway to them. The two east input flops lie 82 and 94 um from the
# bank buffer, at the end of its longest wire, and sign-off read 70.4 ps of
# clock slew at TT on their clock pins against the 60 ps limit (run R13).
# The bank's insertion above is measured before this, on the output flops,
# which stay on the bank buffer.
set bank_box [$bank_buffer getBBox]
set bank_x [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]
set bank_y [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
set far_sinks {}
foreach sink $bank_sinks {
  set iterm [clock_pin_of [lindex $sink 0]]
  lassign [pin_location $iterm] x y
  set distance [expr {hypot($x - $bank_x, $y - $bank_y) / double($dbu)}]
  if {$distance > $bank_far_um} {
    lappend far_sinks [list $iterm $x $y $distance]
  }
}
if {[llength $far_sinks] > 0} {
  set far_net [odb::dbNet_create $block clk_core_east_far]
  $far_net setSigType CLOCK
  set far_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_far_buffer] clkbuf_east_far]
  [$far_buffer findITerm A] connect $bank_net
  [$far_buffer findITerm Y] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach sink $far_sinks {
    lassign $sink iterm x y distance
    $iterm disconnect
    $iterm connect $far_net
    incr sum_x $x
    incr sum_y $y
    puts [format "cts: %s %.1f um from the bank buffer, on clkbuf_east_far" [[$iterm getInst] getName] $distance]
  }
  set far_x [expr {($bank_x + $sum_x / [llength $far_sinks]) / 2}]
  set far_y [expr {($bank_y + $sum_y / [llength $far_sinks]) / 2}]
  $far_buffer setLocation $far_x $far_y
  $far_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set far_names {}
  foreach sink $far_sinks {
    set iterm [lindex $sink 0]
    lappend far_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict for {pin time} [clock_latency_ps clk_core] {
    if {[lsearch -exact $far_names $pin] >= 0} {
      puts [format "cts: %s clock arrival %.1f ps" $pin $time]
    }
  }
}

# A delay buffer moves the bank by about 14 ps, so the bank buffer is then
# weakened step by step for the last few, while the east outputs keep their
# margin. In run R09 the bank stopped 14.7 ps of output slack short, and
# the skew over all clk_core sinks read 81.0 ps.
foreach master $bank_buffer_steps {
  set previous [[$bank_buffer getMaster] getName]
  $bank_buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set bank {}
  dict for {pin time} [clock_latency_ps clk_core] {
    if {[string match $bank_pattern $pin]} {
      lappend bank $time
    }
  }
  set insertion [tcl::mathfunc::max {*}$bank]
  set slack [east_output_slack]
  puts [format "cts: east bank buffer %s, insertion %.1f ps, east output slack %.1f ps" $master $insertion $slack]
  if {$slack < $bank_output_margin_ps || $insertion > $target} {
    $bank_buffer swapMaster [[ord::get_db] findMaster $previous]
    break
  }
  set best_insertion $insertion
}
puts [format "cts: east bank buffer %s, insertion %.1f ps" [[$bank_buffer getMaster] getName] $best_insertion]

# ---------------------------------------------------------------- capture columns
# Each lane's column gets its own buffer at its centre, inside the lane
# fence. Its feed is the net of the lane's tree, ahead of every clock gate,
# that brings the column nearest its target: the lane's latest other sink
# less the column window, and never above the column cap, which keeps
# capture hold margin (specification, section 10.4). Feeds are ranked by
# their own arrival plus the buffer's delay, and the nearest few are tried
# on the slow corner.

foreach lane {a b} {
  set clock   fclk_$lane
  set flops   [dict get $column_sinks $lane]
  set pattern "u_lane_capture_${lane}/capture_word*"
  set group   [[lindex $flops 0] getGroup]

  set column_net [odb::dbNet_create $block clk_column_$lane]
  $column_net setSigType CLOCK
  set column_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $column_buffer_master] clkbuf_column_$lane]
  [$column_buffer findITerm Y] connect $column_net
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    set iterm [clock_pin_of $flop]
    $iterm connect $column_net
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  $column_buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $column_buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $column_buffer
  }

  set latest 0.0
  dict for {pin time} [clock_latency_ps $clock] {
    if {![string match $pattern $pin] && $time > $latest} {
      set latest $time
    }
  }
  set target [expr {min($column_cap_ps - $column_margin_ps, $latest - $column_window_ps)}]

  set port_net [[$block findBTerm $clock] getNet]
  set feeds [list $port_net]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $column_net || [behind_clock_gate $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    set reaches_port 0
    for {set depth 0} {$depth < 32 && $source ne "NULL"} {incr depth} {
      if {$source eq $port_net} {
        set reaches_port 1
        break
      }
      set up [driver_of $source]
      if {$up eq "NULL" || [[$up getInst] findITerm A] eq "NULL"} {
        break
      }
      set source [[[$up getInst] findITerm A] getNet]
    }
    if {$reaches_port} {
      lappend feeds $net
    }
  }
  puts [format "cts: %s latest other sink %.1f ps, column target %.1f ps, %d feeds" $clock $latest $target [llength $feeds]]

  [$column_buffer findITerm A] connect $port_net
  estimate_parasitics -placement
  set ranked {}
  foreach net $feeds {
    if {$net eq $port_net} {
      set arrival 0.0
    } else {
      set driver [driver_of $net]
      set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    }
    lappend ranked [list [expr {abs($arrival + $column_buffer_ps - $target)}] $net]
  }

  set best ""
  set best_error 0
  foreach item [lrange [lsort -real -index 0 $ranked] 0 4] {
    set net [lindex $item 1]
    [$column_buffer findITerm A] disconnect
    [$column_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set column {}
    dict for {pin time} [clock_latency_ps $clock] {
      if {[string match $pattern $pin]} {
        lappend column $time
      }
    }
    set insertion [tcl::mathfunc::max {*}$column]
    puts [format "cts: %s column from %s, insertion %.1f to %.1f ps" $clock [$net getName] [tcl::mathfunc::min {*}$column] $insertion]
    if {$insertion > $column_cap_ps - $column_margin_ps} {
      continue
    }
    set error [expr {abs($insertion - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_insertion $insertion
    }
  }
  if {$best eq ""} {
    set best $port_net
    set best_insertion 0.0
    puts "cts: $clock no feed keeps the column under its cap, column on the port net"
  }
  [$column_buffer findITerm A] disconnect
  [$column_buffer findITerm A] connect $best
  puts [format "cts: %s column fed from %s, insertion %.1f ps" $clock [$best getName] $best_insertion]
}
estimate_parasitics -placement

# ---------------------------------------------------------------- clk_cfg balance
# clk_cfg has the smaller tree. Delay buffers go in at its root until its
# mean arrival is within half the allowed 40 ps of clk_core's.

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set cfg_port [$block findBTerm clk_cfg]
set cfg_root [$cfg_port getNet]
set cfg_box  [lindex [[lindex [$cfg_port getBPins] 0] getBoxes] 0]
set cfg_y    [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $dbu}]
for {set step 0} {$step < 12} {incr step} {
  set core_mean [mean [sink_arrivals clk_core]]
  set cfg_mean  [mean [sink_arrivals clk_cfg]]
  puts [format "cts: clk_core mean %.1f ps, clk_cfg mean %.1f ps" $core_mean $cfg_mean]
  if {$core_mean - $cfg_mean < $cfg_balance_ps} {
    break
  }
  set delayed [odb::dbNet_create $block clk_cfg_delay_$step]
  $delayed setSigType CLOCK
  foreach iterm [$cfg_root getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cfg_delay_buffer] clkbuf_cfg_delay_$step]
  [$buffer findITerm A] connect $cfg_root
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [expr {[$core_box xMax] - round((3.0 + $step) * $dbu)}] [expr {round($cfg_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- clock report

foreach clock {clk_core clk_cfg fclk_a fclk_b} {
  set times [sink_arrivals $clock]
  puts [format "cts: %-8s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# ---------------------------------------------------------------- repair
# SLVT cells whose paths keep a wide setup margin go back to LVT of the
# same footprint, since synthesis and placement repair leave SLVT above its
# 28% share. Setup repair then takes back only what the paths need. Cells
# that drive a clock net keep SLVT: the tree builder's delay buffers
# (delaybuf*) went to LVT in run R22 and in a trial of the capture column,
# which moved the column 13 ps later than the feed chosen for it.
set recovered {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [string match clk* [get_name $cell]]} {
    continue
  }
  set output [[sta::sta_to_db_inst $cell] findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  if {![info exists lvt_of($master)]} {
    set lvt_of($master) [lindex [get_lib_cells -quiet */[string range $master 0 end-2]L] 0]
  }
  set lvt $lvt_of($master)
  if {$lvt eq ""} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > $slvt_recovery_slack_ps} {
    lappend recovered [list $cell $lvt]
  }
}

# Cells are swapped only after all slacks are read, so timing is not
# brought up to date after every swap.
foreach item $recovered {
  replace_cell {*}$item
}
puts "cts: [llength $recovered] SLVT cells taken back to LVT"
estimate_parasitics -placement

# LVT scan flops go to RVT where both the paths they launch and the path
# they capture keep a margin. At the workload activity of run R22 a clocked
# RVT SDFHx1 drew about 1.4 uW against 1.5 uW for LVT, nearly all of it at
# the clock pin. The east bank, the capture column and the synchronizers
# keep their Vt.
set slow_flops {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match SDFH*_ASAP7_75t_L $master]} {
    continue
  }
  set name [get_name $cell]
  if {[string match u_east_port/* $name] || [string match u_lane_capture_*/capture_word* $name] || [string match *sync*/* $name] || [string match u_reset_chain* $name]} {
    continue
  }
  set rvt [lindex [get_lib_cells -quiet */[string range $master 0 end-1]R] 0]
  if {$rvt eq ""} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  set slack [expr {min($slack, [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max])}]
  if {$slack > $flop_rvt_slack_ps} {
    lappend slow_flops [list $cell $rvt]
  }
}
foreach item $slow_flops {
  replace_cell {*}$item
}
puts "cts: [llength $slow_flops] LVT flops taken to RVT"
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 6 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 70

# Shift paths get their hold repair from the shift SDC, in which the scan
# enable is free, and the scan enable gets its buffer tree there, since the
# functional SDC holds it constant. The functional SDC is then read again
# for the rest.
# The repair buffers no net that a port drives, so scan_en first gets one
# buffer beside its pin, and repair then builds its tree from there.
set scan_port   [$block findBTerm scan_en]
set scan_net    [$scan_port getNet]
set scan_loads  [odb::dbNet_create $block scan_en_loads]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] scan_en_buffer]
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_loads
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_loads
lassign [pin_location [lindex [$scan_port getBPins] 0]] scan_x scan_y
$scan_buffer setLocation $scan_x [expr {$scan_y + round(2.0 * $dbu)}]
$scan_buffer setPlacementStatus PLACED

# ---------------------------------------------------------------- scan enable tree
# Repair alone built the enable's tree as a string of BUFx24 cells with 60
# to 100 SE pins each, and the placement estimate read its slews at 0.4 to
# 0.7 of the extracted ones: sign-off found 358 SE pins over the 0.32 ns
# limit at SS, worst 0.384 ns behind a BUFx24 with 101 pins in the lane A
# fence (run R12). The tree is therefore built here by location: the SE
# pins of each fence, and those outside the fences, are split in halves
# along the longer side until a leaf holds at most scan_leaf_fanout, and the
# leaf buffers likewise until a branch holds at most scan_branch_fanout.
# A leaf buffer joins its pins' fence. Repair then adds only repeaters on
# the long branch nets.

proc scan_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_split [lrange $sorted $half end] $limit]]
}

proc scan_cluster_buffers {clusters master prefix group_of} {
  set block [ord::get_db_block]
  set made {}
  set index 0
  foreach cluster $clusters {
    set net    [odb::dbNet_create $block ${prefix}_net_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group_of ne ""} {
      $group_of addInst $buffer
    }
    lappend made [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $made
}

set scan_parts {}
foreach iterm [$scan_loads getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set group [[$iterm getInst] getGroup]
  set key   [expr {$group eq "NULL" ? "" : [$group getName]}]
  dict lappend scan_parts $key [list $iterm {*}[pin_location $iterm]]
}
set scan_level {}
set scan_leaf_count 0
dict for {key items} $scan_parts {
  set group [expr {$key eq "" ? "" : [$block findGroup $key]}]
  set clusters [scan_split $items $scan_leaf_fanout]
  regsub -all {[^A-Za-z0-9]+} [expr {$key eq "" ? "core" : $key}] _ tag
  set scan_level [concat $scan_level [scan_cluster_buffers $clusters $scan_leaf_buffer scan_en_leaf_$tag $group]]
  incr scan_leaf_count [llength $clusters]
}
set scan_depth 0
while {[llength $scan_level] > $scan_branch_fanout} {
  set clusters [scan_split $scan_level $scan_branch_fanout]
  set scan_level [scan_cluster_buffers $clusters $scan_branch_buffer scan_en_branch_$scan_depth ""]
  incr scan_depth
}
foreach item $scan_level {
  [lindex $item 0] connect $scan_loads
}
puts "cts: scan_en tree of $scan_leaf_count leaf buffers and $scan_depth branch levels"
detailed_placement

# read_sdc adds to the loaded constraints, so the functional case
# analysis on scan_en is taken off before the shift constraints.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
estimate_parasitics -placement
# The placement estimate read long nets' slews at 0.6 to 0.8 of the
# extracted ones (run R12), so repair keeps a fifth of the limit in hand.
repair_design -slew_margin 20
estimate_parasitics -placement

# The shift SDC lets scan_en change from the mean clock arrival of each
# domain on, the forwarded clocks' columns (about 85 ps) included, while the
# clk_core registers are clocked up to about 280 ps. Hold repair through
# the enable's tree left 565 SE pins at -163.6 ps (RSZ-0064) in a trial, so
# the delay goes in once, between the pin's buffer and the pin, one buffer
# at a time until the enable's worst hold slack has the flow's margin.
set scan_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_delay_limit  24
set scan_delays 0
set scan_slack [get_property [get_pins scan_en_buffer/A] slack_min]
puts [format "cts: scan_en hold slack %.1f ps before delay cells" $scan_slack]
while {$scan_slack < $hold_margin_ps && $scan_delays < $scan_delay_limit} {
  set input_net [[$scan_buffer findITerm A] getNet]
  set delay_net [odb::dbNet_create $block scan_en_delay_net_$scan_delays]
  set delay     [odb::dbInst_create $block $scan_delay_master scan_en_delay_$scan_delays]
  [$scan_buffer findITerm A] disconnect
  [$delay findITerm A] connect $input_net
  [$delay findITerm Y] connect $delay_net
  [$scan_buffer findITerm A] connect $delay_net
  $delay setLocation [expr {$scan_x + round((1.0 + $scan_delays) * $dbu)}] [expr {$scan_y + round(3.0 * $dbu)}]
  $delay setPlacementStatus PLACED
  incr scan_delays
  estimate_parasitics -placement
  set scan_slack [get_property [get_pins scan_en_buffer/A] slack_min]
}
puts [format "cts: scan_en hold slack %.1f ps after %d delay cells" $scan_slack $scan_delays]
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 70
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

set report [open $::env(STAGE_REPORT) w]
foreach clock {clk_core clk_cfg fclk_a fclk_b} {
  set times [sink_arrivals $clock]
  puts $report [format "%-8s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $report [format "cells           %d" $cells]
puts $report [format "slvt share      %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup wns       %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup tns       %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "hold wns        %.1f ps" [sta::worst_slack -min]]
close $report

name_port_nets
write_db $::env(STAGE_OUT)
