# ============================================================================
# eco_metal.tcl
# Connection edits of a metal-only change on spare cells
# ============================================================================
# Every cell stays as it is. The edit list moves pins between nets and
# gives spare outputs new nets; the nets whose pins change lose their wires
# and are routed again in a scratch session (eco_metal_route.tcl).

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set report [open $::env(STAGE_REPORT) w]

proc fail {message} {
  global report
  puts $report "eco_metal: FAIL ($message)"
  close $report
  puts "eco_metal: FAIL ($message)"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# ---------------------------------------------------------------- edit list

set edits {}
set file [open $::env(ECO_EDITS) r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] < 5} {
    fail "edit line without a signal: $line"
  }
  lappend edits [lrange $fields 0 3]
}
close $file

# ---------------------------------------------------------------- edits

set changed {}
set created {}
set losing {}
set gaining {}
set gained_pins {}
foreach edit $edits {
  lassign $edit name pin from to
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $name/$pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $from} {
    fail "$name/$pin is on $current, not $from"
  }
  if {$from ne "-" && [string match spare_* $name] && ![string match spare_*_tie $from]} {
    fail "spare pin $name/$pin leaves $from, which is not a tie net"
  }
  set target [$block findNet $to]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $to]
    lappend created $to
  }
  # Spares are dont_touch, which also guards their pins.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$from ne "-"} {
    $iterm disconnect
    dict set changed $from 1
    dict set losing $from 1
  }
  $iterm connect $target
  $inst setDoNotTouch $kept
  dict set changed $to 1
  dict set gaining $to 1
  dict lappend gained_pins $to [list $name $pin]
  puts $report [format "edit  %-36s %-3s %-22s -> %s" $name $pin $from $to]
}

# A tie net keeps the pins that no edit took, and a tie cell with no input
# left on its net would be a spare taken out of its group.
foreach net [dict keys $changed] {
  set count [llength [[$block findNet $net] getITerms]]
  if {$count < 2} {
    fail "net $net is left with $count pins"
  }
}

# ---------------------------------------------------------------- wires
# A net that only loses pins keeps its wiring but for the branches that led
# to them, so masks above M4 stay as they were: leaf shapes that touch no
# remaining pin are taken off while they lie on M1 to M4 and do not touch
# the wiring above. A via is a leaf too where one of its two landings
# touches nothing, as where a wire runs on over a freed pin and dropped to
# it. Which nets are pruned is PRUNE: "above_m4" (the default) prunes only
# nets wired above M4 and routes every other changed net again whole;
# "all" prunes every net that only loses pins. The decoder gives no patch
# rectangles in Tcl, so a pruned net's patches are read from the start
# database's DEF.

set tech [[ord::get_db] getTech]
set low_layers {M1 M2 M3 M4}

proc layer_index {name} {
  return [lsearch {M1 M2 M3 M4 M5 M6 M7 M8 M9} $name]
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc segment_box {width p1 p2} {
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

# Each element is {kind shapes encoding}, shapes a list of {layer box}.
proc wire_elements {net patches} {
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set elements {}
  set points {}
  set previous ""
  set layer ""
  set rects 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {$previous ne ""} {
        set box [segment_box [$layer getWidth] $previous $point]
        lappend elements [list segment [list [list [$layer getName] $box]] [list [$layer getName] $previous $point]]
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $previous x y
      set shapes {}
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
          lappend shapes [list [$box_layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
      }
      lappend elements [list via $shapes [list [[$via getBottomLayer] getName] $x $y [$via getName]]]
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set previous [list $x $y]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patch [lindex $patches $rects]
      incr rects
      lassign $patch patch_layer x1 y1 x2 y2
      lappend elements [list rect [list [list $patch_layer [list $x1 $y1 $x2 $y2]]] $patch]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
      error "eco_metal: wire op $op of [$net getName] not handled"
    }
  }
  if {$rects != [llength $patches]} {
    error "eco_metal: net [$net getName] has $rects patches, the DEF [llength $patches]"
  }
  return $elements
}

proc element_low {element low_layers} {
  foreach shape [lindex $element 1] {
    if {[lsearch $low_layers [lindex $shape 0]] < 0} {
      return 0
    }
  }
  return 1
}

proc root {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# The group of each pin or port: the wiring's live shapes and the pins
# that they touch on a layer joined into groups.
proc pin_groups {elements alive terminals count} {
  set n [llength $elements]
  set parent {}
  for {set i 0} {$i < $n + $count} {incr i} {
    lappend parent $i
  }
  set nodes {}
  for {set i 0} {$i < $n} {incr i} {
    if {[lindex $alive $i]} {
      lappend nodes [list $i [lindex [lindex $elements $i] 1]]
    }
  }
  foreach terminal $terminals {
    lassign $terminal layer box index
    lappend nodes [list [expr {$n + $index}] [list [list $layer $box]]]
  }
  for {set a 0} {$a < [llength $nodes]} {incr a} {
    lassign [lindex $nodes $a] ia shapes_a
    for {set b [expr {$a + 1}]} {$b < [llength $nodes]} {incr b} {
      lassign [lindex $nodes $b] ib shapes_b
      set joined 0
      foreach sa $shapes_a {
        foreach sb $shapes_b {
          if {[lindex $sa 0] eq [lindex $sb 0] && [touches [lindex $sa 1] [lindex $sb 1]]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set ra [root $parent $ia]
        set rb [root $parent $ib]
        if {$ra != $rb} {
          lset parent $ra $rb
        }
      }
    }
  }
  set groups {}
  for {set t 0} {$t < $count} {incr t} {
    lappend groups [root $parent [expr {$n + $t}]]
  }
  return $groups
}

proc prune_net {net patches low_layers} {
  set elements [wire_elements $net $patches]
  # A pin is its box on each layer that its shapes use (M1, and M2 for
  # some flops' pins), a port each of its shapes. The third field numbers
  # the pin or port.
  set terminals {}
  set count 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch $layers [$layer getName]] < 0} {
          lappend layers [$layer getName]
        }
      }
    }
    foreach layer $layers {
      lappend terminals [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $count]
    }
    incr count
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terminals [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $count]
      }
    }
    incr count
  }
  set before [pin_groups $elements [lrepeat [llength $elements] 1] $terminals $count]
  set alive [lrepeat [llength $elements] 1]
  set removed 0
  while {1} {
    set dropped 0
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {![lindex $alive $i]} {
        continue
      }
      set element [lindex $elements $i]
      if {![element_low $element $low_layers]} {
        continue
      }
      set pinned 0
      foreach shape [lindex $element 1] {
        foreach terminal $terminals {
          if {[lindex $shape 0] eq [lindex $terminal 0] && [touches [lindex $shape 1] [lindex $terminal 1]]} {
            set pinned 1
          }
        }
      }
      if {$pinned} {
        continue
      }
      # A patch goes with the last shape that it lies on, and never counts
      # as a neighbour itself.
      set kind [lindex $element 0]
      set degree 0
      set anchored 0
      set landings {}
      foreach shape [lindex $element 1] {
        set touched 0
        for {set j 0} {$j < [llength $elements]} {incr j} {
          if {$j == $i || ![lindex $alive $j] || [lindex [lindex $elements $j] 0] eq "rect"} {
            continue
          }
          foreach other [lindex [lindex $elements $j] 1] {
            if {[lindex $shape 0] eq [lindex $other 0] && [touches [lindex $shape 1] [lindex $other 1]]} {
              incr degree
              incr touched
              if {![element_low [lindex $elements $j] $low_layers]} {
                set anchored 1
              }
              break
            }
          }
        }
        lappend landings $touched
      }
      # A shape joined to the wiring above M4 stays, so that the kept
      # vias keep their landing metal.
      if {$anchored} {
        continue
      }
      if {($kind eq "rect" && $degree == 0) || ($kind ne "rect" && $degree <= 1)
          || ($kind eq "via" && [lsearch -exact $landings 0] >= 0)} {
        lset alive $i 0
        incr dropped
      }
    }
    incr removed $dropped
    if {$dropped == 0} {
      break
    }
  }

  # No two pins that the wiring joined before may be apart after.
  set after [pin_groups $elements $alive $terminals $count]
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      if {[lindex $before $a] == [lindex $before $b] && [lindex $after $a] != [lindex $after $b]} {
        fail "pruning [$net getName] would part pins $a and $b"
      }
    }
  }

  set tech [[ord::get_db] getTech]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if {![lindex $alive $i]} {
      continue
    }
    lassign [lindex $elements $i] kind shapes encoding
    switch $kind {
      segment {
        lassign $encoding layer p1 p2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint {*}$p1
        $encoder addPoint {*}$p2
      }
      via {
        lassign $encoding layer x y name
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      rect {
        lassign $encoding layer x1 y1 x2 y2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      }
    }
  }
  $encoder end
  return [list [llength $elements] $removed]
}

proc wired_above {net low_layers} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {($op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION) && [lsearch $low_layers [[$decoder getLayer] getName]] < 0} {
      return 1
    }
  }
}

set prune [expr {[info exists ::env(PRUNE)] ? $::env(PRUNE) : "above_m4"}]
if {$prune ni {above_m4 all}} {
  fail "PRUNE is $prune, not above_m4 or all"
}
set pruned {}
set losing_only {}
foreach name [dict keys $losing] {
  set net [$block findNet $name]
  if {![dict exists $gaining $name] && [$net getWire] ne "NULL" && ($prune eq "all" || [wired_above $net $low_layers])} {
    lappend losing_only $name
  }
}
puts $report [format "prune                   %s" $prune]
if {[llength $losing_only] > 0} {
  write_def $::env(STAGE_DEF).start
  exec python3 flow/def_patches.py $::env(STAGE_DEF).start $::env(STAGE_DEF).start_patches
  set start_patches {}
  set file [open $::env(STAGE_DEF).start_patches r]
  while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[lsearch -exact $losing_only [lindex $fields 0]] >= 0} {
      dict lappend start_patches [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $file
  file delete $::env(STAGE_DEF).start $::env(STAGE_DEF).start_patches
}
foreach name $losing_only {
  set net [$block findNet $name]
  set patches [expr {[dict exists $start_patches $name] ? [dict get $start_patches $name] : {}}]
  lassign [prune_net $net $patches $low_layers] elements removed
  puts $report [format "pruned  %-28s %d of %d shapes taken off" $name $removed $elements]
  dict set pruned $name 1
}

# A net that only gains pins and is wired above M5, on layers that a
# metal-only change keeps, keeps its wiring whole, and the scratch route adds
# a branch from its driver to each pin gained (eco_metal_route.tcl). Such
# nets are listed with those pins in the file named like CHANGED_NETS with
# _extended for _changed.
set extended {}
foreach name [dict keys $gaining] {
  set net [$block findNet $name]
  if {![dict exists $losing $name] && [$net getWire] ne "NULL" && [wired_above $net {M1 M2 M3 M4 M5}]} {
    dict set extended $name [dict get $gained_pins $name]
  }
}

set wires 0
foreach name [dict keys $changed] {
  if {[dict exists $pruned $name] || [dict exists $extended $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    fail "net $name is special"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}

set extended_file [regsub {_changed\.txt$} $::env(CHANGED_NETS) _extended.txt]
if {$extended_file eq $::env(CHANGED_NETS)} {
  fail "CHANGED_NETS $::env(CHANGED_NETS) does not end in _changed.txt"
}
set file [open $extended_file w]
foreach name [lsort [dict keys $extended]] {
  foreach gained [dict get $extended $name] {
    puts $file "$name [join $gained { }]"
  }
  puts $report [format "extended  %-26s %s" $name [join [lmap gained [dict get $extended $name] {join $gained /}] { }]]
}
close $file

set file [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  if {![dict exists $pruned $name]} {
    puts $file $name
  }
}
close $file

puts $report [format "edits                   %d" [llength $edits]]
puts $report [format "nets created            %d" [llength $created]]
puts $report [format "nets changed            %d (%d pruned, %d wires destroyed)" [dict size $changed] [dict size $pruned] $wires]
close $report

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
