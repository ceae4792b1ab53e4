set build build/lcs
set def_file $build/place.def
if {[info exists ::env(LCS_DEF)]} {
  set def_file $::env(LCS_DEF)
}
set platform $build/platform
if {[info exists ::env(LCS_PLATFORM)]} {
  set platform $::env(LCS_PLATFORM)
}
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [glob $platform/$sram*.lef]

read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc um {dbu} {
  return [expr {$dbu / $::scale}]
}

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

# limits of the specification
set limits [open signoff/lcs.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(\w+)"} $text -> top_layer
regexp {top_supply_layer = "(\w+)"} $text -> top_supply_layer
regexp {figure = "die_area_um2"\s+max = (\d+)} $text -> die_area_max
regexp {figure = "die_aspect"[^\[]*min = ([\d.]+)\s+max = ([\d.]+)} $text -> aspect_min aspect_max

# floorplan figures
set channel_min 45.0
set column_margin 4.0
set gap_range {14.0 20.0}
set fill_range {54.0 58.0}
set tile 6.9
set face_inside {0.8 1.5}
set north_order {u_ptr0 u_ptr1 u_cost1 u_ptr4 u_ptr5 u_cost3}
set south_order {u_cost0 u_ptr2 u_ptr3 u_cost2 u_ptr6 u_ptr7}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set area [expr {$width * $height}]
verdict "die area" [expr {$area < $die_area_max}] [format "%.0f um2 (limit %d)" $area $die_area_max]
set aspect [expr {$width / $height}]
verdict "die aspect" [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.3f (%s to %s)" $aspect $aspect_min $aspect_max]

# teeth
set teeth {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend teeth $inst
  }
}
verdict "macro count" [expr {[llength $teeth] == 12}] "[llength $teeth] of 12"

proc tooth {bank} {
  foreach inst $::teeth {
    if {[regexp "(^|\[./\])${bank}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set rows {}
foreach order [list $north_order $south_order] orientation {R90 R270} side {north south} {
  set boxes {}
  foreach bank $order {
    set inst [tooth $bank]
    if {$inst eq ""} {
      verdict "macro $bank" 0 "missing"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $bank [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set tall [expr {[$box getDY] > [$box getDX]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    # the face toward the spine lies this far inside the tile it shares with the spine
    if {$side eq "north"} {
      set face [um [$box yMin]]
      set step [expr {$tile * ceil($face / $tile - 1e-9) - $face}]
    } else {
      set face [um [$box yMax]]
      set step [expr {$face - $tile * floor($face / $tile + 1e-9)}]
    }
    set aligned [expr {$step >= [lindex $face_inside 0] && $step <= [lindex $face_inside 1]}]
    verdict "macro $bank" [expr {[$inst getOrient] eq $orientation && $tall && $on_grid && $fixed && $aligned}] \
      [format "%s at %.3f %.3f, long side north-south %s, on grid %s, fixed %s, spine face %.2f um inside a %.1f um tile" \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [expr {$tall ? "yes" : "no"}] \
        [expr {$on_grid ? "yes" : "no"}] [expr {$fixed ? "yes" : "no"}] $step $tile]
  }
  set xs [lmap box $boxes {lindex $box 1}]
  verdict "$side row order" [expr {$xs eq [lsort -real $xs]}] "west to east [lmap box $boxes {lindex $box 0}]"
  set ys [lsort -unique [lmap box $boxes {lindex $box 2}]]
  verdict "$side row line" [expr {[llength $ys] == 1}] "bottom edges at $ys"
  dict set rows $side $boxes
}

# gaps, channels and the feedthrough column
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set north [dict get $rows north]
set south [dict get $rows south]
foreach box $north {
  set gap [expr {$core_top - [lindex $box 4]}]
  verdict "edge gap [lindex $box 0]" [expr {$gap >= [lindex $gap_range 0] && $gap <= [lindex $gap_range 1]}] [format "%.2f um" $gap]
}
foreach box $south {
  set gap [expr {[lindex $box 2] - $core_bottom}]
  verdict "edge gap [lindex $box 0]" [expr {$gap >= [lindex $gap_range 0] && $gap <= [lindex $gap_range 1]}] [format "%.2f um" $gap]
}
set openings [dict create]
set widths {}
foreach side {north south} {
  set boxes [dict get $rows $side]
  set list {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend list [list [lindex $boxes [expr {$index - 1}] 3] [lindex $boxes $index 1]]
  }
  lappend list [list [lindex $boxes end 3] $core_right]
  set widths [concat $widths [lmap opening $list {expr {[lindex $opening 1] - [lindex $opening 0]}}]]
  set channel [expr {[lindex $list 0 1] - [lindex $list 0 0]}]
  dict set openings $side [linsert $list 0 [list [expr {[lindex $boxes 0 1] - $channel}] [lindex $boxes 0 1]]]
}
set narrowest [tcl::mathfunc::min {*}$widths]
verdict "pin channels" [expr {$narrowest >= $channel_min}] \
  [format "narrowest %.2f um of the %d between and east of the teeth" $narrowest [llength $widths]]
set teeth_west [tcl::mathfunc::min {*}[lmap box [concat $north $south] {lindex $box 1}]]

# pins
proc pin {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc side_of {name} {
  lassign [pin $name] x y left bottom right top
  if {$left <= 0.001} {
    return west
  }
  if {$right >= $::width - 0.001} {
    return east
  }
  if {$bottom <= 0.001} {
    return south
  }
  if {$top >= $::height - 0.001} {
    return north
  }
  return inside
}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc expect_side {label names side {test {1}}} {
  set wrong {}
  foreach name $names {
    if {[pin $name] eq ""} {
      lappend wrong "$name (missing)"
      continue
    }
    lassign [pin $name] x y
    if {[side_of $name] ne $side || ![expr $test]} {
      lappend wrong "$name ([side_of $name] at [format %.1f $x] [format %.1f $y])"
    }
  }
  verdict "pins $label" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 5]" : "[llength $names] on the $side edge"}]
}

set stray {}
foreach name [ports *] {
  if {[pin $name] eq "" || [side_of $name] eq "inside"} {
    lappend stray $name
  }
}
verdict "pins on the boundary" [expr {[llength $stray] == 0}] "[llength $stray] signal ports off the die's edges [lrange $stray 0 4]"

set middle [expr {$height / 2}]
expect_side "A-line stream" [ports aline_*] west
set samples [lmap name [ports {aline_tdata\[*}] {lindex [pin $name] 1}]
verdict "A-line sample order" [expr {$samples eq [lsort -real -decreasing $samples] && [llength [lsort -unique $samples]] == [llength $samples]}] \
  "aline_tdata\[0\] northmost, index rising to the south"
expect_side "clock and reset" {clk rst_n} west {abs($y - $::middle) < 0.1 * $::height}
expect_side "contour port" [ports contour_*] east {$y > $::middle}
expect_side "test" [concat scan_en test_mode [ports scan_in*] [ports scan_out*]] east {$y < $::middle}
set bus_west [tcl::mathfunc::min {*}[lmap name [ports ft_in*] {lindex [pin $name] 0}]]
expect_side "APB" [concat pclk presetn [ports apb_*]] south {$x < $::bus_west}
expect_side "feedthrough in" [ports ft_in*] north {$x < $::teeth_west - $::channel_min}
expect_side "feedthrough out" [ports ft_out*] south {$x < $::teeth_west - $::channel_min}
set bad_bits {}
set last -1
foreach name [ports {ft_in\[*}] {
  regexp {\[(\d+)\]} $name -> bit
  set out [pin "ft_out\[$bit\]"]
  set x [lindex [pin $name] 0]
  if {$out eq "" || abs([lindex $out 0] - $x) > 0.001 || $x <= $last} {
    lappend bad_bits $bit
  }
  set last $x
}
verdict "feedthrough straight" [expr {[llength $bad_bits] == 0}] \
  [expr {[llength $bad_bits] ? "bits off line or out of order: [lrange $bad_bits 0 9]" : "ft_in\[i\] over ft_out\[i\], bit 0 westmost"}]
set bus_east [tcl::mathfunc::max {*}[lmap name [ports ft_in*] {lindex [pin $name] 0}]]
set column [lindex [[$block findRegion feedthrough_north] getBoundaries] 0]
set column_west [um [$column xMin]]
set column_east [um [$column xMax]]
verdict "feedthrough column" [expr {$bus_west - $column_west >= $column_margin - 0.01 && $column_east - $bus_east >= $column_margin - 0.01 && $column_east <= $teeth_west}] \
  [format "bus from %.1f to %.1f um in the column from %.1f to %.1f um, first tooth at %.1f um" $bus_west $bus_east $column_west $column_east $teeth_west]

# routing layers
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_index [lsearch $layer_order $top_layer]
set supply_index [lsearch $layer_order $top_supply_layer]
set high_pins {}
set high_wires 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_index : $top_index}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch $layer_order [[$box getTechLayer] getName]] > $limit} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
        incr high_wires
      }
    }
  }
}
verdict "signal layers" [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "pins above their layer: [llength $high_pins], signal wires above $top_layer: $high_wires"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins "$name: [lsort -unique $layers]"
  verdict "supply pins $name" [expr {[lsort -unique $layers] eq $top_supply_layer}] "on [lsort -unique $layers]"
}

# the flow's own routing settings
set flow_layers {}
foreach script [glob -nocomplain flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)} $line -> settings]} {
      foreach {range upper} [regexp -all -inline {\w+-(\w+)} $settings] {
        lappend flow_layers [lsearch $layer_order $upper]
      }
    }
  }
  close $handle
}
set flow_top [expr {[llength $flow_layers] ? [tcl::mathfunc::max {*}$flow_layers] : -1}]
verdict "flow routing layers" [expr {$flow_top >= 0 && $flow_top <= $top_index}] \
  "set_routing_layers in the flow reaches [expr {$flow_top >= 0 ? [lindex $layer_order $flow_top] : "nothing"}]"

# keep-outs and fill
set in_gaps {}
set cell_area 0.0
set channel_cells 0.0
set channel_logic 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {tapvpwrvgnd|fill|decap} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach tooth $north {
    lassign $tooth bank left bottom right top
    if {$x > $left - 2 && $x < $right + 2 && $y > $bottom - 5 && $y < $top + 14} {
      lappend in_gaps [$inst getName]
    }
  }
  foreach tooth $south {
    lassign $tooth bank left bottom right top
    if {$x > $left - 2 && $x < $right + 2 && $y > $bottom - 14 && $y < $top + 5} {
      lappend in_gaps [$inst getName]
    }
  }
  set row [expr {$y > [lindex $north 0 2] ? "north" : ($y < [lindex $south 0 4] ? "south" : "")}]
  if {$row eq ""} {
    continue
  }
  foreach opening [dict get $openings $row] {
    if {$x > [lindex $opening 0] && $x < [lindex $opening 1]} {
      set channel_cells [expr {$channel_cells + $area}]
      if {![regexp {__(buf|inv|clkbuf|clkinv|conb|dlygate|clkdlybuf)} $name]} {
        set channel_logic [expr {$channel_logic + $area}]
      }
    }
  }
}
verdict "keep-outs at the teeth" [expr {[llength $in_gaps] == 0}] \
  "[llength $in_gaps] cells within 14 um of a tooth's core-edge end, 5 um of its spine end or 2 um of its faces [lrange $in_gaps 0 4]"

# A cell's wells are shared with the rows above and below, and a tap in
# either row ties them.
set taps [dict create]
set row_height 0
foreach inst [$block getInsts] {
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row_height [$box getDY]
  }
}

proc nearest_tap {row x} {
  set nearest 1e9
  if {[dict exists $::taps $row]} {
    foreach tap [dict get $::taps $row] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  return $nearest
}

set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {tapvpwrvgnd|fill} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set own [nearest_tap [$box yMin] $x]
  set above [expr {min($own, [nearest_tap [expr {[$box yMin] + $row_height}] $x])}]
  set below [expr {min($own, [nearest_tap [expr {[$box yMin] - $row_height}] $x])}]
  if {$above > 15 || $below > 15} {
    lappend far [$inst getName]
  }
}
verdict "taps" [expr {[dict size $taps] > 0 && [llength $far] == 0}] \
  "[llength $far] cells with a well farther than 15 um from a tap [lrange $far 0 4]"

# the SRAM nets need most of the channels' vertical tracks
set channel_area 0.0
foreach side {north south} {
  set boxes [dict get $rows $side]
  foreach opening [dict get $openings $side] {
    set channel_area [expr {$channel_area + ([lindex $opening 1] - [lindex $opening 0]) * ([lindex $boxes 0 4] - [lindex $boxes 0 2])}]
  }
}
set density [expr {100 * $channel_cells / $channel_area}]
verdict "pin channel density" [expr {$density <= 25}] \
  [format "cells cover %.1f%% of the channels (25 at most), logic other than buffers %.1f%%" $density [expr {100 * $channel_logic / $channel_area}]]

# Starting utilization: the netlist's cells, before placement, in the core
# left once each row of teeth is taken out with its band from the westmost
# channel to the core's east edge, its edge gap and its spine-side halo.
set start_def [file rootname $def_file]
regsub {place$} $start_def floorplan start_def
append start_def .def
if {[info exists ::env(LCS_START_DEF)]} {
  set start_def $::env(LCS_START_DEF)
}
set start_area 0.0
set start_cells 0
if {[file exists $start_def]} {
  set handle [open $start_def]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock] && ![string match *tapvpwrvgnd* $master_name]} {
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr start_cells
      }
    }
  }
  close $handle
}
set band_west $core_right
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [um [$box xMin]] < $band_west} {
    set band_west [um [$box xMin]]
  }
}
set keep 0.0
foreach side {north south} {
  set boxes [dict get $rows $side]
  lassign [lindex $boxes 0] bank left bottom right top
  set halo 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] <= $left || [um [$box xMin]] >= $right} {
      continue
    }
    if {$side eq "north" && [um [$box yMax]] <= $bottom + 0.001} {
      set halo [expr {min($halo, $bottom - [um [$box yMax]])}]
    }
    if {$side eq "south" && [um [$box yMin]] >= $top - 0.001} {
      set halo [expr {min($halo, [um [$box yMin]] - $top)}]
    }
  }
  set gap [expr {$side eq "north" ? $core_top - $top : $bottom - $core_bottom}]
  set keep [expr {$keep + ($core_right - $band_west) * ($top - $bottom + $gap + $halo)}]
}
set free [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $keep}]
set fill [expr {100 * $start_area / $free}]
verdict "starting utilization" [expr {$start_cells > 0 && $fill >= [lindex $fill_range 0] && $fill <= [lindex $fill_range 1]}] \
  [format "%.1f%% (%s to %s): %d cells of %.0f um2 in %s, %.0f um2 free of %.0f um2 of core, bands from %.1f um" \
    $fill [lindex $fill_range 0] [lindex $fill_range 1] $start_cells $start_area [file tail $start_def] $free \
    [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] $band_west]
puts [format "INFO  placed cells: %.1f%% of the same free area, taps, fill and decap left out" [expr {100 * $cell_area / $free}]]

# Placed setup slack before repair, at ss with ideal clocks, as the
# placement stage wrote it: at most 5% of the core period short.
set handle [open design.json]
regexp {"port": "clk", "period_ns": ([\d.]+)} [read $handle] -> period
close $handle
set slack_file [file join [file dirname $def_file] place_slack.txt]
set placed_slack ""
if {[file exists $slack_file]} {
  set handle [open $slack_file]
  regexp {worst_setup_slack_before_repair_ns ([-\d.]+)} [read $handle] -> placed_slack
  close $handle
}
verdict "placed slack" [expr {$placed_slack ne "" && $placed_slack >= -0.05 * $period}] \
  [format "worst setup slack before repair %s ns in %s (at least %.3f ns, 5%% of the %.3f ns period)" \
    [expr {$placed_slack eq "" ? "not found" : $placed_slack}] [file tail $slack_file] [expr {-0.05 * $period}] $period]

# next scan flop after a net, through buffers and inverters that repair may add
proc scan_successor {net out_name} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $out_name] >= 0} {
      return [list "" 1]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {$mterm eq "SCD"} {
        return [list $inst 0]
      }
      if {$mterm eq "A" && [regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} {
        foreach pin {X Y} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list "" 0]
}

# scan chains
set chains [ports {scan_in\[*}]
set stitched 0
foreach name $chains {
  if {[lindex [scan_successor [[$block findBTerm $name] getNet] ""] 0] ne ""} {
    set stitched 1
  }
}
if {$stitched} {
  set flops 0
  set chained 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  set broken {}
  foreach name $chains {
    regexp {\[(\d+)\]} $name -> index
    set net [[$block findBTerm $name] getNet]
    set length 0
    set seen [dict create]
    set reaches_out 0
    while {1} {
      lassign [scan_successor $net "scan_out\[$index\]"] next reaches_out
      if {$next eq "" || [dict exists $seen $next]} {
        break
      }
      dict set seen $next 1
      incr length
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$reaches_out} {
      lappend broken $index
    }
    incr chained $length
  }
  verdict "scan chains" [expr {[llength $broken] == 0 && $chained == $flops}] \
    "[llength $chains] chains, $chained of $flops scan flops chained, broken: [expr {[llength $broken] ? $broken : "none"}]"
} elseif {[info exists ::env(LCS_SCAN_REQUIRED)] && $::env(LCS_SCAN_REQUIRED)} {
  verdict "scan chains" 0 "not stitched"
} else {
  puts "SKIP  scan chains: not stitched yet"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
