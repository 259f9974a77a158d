# ============================================================================
# common.tcl
# Macro, clock domain and synchronizer queries
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [lsearch {A CLK} [[$iterm getMTerm] getName]] >= 0} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# A synchronizer's first stage is a flop of a synchronizer module (a data
# synchronizer or a reset chain) whose D is not driven, through buffers and
# inverters, by a flop of the same module.
proc first_stage {flop} {
  global sync_module_pattern
  set module [$flop getModule]
  if {$module eq "NULL"} {
    return 0
  }
  set synchronizer 0
  foreach pattern $sync_module_pattern {
    if {[string match $pattern [$module getName]]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    return 0
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [expr {[$inst getModule] ne $module}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# An east output flop drives its port through one inverter. Ended on one, a
# chain's scan output joins that net, and repair then buffers the inverter's
# input across the die (run R10).
proc drives_output_port {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
  }
  return 0
}

proc second_stage_of {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SI] ne "NULL"} {
          return [$load getInst]
        }
      }
    }
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# The coefficient bank numbers its macros 2 x set + lane, lane 0 even.
proc coef_set_lane {name} {
  if {![regexp {macros\\?\[([0-3])\\?\]} $name -> index]} {
    error "no coefficient macro index in $name"
  }
  return [list [expr {$index / 2}] [expr {$index % 2 ? "odd" : "even"}]]
}

# Legalization keeps padding_sites free sites on either side of each cell,
# except for lane fence members, whose fences are sized for 60% fill.
# Instance padding takes precedence over the global padding in the placer.
proc set_cell_padding {} {
  global padding_sites
  set_placement_padding -global -left $padding_sites -right $padding_sites
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      dpl::set_padding_inst $inst 0 0
    }
  }
}

# Repair can leave a port on a new net while an inner net keeps the port's
# name; the netlist writer then joins the two (wire x = x). Each port's net
# takes the port's name, and an inner net holding that name is renamed.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set base "[string map {[ _ ] {}} $name]_inner"
      set n 0
      while {[$block findNet "$base$n"] ne "NULL"} {
        incr n
      }
      $other rename "$base$n"
    }
    $net rename $name
    incr renamed
  }
  puts "name_port_nets: $renamed port nets renamed"
}
