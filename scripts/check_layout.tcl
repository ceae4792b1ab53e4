set counts [dict create PASS 0 FAIL 0 PENDING 0]

proc verdict {status name detail} {
  puts "$status $name: $detail"
  dict incr ::counts $status
}

proc counted {count one many} {
  if {$count == 1} {
    return "1 $one"
  }
  return "$count $many"
}

proc listed {items {most 5}} {
  set shown [join [lrange $items 0 [expr {$most - 1}]] ", "]
  if {[llength $items] > $most} {
    append shown ", ..."
  }
  return $shown
}

# A check whose inputs did not load, or that stops with an error, fails
# with the reason.
set missing [dict create]

proc check {name needs body} {
  foreach need $needs {
    if {[dict exists $::missing $need]} {
      verdict FAIL $name "not run, [dict get $::missing $need]"
      return
    }
  }
  if {[catch {uplevel #0 $body} message]} {
    verdict FAIL $name "not run, $message"
  }
}

# pending rows
# Rows keyed layout-setup, layout-hold and layout-drc turn those failures
# into pending lines. They have no colon, like every row of the project's
# own scripts, so the sign-off command leaves them alone.
set pending [dict create]
if {[info exists ::env(LCS_PENDING)] && [file exists $::env(LCS_PENDING)]} {
  set file [open $::env(LCS_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S.*?)\s*$} $line -> key reason]} {
      dict set pending $key $reason
    } else {
      puts "note: pending row '[string trim $line]' has no reason and is not taken"
    }
  }
  close $file
} else {
  puts "note: no pending list, so no failure can be pending"
}

proc pendable {name key ok detail} {
  if {$ok} {
    verdict PASS $name $detail
    if {[dict exists $::pending $key]} {
      puts "note: pending row $key covers nothing now and can be removed"
    }
  } elseif {[dict exists $::pending $key]} {
    verdict PENDING $name "$detail, pending as $key ([dict get $::pending $key])"
  } else {
    verdict FAIL $name $detail
  }
}

# inputs
foreach {need variable} {
  views LCS_PLATFORM
  layout LCS_DEF
  parasitics LCS_SPEF
  drc LCS_DRC_REPORT
  constraints LCS_SDC
} {
  if {![info exists ::env($variable)]} {
    dict set missing $need "$variable is not set"
  } elseif {![file exists $::env($variable)]} {
    dict set missing $need "$::env($variable) is missing"
  }
}
if {[dict exists $missing views]} {
  foreach need {layout parasitics constraints} {
    dict set missing $need [dict get $missing views]
  }
}
# views at both corners
# The SRAM has a typical view only, so both corners read it.
if {![dict exists $missing views]} {
  if {[catch {
    set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
    set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram sky130_sram_2kbyte_1rw1r_32x512_8
    read_lef $kit_lef/sky130_fd_sc_hd.tlef
    read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
    read_lef [glob $::env(LCS_PLATFORM)/$sram*.lef]
    define_corners ss ff
    read_liberty -corner ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach corner {ss ff} {
      read_liberty -corner $corner [glob $::env(LCS_PLATFORM)/${sram}_TT*.lib]
    }
  } message]} {
    foreach need {layout parasitics constraints} {
      dict set missing $need "views not read ($message)"
    }
  }
}

# layout
if {![dict exists $missing layout]} {
  if {[catch {read_def $::env(LCS_DEF)} message]} {
    dict set missing layout "$::env(LCS_DEF) not read ($message)"
  } else {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
  }
}
foreach need {parasitics constraints} {
  if {[dict exists $missing layout] && ![dict exists $missing $need]} {
    dict set missing $need [dict get $missing layout]
  }
}

# macros
check "macro placement" layout {
  set grid 1
  if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
  }
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set macros [lsort -index 0 $macros]
  set faults {}
  foreach entry $macros {
    lassign $entry name inst
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend faults "$name is $status"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid} {
        lappend faults [format "%s off the grid at %.3f %.3f" $name \
          [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]]
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i 1] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j 1] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[lindex $macros $i 0] overlaps [lindex $macros $j 0]"
      }
    }
  }
  set grid_um [expr {$grid / $scale}]
  if {![llength $macros]} {
    verdict FAIL "macro placement" "no macro in the layout"
  } elseif {[llength $faults]} {
    verdict FAIL "macro placement" "[counted [llength $faults] fault faults]: [listed $faults 12]"
  } else {
    verdict PASS "macro placement" \
      "[llength $macros] macros fixed inside the core on the $grid_um um grid, none overlapping"
  }
}

# standard cells
check "cell placement" layout {
  utl::teeStringBegin
  set code [catch {check_placement -verbose} message]
  set log [utl::teeStringEnd]
  if {!$code} {
    verdict PASS "cell placement" "legal"
  } else {
    set found {}
    foreach {-> kind count} [regexp -all -inline {(\w[\w ]*) check failed \((\d+)\)} $log] {
      lappend found "$count $kind"
    }
    if {![llength $found]} {
      lappend found $message
    }
    verdict FAIL "cell placement" "check_placement failed: [join $found {, }]"
  }
}

# supply pins
check "supply connections" layout {
  set supplies {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      lappend supplies "[$net getName] ([string tolower [$net getSigType]])"
    }
  }
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend faults "$pin unconnected"
      } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
        lappend faults "$pin on [$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
      lappend faults "[$net getName] has no supply wiring"
    }
  }
  if {![llength $supplies]} {
    verdict FAIL "supply connections" "no supply net in the layout"
  } elseif {[llength $faults]} {
    verdict FAIL "supply connections" "[llength $faults] of $pins supply pins: [listed $faults]"
  } else {
    verdict PASS "supply connections" "$pins supply pins on [join $supplies {, }]"
  }
}

# signal wiring
check "routed nets" layout {
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    verdict FAIL "routed nets" "[llength $unrouted] of $nets nets unrouted: [listed [lsort $unrouted]]"
  } else {
    verdict PASS "routed nets" "all $nets nets of two or more terminals wired"
  }
}

# router violations
# Every violation is a type line, a sources line and a box line, and any other
# line makes the report unreadable. An empty report means a clean route.
check "router violations" drc {
  set file [open $::env(LCS_DRC_REPORT)]
  set lines [split [read $file] "\n"]
  close $file
  set types [dict create]
  set expect type
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" && $expect eq "type"} {
      continue
    }
    if {$expect eq "type" && [regexp {^\s*violation type:\s*(\S.*?)\s*$} $line -> type]} {
      dict incr types $type
      set expect srcs
    } elseif {$expect eq "srcs" && [regexp {^\s*srcs:} $line]} {
      set expect bbox
    } elseif {$expect eq "bbox" && [regexp {^\s*bbox = \(\s*[-\d.]+,\s*[-\d.]+\s*\) - \(\s*[-\d.]+,\s*[-\d.]+\s*\) on Layer \S+\s*$} $line]} {
      set expect type
    } else {
      error "$::env(LCS_DRC_REPORT) unreadable at line $number: [string range $line 0 80]"
    }
  }
  if {$expect ne "type"} {
    error "$::env(LCS_DRC_REPORT) ends inside a violation"
  }
  set total [tcl::mathop::+ 0 {*}[dict values $types]]
  set kinds [lmap {type count} $types {expr {"$count $type"}}]
  if {$total} {
    pendable "router violations" layout-drc 0 "$total in $::env(LCS_DRC_REPORT) ([join $kinds {, }])"
  } else {
    pendable "router violations" layout-drc 1 "none in $::env(LCS_DRC_REPORT)"
  }
}

# parasitics of each corner
if {![dict exists $missing parasitics]} {
  foreach corner {ss ff} {
    utl::teeStringBegin
    set code [catch {read_spef -corner $corner $::env(LCS_SPEF)} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log]
    if {$code} {
      dict set missing parasitics "$::env(LCS_SPEF) not read at $corner ($message)"
      break
    }
    if {[llength $warnings]} {
      dict set missing parasitics \
        "$::env(LCS_SPEF) read with [counted [llength $warnings] warning warnings] at $corner: [listed $warnings 3]"
      break
    }
  }
}

# constraints
# Every object query of the SDC is watched, and so is every message of the
# reader, because a name that matches nothing only gives a warning.
set unmatched {}

proc note_query {command code result operation} {
  if {$code || ![llength $result]} {
    lappend ::unmatched [string trim $command]
  }
}

check "constraints" constraints {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
  foreach query $queries {
    trace add execution $query leave note_query
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  set code [catch {read_sdc $::env(LCS_SDC)} message]
  set log [utl::teeStringEnd]
  foreach query $queries {
    trace remove execution $query leave note_query
  }
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log]
  if {$code} {
    lappend messages $message
  } else {
    set sdc_read 1
  }
  set_propagated_clock [all_clocks]
  set faults {}
  if {[llength $unmatched]} {
    lappend faults "[counted [llength $unmatched] query queries] found no object ([listed $unmatched 3])"
  }
  if {[llength $messages]} {
    lappend faults "[counted [llength $messages] message messages] from the reader ([listed $messages 3])"
  }
  if {[llength $faults]} {
    verdict FAIL "constraints" [join $faults ", "]
  } else {
    verdict PASS "constraints" "every query of $::env(LCS_SDC) matches, no message from the reader"
  }
}

if {![info exists sdc_read] && ![dict exists $missing constraints]} {
  dict set missing constraints "$::env(LCS_SDC) not read to its end"
}

# endpoints, in functional mode as the SDC holds it
check "unconstrained endpoints" constraints {
  utl::teeStringBegin
  set code [catch {check_setup -verbose -unconstrained_endpoints} message]
  set log [utl::teeStringEnd]
  if {$code} {
    error $message
  }
  if {[string trim $log] eq ""} {
    verdict PASS "unconstrained endpoints" "none"
  } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $log -> count]} {
    set endpoints [regexp -all -inline -line {^  \S+$} $log]
    set endpoints [lmap endpoint $endpoints {string trim $endpoint}]
    verdict FAIL "unconstrained endpoints" "[counted $count endpoint endpoints]: [listed $endpoints]"
  } else {
    error "check_setup said '[string range [string trim $log] 0 80]'"
  }
}

# setup at the slow corner, hold at the fast one
foreach {name corner side key} {
  "setup at ss" ss max layout-setup
  "hold at ff" ff min layout-hold
} {
  check $name {constraints parasitics} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
      error "no corner $corner"
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    if {$worst > 1e6} {
      verdict FAIL $name "no timed path at $corner"
    } else {
      set detail [format "worst slack %.3f ns, total negative %.3f ns" $worst $total]
      if {$worst < 0} {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 10
      }
      pendable $name $key [expr {$worst >= 0}] $detail
    }
  }
}

puts "check_layout: [dict get $counts FAIL] failed, [dict get $counts PENDING] pending,\
  [dict get $counts PASS] passed"
exit [expr {[dict get $counts FAIL] > 0}]
