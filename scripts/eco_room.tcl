# room for the ECO cells beside each change, on a placed or finished DEF
set platform $::env(LCS_PLATFORM)
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef [glob $platform/sky130_sram_2kbyte_1rw1r_32x512_8*.lef]
read_def $::env(LCS_DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set reach 30.0

set groups {
  quantizers {^u_front\.u_edge\.g_quantizer\[\d+\]\.u_quantizer\.}
  {step penalty registers} {^(u_regfile\.cfg_(step_penalty|flat_cost)|u_front\.u_framer\.frame_step_penalty|u_search\.u_sequencer\.[a-z_]*penalty)\[\d+\]\$}
}

# cells on a grid of 10 um bins, so that each group looks at its bins only
set bin 10.0
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  set kind [expr {[regexp {__(fill|decap)_} [$master getName]] ? "spare" : "cell"}]
  dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y $area $kind [$inst getName]]
}

set failures 0
dict for {label pattern} $groups {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend members [list [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]]
    }
  }
  if {![llength $members]} {
    puts "FAIL  $label: no cells match"
    incr failures
    continue
  }
  set seen [dict create]
  set cells 0.0
  set spare 0.0
  foreach member $members {
    lassign $member mx my
    for {set bx [expr {int(($mx - $reach) / $bin)}]} {$bx <= int(($mx + $reach) / $bin)} {incr bx} {
      for {set by [expr {int(($my - $reach) / $bin)}]} {$by <= int(($my + $reach) / $bin)} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          continue
        }
        foreach entry [dict get $bins "$bx $by"] {
          lassign $entry x y area kind name
          if {[dict exists $seen $name] || hypot($x - $mx, $y - $my) > $reach} {
            continue
          }
          dict set seen $name 1
          if {$kind eq "spare"} {
            set spare [expr {$spare + $area}]
          } else {
            set cells [expr {$cells + $area}]
          }
        }
      }
    }
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set total [expr {$cells + $spare}]
  puts [format "room  %s: %d cells at x %.0f to %.0f, y %.0f to %.0f um; within %.0f um cells take %.0f um2 and fill and decap %.0f um2 (%.0f%% of the placed area there)" \
    $label [llength $members] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $reach $cells $spare \
    [expr {$total > 0 ? 100 * $spare / $total : 0}]]
}
exit [expr {$failures ? 1 : 0}]
