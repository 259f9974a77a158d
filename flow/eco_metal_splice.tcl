# ============================================================================
# eco_metal_splice.tcl
# Routed wiring of a metal-only change spliced into the design
# ============================================================================
# The changed nets take the wiring of the scratch route, and every other
# wire stays as it was. eco_metal_timing.tcl extracts and times the result in
# a process of its own, since in this one the timer crashed after extraction.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set report [open $::env(STAGE_REPORT) w]

proc fail {message} {
  global report
  puts $report "eco_metal_splice: FAIL ($message)"
  close $report
  puts "eco_metal_splice: FAIL ($message)"
  exit 1
}

# ---------------------------------------------------------------- splice

set patches {}
set file [open $::env(PATCHES) r]
while {[gets $file line] >= 0} {
  lassign [regexp -inline -all {\S+} $line] net_name layer x1 y1 x2 y2
  dict lappend patches $net_name [list $x1 $y1 $x2 $y2]
}
close $file

# Nets that keep their wiring and gain branches (eco_metal.tcl).
set extended {}
set extended_file [regsub {_changed\.txt$} $::env(CHANGED_NETS) _extended.txt]
if {$extended_file eq $::env(CHANGED_NETS) || ![file exists $extended_file]} {
  fail "no list of extended nets beside $::env(CHANGED_NETS)"
}
set file [open $extended_file r]
while {[gets $file line] >= 0} {
  dict set extended [lindex [regexp -inline -all {\S+} $line] 0] 1
}
close $file

set encoder [odb::dbWireEncoder]
set nets {}
set file [open $::env(ROUTE_IN) r]
while {[gets $file line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  set op [lindex $fields 0]
  switch -- $op {
    net {
      set name [lindex $fields 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name"
      }
      if {[dict exists $extended $name]} {
        # A net that keeps its wiring takes the branches after it.
        if {[$net getWire] eq "NULL"} {
          fail "extended net $name has no wire"
        }
        $encoder append [$net getWire]
      } else {
        if {[$net getWire] ne "NULL"} {
          fail "net $name still has a wire"
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
      }
      set ids {}
      set layers {}
      set point {}
      set coordinates {}
      set length 0
      set rects [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
      lappend nets $name
    }
    path {
      set point {}
      set layer [$tech findLayer [lindex $fields 1]]
      $encoder newPath $layer [lindex $fields 2]
      dict set layers [lindex $fields 1] 1
    }
    junction {
      set point [dict get $coordinates [lindex $fields 1]]
      $encoder newPath [dict get $ids [lindex $fields 1]] [lindex $fields 3]
      dict set layers [lindex $fields 2] 1
    }
    rule {
    }
    point {
      if {$point ne ""} {
        set length [expr {$length + abs([lindex $fields 2] - [lindex $point 0]) + abs([lindex $fields 3] - [lindex $point 1])}]
      }
      set point [lrange $fields 2 3]
      dict set coordinates [lindex $fields 1] $point
      dict set ids [lindex $fields 1] [$encoder addPoint {*}$point]
    }
    point_ext {
      if {$point ne ""} {
        set length [expr {$length + abs([lindex $fields 2] - [lindex $point 0]) + abs([lindex $fields 3] - [lindex $point 1])}]
      }
      set point [lrange $fields 2 3]
      dict set coordinates [lindex $fields 1] $point
      dict set ids [lindex $fields 1] [$encoder addPoint {*}[lrange $fields 2 4]]
    }
    tech_via {
      set via [$tech findVia [lindex $fields 2]]
      if {$via eq "NULL"} {
        fail "no via [lindex $fields 2]"
      }
      dict set coordinates [lindex $fields 1] $point
      dict set ids [lindex $fields 1] [$encoder addTechVia $via]
    }
    via {
      set via [$block findVia [lindex $fields 2]]
      if {$via eq "NULL"} {
        fail "no via [lindex $fields 2]"
      }
      dict set coordinates [lindex $fields 1] $point
      dict set ids [lindex $fields 1] [$encoder addVia $via]
    }
    rect {
      if {[llength $rects] == 0} {
        fail "net $name has more patches than the scratch DEF"
      }
      lassign [lindex $rects 0] x1 y1 x2 y2
      set rects [lrange $rects 1 end]
      lassign $point x y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
    iterm {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        fail "no instance [lindex $fields 1]"
      }
      $encoder addITerm [$inst findITerm [lindex $fields 2]]
    }
    end {
      if {[llength $rects] > 0} {
        fail "net $name has fewer patches than the scratch DEF"
      }
      if {[dict size $ids] > 0} {
        $encoder end
      }
      foreach layer [dict keys $layers] {
        if {[lsearch {M1 M2 M3 M4 M5} $layer] < 0} {
          fail "net $name routed on $layer"
        }
      }
      puts $report [format "spliced  %-28s %8.2f um  %s" $name [expr {$length / double([$block getDefUnits])}] [lsort [dict keys $layers]]]
    }
    default {
      fail "route line not understood: $line"
    }
  }
}
close $file

set changed {}
set file [open $::env(CHANGED_NETS) r]
set changed [split [string trim [read $file]] "\n"]
close $file
if {[lsort $changed] ne [lsort $nets]} {
  fail "the route holds other nets than the changed ones"
}
puts $report [format "nets spliced            %d" [llength $nets]]

write_db $::env(STAGE_OUT)
close $report
