source [file dirname [info script]]/common.tcl

# A scratch layout that holds only the changed nets, each pin a met2 shape
# on top of its stub, and every other wire near them as a blockage. The
# router can then move nothing but the changed nets.
read_def $::env(LCS_ECO_SCRATCH)
make_kit_tracks
set_routing_layers -signal met2-met4 -clock met3-met4
# the held wires take most of the capacity that the global router counts, so it may
# end over capacity and the detailed router settles the routes
global_route -allow_congestion -congestion_report_file $build/scratch_congestion.rpt
proc route_and_count {} {
  detailed_route -bottom_routing_layer met2 -top_routing_layer met4 -skip_antennas \
    -output_drc $::build/scratch_drc.rpt -droute_time_limit 1800 -verbose 1
  set violations 0
  if {[file exists $::build/scratch_drc.rpt]} {
    set report [open $::build/scratch_drc.rpt]
    while {[gets $report line] >= 0} {
      if {[regexp {^\s*violation type:} $line]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}

# A route that ends with violations among the changed nets is run again from
# where it stands, twice at most, since a new start often clears the last few.
set violations [route_and_count]
for {set round 1} {$violations && $round <= 2} {incr round} {
  puts "eco metal route: $violations router violations, routing again"
  set violations [route_and_count]
}
puts "eco metal route: $violations router violations in the scratch layout"
write_def $::env(LCS_ECO_SCRATCH_ROUTED)
# A route with violations left goes on to the finished layout, so that the
# sign-off judges it and the miss stands in its report; it is never a pass.
if {$violations} {
  puts "eco metal route: MISS: the changed nets do not route cleanly on met2 to met4"
}
