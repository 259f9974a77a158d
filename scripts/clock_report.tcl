# ============================================================================
# clock_report.tcl
# Clock insertion, skew and lane capture spread
# ============================================================================

foreach name {DB REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISSING environment variable $name"
    exit 1
  }
}
set report [open $::env(REPORT) w]
set checks   0
set failures 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc missing {text} {
  global report
  say "MISSING $text"
  close $report
  exit 1
}

proc limit {label value bound} {
  global checks failures
  incr checks
  if {$value <= $bound} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  say [format "  %-40s %8.1f ps   limit %6.1f ps   %s" $label $value $bound $verdict]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------- corner
# Exactly one corner is loaded. With two, the latency of a clock pin is
# taken over the paths of both corners.

set corner $::env(CORNER)
switch $corner {
  slow    { set library_variable SLOW_LIB_FILES }
  fast    { set library_variable FAST_LIB_FILES }
  default { missing "corner '$corner', expected slow or fast" }
}
if {![info exists ::env($library_variable)] || [llength $::env($library_variable)] == 0} {
  missing "Liberty list $library_variable"
}
if {![file exists $::env(DB)]} {
  missing "database $::env(DB)"
}

read_db $::env(DB)
define_corners $corner
foreach lib $::env($library_variable) {
  read_liberty -corner $corner $lib
}
set_cmd_units -time ps

# ---------------------------------------------------------------- constraints

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics

if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  if {![file exists $spef]} {
    missing "parasitics $spef"
  }
  read_spef -corner $corner $spef
  set parasitics "read from $spef"
} else {
  if {![info exists ::env(SET_RC_TCL)] || ![file exists $::env(SET_RC_TCL)]} {
    missing "SET_RC_TCL for estimated parasitics"
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF_DIR given)"
}

say "clock report"
say "  database     $::env(DB)"
say "  corner       $corner ([llength $::env($library_variable)] Liberty files from $library_variable)"
say "  parasitics   $parasitics"
say ""

# ---------------------------------------------------------------- sink latencies
# Latencies are read as sign-off reads them, midway between early and late.
# The skip list is empty, so the macros' clock pins count as sinks.

set sinks       {}
set clock_pins  {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    dict set sinks $clock $name [expr {[dict get $corners $corner] * 1e12}]
    dict set clock_pins $name $pin
  }
}

# ---------------------------------------------------------------- insertion and skew

set clocks {clk_core clk_cfg fclk_a fclk_b}
say [format "%-10s %6s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock $clocks {
  if {![dict exists $sinks $clock] || [dict size [dict get $sinks $clock]] == 0} {
    missing "no sinks on $clock"
  }
  set times [dict values [dict get $sinks $clock]]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  dict set means $clock [mean $times]
  say [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $minimum [mean $times] $maximum \
    [expr {$maximum - $minimum}]]
  dict set extremes $clock [list $minimum $maximum]
}
say ""

# Every clock is held to 80 ps of skew over all its sinks and 350 ps of
# insertion.
say "skew and insertion"
foreach clock $clocks {
  lassign [dict get $extremes $clock] minimum maximum
  limit "$clock skew" [expr {$maximum - $minimum}] 80
  limit "$clock insertion max" $maximum 350
}
say ""

# ---------------------------------------------------------------- clk_core east port bank
# The bank is clocked early for the east outputs. Every other sink must
# arrive within the 80 ps skew after the bank's latest flop.

set bank  {}
set other {}
dict for {name time} [dict get $sinks clk_core] {
  if {[string match u_east_port/* $name]} {
    lappend bank $time
  } else {
    lappend other [list $time $name]
  }
}
if {![llength $bank]} {
  missing "no clk_core sinks in u_east_port"
}
set bank_max [tcl::mathfunc::max {*}$bank]
lassign [lindex [lsort -real -decreasing -index 0 $other] 0] latest latest_name
say "clk_core east port bank"
say [format "  %-40s %8d" "bank sinks" [llength $bank]]
say [format "  %-40s %8.1f ps" "bank insertion min" [tcl::mathfunc::min {*}$bank]]
say [format "  %-40s %8.1f ps" "bank insertion max" $bank_max]
say [format "  %-40s %8.1f ps   %s" "latest other sink" $latest $latest_name]
limit "latest other sink after bank max" [expr {$latest - $bank_max}] 80
say ""

# ---------------------------------------------------------------- clk_cfg balance

say "clk_cfg balance"
limit "clk_cfg mean from clk_core mean" [expr {abs([dict get $means clk_cfg] - [dict get $means clk_core])}] 40
say ""

# ---------------------------------------------------------------- lane capture columns
# A capture flop is one whose D is driven from a lane pin through buffers
# alone.

proc capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[capture_flops [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

# Early and late pin-to-D delay over both edges, less the input delay.
proc data_delays {port pin} {
  set delays {}
  foreach side {min max} {
    foreach edge {-rise_to -fall_to} {
      foreach path [find_timing_paths -from $port $edge $pin -path_delay $side] {
        set points [get_property $path points]
        dict lappend delays $side [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      }
    }
  }
  if {![dict exists $delays min] || ![dict exists $delays max]} {
    missing "no timed path from [get_full_name $port] to [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}[dict get $delays min]] [tcl::mathfunc::max {*}[dict get $delays max]]]
}

set block [ord::get_db_block]
foreach lane {a b} {
  set clock fclk_$lane
  set ports {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend ports "adc_${lane}_data\[$bit\]"
  }
  lappend ports adc_${lane}_frame

  set bits {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      missing "lane $lane pin $port"
    }
    foreach flop [capture_flops [$bterm getNet]] {
      lappend bits [list $port $flop]
    }
  }
  if {[llength $bits] != 21} {
    missing "lane $lane has [llength $bits] capture bits, expected 21"
  }

  say "$clock capture column"
  say [format "  %-18s %9s %9s %9s %11s %11s   %s" pin "clock ps" "early ps" "late ps" "early-clock" "late-clock" flop]
  set column {}
  set early_offsets {}
  set late_offsets  {}
  foreach item $bits {
    lassign $item port flop
    if {![dict exists $sinks $clock $flop]} {
      missing "capture flop $flop of $port is no sink of $clock"
    }
    set latency [dict get $sinks $clock $flop]
    lappend column $latency
    set capture [[dict get $clock_pins $flop] instance]
    lassign [data_delays [get_ports $port] [$capture find_pin D]] early late
    lappend early_offsets [expr {$early - $latency}]
    lappend late_offsets  [expr {$late - $latency}]
    say [format "  %-18s %9.1f %9.1f %9.1f %11.1f %11.1f   %s" $port $latency $early $late \
      [expr {$early - $latency}] [expr {$late - $latency}] $flop]
  }
  set column_max [tcl::mathfunc::max {*}$column]
  say [format "  %-40s %8.1f ps" "capture insertion min" [tcl::mathfunc::min {*}$column]]

  # Capture hold sets the 150 ps ceiling, which is derived at the slow corner.
  if {$corner eq "slow"} {
    limit "capture insertion max" $column_max 150
  } else {
    say [format "  %-40s %8.1f ps   limit at slow only" "capture insertion max" $column_max]
  }
  limit "early data-minus-clock spread" \
    [expr {[tcl::mathfunc::max {*}$early_offsets] - [tcl::mathfunc::min {*}$early_offsets]}] 40
  limit "late data-minus-clock spread" \
    [expr {[tcl::mathfunc::max {*}$late_offsets] - [tcl::mathfunc::min {*}$late_offsets]}] 40
  say ""
}

# ---------------------------------------------------------------- result

if {$failures} {
  say "clock report FAIL, $failures of $checks limits missed"
  close $report
  exit 1
}
say "clock report PASS, $checks limits met"
close $report
