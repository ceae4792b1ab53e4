set build $::env(LCS_BUILD)
set platform $::env(LCS_PLATFORM)
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(LCS_THREADS)
file mkdir $build

# views
read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef [glob $platform/$sram*.lef]

# the SRAM has a typical view only, so both corners read it
define_corners ss ff
read_liberty -corner ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {ss ff} {
  read_liberty -corner $corner [glob $platform/${sram}_TT*.lib]
}

set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# wire parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# macros of the block
proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_named {bank} {
  foreach inst [srams] {
    if {[regexp "(^|\[./\])${bank}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM instance for $bank"
}

# tracks of the kit
proc make_kit_tracks {} {
  make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
  make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
  make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
  make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
  make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
  make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repairs can leave rebuffered trees whose root lost its driver, or whose
# leaves lost their loads. They are removed, one level a pass, with the nets
# that nothing joins any more.
proc net_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc net_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_dead_trees {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set output_net [$output getNet]
      if {$input eq "NULL" || $output_net eq "NULL" || ![net_driven $input] || ![net_loaded $output_net]} {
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
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Global-route capacity. met2 loses tracks to pin access where cells stand,
# but the pin channels, which need every vertical track for the SRAM nets,
# hold only long wires and a few buffers, and the spine's vertical demand
# is low. met2 therefore keeps nine tenths, as met3 and met4 do. A region
# adjustment over the spine alone would serve better, but the router then
# cuts the vertical edges along the region's border to a third.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.1
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

# regions of the floorplan for the congestion figures
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set ::region_teeth {}
  set ::region_spine [list [um [$core yMin]] [um [$core yMax]]]
  foreach inst [srams] {
    set box [$inst getBBox]
    lappend ::region_teeth [list [um [$box xMin]] [um [$box xMax]]]
    if {[$box yMax] < $middle} {
      lset ::region_spine 0 [expr {max([lindex $::region_spine 0], [um [$box yMax]])}]
    } else {
      lset ::region_spine 1 [expr {min([lindex $::region_spine 1], [um [$box yMin]])}]
    }
  }
  set box [lindex [[$block findRegion feedthrough_north] getBoundaries] 0]
  set ::region_column [list [um [$box xMin]] [um [$box xMax]]]
}

proc region_of {x y} {
  lassign $::region_column column_west column_east
  lassign $::region_spine spine_bottom spine_top
  if {$x < $column_west} {
    return "west strip"
  }
  if {$x < $column_east} {
    return "feedthrough column"
  }
  if {$y > $spine_bottom && $y < $spine_top} {
    set under 0
    foreach tooth $::region_teeth {
      if {$x >= [lindex $tooth 0] && $x <= [lindex $tooth 1]} {
        set under 1
      }
    }
    set near [expr {$y < $spine_bottom + 15 || $y > $spine_top - 15}]
    return [expr {$near && !$under ? "channel mouths, spine side" : "spine"}]
  }
  set row [expr {$y > $spine_top ? "north" : "south"}]
  foreach tooth $::region_teeth {
    if {$x >= [lindex $tooth 0] && $x <= [lindex $tooth 1]} {
      return "$row teeth and edge gaps"
    }
  }
  set mouth [expr {$row eq "north" ? $y < $spine_top + 100 : $y > $spine_bottom - 100}]
  return [expr {$mouth ? "$row channel mouths" : "$row channels"}]
}

proc report_congestion {file capacity stage} {
  floorplan_regions
  set over [dict create]
  if {![file exists $file]} {
    puts "$stage: global-route gcells over the $capacity capacity: none, the router wrote no congestion report"
    return
  }
  set report [open $file]
  while {[gets $report line] >= 0} {
    regexp {violation type: (\w+)} $line -> kind
    regexp {capacity:(\d+) usage:(\d+)} $line -> limit usage
    if {[regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)} $line -> x1 y1 x2 y2] && $usage > $limit} {
      set key "[region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]], [string tolower $kind]"
      dict incr over "$key gcells"
      dict incr over "$key tracks" [expr {$usage - $limit}]
    }
  }
  close $report
  puts "$stage: global-route gcells over the $capacity capacity, by region"
  if {![dict size $over]} {
    puts "$stage:   none"
  }
  foreach key [lsort [dict keys $over "* gcells"]] {
    set region [string range $key 0 end-7]
    puts [format "%s:   %-40s %5d gcells %6d tracks over" $stage $region [dict get $over $key] [dict get $over "$region tracks"]]
  }
}

# Room for the ECOs. Detailed placement keeps free sites beside the cells
# that each ECO replaces or joins: the quantizers (ECO 1) and the registers
# of the step penalty in the register file, the framer and the stage
# sequencer (ECO 2). Fill and decap take the sites at the end of the flow.
proc reserve_eco_room {} {
  set quantizers {}
  set penalties {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_front.u_edge.g_quantizer\[*\].u_quantizer.*} $name]} {
      lappend quantizers $inst
    } elseif {[regexp {^(u_regfile\.cfg_(step_penalty|flat_cost)|u_front\.u_framer\.frame_step_penalty|u_search\.u_sequencer\.[a-z_]*penalty)} $name]} {
      lappend penalties $inst
    }
  }
  if {![llength $quantizers] || ![llength $penalties]} {
    error "reserve_eco_room: [llength $quantizers] quantizer cells and [llength $penalties] penalty registers found"
  }
  set_placement_padding -instances $quantizers -left 3 -right 3
  set_placement_padding -instances $penalties -left 10 -right 10
  return [list [llength $quantizers] [llength $penalties]]
}
