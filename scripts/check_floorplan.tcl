set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pmh"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/pmh_top.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan/pmh_top.odb"}]
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "flow/pins.csv"}]
set passed 0
set failed 0

# each line names the database that its item was read from
proc result {name database problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $name ($database)"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    incr ::passed
    puts "PASS $name ($database)"
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
  exit 0
}

# every pin against the table: direction, use, layer and shape in nm
set placed_block [open_block $placed_db]
set scale [expr {[$placed_block getDbUnitsPerMicron] / 1000}]
set problems {}
set table_rows {}
if {![file exists $pin_table]} {
  lappend problems "no pin table $pin_table"
} else {
  set channel [open $pin_table]
  gets $channel
  if {[gets $channel] ne "name,direction,use,layer,x,y,width,height"} {
    lappend problems "$pin_table has no column header on its second line"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 8 || ![string is digit -strict [join [lrange $fields 4 end] ""]]} {
      lappend problems "cannot read the row $line"
      continue
    }
    dict lappend table_rows [lindex $fields 0] [join [lrange $fields 1 end] ,]
  }
  close $channel
}
set shapes 0
foreach bterm [$placed_block getBTerms] {
  set name [$bterm getName]
  set rows {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [join [list [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box getDX] / $scale}] [expr {[$box getDY] / $scale}]] ,]
      incr shapes
    }
  }
  if {![dict exists $table_rows $name]} {
    lappend problems "$name has no row in the table"
  } elseif {[lsort $rows] ne [lsort [dict get $table_rows $name]]} {
    lappend problems "$name is [join [lsort $rows] {; }], the table has [join [lsort [dict get $table_rows $name]] {; }]"
  }
}
dict for {name rows} $table_rows {
  if {[$placed_block findBTerm $name] eq "NULL"} {
    lappend problems "$name is in the table but no port of [$placed_block getName]"
  }
}
result "[llength [$placed_block getBTerms]] ports and $shapes pin shapes against $pin_table" $placed_db $problems

# the final database is held to the pin table alone
if {[info exists ::env(CHECK_PINS_ONLY)]} {
  finish
}

# macro corners in a 172 x 143 um core
set plan {
  {pb_tags fakeram7_64x256 lookup.pb.tag_macro.* 20 96 R0}
  {pb_data fakeram7_64x256 lookup.pb.data_macro.* 20 40 R0}
  {sq_way0 fakeram_32x46 lookup.sq.ways*0*.way_macro.* 20 25 R0}
  {sq_way1 fakeram_32x46 lookup.sq.ways*1*.way_macro.* 44 25 R0}
  {stride_bank0 fakeram_256x64 stride.banks*0*.table_bank.* 62 101 R180}
  {stride_bank1 fakeram_256x64 stride.banks*1*.table_bank.* 89 101 MX}
  {replay_queue fakeregfile_32x46 walk.replay.queue_ram.* 110 126 R0}
  {pdc_tags fakeram7_64x256 walk.pdc.tag_ram.* 119 96 MX}
  {pdc_data fakeram7_64x256 walk.pdc.data_ram.* 119 40 R0}
}

# targets of the specification, held fixed so that a change of the flow's settings cannot move them
set target_utilization 54.0
set target_aspect 1.2
set target_keepout_um 20.0

# the flow's own settings
set problems {}
foreach {name target} [list FLOORPLAN_UTILIZATION $target_utilization FLOORPLAN_ASPECT $target_aspect \
                         FLOORPLAN_KEEPOUT $target_keepout_um] {
  if {$::env($name) != $target} {
    lappend problems "$name is $::env($name), target $target"
  }
}
result "floorplan settings" flow/config.mk $problems

# utilization at floorplan: cells after the scan swap over the core less macros with halos and the keep-out
set block [open_block $floorplan_db]
set core [$block getCoreArea]
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set keepout [expr {round($target_keepout_um * [$block getDbUnitsPerMicron])}]
set cell_area 0.0
set rects [list [list [expr {[$core xMax] - $keepout}] [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout}]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend rects [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set blocked 0.0
set raster 270
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $raster} {
  set spans {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$y1 <= $y && $y2 > $y} {
      lappend spans [list $x1 $x2]
    }
  }
  set edge -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    set x1 [expr {max($x1, $edge)}]
    if {$x2 > $x1} {
      set blocked [expr {$blocked + ($x2 - $x1) * double($raster)}]
      set edge $x2
    }
  }
}
set free [expr {[$core dx] * double([$core dy]) - $blocked}]
set utilization [expr {100 * $cell_area / $free}]
set problems {}
if {abs($utilization - $target_utilization) > 0.5} {
  lappend problems [format "utilization %.2f%%, target %s%%" $utilization $target_utilization]
}
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - $target_aspect) > 0.01} {
  lappend problems [format "core aspect %.3f, target %s" $aspect $target_aspect]
}
set floorplan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# the placed design
set block $placed_block
set tech [[$block getDataBase] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um $block [$core dx]]
set height [um $block [$core dy]]

# the floorplan's figures hold for the placed design only on the same core
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$placed_core ne $floorplan_core} {
  lappend problems "core $placed_core in $placed_db, $floorplan_core in the floorplan"
}
result "utilization [format %.2f $utilization]% and aspect [format %.3f $aspect]" $floorplan_db $problems

# macros: corners on the core's scale within 1 um, never turned by 90 degrees, pins facing the logic and on the M4 tracks
# a corner that the scale pushes past the top or east edge is expected flush with that edge
set problems {}
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
foreach entry $plan {
  lassign $entry label master pattern x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    lappend problems "$label: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set want_x [expr {min($x * $width / 172.0, $width - [um $block [$box getDX]])}]
  set want_y [expr {min($y * $height / 143.0, $height - [um $block [$box getDY]])}]
  set at_x [um $block [expr {[$box xMin] - [$core xMin]}]]
  set at_y [um $block [expr {[$box yMin] - [$core yMin]}]]
  if {abs($at_x - $want_x) > 1.0 || abs($at_y - $want_y) > 1.0} {
    lappend problems [format "%s at %.2f %.2f, plan %.2f %.2f" $label $at_x $at_y $want_x $want_y]
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$label is [$inst getOrient], plan $orientation"
  }
  set west 0
  set east 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
    if {[$pin xMin] - [$box xMin] < 100} { incr west }
    if {[$box xMax] - [$pin xMax] < 100} { incr east }
  }
  set facing [expr {$orientation in {MY R180} ? "east" : "west"}]
  if {[set $facing] == 0 || $west + $east == 0 || [set $facing] != $west + $east} {
    lappend problems "$label pins: $west on the west edge, $east on the east, all should face $facing"
  }
  if {$off_track} {
    lappend problems "$label has $off_track pins between M4 tracks"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$label is [$inst getPlacementStatus]"
  }
}
result "macro positions, orientation and pin tracks" $placed_db $problems

# the east port strip, between the macros and the core edge above the keep-out, stays open to cells
set problems {}
set keepout_top [expr {[$core yMin] + round($target_keepout_um * $micron)}]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $keepout_top} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set strip [um $block [expr {[$core xMax] - $east_edge}]]
if {$strip < $::env(FLOORPLAN_GAP)} {
  lappend problems [format "%.2f um wide, under the %s um gap limit, so it takes no cells" $strip $::env(FLOORPLAN_GAP)]
}
result "east port strip [format %.2f $strip] um" $placed_db $problems

# keep-out: no cell, a placement blockage and M1 to M4 obstructions over the south-east corner
set keepout [expr {round($target_keepout_um * $micron)}]
set corner [odb::Rect]
$corner init [expr {[$core xMax] - $keepout}] [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout}]
set problems {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $corner]} {
    lappend problems "[$inst getName] lies in the keep-out"
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$corner xMin] && [$box yMin] <= [$corner yMin] && [$box xMax] >= [$corner xMax] && [$box yMax] >= [$corner yMax]} {
    set covered 1
  }
}
if {!$covered} {
  lappend problems "no placement blockage covers the keep-out"
}
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$corner xMin] && [$box yMin] <= [$corner yMin] &&
        [$box xMax] >= [$corner xMax] && [$box yMax] >= [$corner yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no $layer obstruction covers the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps $box $corner]} {
        lappend problems "[$net getName] has [[$box getTechLayer] getName] in the keep-out"
      }
    }
  }
}
result "keep-out" $placed_db $problems

# pins by edge and layer
set sides {
  west {l2t_*}
  east {cache_* snoop_*}
  north {ld_* st_*}
  south {clk rst_n pclk presetn apb_* test_mode scan_* bist_*}
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set low [expr {[$core yMin] + round(20 * $height / 143.0 * $micron)}]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend problems "$name belongs to no edge"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [dict get {west xMin east xMax north yMax south yMin} $side]
      if {[$box $at] != [$die $at]} {
        lappend problems "$name is not on the $side edge"
      }
      if {$layer ni [dict get $layers $side]} {
        lappend problems "$name is on $layer"
      }
      if {$side eq "east" && [$box yMin] < $low} {
        lappend problems "$name lies below the east pin band"
      }
    }
  }
}
result "pin sides and layers" $placed_db $problems

# routing layers: signals stay on M1 to M7, M8 and M9 carry supply only
set problems {}
if {$::env(ROUTE_TOP_LAYER) ne "M7"} {
  lappend problems "the flow routes signals up to $::env(ROUTE_TOP_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend problems "$net has no straps on M8 and M9"
  }
}
result "routing layers" $placed_db $problems

# gaps under the limit between macros hold no cells
set problems {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set limit [expr {round($::env(FLOORPLAN_GAP) * $micron)}]
set gaps {}
foreach a $macro_boxes {
  foreach b $macro_boxes {
    if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$a xMax] < [$b xMin] && [$b xMin] - [$a xMax] < $limit} {
      set gap [odb::Rect]
      $gap init [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]
      lappend gaps $gap
    }
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMax] < [$b yMin] && [$b yMin] - [$a yMax] < $limit} {
      set gap [odb::Rect]
      $gap init [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]
      lappend gaps $gap
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach gap $gaps {
    if {[overlaps [$inst getBBox] $gap]} {
      lappend problems "[$inst getName] sits in a gap of [format %.2f [um $block [expr {min([$gap dx], [$gap dy])}]]] um"
    }
  }
}
result "narrow gaps" $placed_db $problems

# scan: every flop but the reset synchronizers' is a scan flop enabled by scan_en
# after placement scan_en reaches the flops through a buffer tree, which is followed back to the port's net
proc buffered_from {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set problems {}
set scan_flops 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [buffered_from [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
      lappend problems "[$inst getName] SE is not on scan_en"
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr kept
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend problems "[$inst getName] is a $master outside the chains"
  }
}
if {$kept != $::env(SCAN_KEPT_FLOPS)} {
  lappend problems "$kept reset synchronizer flops, expected $::env(SCAN_KEPT_FLOPS)"
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}
result "scan flops ($scan_flops, $kept kept)" $placed_db $problems

finish
