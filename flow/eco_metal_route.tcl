# ============================================================================
# eco_metal_route.tcl
# Scratch route of a metal-only change's nets
# ============================================================================
# Reads the changed design from its DEF, since the router crashes on such a
# session read from the database. Every net but the changed ones becomes a
# special net whose wires are special wires, so the router can neither move
# nor reroute it. The changed nets are routed on M2 to M5 with double
# spacing, and their wiring is written out for eco_metal_splice.tcl.

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set report [open $::env(STAGE_REPORT) w]

set changed {}
set file [open $::env(CHANGED_NETS) r]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_metal_route: no net $name"
  }
  dict set changed $name 1
}
close $file

# ---------------------------------------------------------------- held nets
# A wire is decoded into its segments and vias. A segment extends half its
# width beyond each end point unless the point gives its own extension. The
# decoder gives no patch rectangles in Tcl, so they are read from the DEF.

set patches {}
set file [open $::env(PATCHES) r]
while {[gets $file line] >= 0} {
  lassign [regexp -inline -all {\S+} $line] name layer x1 y1 x2 y2
  dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $file

proc segment_box {layer width p1 p2} {
  lassign $p1 x1 y1 e1
  lassign $p2 x2 y2 e2
  set half [expr {$width / 2}]
  if {$e1 eq ""} { set e1 $half }
  if {$e2 eq ""} { set e2 $half }
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    return [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
  }
  if {$y1 > $y2} {
    lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
  }
  return [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
}

proc rule_width {rule layer} {
  if {$rule ne "" && $rule ne "NULL"} {
    return [$rule getWidth]
  }
  return [$layer getWidth]
}

proc hold_net {net {holder ""}} {
  global patches
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  set shapes 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create [expr {$holder eq "" ? $net : $holder}] ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set previous ""
    set layer ""
    set rule ""
    set rects 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          set layer [$decoder getLayer]
          set rule ""
          set previous ""
        } \
        $odb::dbWireDecoder_JUNCTION {
          set layer [$decoder getLayer]
          set rule ""
          set previous [dict get $points [$decoder getJunctionValue]]
        } \
        $odb::dbWireDecoder_SHORT {
          set layer [$decoder getLayer]
          set rule ""
          set previous [dict get $points [$decoder getJunctionValue]]
        } \
        $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set rule ""
          set previous [dict get $points [$decoder getJunctionValue]]
        } \
        $odb::dbWireDecoder_RULE {
          set rule [$decoder getRule]
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          if {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
          } else {
            set point [$decoder getPoint_ext]
          }
          if {$previous ne ""} {
            set box [segment_box $layer [rule_width $rule $layer] $previous $point]
            odb::dbSBox_create $swire $layer {*}$box NONE
            incr shapes
          }
          set previous $point
          dict set points [$decoder getJunctionId] $point
        } \
        $odb::dbWireDecoder_TECH_VIA - \
        $odb::dbWireDecoder_VIA {
          if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          lassign $previous x y
          odb::dbSBox_create $swire $via $x $y NONE
          incr shapes
          if {[[$via getBottomLayer] getName] eq [$layer getName]} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set previous [list $x $y]
          dict set points [$decoder getJunctionId] $previous
        } \
        $odb::dbWireDecoder_RECT {
          incr rects
        }
    }
    set listed [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    if {[llength $listed] != $rects} {
      error "eco_metal_route: net [$net getName] has $rects patches, the DEF [llength $listed]"
    }
    foreach patch $listed {
      lassign $patch name x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  if {$holder eq ""} {
    $net setSpecial
  }
  return $shapes
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts $report [format "held nets               %d (%d shapes)" $held $held_shapes]

# A changed net that keeps its wiring (eco_metal.tcl) keeps only its driver
# and the pins gained here, and its wiring is held as the special wiring of
# a net of the scratch session alone, so that the route adds a branch from
# the driver to each pin gained and keeps clear of the wiring kept. (Held
# as the net's own special wiring, it was neither routed nor avoided.)
set extended {}
set extended_file [regsub {_changed\.txt$} $::env(CHANGED_NETS) _extended.txt]
if {$extended_file eq $::env(CHANGED_NETS) || ![file exists $extended_file]} {
  error "eco_metal_route: no list of extended nets beside $::env(CHANGED_NETS)"
}
set file [open $extended_file r]
while {[gets $file line] >= 0} {
  lassign [regexp -inline -all {\S+} $line] name inst pin
  if {![dict exists $changed $name]} {
    error "eco_metal_route: extended net $name is not a changed net"
  }
  dict lappend extended $name "$inst/$pin"
}
close $file
foreach name [dict keys $extended] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[lsearch -exact [dict get $extended $name] $pin] < 0} {
      $iterm disconnect
    }
  }
  if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
    error "eco_metal_route: extended net $name has $drivers drivers and [llength [$net getBTerms]] ports"
  }
  set holder [odb::dbNet_create $block "eco_kept_[llength [$block getNets]]"]
  set shapes [hold_net $net $holder]
  $holder setSpecial
  puts $report [format "extended  %-26s %d shapes held, %d pins gained" $name $shapes [llength [dict get $extended $name]]]
}

# ---------------------------------------------------------------- changed nets

# Clock wires run on M4 to M7. On M4 and M5 the changed nets are kept one
# track clear of them by blockages around every clock shape near the change,
# so a changed net never runs beside a clock wire on those layers. A rule of
# double spacing did the same but also held the nets off every signal wire,
# and pushed them onto M2 and M3 among the cells' pins.
set region {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
set margin [expr {10 * [$block getDefUnits]}]
lassign $region x1 y1 x2 y2
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

set guards 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[lsearch {M4 M5} [$layer getName]] < 0} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lassign $box bx1 by1 bx2 by2
      lassign $region rx1 ry1 rx2 ry2
      if {$bx2 < $rx1 || $bx1 > $rx2 || $by2 < $ry1 || $by1 > $ry2} {
        continue
      }
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {$bx1 - $pitch}] [expr {$by1 - $pitch}] [expr {$bx2 + $pitch}] [expr {$by2 + $pitch}]
      incr guards
    }
  }
}
puts $report [format "clock guards            %d on M4 and M5" $guards]

# Blockages from the design rule check of an earlier round's splice, where
# a changed net broke corner spacing to a held net: this router does not
# check corner spacing against special wiring.
set keepouts 0
if {[info exists ::env(KEEPOUTS)] && [file exists $::env(KEEPOUTS)]} {
  set file [open $::env(KEEPOUTS) r]
  while {[gets $file line] >= 0} {
    lassign [regexp -inline -all {\S+} $line] name x1 y1 x2 y2
    if {$name eq ""} {
      continue
    }
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $file
}
puts $report [format "check blockages         %d" $keepouts]

set_routing_layers -signal M2-M5
global_route -verbose
set iterations $route_end_iteration
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $::env(STAGE_REPORT).drc.rpt \
  -droute_end_iter $iterations \
  -or_seed 1 \
  -verbose 1
set violations [detailed_route_num_drvs]
write_def $::env(ROUTED_DEF)
puts $report [format "changed nets routed     %d" [dict size $changed]]
puts $report [format "router violations       %d" $violations]

# ---------------------------------------------------------------- routed wiring

set out [open $::env(ROUTE_OUT) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  puts $out "net $name"
  if {$wire eq "NULL"} {
    puts $out "end"
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_JUNCTION {
        puts $out "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_SHORT {
        puts $out "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_VWIRE {
        puts $out "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_RULE {
        puts $out "rule"
      } \
      $odb::dbWireDecoder_POINT {
        puts $out "point $id [$decoder getPoint]"
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $out "point_ext $id [$decoder getPoint_ext]"
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $out "tech_via $id [[$decoder getTechVia] getName]"
      } \
      $odb::dbWireDecoder_VIA {
        puts $out "via $id [[$decoder getVia] getName]"
      } \
      $odb::dbWireDecoder_RECT {
        puts $out "rect"
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $out "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      } \
      $odb::dbWireDecoder_BTERM {
        puts $out "bterm [[$decoder getBTerm] getName]"
      } \
      default {
        error "eco_metal_route: wire op $op of $name not handled"
      }
  }
  puts $out "end"
}
close $out
close $report
