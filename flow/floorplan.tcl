# ============================================================================
# floorplan.tcl
# Outline, pins, macros, fences and taps
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor(double($value) / $grid + 1e-6) * $grid}]
}

# ---------------------------------------------------------------- outline
# The outline is fixed at RTL freeze. It came from the frozen netlist's
# cell and macro area at 53% utilization with a 3:2 outline, on the row and
# site grids. The utilization that the current netlist gives is printed.

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name

source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------- macro sets
# Coefficient macros are told apart by their index in the coefficient bank,
# snapshot macros by lane in their names.

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

array set coef {}
foreach inst [insts_of_master $coef_master] {
  lassign [coef_set_lane [$inst getName]] set lane
  set coef($lane,$set) $inst
}
array set snap {}
foreach inst [insts_of_master $snap_master] {
  if {![regexp {even|odd} [$inst getName] lane]} {
    error "floorplan: no lane in [$inst getName]"
  }
  set snap($lane) $inst
}
if {[array size coef] != 4 || [array size snap] != 2} {
  error "floorplan: expected 4 $coef_master and 2 $snap_master, found [array size coef] and [array size snap]"
}

set coef_width  [um [[$coef(even,0) getMaster] getWidth]]
set coef_height [um [[$coef(even,0) getMaster] getHeight]]
set snap_width  [um [[$snap(even) getMaster] getWidth]]
set snap_height [um [[$snap(even) getMaster] getHeight]]

# ---------------------------------------------------------------- macros
# The coefficient row stands on the south core edge from the west core
# edge, so that no dead end is left west of it, and the lane fences stand
# above it. Even set 0 is mirrored so that its pins face even set 1 across
# the even channel, then the odd pair repeats the pattern after a gap. The
# snapshot pair stands on the north edge at the east end, facing its own
# channel, clear of the coefficient row in x. Positions snap to 0.432 um, a
# common multiple of the site and the M5 track pitch, and to 0.048 um in y,
# the M4 track pitch of the macro pins.

set macro_grid_x 0.432
set macro_grid_y 0.048

proc place_on_grid {inst x y orientation} {
  global macro_grid_x macro_grid_y
  set x [snap_down $x $macro_grid_x]
  set y [snap_down $y $macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set x [snap $core_left $macro_grid_x]
foreach lane {even odd} {
  place_on_grid $coef($lane,0) $x $core_bottom MY
  set x [expr {$x + $coef_width + $coef_channel}]
  place_on_grid $coef($lane,1) $x $core_bottom R0
  set x [expr {$x + $coef_width + $coef_pair_gap}]
}
set coef_row_east [expr {$x - $coef_pair_gap}]

set snap_west [snap_down [expr {$core_right - 2 * $snap_width - $snap_channel}] $macro_grid_x]
set snap_y    [expr {$core_top - $snap_height}]
place_on_grid $snap(even) $snap_west $snap_y MY
place_on_grid $snap(odd) [expr {$snap_west + $snap_width + $snap_channel}] $snap_y R0

if {$snap_west - $macro_halo < $coef_row_east + $macro_halo} {
  error [format "floorplan: snapshot pair at x %.2f overlaps the coefficient row ending at %.2f, the core needs %.1f um more width" \
    $snap_west $coef_row_east [expr {$coef_row_east + 2 * $macro_halo - $snap_west}]]
}

# Halos are kept with each macro for the row cut and the floorplan check.
foreach inst [concat [insts_of_master $coef_master] [insts_of_master $snap_master]] {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ---------------------------------------------------------------- channel mouths
# Soft blockages over the open end of each pin channel keep the placer from
# packing cells where the channel wires leave it.

proc mouth {left right bottom top} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

foreach lane {even odd} {
  set left   [expr {[um [[$coef($lane,0) getBBox] xMax]] + $macro_halo}]
  set right  [expr {[um [[$coef($lane,1) getBBox] xMin]] - $macro_halo}]
  set top    [um [[$coef($lane,0) getBBox] yMax]]
  mouth $left $right [expr {$top - $mouth_depth}] [expr {$top + $macro_halo}]
}
set left   [expr {[um [[$snap(even) getBBox] xMax]] + $macro_halo}]
set right  [expr {[um [[$snap(odd) getBBox] xMin]] - $macro_halo}]
set bottom [um [[$snap(even) getBBox] yMin]]
mouth $left $right [expr {$bottom - $macro_halo}] [expr {$bottom + $mouth_depth}]

# ---------------------------------------------------------------- pins
# Each group is listed from the lower coordinate up and placed on the M4 or
# M5 track grid from its first coordinate.

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names edge layer first pitch} {
  global die_width die_height
  set along $first
  foreach name $names {
    set track [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list $die_width $track] }
      south { set location [list $track 0] }
      north { set location [list $track $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

# Both lanes stand on the west edge above the coefficient row, lane A at the
# top and lane B below it, each group centred on its fence. Lane pins run
# from north to south with the forwarded clock in the middle of its 21 data
# bits, so that the capture column sees even clock wires.
set coef_top     [um [[$coef(even,0) getBBox] yMax]]
set fence_height [snap $lane_fence_height $row_height]
set lane_b_low   [expr {$core_bottom + ceil(($coef_top + $macro_halo + $lane_fence_margin - $core_bottom) / $row_height - 1e-6) * $row_height}]
set lane_a_high  [expr {$core_bottom + floor(($core_top - $lane_fence_margin - $core_bottom) / $row_height + 1e-6) * $row_height}]
set fence_bottom(b) $lane_b_low
set fence_bottom(a) [expr {$lane_a_high - $fence_height}]
if {$fence_bottom(a) < $fence_bottom(b) + $fence_height + 2 * $lane_fence_margin} {
  error [format "floorplan: the lane fences do not fit above the coefficient row, %.2f um short" \
    [expr {$fence_bottom(b) + $fence_height + 2 * $lane_fence_margin - $fence_bottom(a)}]]
}
foreach lane {a b} {
  set center [expr {$fence_bottom($lane) + $fence_height / 2.0}]
  set data  [lreverse [ports "adc_${lane}_data*"]]
  set group [concat [list rst_fclk_${lane}_n] [lrange $data 0 9] [list fclk_$lane adc_${lane}_frame] [lrange $data 10 19]]
  set first [expr {$center - ([llength $group] - 1) * $pin_pitch_m4 / 2.0}]
  place_pin_row [lreverse $group] west M4 $first $pin_pitch_m4
}

# Clocks and resets sit at the middle of the east edge, the east port below.
set group [concat [list clk_core clk_cfg rst_core_n rst_cfg_n east_lms_freeze east_frame_strobe east_iq_valid] \
  [lreverse [lsearch -all -inline -not [ports "east_iq*"] east_iq_valid]]]
set first [expr {$core_bottom + 0.5 * $core_height - ([llength $group] - 1) * $pin_pitch_m4}]
place_pin_row [lreverse $group] east M4 $first $pin_pitch_m4

set group [ports "s_axi_*"]
set first [expr {$core_left + 0.5 * $core_width - ([llength $group] - 1) * $pin_pitch_m5 / 2.0}]
place_pin_row $group north M5 $first $pin_pitch_m5

set group [list scan_en]
for {set i 0} {$i < [llength [ports "scan_in*"]]} {incr i} {
  lappend group "scan_in\[$i\]" "scan_out\[$i\]"
}
set first [expr {$coef_row_east + $macro_halo + 2.0}]
if {$first + [llength $group] * $pin_pitch_m5 > $core_right} {
  error "floorplan: scan pins do not fit east of the coefficient row"
}
place_pin_row $group south M5 $first $pin_pitch_m5

# ---------------------------------------------------------------- lane fences
# Each lane's capture and FIFO storage is fenced beside its pins. The fence
# grows in width when the lane holds more cells than 60% of its area.

proc module_insts {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

foreach lane {a b} {
  set members [module_insts u_lane_capture_$lane]
  if {[llength $members] == 0} {
    error "floorplan: no cells under u_lane_capture_$lane"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set width  [expr {max($lane_fence_width, $area / 0.6 / $lane_fence_height)}]
  set width  [snap [expr {$width + 0.5 * $site_width}] $site_width]
  set bottom $fence_bottom($lane)
  set top    [expr {$bottom + $fence_height}]
  set left   [expr {$core_left + $lane_fence_margin}]
  set right  [expr {$left + $width}]

  set region [odb::dbRegion_create $block fence_lane_$lane]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region fence_lane_$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: lane %s fence %.2f x %.2f um, %d cells, %.1f um2" \
    $lane $width [expr {$top - $bottom}] [llength $members] $area]
}

# ---------------------------------------------------------------- taps
# Rows are cut around every macro by its halo before the taps go in.

tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

write_db $::env(STAGE_OUT)
