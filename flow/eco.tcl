source [file dirname [info script]]/common.tcl
source $::env(LCS_ECO_HOOK)

read_db $::env(LCS_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)
# scan_en stays free, as in the base's tree and route stages, so that new shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
floorplan_regions
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set fill_pattern {__(decap|fill|tapvpwrvgnd)_}

proc slack {args} {
  with_output_to_variable text {{*}$args}
  if {![regexp {(-?[\d.]+(e[-+]?\d+)?)\s*$} [string trim $text] -> value]} {
    error "eco: no figure in '$text' of $args"
  }
  return $value
}

# pins over the constraints' slew limit at any corner, from the timer's report
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unread line of the slew report: '$line'"
    }
  }
  return $pins
}

proc timing_summary {stage} {
  foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_check_types -max_slew -violators
  puts [format "eco: %s: worst setup %.3f ns, tns %.3f ns, worst hold %.3f ns, tns %.3f ns, %d pins over the slew limit" $stage \
    [slack report_worst_slack -max] [slack report_tns -max] [slack report_worst_slack -min] [slack report_tns -min] \
    [llength [slew_violators]]]
}

# the start layout
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

extract_parasitics -for_timing -ext_model_file $rules
timing_summary "start layout, extracted"

# the revision's netlist
# Registers, macros and ports take the revision's signals, and every cell
# that still serves stays. The netlist that is taken carries the start
# layout's scan flops, scan links and clock gate copies, so that only the
# changed cones differ.
global_route -start_incremental
set changed_nets [take_revision_netlist $::env(LCS_ECO_NETLIST)]
puts "eco: the netlist update changed the pins of $changed_nets nets"

# A new gate can take the name of a start gate that the update removed. It
# is placed as a new cell, and counts as moved.
set reused 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] &&
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict unset start_cells $name
    dict unset start_status $name
    incr reused
  }
}
puts "eco: $reused start names taken by new cells"

# dead cells
# Cells whose output nets no longer reach a load go, then the antenna diodes
# of nets that lost their driver, then empty nets. Registers stay, and so do
# the antenna load gates, whose outputs are open on purpose.
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || [regexp $::fill_pattern [$master getName]]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr outputs
        if {[net_loaded [$iterm getNet]]} {
          incr loaded
        }
      }
      if {$outputs && !$loaded} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      odb::dbInst_destroy $inst
    }
    incr removed [llength $dead]
  }
  foreach inst [$block getInsts] {
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm DIODE] getNet]
      if {$net eq "NULL" || ![net_driven $net]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
puts "eco: [sweep_dead_cells] dead cells swept"

proc new_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# new flops of the revision
# Each takes the scan cell of its kind from the netlist, with its scan input
# on its own output until it joins a chain.
set new_flops [lmap inst [new_cells] {expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" ? $inst : [continue]}}]
puts "eco: [llength $new_flops] new flops"

# placement of new cells
# Each new cell aims at the weighted middle of the cells that it connects
# to, each net weighing one over its other pins, so that an enable pulls a
# new flop toward the registers that share it. Clock and scan pins do not
# pull. The aim stays on the spine, east of the feedthrough column and the
# strip west of it and away from the pin channels and their mouths.
set spine_margin 20.0
set west_limit 175.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc allowed_point {x y} {
  lassign $::region_spine bottom top
  set x [expr {max($x, [dbu $::west_limit])}]
  set y [expr {min(max($y, [dbu [expr {$bottom + $::spine_margin}]]), [dbu [expr {$top - $::spine_margin}]])}]
  return [list $x $y]
}

proc aim_new_cells {cells} {
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
          continue
        }
        set others [expr {[llength [$net getITerms]] - 1}]
        if {$others < 1 || $others > 1000} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          lassign [centre $neighbour] x y
          set sum_x [expr {$sum_x + $x / double($others)}]
          set sum_y [expr {$sum_y + $y / double($others)}]
          set weight [expr {$weight + 1.0 / $others}]
        }
      }
      if {$weight > 0} {
        lassign [allowed_point [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# room for new cells
# Each new cell takes the run of fill and decap nearest to its aim that is
# wide enough, on the spine and east of the column, and only the fillers
# under it go. The fillers at either end of a run stay where they abut a
# tie cell, and a new tie cell keeps a site free on each side, because
# conb_1 against some cells breaks npc.2.
set gap_reach 150.0

proc filler_runs {cells} {
  set block [ord::get_db_block]
  set reach [dbu $::gap_reach]
  set boxes [lmap inst $cells {centre $inst}]
  set x_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $reach}]
  set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]] + $reach}]
  set y_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $reach}]
  set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]] + $reach}]
  set ties [dict create]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match *__conb_* $name]} {
      dict set ties "[$box yMin] [$box xMin]" 1
      dict set ties "[$box yMin] [$box xMax]" 1
    } elseif {[regexp {__(decap|fill)_} $name]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 NULL}}] {
      if {[llength $run] && [lindex $filler 0] == [lindex $run end 1]} {
        lappend run $filler
        continue
      }
      if {[llength $run] && [dict exists $ties "$y [lindex $run 0 0]"]} {
        set run [lrange $run 1 end]
      }
      if {[llength $run] && [dict exists $ties "$y [lindex $run end 1]"]} {
        set run [lrange $run 0 end-1]
      }
      if {[llength $run]} {
        set x1 [lindex $run 0 0]
        set x2 [lindex $run end 1]
        set allowed 1
        foreach x [list $x1 $x2] {
          if {[um $x] < $::west_limit || [region_of [um $x] [um $y]] ne "spine"} {
            set allowed 0
          }
        }
        if {$allowed} {
          lappend runs [list $y $x1 $x2 [lmap entry $run {lindex $entry 2}]]
        }
      }
      set run [list $filler]
    }
  }
  return $runs
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "eco: no row at y = [um $y] um"
}

proc place_in_fill {cells} {
  if {![llength $cells]} {
    return 0
  }
  set runs [filler_runs $cells]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set removed 0
  foreach inst $cells {
    lassign [centre $inst] x y
    set pad [expr {[string match *__conb_* [[$inst getMaster] getName]] ? $site : 0}]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set best -1
    set best_cost inf
    set index 0
    foreach run $runs {
      lassign $run run_y x1 x2
      if {$x2 - $x1 >= $width} {
        set start [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
        set cost [expr {abs($start + $width / 2 - $x) + abs($run_y + [[$inst getMaster] getHeight] / 2 - $y)}]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      incr index
    }
    if {$best < 0} {
      error "eco: no run of fill within $::gap_reach um takes [$inst getName]"
    }
    lassign [lindex $runs $best] run_y x1 x2 fillers
    set start [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
    set start [expr {$x1 + (($start - $x1) / $site) * $site}]
    set end [expr {$start + $width}]
    set kept {}
    set run_x1 $x1
    set run_x2 $x2
    foreach filler $fillers {
      set box [$filler getBBox]
      if {[$box xMax] > $start && [$box xMin] < $end} {
        set start [expr {min($start, [$box xMin])}]
        set end [expr {max($end, [$box xMax])}]
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $filler
      }
    }
    set row [row_at $run_y]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$start + $pad}] $run_y
    $inst setPlacementStatus PLACED
    set used_end [expr {$start + $pad + [[$inst getMaster] getWidth] + $pad}]
    set left [lmap filler $kept {expr {[[$filler getBBox] xMax] <= $start ? $filler : [continue]}}]
    set right [lmap filler $kept {expr {[[$filler getBBox] xMin] >= $used_end ? $filler : [continue]}}]
    set runs [lreplace $runs $best $best [list $run_y $run_x1 $start $left] [list $run_y $used_end $run_x2 $right]]
  }
  return $removed
}

# Every other cell is LOCKED while the legalizer runs, so that only the new
# cells not yet legal (or resized since) move, and takes its own status
# back after it.
set settled [dict create]

proc unsettled_cells {} {
  set found {}
  foreach inst [new_cells] {
    set name [$inst getName]
    if {![dict exists $::settled $name] || [dict get $::settled $name] ne [[$inst getMaster] getName]} {
      lappend found $inst
    }
  }
  return $found
}

# A start cell that repair made wider keeps its place if only fill stood
# beside it, and is placed again otherwise.
proc resized_start_cells {} {
  set block [ord::get_db_block]
  set resized [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized [[$inst getBBox] yMin] $inst 1
    }
  }
  set blocked {}
  set removed 0
  if {![dict size $resized]} {
    return [list $blocked $removed]
  }
  set neighbours [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $resized [$box yMin]]} {
      dict lappend neighbours [$box yMin] $inst
    }
  }
  dict for {y cells} $resized {
    foreach inst [dict keys $cells] {
      set box [$inst getBBox]
      set fillers {}
      set others 0
      foreach other [dict get $neighbours $y] {
        if {$other eq $inst || [catch {$other getBBox} other_box]} {
          continue
        }
        if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
          if {[regexp {__(decap|fill)_} [[$other getMaster] getName]]} {
            lappend fillers $other
          } else {
            incr others
          }
        }
      }
      if {$others} {
        lappend blocked $inst
        continue
      }
      foreach filler $fillers {
        odb::dbInst_destroy $filler
        incr removed
      }
    }
  }
  return [list $blocked $removed]
}

# Before repair, fill and decap go from a window around every new cell and
# every gate that repair may size, 10 um to each side and two rows up and
# down, on the spine only, so that repair finds sites beside the change.
# Around a held driver whose changed net breaks the slew limit the window
# takes the west strip too, where the APB port's registers stand: repair
# buffers such a net beside its driver, and finds no room there otherwise.
proc clear_windows {cells {west_strip 0}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [dbu 10.0]
  set windows [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for {set row -2} {$row <= 2} {incr row} {
      dict lappend windows [expr {[$box yMin] + $row * $row_height}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set ties [dict create]
  set fillers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $windows [$box yMin]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match *__conb_* $name]} {
      dict set ties "[$box yMin] [$box xMin]" 1
      dict set ties "[$box yMin] [$box xMax]" 1
    } elseif {[regexp {__(decap|fill)_} $name]} {
      lappend fillers $inst
    }
  }
  set removed 0
  foreach filler $fillers {
    set box [$filler getBBox]
    set allowed [expr {$west_strip ? {spine {west strip}} : {spine}}]
    if {[dict exists $ties "[$box yMin] [$box xMax]"] || [dict exists $ties "[$box yMin] [$box xMin]"] ||
        (!$west_strip && [um [$box xMin]] < $::west_limit) ||
        [region_of [um [$box xMin]] [um [$box yMin]]] ni $allowed ||
        [region_of [um [$box xMax]] [um [$box yMin]]] ni $allowed} {
      continue
    }
    foreach window [dict get $windows [$box yMin]] {
      if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  return $removed
}

# New cells of the netlist update take runs of fill; cells that repair
# added stand in the windows cleared for it and are only legalized. Only
# repair cells may stand in the west strip, beside the held drivers that
# they buffer.
proc legalize_new_cells {label {method fill}} {
  lassign [resized_start_cells] blocked widened
  if {$widened || [llength $blocked]} {
    puts "eco: $label: $widened fill and decap cells taken out beside resized start cells, [llength $blocked] placed again"
  }
  set cells [concat [unsettled_cells] $blocked]
  aim_new_cells [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : $inst}}]
  set fillers [expr {$method eq "fill" ? [place_in_fill $cells] : 0}]
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  # fill abuts the start layout's tie cells, so the check runs without their padding
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst $cells {
    set region [region_of {*}[lmap value [centre $inst] {um $value}]]
    set forbidden [expr {$method eq "fill" ? {^(west strip|feedthrough column|.*channel)} : {^(feedthrough column|.*channel)}}]
    if {[regexp $forbidden $region]} {
      error "eco: $label: [$inst getName] was placed in the $region"
    }
    dict set ::settled [$inst getName] [[$inst getMaster] getName]
  }
  puts "eco: $label: [llength $cells] new cells placed, $fillers fill and decap cells taken out for them"
}

aim_new_cells [new_cells]
legalize_new_cells "netlist update"

# clock leaves of new flops
# A new flop joins the leaf net of the nearest register that the same gate
# (or one of its copies) or the same port clocks, so the tree gets no buffer.
proc clock_root {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list none $inverted]
    }
    set inst [$driver getInst]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      if {!$through_gates} {
        return [list [regsub {_copy\d+$} [$inst getName] {}] $inverted]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $inverted]
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [lsearch -exact $new_flops $inst] < 0} {
    lappend registers $inst
  }
}
set roots [dict create]
foreach inst $registers {
  dict lappend roots [clock_root [$inst findITerm CLK]] $inst
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

foreach inst $new_flops {
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $roots $root]} {
    error "eco: no register shares the clock of [$inst getName] ($root)"
  }
  set neighbour [nearest $inst [dict get $roots $root]]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  puts "eco: [$inst getName] joins clock leaf [$leaf getName] of [$neighbour getName] ([lindex $root 0])"
}

# scan chains of the revision
# A new flop goes into the chain of its clock domain right after the
# nearest flop of that domain, so the chain's next flop takes its scan input
# from the new flop, and the new flop takes the scan input net and scan
# enable net of the flop it follows.
set chains [dict create]
set chain_of [dict create]
set file [open $::env(LCS_ECO_START_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: scan flop $name of chain $chain is not in the layout"
  }
  dict lappend chains $chain $inst
  dict set chain_of $inst $chain
}
close $file

foreach inst $new_flops {
  set domain [clock_root [$inst findITerm CLK] 1]
  set candidates {}
  dict for {chain flops} $chains {
    if {[clock_root [[lindex $flops 0] findITerm CLK] 1] eq $domain} {
      lappend candidates {*}$flops
    }
  }
  set previous [nearest $inst $candidates]
  set chain [dict get $chain_of $previous]
  set flops [dict get $chains $chain]
  set position [expr {[lsearch -exact $flops $previous] + 1}]

  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  if {$position < [llength $flops]} {
    set next_input [[lindex $flops $position] findITerm SCD]
  } else {
    set next_input NULL
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set next_input [[$iterm getInst] findITerm A]
      }
    }
  }
  set link [$next_input getNet]
  $next_input disconnect
  $scan_input connect $link
  $next_input connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  dict set chains $chain [linsert $flops $position $inst]
  dict set chain_of $inst $chain
  puts "eco: [$inst getName] joins scan chain $chain at position $position, after [$previous getName]"
}

set file [open $build/scan_chains.txt w]
puts $file "# chain position instance, position 0 next to scan_in; written by flow/eco.tcl"
dict for {chain flops} $chains {
  set position 0
  foreach inst $flops {
    puts $file "$chain $position [$inst getName]"
    incr position
  }
}
close $file

# global route of the changed nets
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "netlist update, global routes"

set setup_goal 0.05
# new wires longer than this get repeaters, since a new select can cross the spine
set repeater_reach 300

# repair of what changed
# Every start cell and every net whose pins did not change is dont_touch, so
# that sizing and buffering act on the revision's cells and nets alone. The
# gates on changed nets may be sized too, since the old gates that the
# update kept can drive new and longer wires. Registers and clock cells
# stay, and so does every clock net, the leaves that new flops joined too.
proc changed_net {net {since {}}} {
  if {$since eq ""} {
    set since $::start_pins
  }
  set name [$net getName]
  return [expr {![dict exists $since $name] || [dict get $since $name] ne [net_pins $net]}]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc pin_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# start cells that drive a changed net with a pin over the slew limit
proc held_drivers_over_slew {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
        set net [[$inst findITerm $term] getNet]
      }
    }
    if {$net eq "NULL"} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    }
    if {$net eq "NULL"} {
      error "eco: slew report names $pin, which is not in the layout"
    }
    if {![changed_net $net] || [clock_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $::start_cells [[$iterm getInst] getName]]} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc repair_changes {label} {
  set block [ord::get_db_block]
  set sizable [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [changed_net $net] && ![clock_net $net]} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
          dict set sizable $inst 1
        }
      }
    }
  }
  set held_cells {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch] && ![dict exists $sizable $inst] &&
        ![regexp $::fill_pattern [[$inst getMaster] getName]]} {
      lappend held_cells $inst
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && (![changed_net $net] || [clock_net $net])} {
      lappend held_nets $net
      $net setDoNotTouch 1
    }
  }
  set room [clear_windows [concat [new_cells] [dict keys $sizable]]]
  set drivers [held_drivers_over_slew]
  incr room [clear_windows $drivers 1]
  puts "eco: $label: [llength $held_cells] start cells and [llength $held_nets] nets held, $room fill and decap cells taken out beside the change and beside [llength $drivers] held drivers over the slew limit"

  # start cells, fill included, are LOCKED as well, so that repair makes no way for its cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_design -max_wire_length $::repeater_reach
  repair_in_place -setup -setup_margin 0.1
  repair_in_place -hold -hold_margin 0.15
  # hold buffers are weak drivers, so slews are repaired once more, as in the base's route stage
  repair_design -max_wire_length $::repeater_reach
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  legalize_new_cells $label free
  global_route -end_incremental
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# detailed route of the changed nets
# Wires of every net whose pins changed go, so that the router takes them
# from their new guides. Other wires stay, though the router may shift some
# to make way.
proc route_changes {label since} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [changed_net $net $since]} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $label: $rerouted nets with changed pins routed again"
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::build/eco_drc.rpt -droute_time_limit 3600 -verbose 1
}

repair_changes "repair on global routes"
estimate_parasitics -global_routing
timing_summary "after repair, global routes"
route_changes "first route" $start_pins

# repair on extracted wires
# The global routes read the changed paths up to 0.3 ns better than the
# extracted wires do, so up to two more rounds repair what changed on the
# extraction and route the nets that they touch. A round that leaves the
# worst setup slack lower is taken back.
# A round also runs while a pin breaks the slew limit, and one that clears
# slew violations stays if its worst setup slack is still positive.
extract_parasitics -for_timing -ext_model_file $rules
timing_summary "first route, extracted"
set best [slack report_worst_slack -max]
set best_slews [llength [slew_violators]]
for {set round 1} {$round <= 2 && ($best < $setup_goal || $best_slews)} {incr round} {
  set before [pin_snapshot]
  begin_layout_round
  repair_changes "repair on extracted wires, round $round"
  route_changes "route, round $round" $before
  extract_parasitics -for_timing -ext_model_file $rules
  set worst [slack report_worst_slack -max]
  set slews [llength [slew_violators]]
  if {$slews > $best_slews || ($worst < $best && ($slews == $best_slews || $worst < 0))} {
    end_layout_round 0
    puts [format "eco: round %d taken back, its worst setup slack %.3f ns against %.3f ns, %d pins over the slew limit against %d" \
      $round $worst $best $slews $best_slews]
    break
  }
  end_layout_round 1
  set best $worst
  set best_slews $slews
  timing_summary "route, round $round, extracted"
}

# antennas
# Repair on global routes would take every net whose estimated route breaks
# the rule, start nets too, so it runs on the detailed routes, where only
# rerouted nets can break it.
set antennas [check_antennas]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  set before [pin_snapshot]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  legalize_new_cells "antenna repair $round" free
  route_changes "antenna repair $round" $before
  set antennas [check_antennas]
}

set violations 0
if {[file exists $build/eco_drc.rpt]} {
  set report [open $build/eco_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $report
}
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna nets in the routed layout"

write_db $build/eco.odb
write_def $build/eco.def

extract_parasitics -for_timing -ext_model_file $rules
timing_summary "routed layout, extracted"

# fill in the gaps that the new cells left, as the base's finish stage does
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement -prefix ECO_FILLER_ [concat $decap_cells $fill_cells]

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# checks
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
detailed_route -check_only -output_drc $build/finish_drc.rpt
set violations 0
set report [open $build/finish_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $report
set antennas [check_antennas -report_file $build/finish_antennas.rpt]

# each scan input comes from the flop before it, and each scan enable from
# scan_en, through buffers and an even number of inverters only
proc source_through_buffers {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]" $inverted]
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv|dlygate|dlybuf|dlymetal)\w*_\d+$} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {[[$driver getMTerm] getName] eq "Y"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list unconnected $inverted]
}

set broken 0
set links 0
dict for {chain flops} $chains {
  set expected "port scan_in\[$chain\]"
  foreach inst $flops {
    if {[source_through_buffers [$inst findITerm SCD]] ne [list $expected 0] ||
        [source_through_buffers [$inst findITerm SCE]] ne [list "port scan_en" 0]} {
      incr broken
      puts "eco: scan chain $chain broken at [$inst getName]"
    }
    set expected "[$inst getName]/Q"
    incr links
  }
}
puts "eco: $links scan links checked, $broken broken"
puts "eco: $violations router violations, $antennas antenna nets in the filled layout"
if {$violations || $antennas || $broken} {
  error "eco: the layout breaks the router's rules, the antenna rules or a scan chain"
}

write_db $build/finish.odb
write_def $build/finish.def
write_verilog -remove_cells [concat $decap_cells $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $build/finish.v

extract_parasitics -ext_model_file $rules
write_spef $build/finish.spef
