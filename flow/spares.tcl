# Spare cells for metal-only changes, placed after global placement and
# fixed before the design's cells are legalized around them. Groups ring the
# quantizers, stand on a grid over the spine and at the spine side of every
# channel mouth. Each group is one run of cells in a row with its own tie
# cell and a diode.

set spare_prefix spare_
set spare_margin 15.0
set spare_group_cells 9
set spare_pitch_x 120.0
set spare_levels 4

# spare set
set spare_set [dict create]
set file [open [file join [file dirname [info script]] spare_cells.txt]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line region cell count
  if {[llength $line] != 3 || ![string is integer -strict $count] ||
      [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] eq "NULL"} {
    error "spares: unread line of spare_cells.txt: '$line'"
  }
  dict lappend spare_set $region [list sky130_fd_sc_hd__$cell $count]
}
close $file

floorplan_regions
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# where the groups stand
set quantizer_box {}
foreach inst [$block getInsts] {
  if {[string match {u_front.u_edge.g_quantizer\[*\].u_quantizer.*} [string map {\\ ""} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    if {![llength $quantizer_box]} {
      set quantizer_box [list $x $y $x $y]
    }
    lassign $quantizer_box x1 y1 x2 y2
    set quantizer_box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  }
}
if {![llength $quantizer_box]} {
  error "spares: no quantizer cells found"
}
lassign [lmap value $quantizer_box {um $value}] quantizer_x1 quantizer_y1 quantizer_x2 quantizer_y2
set quantizer_x1 [expr {$quantizer_x1 - $spare_margin}]
set quantizer_y1 [expr {$quantizer_y1 - $spare_margin}]
set quantizer_x2 [expr {$quantizer_x2 + $spare_margin}]
set quantizer_y2 [expr {$quantizer_y2 + $spare_margin}]

proc spread {cells groups} {
  set lists [lrepeat $groups {}]
  set index 0
  foreach entry $cells {
    lassign $entry master count
    for {set n 0} {$n < $count} {incr n} {
      set group [expr {$index % $groups}]
      lset lists $group [concat [lindex $lists $group] $master]
      incr index
    }
  }
  return $lists
}

proc repeated {cells} {
  set masters {}
  foreach entry $cells {
    lassign $entry master count
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

set anchors {}
set total 0
foreach entry [dict get $spare_set quantizers] {
  incr total [lindex $entry 1]
}
set groups [expr {($total + $spare_group_cells - 1) / $spare_group_cells}]

# The groups ring the quantizers' box rather than stand in it, since spares
# among the quantizers' cells spread them and slowed the cost path by 0.5 ns,
# which the all-layer ECO then missed by 0.41 ns (eco-11).
set width [expr {$quantizer_x2 - $quantizer_x1}]
set height [expr {$quantizer_y2 - $quantizer_y1}]
set along [expr {max(1, round($groups * $width / (2.0 * ($width + $height))))}]
set beside [expr {($groups - 2 * $along + 1) / 2}]
set places {}
for {set n 0} {$n < $along} {incr n} {
  set x [expr {$quantizer_x1 + ($n + 0.5) * $width / $along}]
  lappend places [list $x [expr {$quantizer_y2 + 3.0}]] [list $x [expr {$quantizer_y1 - 3.0}]]
}
for {set n 0} {$n < $beside} {incr n} {
  set y [expr {$quantizer_y1 + ($n + 0.5) * $height / $beside}]
  lappend places [list [expr {$quantizer_x1 - 14.0}] $y] [list [expr {$quantizer_x2 + 14.0}] $y]
}
set index 0
foreach masters [spread [dict get $spare_set quantizers] $groups] place [lrange $places 0 [expr {$groups - 1}]] {
  lassign $place x y
  lappend anchors [list quantizers $index $x $y $masters]
  incr index
}

lassign $::region_spine spine_bottom spine_top
lassign $::region_column column_west column_east
set mouth_depth 15.0
set spine_low [expr {$spine_bottom + $mouth_depth}]
set spine_high [expr {$spine_top - $mouth_depth}]
set teeth [lsort -real -index 0 [lsort -unique $::region_teeth]]
set spine_west [expr {$column_east + $spare_margin}]
set spine_east [expr {[um [$core xMax]] - $spare_margin}]
set index 0
for {set level 0} {$level < $spare_levels} {incr level} {
  set y [expr {$spine_low + ($level + 0.5) * ($spine_high - $spine_low) / $spare_levels}]
  for {set x [expr {$spine_west + ($level % 2 + 0.5) * $spare_pitch_x / 2}]} {$x < $spine_east} {set x [expr {$x + $spare_pitch_x}]} {
    if {$x > $quantizer_x1 - $spare_pitch_x / 2 && $x < $quantizer_x2 + $spare_pitch_x / 2 &&
        $y > $quantizer_y1 - 2 * $spare_margin && $y < $quantizer_y2 + 2 * $spare_margin} {
      continue
    }
    lappend anchors [list spine $index $x $y [repeated [dict get $spare_set spine]]]
    incr index
  }
}

# a mouth is the gap west of each tooth and the one east of the last, on each side of the spine
set mouths {}
set west [expr {$column_east + 5.0}]
foreach tooth [lsort -unique -real -index 0 [lmap tooth $teeth {list [lindex $tooth 0] [lindex $tooth 1]}]] {
  lappend mouths [expr {($west + [lindex $tooth 0]) / 2}]
  set west [lindex $tooth 1]
}
lappend mouths [expr {($west + [um [$core xMax]]) / 2}]
set index 0
foreach x $mouths {
  foreach y [list [expr {$spine_bottom + $mouth_depth + 3.0}] [expr {$spine_top - $mouth_depth - 3.0}]] {
    lappend anchors [list mouths $index $x $y [repeated [dict get $spare_set mouths]]]
    incr index
  }
}

# rows and what already stands in them
proc row_near {y} {
  set best NULL
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc run_free {x1 y1 x2 y2} {
  foreach box $::near {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# A group's run is the tie with a free site on each side, since conb_1
# beside some cells breaks npc.2, then its spares a site apart, each at the next free
# sites of the row, so that the run steps over taps. A run that would
# spread over twice its width slides along the row, then tries the rows
# above and below.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set diode_name sky130_fd_sc_hd__diode_2

proc lay_run {row start masters} {
  set box [$row getBBox]
  set width [expr {2 * $::site + [$::tie_master getWidth]}]
  foreach master $masters {
    incr width [expr {[[[ord::get_db] findMaster $master] getWidth] + $::site}]
  }
  set limit [expr {min([$box xMax], $start + 2 * $width)}]
  set x $start
  set places {}
  foreach master [concat TIE $masters] {
    set cell_width [expr {$master eq "TIE" ? 2 * $::site + [$::tie_master getWidth] : [[[ord::get_db] findMaster $master] getWidth]}]
    while {$x + $cell_width <= $limit && ![run_free $x [$box yMin] [expr {$x + $cell_width}] [$box yMax]]} {
      incr x $::site
    }
    if {$x + $cell_width > $limit} {
      return {}
    }
    lappend places $x
    incr x [expr {$cell_width + $::site}]
  }
  return $places
}

set placed 0
set counts [dict create]
foreach anchor $anchors {
  lassign $anchor region index x y masters
  set near {}
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > [dbu [expr {$x - 120}]] && $bx1 < [dbu [expr {$x + 120}]] && $by2 > [dbu [expr {$y - 30}]] && $by1 < [dbu [expr {$y + 30}]]} {
      lappend near $box
    }
  }
  set home [row_near [dbu $y]]
  set row_height [[$home getSite] getHeight]
  set places {}
  foreach step {0 1 -1 2 -2 3 -3} {
    set row [row_near [expr {([[$home getBBox] yMin] + $row_height / 2.0) + $step * $row_height}]]
    set box [$row getBBox]
    foreach slide {0 -4 4 -8 8 -12 12 -16 16} {
      set start [expr {[dbu $x] - [dbu 12.0] + $slide * 5 * $site}]
      set start [expr {[$box xMin] + max(0, ($start - [$box xMin]) / $site) * $site}]
      set places [lay_run $row $start [concat $masters $diode_name]]
      if {[llength $places]} {
        break
      }
    }
    if {[llength $places]} {
      break
    }
  }
  if {![llength $places]} {
    error "spares: no free run for the $region group $index near ([format %.1f $x], [format %.1f $y]) um"
  }
  set region_name [region_of [um [lindex $places 0]] [um [$box yMin]]]
  if {$region_name in {"west strip" "feedthrough column"}} {
    error "spares: the $region group $index would stand in the $region_name"
  }

  set name "$spare_prefix${region}_${index}"
  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  set cells {}
  foreach master_name [concat TIE $masters SINK] place $places {
    if {$master_name eq "SINK"} {
      set sink [odb::dbInst_create $block [[ord::get_db] findMaster $diode_name] "${name}_sink"]
      set inst $sink
      set x_cell $place
      set end [expr {$place + [[$inst getMaster] getWidth]}]
    } elseif {$master_name eq "TIE"} {
      set inst [odb::dbInst_create $block $tie_master "${name}_tie"]
      set x_cell [expr {$place + $site}]
      set end [expr {$place + 2 * $site + [$tie_master getWidth]}]
      [$inst findITerm LO] connect $tie_net
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_[llength $cells]"]
      set x_cell $place
      set end [expr {$place + [[$inst getMaster] getWidth]}]
      lappend cells $inst
      dict incr counts $master_name
      incr placed
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x_cell [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $place [$box yMin] $end [$box yMax]]
    lappend near [list $place [$box yMin] $end [$box yMax]]
  }

  # Each spare's output drives the first input of the next, and the last
  # one's a diode, so that every spare pin carries a wire up to met2 that a
  # metal-only change can cut and join there. Other inputs take the tie.
  set previous NULL
  foreach inst $cells {
    set first 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$first && $previous ne "NULL"} {
        $iterm connect $previous
      } else {
        $iterm connect $tie_net
      }
      set first 0
    }
    set previous [odb::dbNet_create $block "[$inst getName]_out"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $previous
      }
    }
  }
  [$sink findITerm DIODE] connect $previous
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  foreach inst [concat $cells $sink [$block findInst "${name}_tie"]] {
    $inst setDoNotTouch 1
  }
}

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect

puts "spares: $placed spare cells in [llength $anchors] groups, each group with its own tie cell and diode"
foreach master [lsort [dict keys $counts]] {
  puts [format "spares:   %5d %s" [dict get $counts $master] $master]
}
