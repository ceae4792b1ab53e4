set picture [file normalize $::env(LCS_PICTURE)]
# narrower pictures leave out the standard cells, whose rows fall under
# a pixel
set width 1600
set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  [glob build/lcs/platform/sky130_sram_2kbyte_1rw1r_32x512_8*.lef]]
if {[info exists ::env(LCS_LEFS)]} {
  set lefs $::env(LCS_LEFS)
}

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LCS_DEF)

# layout
save_image -width $width \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $picture

if {![info exists ::env(LCS_CONGESTION)]} {
  return
}

# Each gcell over capacity becomes an obstruction, drawn in the colour of
# met3 (one track over), met4 (two or three) or met5 (four or more). The
# standard cells are taken out of this session so that the gcells show.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set gcells 0
set report [open $::env(LCS_CONGESTION)]
while {[gets $report line] >= 0} {
  regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
  if {![regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set over [expr {$usage - $capacity}]
  if {$over <= 0} {
    continue
  }
  set layer [expr {$over >= 4 ? "met5" : ($over >= 2 ? "met4" : "met3")}]
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
  incr gcells
}
close $report
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "layout_picture: $gcells gcells over capacity"
save_image -width $width \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  [file rootname $picture]_congestion.png
