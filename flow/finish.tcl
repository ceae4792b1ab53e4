source [file dirname [info script]]/common.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# fill: decap in every gap of three sites or more, plain fill in the rest
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# checks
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

# The chains as stitched, after every repair: each scan input comes from
# the flop before it (or scan_in) and each scan enable from scan_en, through
# buffers and an even number of inverters only.
proc driver_through_buffers {iterm} {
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
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port [lindex $ports 0]" $inverted]
    }
    set inst [$driver getInst]
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [[$input getMTerm] getName] : [continue]}}]
    set output [[$driver getMTerm] getName]
    if {$inputs ne "A" || $output ni {X Y}} {
      return [list "[$inst getName]/$output" $inverted]
    }
    if {$output eq "Y"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list unconnected $inverted]
}

set broken 0
set links 0
set chain_file [open $build/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name
  set inst [$block findInst $name]
  if {$position == 0} {
    set expected "port scan_in\[$chain\]"
  }
  if {$inst eq "NULL" || [driver_through_buffers [$inst findITerm SCD]] ne [list $expected 0] ||
      [driver_through_buffers [$inst findITerm SCE]] ne [list "port scan_en" 0]} {
    incr broken
    puts "finish: scan chain $chain broken at position $position, $name"
  }
  if {$inst ne "NULL"} {
    set expected "[$inst getName]/Q"
  }
  incr links
}
close $chain_file
puts "finish: $links scan links checked, $broken broken"

set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {kind pattern} {decap *__decap_* fill *__fill_* tap *__tapvpwrvgnd_* diode *__diode_*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}
dict for {kind count} $counts {
  puts "finish: $count $kind cells"
}
puts "finish: $violations router violations, $antennas antenna nets"
if {$violations || $antennas || $broken} {
  error "finish: the layout breaks the router's rules, the antenna rules or a scan chain"
}

write_db $build/finish.odb
write_def $build/finish.def
write_verilog -remove_cells [concat $decap_cells $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $build/finish.v

# hand-off parasitics, after the database is written
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/finish.spef
