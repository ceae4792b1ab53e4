set side $::env(LCS_SIDE)

# design: the routed layout, or the timing model in a wrapper
if {$side eq "flat"} {
  foreach lef $::env(LCS_LEFS) {
    read_lef $lef
  }
  foreach library $::env(LCS_LIBS) {
    read_liberty $library
  }
  read_def $::env(LCS_DEF)
  read_spef $::env(LCS_SPEF)
} else {
  read_liberty $::env(LCS_MODEL)
  read_verilog $::env(LCS_WRAPPER)
  link_design lcs_wrapper
}

# The clocks, held test pins and derates are those of the mode's own
# constraints. The model's arcs carry no derate of their own, so the top's
# derate is set on them as well, except the SRAM's, which lies inside.
set sdc [open $::env(LCS_SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_case_analysis|set_timing_derate)\s} $line]} {
    if {$side eq "model" && [string match *get_lib_cells* $line]} {
      continue
    }
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]

# ports against their own clock, with no external delay
set pclk_ports {apb_* presetn scan_in[15] scan_out[15]}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  set clock clk
  foreach pattern $pclk_ports {
    if {[string match $pattern $name]} {
      set clock pclk
    }
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
set_load $::env(LCS_LOAD) [all_outputs]

# worst slack of every port
set out [open $::env(LCS_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $paths]} {
      puts $out [format "%s %s %.4f" $name $delay [get_property [lindex $paths 0] slack]]
    } else {
      puts $out "$name $delay none"
    }
  }
}
close $out
puts "view_slacks: $side slacks written to $::env(LCS_SLACKS)"
