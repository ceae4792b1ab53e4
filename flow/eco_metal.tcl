source [file dirname [info script]]/common.tcl
source $::env(LCS_ECO_HOOK)

read_db $::env(LCS_ECO_START)
set block [ord::get_db_block]

# start layout
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set start_pins [dict create]
set start_net_of [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
    foreach iterm [$net getITerms] {
      dict set start_net_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# the revision's netlist, and the cells that it adds taken out again
set changed [take_revision_netlist $::env(LCS_ECO_NETLIST)]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco metal: the netlist update removed the start cell $name"
  }
}
foreach inst $added {
  odb::dbInst_destroy $inst
}
puts "eco metal: the netlist update changed the pins of $changed nets, and its [llength $added] new cells are taken out again"

# gates of the mapped patch
set gates [dict create]
set file [open $::env(LCS_ECO_GATES)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate {
      dict set gates [lindex $fields 1] master [lindex $fields 2]
      dict set gates [lindex $fields 1] pins {}
    }
    pin {
      lassign $fields - index pin reference
      dict with gates $index {
        lappend pins $pin $reference
      }
    }
    default {
      error "eco metal: unread line of the gates file: '$line'"
    }
  }
}
close $file

proc net_of_reference {reference} {
  set block [ord::get_db_block]
  if {[regexp {^net:(.*)$} $reference -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco metal: the gates file names net $name, which is not in the layout"
    }
    return $net
  }
  if {[regexp {^new:(.*)$} $reference -> name]} {
    set name "eco_metal_[string map {\\ "" [ _ ] _} $name]"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  error "eco metal: unread net reference $reference"
}

# free spares
# A spare serves only if each of its pins has a stub of its own in the
# start layout, so that the change can cut and join it on met2.
set usable [dict create]
set file [open $::env(LCS_ECO_USABLE)]
while {[gets $file line] >= 0} {
  if {![string match #* $line] && $line ne ""} {
    dict set usable $line 1
  }
}
close $file
set free [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $usable [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# aims
# Each gate aims at the weighted middle of the start layout's pins on its
# nets, each net weighing one over its other pins, and of the gates that
# share a net with it, taken where they aim or stand.
set place [dict create]
proc gate_aim {index} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach {pin reference} [dict get $::gates $index pins] {
    set net [net_of_reference $reference]
    set points {}
    foreach iterm [$net getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        lappend points [centre [$iterm getInst]]
      }
    }
    dict for {other gate} $::gates {
      if {$other != $index && [lsearch -exact [dict get $gate pins] $reference] >= 0 && [dict exists $::place $other]} {
        lappend points [dict get $::place $other]
      }
    }
    if {![llength $points] || [llength $points] > 1000} {
      continue
    }
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0] / double([llength $points])}]
      set sum_y [expr {$sum_y + [lindex $point 1] / double([llength $points])}]
      set weight [expr {$weight + 1.0 / [llength $points]}]
    }
  }
  if {$weight == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

for {set round 0} {$round < 6} {incr round} {
  dict for {index gate} $gates {
    set aim [gate_aim $index]
    if {[llength $aim]} {
      dict set place $index $aim
    }
  }
}
dict for {index gate} $gates {
  if {![dict exists $place $index]} {
    error "eco metal: gate $index ([dict get $gate master]) has no neighbour to aim at"
  }
}

# binding
# Gates bind in order of how few free spares of their type stand within
# 60 um of their aim, each to the nearest free spare of its type.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc free_near {master point reach} {
  set count 0
  foreach inst [dict get $::free $master] {
    if {![dict exists $::bound_inst $inst] && [distance [centre $inst] $point] <= $reach} {
      incr count
    }
  }
  return $count
}

set binding [dict create]
set bound_inst [dict create]
set order {}
dict for {index gate} $gates {
  set master [dict get $gate master]
  if {![dict exists $free $master]} {
    error "eco metal: no spare $master serves"
  }
  lappend order [list $index [free_near $master [dict get $place $index] [dbu 60.0]]]
}
foreach entry [lsort -integer -index 1 $order] {
  set index [lindex $entry 0]
  set master [dict get $gates $index master]
  set best NULL
  set best_distance inf
  foreach inst [dict get $free $master] {
    if {[dict exists $bound_inst $inst]} {
      continue
    }
    set reach [distance [centre $inst] [dict get $place $index]]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco metal: no free spare $master is left for gate $index"
  }
  dict set binding $index $best
  dict set bound_inst $best $index
}

# Then gates move to free spares of their type, or two gates of one type
# swap, where that shortens the wire of their nets, each net counted by the
# half perimeter of its start pins and gates.
set fixed_box [dict create]
set gates_on [dict create]
dict for {index gate} $gates {
  foreach {pin reference} [dict get $gate pins] {
    dict lappend gates_on $reference $index
    if {[dict exists $fixed_box $reference]} {
      continue
    }
    set box {}
    foreach iterm [[net_of_reference $reference] getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
        [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]] : [list $x $y $x $y]}]
    }
    dict set fixed_box $reference $box
  }
}
dict for {reference members} $gates_on {
  dict set gates_on $reference [lsort -unique -integer $members]
}
set spare_centre [dict create]
dict for {master insts} $free {
  foreach inst $insts {
    dict set spare_centre $inst [centre $inst]
  }
}

proc net_length {reference} {
  set box [dict get $::fixed_box $reference]
  foreach index [dict get $::gates_on $reference] {
    lassign [dict get $::spare_centre [dict get $::binding $index]] x y
    set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]] : [list $x $y $x $y]}]
  }
  return [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
}

proc gates_length {indexes} {
  set references [dict create]
  foreach index $indexes {
    foreach {pin reference} [dict get $::gates $index pins] {
      dict set references $reference 1
    }
  }
  set total 0
  foreach reference [dict keys $references] {
    incr total [net_length $reference]
  }
  return $total
}

for {set round 0} {$round < 8} {incr round} {
  set gained 0
  dict for {index gate} $gates {
    set master [dict get $gate master]
    foreach other [dict get $free $master] {
      set current [dict get $binding $index]
      if {$other eq $current} {
        continue
      }
      if {[dict exists $bound_inst $other]} {
        set partner [dict get $bound_inst $other]
        set before [gates_length [list $index $partner]]
        dict set binding $index $other
        dict set binding $partner $current
        if {[gates_length [list $index $partner]] < $before} {
          dict set bound_inst $other $index
          dict set bound_inst $current $partner
          incr gained
        } else {
          dict set binding $index $current
          dict set binding $partner $other
        }
      } else {
        set before [gates_length [list $index]]
        dict set binding $index $other
        if {[gates_length [list $index]] < $before} {
          dict unset bound_inst $current
          dict set bound_inst $other $index
          incr gained
        } else {
          dict set binding $index $current
        }
      }
    }
  }
  set total 0
  foreach reference [dict keys $gates_on] {
    incr total [net_length $reference]
  }
  puts [format "eco metal: binding round %d, %d moves and swaps, %.0f um of net half perimeters" $round $gained [um $total]]
  if {!$gained} {
    break
  }
}

# reach of each bound spare to the start pins on its nets
set reach_file [open $build/spare_binding.txt w]
puts $reach_file "# gate, spare type, spare, its place in um, and the farthest start pin on its nets in um; written by flow/eco_metal.tcl"
set used [dict create]
dict for {index inst} $binding {
  set far 0
  foreach {pin reference} [dict get $gates $index pins] {
    foreach iterm [[net_of_reference $reference] getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        set far [expr {max($far, [distance [centre $inst] [centre [$iterm getInst]]])}]
      }
    }
  }
  lassign [centre $inst] x y
  puts $reach_file [format "%d\t%s\t%s\t%.1f %.1f\t%.1f" $index [dict get $gates $index master] [$inst getName] [um $x] [um $y] [um $far]]
  dict incr used [dict get $gates $index master]
}
close $reach_file
dict for {master count} $used {
  puts [format "eco metal: %4d %s bound" $count $master]
}

# rewiring
# A bound spare leaves its tie and its chain, and joins its gate's nets. A
# spare or diode that the chain fed before and that is not bound takes the
# group's tie instead, so that no input is left open.
set vacated {}
dict for {index inst} $binding {
  $inst setDoNotTouch 0
  foreach {pin reference} [dict get $gates $index pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco metal: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      if {[$iterm isOutputSignal]} {
        lappend vacated $old
      }
      $iterm disconnect
    }
    set net [net_of_reference $reference]
    $net setDoNotTouch 0
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco metal: [$inst getName]/[[$iterm getMTerm] getName] has no net after binding"
    }
  }
}
set retied 0
foreach net $vacated {
  if {![regexp {^(spare_[a-z]+_\d+)_} [$net getName] -> group]} {
    error "eco metal: a bound spare drove [$net getName], which is no net of a spare group"
  }
  set tie [$block findNet ${group}_tie_lo]
  $tie setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $bound_inst $inst]} {
      continue
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    $inst setDoNotTouch 1
    incr retied
  }
}
puts "eco metal: [dict size $binding] spares bound, $retied spare and diode inputs moved to their group's tie"

foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# every input of every cell is driven
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![net_driven $net]} {
        incr open
        puts "eco metal: [$inst getName]/[[$iterm getMTerm] getName] is not driven"
      }
    }
  }
}
if {$open} {
  error "eco metal: $open inputs are not driven"
}

# changed nets, with each pin, the net that held it at the start and its box
set file [open $build/changed_nets.txt w]
puts $file "# net, instance, pin, the pin's net at the start and its box in database units; written by flow/eco_metal.tcl"
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "eco metal: the changed net $name reaches a port"
  }
  incr count
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    puts $file [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict get $start_net_of $key] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $file
puts "eco metal: $count nets change their pins"

write_def $build/bound.def
