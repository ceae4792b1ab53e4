source [file dirname [info script]]/common.tcl

read_db $build/place.odb
read_sdc $::env(LCS_SDC)
# scan_en is left free here, so that the shift paths along the chains get their hold repair
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign [reserve_eco_room] quantizer_cells penalty_registers
puts "cts: free sites kept beside $quantizer_cells quantizer cells and $penalty_registers penalty registers"

# clock gates beside their registers
# A gate that clocks hundreds of registers sits over a deep branch, so the
# builder clocks it about 2 ns before its registers, and its enable path
# loses that much to skew. Such a gate is copied, with the same enable,
# test enable and clock, once for every cluster of up to 24 of its
# registers, and each copy stands at its cluster's middle and is clocked at
# the leaf level. Clusters come from halving the registers along the
# longer side of their spread until each is small enough.
set gate_limit 24

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  # a branch gate clocks gates, not registers, and stands whole at the middle of its sinks
  if {[string match *u_branch_gate* [$gate getName]]} {
    set x [expr {[tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] / 2 + [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]] / 2}]
    set y [expr {[tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]] / 2 + [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]] / 2}]
    $gate setLocation [dbu $x] [dbu $y]
    continue
  }
  if {[llength $sinks] <= $gate_limit} {
    continue
  }
  incr split_gates
  set clusters [split_sinks $sinks $gate_limit]
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 1}]] / 2 + [tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 1}]] / 2}]
    set y [expr {[tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 2}]] / 2 + [tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 2}]] / 2}]
    if {$index == 0} {
      $gate setLocation [dbu $x] [dbu $y]
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    incr gate_copies
    incr index
  }
}
global_connect
puts "cts: $split_gates clock gates with more than $gate_limit registers split, $gate_copies copies added"

set die [$block getDieArea]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set quarter [expr {($die_east - $die_west) / 4}]

# SRAM port gates at the macros' clock pins
# A gate on the spine face stands beside its pin. clk1 sits at the core edge
# end of the port 1 face, in a pin channel that holds only buffers, so that
# gate stands at the channel's spine end and its clock runs the channel as
# the pin's branch did.
set port_gates 0
foreach gate [$block getInsts] {
  if {![string match *u_port?_gate* [$gate getName]] || ![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      set sink $iterm
    }
  }
  set macro [[$sink getInst] getBBox]
  set pin [$sink getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set north_row [expr {[$macro yMin] + [$macro yMax] > [$die yMin] + [$die yMax]}]
  set spine_y [expr {$north_row ? [$macro yMin] - $height - [dbu 2] : [$macro yMax] + [dbu 2]}]
  set edges [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
    [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
  switch -- [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west {set x [expr {[$macro xMin] - $width - [dbu 2]}]; set y $spine_y}
    east {set x [expr {[$macro xMax] + [dbu 2]}]; set y $spine_y}
    default {set x [expr {$x - $width / 2}]; set y $spine_y}
  }
  $gate setLocation $x $y
  incr port_gates
}
puts "cts: $port_gates SRAM port gates moved to their clock pins or channel ends"

# trunk
# A balanced trunk of four levels runs along the middle of the spine from the
# west pin, and each of its four taps takes the clock pins of one quarter of
# the die, SRAMs included, so that the builder grows only the branches. Each
# leg is a single hop: a clkbuf_16 stage costs about 0.35 ns at ss, more than
# the slow slew of a long hop does, and repeaters every 400 um raised the
# mean insertion by 0.65 ns.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clk_net [[$block findBTerm clk] getNet]
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set sinks [$clk_net getITerms]
set root_net [trunk_net clk_spine_root]
set centre_net [trunk_net clk_spine_centre]
trunk_buffer clk_trunk_root [expr {$die_west + 20}] $middle $clk_net $root_net
trunk_buffer clk_trunk_centre [expr {$die_west + 2 * $quarter}] $middle $root_net $centre_net
set tap_nets {}
foreach half {0 1} {
  set half_net [trunk_net clk_spine_half$half]
  trunk_buffer clk_trunk_half$half [expr {$die_west + (2 * $half + 1) * $quarter}] $middle $centre_net $half_net
  foreach side {0 1} {
    set tap [expr {2 * $half + $side}]
    set tap_net [trunk_net clk_tap$tap]
    trunk_buffer clk_trunk_tap$tap [expr {$die_west + ($tap + 0.5) * $quarter}] $middle $half_net $tap_net
    lappend tap_nets $tap_net
  }
}
set_dont_touch [get_cells clk_trunk_*]
set_dont_touch [get_nets clk_spine_*]

foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set tap [expr {min(3, max(0, int(($x - $die_west) / $quarter)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
}
detailed_placement

# The builder balances the gated branches against the free ones only
# coarsely and spends skew on timing unless it is bounded, so the bound
# keeps the port registers near the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.15 \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
report_cts


# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# registers behind the ports, through logic but not through other registers or clock gates
proc port_registers {} {
  set block [ord::get_db_block]
  set skip {clk pclk rst_n presetn scan_en test_mode}
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $output} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[$inst findITerm Q] ne "NULL"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] != $output && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# port registers and SRAM clock pins against the mean arrival of the clk registers
proc report_arrivals {} {
  set registers [port_registers]
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_name ""
    foreach name $registers {
      set arrival [clock_arrival [get_pins "[string map {\\ \\\\} $name]/CLK"] $corner]
      if {$arrival ne "" && abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name $name
      }
    }
    puts [format "cts: %d port registers at %s, mean clk arrival %.3f ns, furthest %+.3f ns at %s" \
      [llength $registers] $corner $mean $worst $worst_name]
    if {abs($worst) > 0.3} {
      puts "cts: a port register is over 0.3 ns from the mean arrival"
    }
    set offsets {}
    foreach inst [srams] {
      foreach pin {clk0 clk1} {
        set arrival [clock_arrival [get_pins "[$inst getName]/$pin"] $corner]
        if {$arrival ne ""} {
          lappend offsets [format %+.3f [expr {$arrival - $mean}]]
        }
      }
    }
    puts "cts: SRAM clock pins at $corner against the mean, ns: [lsort -real $offsets]"
  }
}

proc report_tree {title} {
  puts "cts: $title"
  foreach corner {ss ff} {
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_arrivals
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
report_tree "after the tree"

# repair at both corners
# Hold is padded to 0.15 ns because extracted wires and sign-off's own
# corners have read the fast corner's hold worse than these estimates.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15
puts "cts: [remove_dead_trees] buffers and inverters of dead trees removed"
detailed_placement
check_placement

estimate_parasitics -placement
report_tree "after repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators

write_db $build/cts.odb
write_def $build/cts.def
