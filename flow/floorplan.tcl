set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/floorplan
file mkdir $stage_dir

read_db $::env(BUILD)/scan/$design.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FLOORPLAN_MACRO_HALO)
set keepout $::env(FLOORPLAN_KEEPOUT)
set margin $::env(FLOORPLAN_MARGIN)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# area of a union of rectangles {x1 y1 x2 y2}
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $top)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# macros by query, with their corners in a 172 x 143 um core
# the stride banks and the PDC tags are mirrored top to bottom, so that their clock pin, the topmost pin, faces open
# rows and not a blocked gap
set plan {
  {fakeram7_64x256 lookup.pb.tag_macro.* 20 96 R0}
  {fakeram7_64x256 lookup.pb.data_macro.* 20 40 R0}
  {fakeram_32x46 lookup.sq.ways*0*.way_macro.* 20 25 R0}
  {fakeram_32x46 lookup.sq.ways*1*.way_macro.* 44 25 R0}
  {fakeram_256x64 stride.banks*0*.table_bank.* 62 101 R180}
  {fakeram_256x64 stride.banks*1*.table_bank.* 89 101 MX}
  {fakeregfile_32x46 walk.replay.queue_ram.* 110 126 R0}
  {fakeram7_64x256 walk.pdc.tag_ram.* 119 96 MX}
  {fakeram7_64x256 walk.pdc.data_ram.* 119 40 R0}
}
set macros {}
foreach entry $plan {
  lassign $entry master pattern x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$master $pattern matches [llength $found] instances"
  }
  lappend macros [list [lindex $found 0] $x $y $orientation]
}
set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed_macros
  }
}
if {$placed_macros != [llength $plan]} {
  error "the design has $placed_macros macros and the plan places [llength $plan]"
}

# cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# macro corners on the core's scale, snapped to the site and to the M4 tracks of the macro pins
# a macro that the scale pushes past the top or east edge is pulled back flush with it
# the tracks count from the die's origin and the core margin is 22.5 of their pitches, so y is snapped on the die
# a macro mirrored top to bottom has its pins at h - p, so its corner takes the track phase 2p - h
proc track_phase {inst orientation} {
  if {$orientation ni {MX R180}} {
    return 0.0
  }
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
  set phase [expr {fmod(2 * $pin - [microns [$master getHeight]], 0.048)}]
  return [expr {$phase < 0 ? $phase + 0.048 : $phase}]
}

proc corners {macros width height} {
  set margin $::env(FLOORPLAN_MARGIN)
  set placed {}
  foreach macro $macros {
    lassign $macro inst x y orientation
    set w [microns [[$inst getMaster] getWidth]]
    set h [microns [[$inst getMaster] getHeight]]
    set phase [track_phase $inst $orientation]
    set x [expr {min([snap [expr {$x * $width / 172.0}] 0.054], floor(($width - $w) / 0.054) * 0.054)}]
    set y [expr {min([snap [expr {$margin + $y * $height / 143.0 - $phase}] 0.048], \
      floor(($margin + $height - $h - $phase) / 0.048) * 0.048) + $phase - $margin}]
    lappend placed [list $inst $x $y $w $h $orientation]
  }
  return $placed
}

# blocked area: macros with their halos, and the keep-out, all inside the core
proc blocked_area {placed width height halo keepout} {
  set rects [list [list [expr {$width - $keepout}] 0 $width $keepout]]
  foreach macro $placed {
    lassign $macro inst x y w h
    lappend rects [list [expr {max(0, $x - $halo)}] [expr {max(0, $y - $halo)}] \
      [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
  }
  return [union_area $rects]
}

# core size: cells at the target utilization of the area left by macros, halos and keep-out, unless the core is given
set target [expr {$cell_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set aspect $::env(FLOORPLAN_ASPECT)
set height 143.0
for {set step 0} {$step < 20} {incr step} {
  set width [expr {$height * $aspect}]
  set blocked [blocked_area [corners $macros $width $height] $width $height $halo $keepout]
  set height [expr {sqrt(($target + $blocked) / $aspect)}]
}

# whole rows, and never below the target utilization
set height [expr {ceil($height / 0.27) * 0.27 + 0.27}]
set utilization 0.0
while {$utilization < $::env(FLOORPLAN_UTILIZATION)} {
  set height [snap [expr {$height - 0.27}] 0.27]
  set width [snap [expr {$height * $aspect}] 0.054]
  set placed [corners $macros $width $height]
  set blocked [blocked_area $placed $width $height $halo $keepout]
  set utilization [expr {100.0 * $cell_area / ($width * $height - $blocked)}]
}

# a core that the block's abstract fixes overrides the size found above, and its utilization is reported as it is
if {$::env(FLOORPLAN_CORE) ne ""} {
  lassign $::env(FLOORPLAN_CORE) width height
  set placed [corners $macros $width $height]
  set blocked [blocked_area $placed $width $height $halo $keepout]
  set utilization [expr {100.0 * $cell_area / ($width * $height - $blocked)}]
  puts [format "core %.3f x %.3f um fixed, utilization %.2f%%" $width $height $utilization]
}

# every macro inside the core and clear of the others
foreach macro $placed {
  lassign $macro inst x y w h
  if {$x < 0 || $y < 0 || $x + $w > $width || $y + $h > $height} {
    error "[$inst getName] at $x $y leaves the $width x $height core"
  }
  foreach other $placed {
    lassign $other other_inst ox oy ow oh
    if {$other_inst ne $inst && $x < $ox + $ow && $ox < $x + $w && $y < $oy + $oh && $oy < $y + $h} {
      error "[$inst getName] overlaps [$other_inst getName]: at $::env(FLOORPLAN_UTILIZATION)% the core is $width x $height um, too small for the macro arrangement"
    }
  }
}

# outline
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros, pins facing the logic
# set directly, since place_macro moved the corners off the tracks by up to 0.29 um
foreach macro $placed {
  lassign $macro inst x y w h orientation
  $inst setOrient $orientation
  $inst setLocation [dbu [expr {$margin + $x}]] [dbu [expr {$margin + $y}]]
  $inst setPlacementStatus FIRM
}

# keep-out for the process monitor and droop detector: no cells, no M1 to M4 wires
set x1 [expr {$margin + $width - $keepout}]
set y2 [expr {$margin + $keepout}]
set blockage [odb::dbBlockage_create $block [dbu $x1] 0 [dbu $die_width] [dbu $y2]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $x1] 0 [dbu $die_width] [dbu $y2]
}

# gaps under the limit between macros, or between a macro and the core edge, take no cells
proc gap_between {a b limit} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set low [expr {max($ay1, $by1)}]
  set high [expr {min($ay2, $by2)}]
  if {$high > $low && $ax2 < $bx1 && $bx1 - $ax2 < $limit} {
    return [list $ax2 $low $bx1 $high]
  }
  if {$high > $low && $bx2 < $ax1 && $ax1 - $bx2 < $limit} {
    return [list $bx2 $low $ax1 $high]
  }
  set low [expr {max($ax1, $bx1)}]
  set high [expr {min($ax2, $bx2)}]
  if {$high > $low && $ay2 < $by1 && $by1 - $ay2 < $limit} {
    return [list $low $ay2 $high $by1]
  }
  if {$high > $low && $by2 < $ay1 && $ay1 - $by2 < $limit} {
    return [list $low $by2 $high $ay1]
  }
  return {}
}

set boxes [list {-1e6 -1e6 0 1e6} [list $width -1e6 1e6 1e6] {-1e6 -1e6 1e6 0} [list -1e6 $height 1e6 1e6]]
foreach macro $placed {
  lassign $macro inst x y w h
  lappend boxes [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}
set gaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {max($i + 1, 4)}]} {$j < [llength $boxes]} {incr j} {
    set rect [gap_between [lindex $boxes $i] [lindex $boxes $j] $::env(FLOORPLAN_GAP)]
    if {[llength $rect]} {
      lassign $rect x1 y1 x2 y2
      odb::dbBlockage_create $block [dbu [expr {$margin + $x1}]] [dbu [expr {$margin + $y1}]] \
        [dbu [expr {$margin + $x2}]] [dbu [expr {$margin + $y2}]]
      lappend gaps $rect
    }
  }
}

# rows leave the keep-out and the blocked gaps, so no tap lands there
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$row_box xMin] [$box xMin]] [list [$box xMax] [$row_box xMax]]]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece x1 x2
      set start [expr {$x + int(ceil(($x1 - $x) / double($site_width))) * $site_width}]
      set sites [expr {($x2 - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$start $site $start $y $orientation HORIZONTAL $sites $site_width
      }
    }
  }
}

# taps, with rows cut around the macros
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# pins by edge
source flow/pins.tcl

write_db $stage_dir/$design.odb

set channel [open $stage_dir/floorplan.txt w]
puts $channel "core_um [format {%.3f x %.3f} $width $height]"
puts $channel "die_um [format {%.3f x %.3f} $die_width $die_height]"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "blocked_um2 [format %.1f $blocked]"
puts $channel "utilization_pct [format %.2f $utilization]"
puts $channel "gap_blockages [llength $gaps]"
foreach macro $placed {
  lassign $macro inst x y w h orientation
  puts $channel "macro [$inst getName] [format {%.3f %.3f} $x $y] $orientation"
}
close $channel
