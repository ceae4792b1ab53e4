source [file dirname [info script]]/common.tcl

read_def $::env(LCS_ECO_SPLICED)
make_kit_tracks
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# timing on the extracted wires
proc slack {args} {
  with_output_to_variable text {{*}$args}
  if {![regexp {(-?[\d.]+(e[-+]?\d+)?)\s*$} [string trim $text] -> value]} {
    error "eco metal finish: no figure in '$text' of $args"
  }
  return $value
}

extract_parasitics -for_timing -ext_model_file $rules
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -violators
puts [format "eco metal finish: worst setup %.3f ns, tns %.3f ns, worst hold %.3f ns, tns %.3f ns" \
  [slack report_worst_slack -max] [slack report_tns -max] [slack report_worst_slack -min] [slack report_tns -min]]

# the changed paths, before and after, at both corners
set file [open $::env(LCS_ECO_CHANGED)]
set changed {}
while {[gets $file line] >= 0} {
  if {![string match #* $line]} {
    lappend changed [lindex [split $line \t] 0]
  }
}
close $file
set changed [lsort -unique $changed]
set pins {}
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach corner {ss ff} {
  puts "eco metal finish: worst paths through the changed nets at $corner"
  report_checks -path_delay max -corner $corner -through [get_pins $pins] -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -through [get_pins $pins] -group_path_count 3 -format end
}

# checks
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
puts "eco metal finish: $violations router violations, $antennas antenna nets"
# the layout is written either way, for the sign-off to judge
if {$violations || $antennas} {
  puts "eco metal finish: MISS: the layout breaks the router's rules or the antenna rules"
}

write_db $build/finish.odb
write_def $build/finish.def
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_verilog -remove_cells [concat $decap_cells $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $build/finish.v
# the extractor keeps no parasitics of a layout whose nets touch; the miss is
# then reported and the checks that read finish.spef fail on its absence
if {[catch {extract_parasitics -ext_model_file $rules; write_spef $build/finish.spef} message]} {
  file delete -force $build/finish.spef
  puts "eco metal finish: MISS: no parasitics written: $message"
}
