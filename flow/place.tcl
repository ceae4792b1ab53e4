source [file dirname [info script]]/common.tcl

read_db $build/pdn.odb
read_sdc $::env(LCS_SDC)

# 5% OCV, and 10% more on the SRAM's typical arcs
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]

set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign [reserve_eco_room] quantizer_cells penalty_registers
puts "place: free sites kept beside $quantizer_cells quantizer cells and $penalty_registers penalty registers"

# target density a tenth over the cells' share of the unblocked rows
set block [ord::get_db_block]
set free_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    set cover [$blockage getBBox]
    set dx [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
    set dy [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set free_rows [expr {$free_rows + $area}]
}
set movable 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set movable [expr {$movable + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.9, max(0.6, $movable / $free_rows + 0.1))}]
puts [format "place: cells take %.1f%% of the free rows, target density %.2f" [expr {100 * $movable / $free_rows}] $density]

global_placement -timing_driven -density $density

# scan chains by location, after a first global placement
source [file dirname [info script]]/scan_stitch.tcl

# every tie load gets a tie cell of its own beside it, since one tie cell
# shared across the die gave its loads slews of 0.9 ns at sign-off
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# spare cells, fixed before the design's cells are legalized
source [file dirname [info script]]/spares.tcl

# A buffer on every switching port, which later repairs keep. The feedthrough
# registers stand at their own pins, and buffers there crowd the blocked
# column and push logic into the edge strip, so those ports keep none.
buffer_ports -inputs -outputs
set feedthrough_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ft_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend feedthrough_buffers [[$iterm getInst] getName]
    }
  }
}
if {[llength $feedthrough_buffers]} {
  remove_buffers {*}$feedthrough_buffers
}
puts "place: [llength $feedthrough_buffers] feedthrough port buffers taken out"

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on placed wires; the edge window's adder chains miss by about 0.5 ns without it
estimate_parasitics -placement
puts "place: timing at ss_100C_1v60 with ideal clocks, before setup repair"
report_worst_slack -max
report_tns
# the specification's placed-slack target reads this figure
set placed_slack [open $build/place_slack.txt w]
puts $placed_slack [format "worst_setup_slack_before_repair_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $placed_slack
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
repair_timing -setup

puts "place: [remove_dead_trees] buffers and inverters of dead trees removed"

detailed_placement
check_placement

# report
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
report_design_area
puts [format "place: %d cells, %.0f um2, %.1f%% of the row area" $cells $cell_area [expr {100 * $cell_area / $row_area}]]

estimate_parasitics -placement
puts "place: timing at ss_100C_1v60 with ideal clocks"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}

write_db $build/place.odb
write_def $build/place.def

# the flow's capacity adjustments; the clock is left out until it is a tree
set_routing_adjustments
file delete $build/place_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $build/place_congestion.rpt
report_congestion $build/place_congestion.rpt derated place
