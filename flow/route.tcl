source [file dirname [info script]]/common.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)
# scan_en stays free, as in the tree stage, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign [reserve_eco_room] quantizer_cells penalty_registers
puts "route: free sites kept beside $quantizer_cells quantizer cells and $penalty_registers penalty registers"

# SRAM inputs
# The macro's input pins sit on met4, and a long met4 run that reaches one
# through a short met3 hop breaks the antenna rule in the sign-off check
# while the router's own check passes it, so these nets keep below met4.
set sram_inputs {}
foreach inst [srams] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sram_inputs [$net getName]
    }
  }
}
set_net_routing -layers met1-met3 [get_nets [lsort -unique $sram_inputs]]
puts "route: [llength [lsort -unique $sram_inputs]] SRAM input nets kept on met1 to met3"

# Nets of the spares and of the quantizers, whose cones a metal-only change
# rebuilds, keep to met2 and above, so that each of their pins is reached by
# its own short met1 stub and via. A change on met2 and above can then cut
# any of those pins from its net and join it to another.
set programmable {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] ||
      [string match {u_front.u_edge.g_quantizer\[*\].u_quantizer.*} [string map {\\ ""} [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set programmable [$net getName] 1
      }
    }
  }
}
set programmable [lsort [dict keys $programmable]]
set_net_routing -layers met2-met4 [get_nets $programmable]
set file [open $build/programmable_nets.txt w]
puts $file "# nets routed on met2 and above, one pin to each met1 stub; written by flow/route.tcl"
puts $file [join $programmable \n]
close $file
puts "route: [llength $programmable] nets of the spares and quantizers kept on met2 to met4"

# global route
# met5 carries only the supply straps, so signals stay on met1 to met4
set_routing_adjustments
# The router stops with an error where edges are short of real tracks;
# detailed routing on such a route only buries the problem in violations.
# Edges over the adjusted capacity alone still have free tracks.
proc routed_globally {} {
  if {[catch {global_route -congestion_report_file $::build/route_congestion.rpt} message]} {
    write_db $::build/route_overflow.odb
    error "route: global route overflows ($message), see $::build/route_congestion.rpt"
  }
  set gcells 0
  set tracks 0
  set report [open $::build/route_congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr gcells
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $report
  puts "route: $gcells gcell edges over the adjusted capacity by $tracks tracks"
  report_congestion $::build/route_congestion.rpt derated route
}
routed_globally

# incremental timing repair
estimate_parasitics -global_routing
puts "route: timing on global routes, before repair"
report_worst_slack -max
report_worst_slack -min
# Nets into the SRAMs' pins run the channels, where detailed routes read up to
# 20% more slew than the global routes, so slews are repaired with that margin.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15
# Hold buffers that drive an output port alone reach 0.84 ns of slew on its
# load, over the 0.75 ns limit, so slews are repaired once more. That repair
# also cuts every wire longer than 1,000 um: the sign-off's extraction read
# 0.90 ns of slew at the end of a 1,650 um feedthrough hop on met2 that this
# flow's extraction read at 0.60 ns, and a 1,600 um hop on met3 at 0.96 ns
# against 0.32 ns, while every hop of release 1.1 was under 980 um. The
# test_mode tree is repaired with its case analysis lifted, since a held port's
# nets carry no slew here, while the sign-off times them: a buf_4 of that tree
# drove 956 um of wire at 1.17 ns of slew by the sign-off.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -max_wire_length 1000
set_case_analysis 0 [get_ports test_mode]
puts "route: [remove_dead_trees] buffers and inverters of dead trees removed"
detailed_placement
global_route -end_incremental
check_placement
routed_globally

# antennas, with the SRAM inputs' gate area taken from the run-time LEF
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
puts "route: [check_antennas] nets break the antenna rules after repair on global routes"

estimate_parasitics -global_routing
puts "route: timing on global routes, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $build/route_drc.rpt -droute_time_limit 10800 -verbose 1

# slews on extracted wires
# A few nets into SRAM data pins deep in a pin channel read up to 0.9 ns of
# slew once extracted, against 0.6 ns on their global routes, so the
# extraction is repaired once more and the nets whose pins changed are
# routed again. The sign-off's extraction read one of them 10% higher than
# this one, hence the margin.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "route: unread line of the slew report: '$line'"
    }
  }
  return $pins
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# A repeater that a round adds can leave its own input net over the limit,
# so rounds go on while any pin is over, three at most.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set over [slew_violators]
puts "route: [llength $over] pins over the slew limit on extracted wires: [lrange $over 0 9]"
for {set round 1} {$round <= 3 && ($round == 1 || [llength $over])} {incr round} {
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 15
  detailed_placement
  global_route -end_incremental
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net])} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $build/route_drc.rpt -droute_time_limit 3600 -verbose 1
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  set over [slew_violators]
  puts "route: slew round $round, $rerouted nets routed again, [llength $over] pins over the limit: [lrange $over 0 9]"
}

# pins of the spares and quantizers, for the check of their stubs
set file [open $build/programmable_pins.txt w]
puts $file "# net, instance, pin and the pin's box in database units; written by flow/route.tcl"
foreach name $programmable {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $file [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $file

# report
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set report [open $build/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $report
}
set antennas [check_antennas -report_file $build/route_antennas.rpt]

set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
puts [format "route: %d router violations, %d antenna nets, %.0f um of signal wire" $violations $antennas [um $wire_length]]

write_db $build/route.odb
write_def $build/route.def

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
puts "route: timing on extracted wires"
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
