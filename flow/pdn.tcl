source [file dirname [info script]]/common.tcl

read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# teeth in rows, west to east
set north {}
set south {}
foreach inst [srams] {
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $inst]
  if {[um [$box yMin]] > $core_bottom + 100} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
set tooth_pitch [expr {[lindex $north 1 0] - [lindex $north 0 0]}]
set channel [expr {[lindex $north 1 0] - [lindex $north 0 1]}]

# The tooth pitch is ten met4 strap pitches, and a pair of straps stands
# in the middle of every channel, so none crosses a tooth.
set strap_pitch [expr {$tooth_pitch / 10.0}]
set strap_width 1.6
set channel_middle [expr {[lindex $north 0 0] - $channel / 2}]
set first_vdd [expr {$channel_middle - $strap_pitch / 4}]
set strap_offset [expr {fmod($first_vdd - $core_left, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 200) / 200.0}]

# The met5 straps are the block's supply pins. Regular pairs leave a lane
# of about 85 um between them for the straps of the top, and the tooth-end
# pairs lie exactly over each row's vssd1 and vccd1 met4 strips.
set pair_pitch 95.2
set pair_width 3.2
set pair_gap 3.6
set end_pairs {}
foreach row [list $north $south] {
  set strips {}
  foreach iterm [[lindex $row 0 4] getITerms] {
    set net [[$iterm getNet] getName]
    if {$net ni {VDD VSS}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "met4"} {
        lappend strips [list $net [um [$rect yMin]] [um [$rect yMax]]]
      }
    }
  }
  set strips [lsort -real -index 1 $strips]
  foreach {first second} $strips {
    lassign $first net low high
    set end_width [expr {$high - $low}]
    set end_gap [expr {[lindex $second 1] - $high}]
    lappend end_pairs [list [expr {$net eq "VDD" ? "POWER" : "GROUND"}] [expr {($low + $high) / 2}]]
  }
}
set core_top [um [$core yMax]]
set regular_pairs {}
for {set y [expr {$core_bottom + 10}]} {$y + $pair_gap + 2 * $pair_width < $core_top - 5} {set y [expr {$y + $pair_pitch}]} {
  set clear 1
  foreach end $end_pairs {
    if {abs([lindex $end 1] - $y) < 14.0} {
      set clear 0
    }
  }
  if {$clear} {
    lappend regular_pairs $y
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
foreach y $regular_pairs {
  add_pdn_stripe -grid core -layer met5 -width $pair_width -spacing $pair_gap -pitch $pair_pitch \
    -offset [expr {$y - $core_bottom}] -starts_with POWER -number_of_straps 1 -extend_to_boundary
}
foreach end $end_pairs {
  lassign $end first y
  add_pdn_stripe -grid core -layer met5 -width $end_width -spacing $end_gap -pitch $pair_pitch \
    -offset [expr {round(($y - $core_bottom) * 200) / 200.0}] -starts_with $first -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The tooth grids put the vias from the tooth-end straps into the macros'
# met4 strips. Their halo over the routing gap keeps met4 stubs out of it.
set north_gap [expr {[um [$core yMax]] - [lindex $north 0 3]}]
set south_gap [expr {[lindex $south 0 2] - $core_bottom}]
define_pdn_grid -name north_teeth -macro -cells $sram -orient R90 -voltage_domains CORE \
  -halo [list 3 3 3 $north_gap] -grid_over_boundary
add_pdn_connect -grid north_teeth -layers {met4 met5}
define_pdn_grid -name south_teeth -macro -cells $sram -orient R270 -voltage_domains CORE \
  -halo [list 3 $south_gap 3 3] -grid_over_boundary
add_pdn_connect -grid south_teeth -layers {met4 met5}

pdngen

# via4 cuts on each macro's supply strips
proc via_cuts {net rect} {
  set cuts 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] ne "met4"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
        continue
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
    }
  }
  return $cuts
}

set unfed 0
foreach inst [srams] {
  set counts {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {vccd1 vssd1}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "met4"} {
        continue
      }
      set cuts [via_cuts [[$iterm getNet] getName] $rect]
      lappend counts [format "%s@%.1f:%d" $name [um [$rect yMin]] $cuts]
      if {$cuts == 0} {
        incr unfed
      }
    }
  }
  puts [format "pdn: %-18s %s" [$inst getName] [join $counts "  "]]
}
if {$unfed} {
  error "pdn: $unfed macro supply strips have no via4 to the grid"
}

# tooth-end straps joined to the met4 straps of every channel
proc channel_joins {net low high openings} {
  set joined {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$wire getBlockVia] getBottomLayer] getName] ne "met4"} {
        continue
      }
      set x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set y [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      if {$y < $low || $y > $high} {
        continue
      }
      set index 0
      foreach opening $openings {
        if {$x > [lindex $opening 0] && $x < [lindex $opening 1] && $index ni $joined} {
          lappend joined $index
        }
        incr index
      }
    }
  }
  return [llength $joined]
}

foreach row [list $north $south] {
  set openings [list [list [expr {[lindex $row 0 0] - $channel}] [lindex $row 0 0]]]
  for {set column 0} {$column < 5} {incr column} {
    lappend openings [list [lindex $row $column 1] [lindex $row [expr {$column + 1}] 0]]
  }
  lappend openings [list [lindex $row 5 1] [um [$core xMax]]]
  foreach iterm [[lindex $row 0 4] getITerms] {
    set net [[$iterm getNet] getName]
    if {$net ni {VDD VSS}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "met4"} {
        continue
      }
      set joins [channel_joins $net [um [$rect yMin]] [um [$rect yMax]] $openings]
      puts [format "pdn: %s tooth-end strap at y %.2f joins met4 in %d of %d channels" \
        $net [um [$rect yMin]] $joins [llength $openings]]
      if {$joins < [llength $openings]} {
        incr unfed
      }
    }
  }
}
if {$unfed} {
  error "pdn: a tooth-end strap misses the met4 straps of a channel"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
write_def $build/pdn.def
