foreach lef $::env(LCS_LEFS) {
  read_lef $lef
}
foreach library $::env(LCS_LIBS) {
  read_liberty $library
}
read_def $::env(LCS_DEF)
read_spef $::env(LCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LCS_SDC)

# worst slack of each clock and delay, of each port, and the endpoints that nothing constrains
set out [open $::env(LCS_SLACKS) w]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $out [format "%s %s %.4f" $name $delay [get_property $path slack]]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $paths]} {
      puts $out [format "port:%s %s %.4f" [get_full_name $port] $delay [get_property [lindex $paths 0] slack]]
    }
  }
}
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
puts $out "unconstrained [regexp -all -line {^\s+\S} $unconstrained]"
close $out
puts "sdc_slacks: $::env(LCS_SDC) timed into $::env(LCS_SLACKS)"
