source [file dirname [info script]]/common.tcl

read_verilog $::env(LCS_NETLIST)
link_design lcs

# scan flops from the start, so the outline counts their area
source [file dirname [info script]]/scan_replace.tcl

set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $sram]

# synthesized standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: standard-cell area %.0f um2 in %d instances" $cell_area [llength [$block getInsts]]]

# floorplan figures
# Three ways of narrowing the die at the same fill: a channel of its own west
# of the first tooth (a), or the feedthrough column serving as that channel,
# with channels of eight tiles (b) or of seven tiles and an east end channel
# of five (c), since the end channels carry the pins of one tooth face only.
set variant a
if {[info exists ::env(LCS_FLOORPLAN)] && $::env(LCS_FLOORPLAN) ne ""} {
  set variant $::env(LCS_FLOORPLAN)
}
switch $variant {
  a { set channel_tiles 7; set east_tiles 7; set west_tiles 7 }
  b { set channel_tiles 8; set east_tiles 8; set west_tiles 0 }
  c { set channel_tiles 7; set east_tiles 5; set west_tiles 3 }
  default { error "floorplan: no variant $variant" }
}
set fill 0.54
set edge_gap 15.0
set spine_halo 5.44
set site_width 0.46
set row_height 2.72
set margin_x [expr {6 * $site_width}]
set margin_y [expr {2 * $row_height}]
set halo_x 3.0

# a tooth is the SRAM turned by 90 degrees
set tooth_width [um [$sram_master getHeight]]
set tooth_height [um [$sram_master getWidth]]

# Global-route tiles are 15 met2 pitches. Each tooth's east and west
# faces stand the same small step outside a tile line, so the tiles that
# hold its data pins stay mostly free.
set tile 6.9
set tooth_tiles [expr {int(floor($tooth_width / $tile))}]
set face_step [expr {($tooth_width - $tooth_tiles * $tile) / 2.0}]
set tooth_pitch [expr {$tooth_tiles + $channel_tiles}]
set channel [expr {$channel_tiles * $tile - 2 * $face_step}]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The APB pins take the west end of the south edge, and the bus pins follow
# them east on every met2 track. The column reaches 4 um past the bus on
# each side, as far as its register stages, and the first tooth's west face
# then stands a channel, or where the column serves as the channel, on the
# next tile line (b) or three tiles further east (c).
set apb_pins [concat pclk presetn [ports_like {apb_p*}]]
set pin_pitch 0.46
set apb_west [on_track [expr {$margin_x + 2}] 0.23 $pin_pitch]
set apb_east [expr {$apb_west + ([llength $apb_pins] - 1) * $pin_pitch}]
set bus_width [llength [ports_like {ft_in\[*}]]
set bus_west [on_track [expr {$apb_east + 4}] 0.23 $pin_pitch]
set bus_east [expr {$bus_west + ($bus_width - 1) * $pin_pitch}]
set column_margin 4.0
set feedthrough_west [expr {$bus_west - $column_margin}]
set feedthrough_east [expr {$bus_east + $column_margin}]
set feedthrough_width [expr {$feedthrough_east - $feedthrough_west}]
set first_line [expr {int(ceil(($feedthrough_east + $face_step) / $tile)) + $west_tiles}]
set teeth_west [expr {$first_line * $tile - $face_step}]
set teeth_east [expr {$teeth_west + 5 * $tooth_pitch * $tile + $tooth_width}]
set east_channel [expr {$east_tiles * $tile - 2 * $face_step}]
set core_right [snap_up [expr {$teeth_east + $east_channel}] $margin_x $site_width]
set die_width [expr {$core_right + $margin_x}]
set core_width [expr {$core_right - $margin_x}]
set band_west [expr {$west_tiles == $channel_tiles ? $teeth_west - $channel : $feedthrough_east}]
set band_width [expr {$core_right - $band_west}]

# The teeth's data pins sit 0.19 um past a 0.68 um step along each long
# face, so a bottom edge 0.15 um past a met3 track puts every one of them on
# a track. The face toward the spine stands 0.8 to 1.5 um inside the tile
# that it shares with the spine, which keeps that tile, at the port 0
# control pins and the channel mouths, mostly free. A tooth is exactly 99
# tiles long, so its other end covers most of its tile at the core edge.
proc tooth_bottom_fits {bottom row} {
  set tile [expr {round($::tile * 1000)}]
  if {$row eq "north"} {
    set inside [expr {$tile - round($bottom * 1000) % $tile}]
  } else {
    set inside [expr {round(($bottom + $::tooth_height) * 1000) % $tile}]
  }
  set past_track [expr {round($bottom * 1000 - 150) % 680}]
  return [expr {$inside >= 800 && $inside <= 1500 && $past_track == 0}]
}

proc tooth_bottom_near {start direction row} {
  set bottom [expr {round($start * 200) / 200.0}]
  while {![tooth_bottom_fits $bottom $row]} {
    set bottom [expr {$bottom + $direction * 0.005}]
  }
  return $bottom
}

# The keep-out of a row of teeth is its band from the core edge to the
# spine-side halo, channels included. The tallest core whose free area the
# cells still fill to 54% is taken, in whole rows from the die's corner,
# where the router puts them.
set south_bottom [tooth_bottom_near [expr {$margin_y + $edge_gap}] 1 south]
set core_bottom [expr {floor(($south_bottom - $edge_gap) / $row_height + 1e-9) * $row_height}]
proc outline {rows} {
  global core_bottom row_height edge_gap tooth_height spine_halo band_width core_width south_bottom
  global north_bottom core_top gap_south gap_north free
  set north_bottom [tooth_bottom_near [expr {$core_bottom + $rows * $row_height - $edge_gap - $tooth_height}] -1 north]
  set core_top [expr {$core_bottom + int(ceil(($north_bottom + $tooth_height + $edge_gap - $core_bottom) / $row_height - 1e-9)) * $row_height}]
  set gap_south [expr {$south_bottom - $core_bottom}]
  set gap_north [expr {$core_top - $north_bottom - $tooth_height}]
  set keep [expr {$band_width * (2 * ($tooth_height + $spine_halo) + $gap_south + $gap_north)}]
  set free [expr {$core_width * ($core_top - $core_bottom) - $keep}]
  return $free
}

set rows [expr {int(ceil(($cell_area / $fill / $core_width + 2 * ($tooth_height + $edge_gap + $spine_halo + $tile) * $band_width / $core_width) / $row_height))}]
while {$cell_area < $fill * [outline $rows]} {
  incr rows -1
}
puts [format "floorplan: at 54%% the netlist takes a core of %.2f um, with %.1f%% fill" \
  [expr {$core_top - $core_bottom}] [expr {100 * $cell_area / $free}]]

# The outline is fixed at RTL freeze: the frozen netlist's core height is
# kept, and a netlist that no longer fills it to 54 to 58% stops the flow.
set frozen_rows 666
set fill_limit 0.58
if {$frozen_rows > 0} {
  outline $frozen_rows
  if {$cell_area < $fill * $free || $cell_area > $fill_limit * $free} {
    error [format "floorplan: the netlist fills the frozen core of %d rows to %.1f%%, outside 54 to 58%%" \
      $frozen_rows [expr {100 * $cell_area / $free}]]
  }
  set rows $frozen_rows
}
set die_height [expr {$core_top + $core_bottom}]
set halo_y $spine_halo

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_bottom $core_right $core_top] \
  -site unithd

set core [$block getCoreArea]
if {abs([um [$core yMin]] - $core_bottom) > 0.001 || abs([um [$core yMax]] - $core_top) > 0.001} {
  error "floorplan: the core was moved to [um [$core yMin]] [um [$core yMax]]"
}

make_kit_tracks

# teeth west to east, port 0's control face toward the spine
set north_teeth {u_ptr0 u_ptr1 u_cost1 u_ptr4 u_ptr5 u_cost3}
set south_teeth {u_cost0 u_ptr2 u_ptr3 u_cost2 u_ptr6 u_ptr7}
for {set column 0} {$column < 6} {incr column} {
  set x [expr {($first_line + $column * $tooth_pitch) * $tile - $face_step}]
  set x [expr {round($x * 200) / 200.0}]
  foreach bank [list [lindex $north_teeth $column] [lindex $south_teeth $column]] \
          y [list $north_bottom $south_bottom] orientation {R90 R270} {
    set inst [sram_named $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# No rows at the teeth, in their spine-side halo or in the routing gaps
# between the teeth and the core edge. The column keeps its rows up to the
# core edge for the register stages.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

set row_min_width 14.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [um [$box yMin]]
  set high [um [$box yMax]]
  if {$low < $south_bottom - 0.001 || $high > $north_bottom + $tooth_height + 0.001} {
    set west [um [$box xMin]]
    set east [um [$box xMax]]
    if {$east <= $band_west} {
      continue
    }
    set keep_east [expr {floor(($band_west - $halo_x - $margin_x) / $site_width) * $site_width + $margin_x}]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {int(round(($keep_east - $west) / $site_width))}]
    if {$sites * $site_width >= $row_min_width} {
      odb::dbRow_create $block $name $site [dbu $west] [dbu $low] $orientation HORIZONTAL $sites [dbu $site_width]
    }
  }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# The first feedthrough stage stands under the north pins and the second
# over the south pins, so the whole cycle between them covers the run. The
# registers fill their band to 35%, which leaves room for a hold buffer on
# each input: the north stage's clock arrives late, far from the trunk, and
# at half the band's area hold repair found no room for them.
proc bus_stage {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  error "no register on $port"
}

foreach side {north south} ports [list [ports_like {ft_in\[*}] [ports_like {ft_out\[*}]] {
  set registers [lmap port $ports {bus_stage $port}]
  set area 0.0
  foreach register $registers {
    set master [$register getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set depth [expr {max(40.0, ceil($area / (0.35 * $feedthrough_width) / $row_height) * $row_height)}]
  set stage_depth($side) $depth
  if {$side eq "north"} {
    set box [list $feedthrough_west [expr {$core_top - $depth}] [expr {$feedthrough_west + $feedthrough_width}] $core_top]
  } else {
    set box [list $feedthrough_west $core_bottom [expr {$feedthrough_west + $feedthrough_width}] [expr {$core_bottom + $depth}]]
  }
  set region [odb::dbRegion_create $block feedthrough_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region feedthrough_$side]
  foreach register $registers {
    $group addInst $register
  }
  puts [format "floorplan: feedthrough stage %s: %d registers in %.1f x %.1f um" $side [llength $registers] $feedthrough_width $depth]
}

# The bus takes most of the column's vertical tracks, so the column between
# the two stages takes repeaters only, and so does the strip under the APB
# pins west of it, whose logic would otherwise wire across the column. A
# partial blockage would serve better, but the placer treats it as a full
# one and the taps under it then fail the placement check.
create_blockage -region [list $margin_x [expr {$core_bottom + $stage_depth(south)}] \
  $feedthrough_east [expr {$core_top - $stage_depth(north)}]] -soft

# The placer would fill the channels with logic whose wires then crowd
# the mouths, so soft blockages leave the channels to repair buffers, and
# reach 15 um into the spine to keep the mouths thin.
set spine_bottom [expr {$south_bottom + $tooth_height}]
set spine_top $north_bottom
set mouth_depth 15.0
for {set opening 0} {$opening < 7} {incr opening} {
  set east [expr {$teeth_west + $opening * $tooth_pitch * $tile}]
  set west [expr {$east - $channel}]
  if {$opening == 0} {
    set west $band_west
  }
  if {$opening == 6} {
    set west $teeth_east
    set east $core_right
  }
  create_blockage -region [list $west $core_bottom $east [expr {$spine_bottom + $mouth_depth}]] -soft
  create_blockage -region [list $west [expr {$spine_top - $mouth_depth}] $east $core_top] -soft
}

# pins
proc place_pin_row {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set layer met3; set location [list 0 [on_track $along 0.34 0.68]] }
      east  { set layer met3; set location [list $::die_width [on_track $along 0.34 0.68]] }
      south { set layer met2; set location [list [on_track $along 0.23 0.46] 0] }
      north { set layer met2; set location [list [on_track $along 0.23 0.46] $::die_height] }
    }
    set size {0.14 1.2}
    if {$layer eq "met3"} {
      set size {1.2 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# A-line stream, north to south in sample order, clock and reset at mid
# height, beside the edge unit at the west end of the spine
set west_top [expr {$spine_top - $mouth_depth}]
set west_bottom [expr {$spine_bottom + $mouth_depth}]
set west_pins [concat \
  [lrange [ports_like {aline_tdata\[*}] 0 63] \
  aline_tvalid aline_tlast aline_tuser clk rst_n aline_tready \
  [lrange [ports_like {aline_tdata\[*}] 64 127]]
place_pin_row $west_pins west $west_top $west_bottom

set middle [expr {$die_height / 2}]
set contour_pins [concat contour_valid contour_ready [ports_like {contour_data\[*}]]
place_pin_row $contour_pins east [expr {$middle + 5.44}] [expr {$middle + 5.44 + 2.72 * ([llength $contour_pins] - 1)}]
set test_pins [concat scan_en test_mode [ports_like {scan_in\[*}] [ports_like {scan_out\[*}]]
place_pin_row $test_pins east [expr {$middle - 5.44}] [expr {$middle - 5.44 - 2.72 * ([llength $test_pins] - 1)}]

# the bus runs straight through the column, bit 0 westmost, east of the APB pins
place_pin_row [ports_like {ft_in\[*}] north $bus_west $bus_east
place_pin_row [ports_like {ft_out\[*}] south $bus_west $bus_east
place_pin_row $apb_pins south $apb_west $apb_east

# summary
puts [format "floorplan: variant %s, die %.2f x %.2f um (%.3f mm2, aspect %.3f), core %.2f %.2f %.2f %.2f" \
  $variant $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $margin_x $core_bottom $core_right $core_top]
puts [format "floorplan: APB pins %.2f to %.2f, bus %.2f to %.2f, feedthrough column %.2f to %.2f, teeth from %.2f" \
  $apb_west $apb_east $bus_west $bus_east $feedthrough_west $feedthrough_east $teeth_west]
puts [format "floorplan: channels %.2f, east end channel %.2f, band from %.2f, edge gaps south %.2f north %.2f, spine %.2f to %.2f" \
  $channel $east_channel $band_west $gap_south $gap_north $spine_bottom $spine_top]
puts [format "floorplan: free area %.0f um2, cells fill %.1f%% of it" $free [expr {100 * $cell_area / $free}]]
foreach inst [srams] {
  set box [$inst getBBox]
  puts [format "floorplan: %-18s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
