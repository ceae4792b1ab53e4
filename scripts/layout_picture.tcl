set picture [file normalize $::env(LCS_PICTURE)]
# narrower pictures leave out the standard cells, whose rows fall under
# a pixel
set width 1600
if {[info exists ::env(LCS_LEFS)]} {
  set lefs $::env(LCS_LEFS)
} else {
  set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    [glob build/lcs/platform/sky130_sram_2kbyte_1rw1r_32x512_8*.lef]]
}

# congestion report
# Each record holds the type, the nets, the usage against the derated
# capacity summed over the layers, and the gcell. Any other line stops the
# script, so that a changed format cannot give an empty map.
set report_file $::env(LCS_CONGESTION)
if {![file exists $report_file]} {
  error "layout_picture: no congestion report $report_file"
}
set edges {}
set report [open $report_file]
set number 0
set expected type
while {[gets $report line] >= 0} {
  incr number
  if {$expected eq "type" && [regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> kind]} {
    set expected srcs
  } elseif {$expected eq "srcs" && [regexp {^\s+srcs:( \S+)*$} $line]} {
    set expected comment
  } elseif {$expected eq "comment" && [regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:-?\d+$} $line -> capacity usage]} {
    set expected bbox
  } elseif {$expected eq "bbox" && [regexp {^\s+bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer \S+$} $line -> x1 y1 x2 y2]} {
    lappend edges [list $x1 $y1 $x2 $y2 [expr {$usage - $capacity}]]
    set expected type
  } else {
    error "layout_picture: $report_file line $number not read (expected $expected): $line"
  }
}
close $report
if {$expected ne "type"} {
  error "layout_picture: $report_file ends inside a record"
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

# regions of the floorplan, as the flow splits its congestion figures
set block [ord::get_db_block]

proc microns {box} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $scale}}]
}

lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set middle [expr {($core_y1 + $core_y2) / 2}]
set spine_bottom $core_y1
set spine_top $core_y2
set north_teeth {}
set south_teeth {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tooth [microns [$inst getBBox]]
  if {[lindex $tooth 3] < $middle} {
    lappend south_teeth $tooth
    set spine_bottom [expr {max($spine_bottom, [lindex $tooth 3])}]
  } else {
    lappend north_teeth $tooth
    set spine_top [expr {min($spine_top, [lindex $tooth 1])}]
  }
}
set north_teeth [lsort -real -index 0 $north_teeth]
set south_teeth [lsort -real -index 0 $south_teeth]
lassign [microns [lindex [[$block findRegion feedthrough_north] getBoundaries] 0]] column_west - column_east

# pin channels, east of the column and between the teeth of each row
set channels {}
foreach row {north south} {
  set y1 [expr {$row eq "north" ? $spine_top : $core_y1}]
  set y2 [expr {$row eq "north" ? $core_y2 : $spine_bottom}]
  set west $column_east
  foreach tooth [set ${row}_teeth] {
    lappend channels [list $row $west $y1 [lindex $tooth 0] $y2]
    set west [lindex $tooth 2]
  }
  lappend channels [list $row $west $y1 $core_x2 $y2]
}

# dimmed base
# The layers are hidden, so cells and macros show as gray outlines without
# wires. The area is the die, which gives a linear scale in both axes.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}
set base [file rootname $picture]_congestion_base.png
save_image -width $width -area [list $die_x1 $die_y1 $die_x2 $die_y2] {*}$hidden $base
lassign [exec -ignorestderr convert $base -format {%w %h} info:] image_width image_height
set x_scale [expr {$image_width / ($die_x2 - $die_x1)}]
set y_scale [expr {$image_height / ($die_y2 - $die_y1)}]
set top 66
set bottom 150

proc px {x} {
  return [format %.1f [expr {($x - $::die_x1) * $::x_scale}]]
}

proc py {y} {
  return [format %.1f [expr {$::top + ($::die_y2 - $y) * $::y_scale}]]
}

proc box {x1 y1 x2 y2} {
  return "rectangle [px $x1],[py $y2] [px $x2],[py $y1]"
}

# Drawing goes to convert in groups of primitives under their own
# settings, a few hundred at a time, because its policy can refuse to read
# a drawing from a file.
set draws {}
proc paint {settings primitives} {
  for {set first 0} {$first < [llength $primitives]} {incr first 400} {
    lappend ::draws -draw [join [concat $settings [lrange $primitives $first [expr {$first + 399}]]] \n]
  }
}

# label inside a tooth with a leader to the point that it names
proc label {colour text x y target_x target_y {anchor start}} {
  set point "[px $target_x],[py $target_y]"
  paint [list "stroke '$colour'" "stroke-width 3" "fill '$colour'"] \
    [list "line [px $x],[py $y] $point" "circle $point [expr {[px $target_x] + 5}],[py $target_y]"]
  paint [list "font 'DejaVu-Sans-Bold'" "font-size 26" "text-undercolor '#ffffffd0'" "fill '$colour'" "text-anchor $anchor"] \
    [list "text [px $x],[expr {[py $y] - 6}] '$text'"]
}

# region outlines
set channel_colour "#0a8f8f"
set mouth_colour "#1f3fff"
set column_colour "#1a3a9e"
set spine_colour "#138a13"
set outline [list "fill none" "stroke-width 3"]
paint [concat $outline [list "stroke '$channel_colour'"]] [lmap channel $channels {box {*}[lrange $channel 1 end]}]
paint [concat $outline [list "stroke '$spine_colour'"]] [list [box $column_east $spine_bottom $core_x2 $spine_top]]
paint [concat $outline [list "stroke '$column_colour'" "stroke-dasharray 12 8"]] [list [box $core_x1 $core_y1 $column_west $core_y2]]
paint [concat $outline [list "stroke '$column_colour'"]] [list [box $column_west $core_y1 $column_east $core_y2]]
set mouths {}
foreach channel $channels {
  lassign $channel row x1 y1 x2 y2
  if {$row eq "north"} {
    lappend mouths [box $x1 [expr {$spine_top - 15}] $x2 [expr {$spine_top + 100}]]
  } else {
    lappend mouths [box $x1 [expr {$spine_bottom - 100}] $x2 [expr {$spine_bottom + 15}]]
  }
}
paint [list "stroke-width 3" "stroke '$mouth_colour'" "fill '${mouth_colour}40'"] $mouths

# edges over the derated capacity
# A gcell is under four pixels at this width, so each edge is drawn larger
# over a faint halo to stay visible in the small copy. The worst edges are
# drawn last.
set classes {
  {0 "#f5b700" "within, with one layer over"}
  {1 "#ff3000" "1 track over"}
  {2 "#c00000" "2 tracks over"}
  {3 "#5a0080" "3 or more tracks over"}
}
set marker 5
set halo 16
set over_edges 0
set over_tracks 0
foreach class $classes {
  lassign $class least colour
  set count($least) 0
  set halos {}
  set markers {}
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2 over
    if {min(max($over, 0), 3) != $least} {
      continue
    }
    incr count($least)
    if {$over > 0} {
      incr over_edges
      incr over_tracks $over
    }
    set x [px [expr {($x1 + $x2) / 2}]]
    set y [py [expr {($y1 + $y2) / 2}]]
    lappend halos "circle $x,$y [expr {$x + $halo}],$y"
    lappend markers "rectangle [expr {$x - $marker}],[expr {$y - $marker}] [expr {$x + $marker}],[expr {$y + $marker}]"
  }
  paint [list "stroke none" "fill '${colour}38'"] $halos
  paint [list "stroke none" "fill '$colour'"] $markers
}
puts "layout_picture: [llength $edges] gcell edges in the report, $over_edges over the derated capacity by $over_tracks tracks"

# region labels
lassign [lindex $north_teeth 0] x1 y1 x2 y2
set gap [lindex $north_teeth 1 0]
label $channel_colour "pin channel" [expr {$x2 - 40}] [expr {($y1 + $y2) / 2 + 120}] [expr {($x2 + $gap) / 2}] [expr {($y1 + $y2) / 2 + 60}] end
label $mouth_colour "channel mouth" [expr {$x2 - 40}] [expr {$y1 + 150}] [expr {($x2 + $gap) / 2}] [expr {$y1 + 40}] end
lassign [lindex $north_teeth 2] x1 y1 x2 y2
label $spine_colour "spine" [expr {($x1 + $x2) / 2}] [expr {$y1 + 150}] [expr {($x1 + $x2) / 2}] [expr {($spine_bottom + $spine_top) / 2}] middle
lassign [lindex $south_teeth 0] x1 y1 x2 y2
label $column_colour "feedthrough column" [expr {$x1 + 30}] [expr {$y2 - 110}] [expr {($column_west + $column_east) / 2}] [expr {$y2 - 170}]
label $column_colour "strip under the APB pins" [expr {$x1 + 30}] [expr {$y2 - 230}] [expr {($core_x1 + $column_west) / 2}] [expr {$y2 - 290}]

# title and legend
set text [list "stroke none" "font 'DejaVu-Sans-Bold'" "fill black"]
set stage [lindex [split [file tail $report_file] _] 0]
set stage [string map {place placement route routing} $stage]
set legend_y [expr {$top + $image_height + 40}]
paint [concat $text [list "font-size 30"]] \
  [list "text 12,44 'Global route at $stage: $over_edges gcell edges over the derated capacity ($over_tracks tracks)'"]
set legend [list "text 12,$legend_y 'usage against derated capacity, summed over the layers of each edge'"]
foreach class $classes {
  lassign $class least colour name
  set x [expr {12 + ($least % 2) * 640}]
  set y [expr {$legend_y + 16 + ($least / 2) * 44}]
  paint [list "stroke none" "fill '$colour'"] [list "rectangle $x,$y [expr {$x + 30}],[expr {$y + 30}]"]
  lappend legend "text [expr {$x + 42}],[expr {$y + 26}] '$name ($count($least))'"
}
paint [concat $text [list "font-size 26"]] $legend

exec -ignorestderr convert $base -colorspace Gray -fill white -colorize 60% -colorspace sRGB \
  -background white -gravity north -splice 0x$top -gravity south -splice 0x$bottom +gravity \
  {*}$draws [file rootname $picture]_congestion.png
file delete $base
