# ============================================================================
# eco_spares_timing.tcl
# Threshold swaps in place after the spare route
# ============================================================================
# Reads the routed database with the extraction that eco_route.tcl wrote.
# Where setup or hold misses the timing ECO's 5 ps margin, frozen data
# cells change threshold only: same footprint and pins, so no cell moves
# and no wire changes. Clock tree cells, registers and spares keep theirs.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set block      [ord::get_db_block]
set db         [ord::get_db]
set margin     5.0
set max_swaps  $::env(MAX_RESIZED)
set swaps      {}

# ---------------------------------------------------------------- candidates

proc swappable {inst} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DLL|TAPCELL|FILLER|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" other] || $other eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

# Cells on a path, each with the delay of its arc into the output pin.
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst ne "NULL"} {
        lappend cells [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

proc swap {inst master reason} {
  global swaps
  lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName] $reason]
  $inst swapMaster $master
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

# ---------------------------------------------------------------- setup
# Each round takes the slowest arc of every failing endpoint's worst path
# that is not yet SLVT, and lowers its threshold.

for {set round 0} {$round < 20 && [sta::worst_slack -max] < $margin && [llength $swaps] < $max_swaps} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    foreach item [path_cells $path] {
      set inst [lindex $item 1]
      if {![swappable $inst]} {
        continue
      }
      set master [flavour $inst SL]
      if {$master ne "NULL" && [llength $swaps] < $max_swaps} {
        swap $inst $master "setup [get_full_name [get_property $path endpoint]]"
        incr changed
        break
      }
    }
  }
  puts [format "eco_spares_timing: setup round %d, %d swapped, worst %.1f ps" $round $changed [sta::worst_slack -max]]
  if {$changed == 0} {
    break
  }
}

# ---------------------------------------------------------------- hold
# A hold path's fastest SLVT or LVT arc takes the next slower threshold when
# its output keeps the margin of setup.

for {set round 0} {$round < 20 && [sta::worst_slack -min] < $margin && [llength $swaps] < $max_swaps} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    foreach item [path_cells $path] {
      set inst [lindex $item 1]
      if {![swappable $inst]} {
        continue
      }
      set name [[$inst getMaster] getName]
      set slower [expr {[string match *_SL $name] ? "L" : ([string match *_L $name] ? "R" : "")}]
      if {$slower eq ""} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster [flavour $inst $slower]
      set kept 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          if {[get_property $pin slack_max] < $margin} {
            set kept 0
          }
        }
      }
      set swapped [$inst getMaster]
      $inst swapMaster $original
      if {$kept && [llength $swaps] < $max_swaps} {
        swap $inst $swapped "hold [get_full_name [get_property $path endpoint]]"
        incr changed
        break
      }
    }
  }
  puts [format "eco_spares_timing: hold round %d, %d swapped, worst %.1f ps" $round $changed [sta::worst_slack -min]]
  if {$changed == 0} {
    break
  }
}

# ---------------------------------------------------------------- report

set file [open $::env(ROUTE_REPORT) r]
set route_lines [read $file]
close $file
set report [open $::env(STAGE_REPORT) w]
puts -nonewline $report $route_lines
puts $report [format "swap setup wns before   %.1f ps" $setup_before]
puts $report [format "swap hold wns before    %.1f ps" $hold_before]
puts $report [format "cells resized           %d (bound %d)" [llength $swaps] $max_swaps]
puts $report [format "swap setup wns          %.1f ps" [sta::worst_slack -max]]
puts $report [format "swap setup tns          %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "swap hold wns           %.1f ps" [sta::worst_slack -min]]
puts $report [format "swap shift hold wns     %.1f ps" [shift_hold_slack]]
foreach item $swaps {
  puts $report "swapped                 [join $item {  }]"
}
close $report
write_db $::env(STAGE_OUT)
