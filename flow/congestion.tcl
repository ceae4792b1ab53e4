source [file dirname [info script]]/common.tcl

# A placed or routed stage against every real track that the power grid
# and the macros leave, with no share kept for pin access.
set stage $::env(LCS_STAGE)
read_db $build/$stage.odb
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}
file delete $build/${stage}_congestion_raw.rpt
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $build/${stage}_congestion_raw.rpt
report_congestion $build/${stage}_congestion_raw.rpt raw $stage
