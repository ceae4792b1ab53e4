set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the kit's flop families
set scan_family {
  dfxtp sdfxtp  dfrtp sdfrtp  dfstp sdfstp  dfrtn sdfrtn
  dfxbp sdfxbp  dfrbp sdfrbp  dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn
  edfxtp sedfxtp  edfxbp sedfxbp
}

proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} [$master getName] -> family drive]} {
    return NULL
  }
  if {![dict exists $::scan_family $family]} {
    return NULL
  }
  set twin_family [dict get $::scan_family $family]
  set twin [$::db findMaster sky130_fd_sc_hd__${twin_family}_$drive]
  if {$twin ne "NULL"} {
    return $twin
  }
  # no twin of that drive: take the nearest one above, else the strongest
  set drives {}
  foreach candidate [$::db getLibs] {
    foreach lib_master [$candidate getMasters] {
      if {[regexp "^sky130_fd_sc_hd__${twin_family}_(\\d+)\$" [$lib_master getName] -> twin_drive]} {
        lappend drives $twin_drive
      }
    }
  }
  set drives [lsort -integer $drives]
  set pick [lindex $drives end]
  foreach twin_drive $drives {
    if {$twin_drive >= $drive} {
      set pick $twin_drive
      break
    }
  }
  return [$::db findMaster sky130_fd_sc_hd__${twin_family}_$pick]
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list {} $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list {} $inverted]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *inv* $cell]} {
      set inverted [expr {!$inverted}]
    }
    set iterm NULL
    foreach input {CLK A} {
      if {[$inst findITerm $input] ne "NULL"} {
        set iterm [$inst findITerm $input]
        break
      }
    }
    if {$iterm eq "NULL"} {
      return [list {} $inverted]
    }
  }
  return [list {} $inverted]
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

# provisional tie, replaced when the chains are stitched
set scan_tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm LO] connect $scan_tie_net

# swap the flops; clock gates (sdlclkp) keep their cell
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [clock_pin $inst] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  lappend flops $inst
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set added_area 0.0
set swapped [dict create]
set kept [dict create]
set domains [dict create]
set falling 0
foreach inst $flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    dict incr kept [$master getName]
    continue
  }
  lassign [clock_port [clock_pin $inst]] port inverted
  if {$port eq ""} {
    set port unclocked
  }
  dict incr domains $port
  set edge_pin [[[clock_pin $inst] getMTerm] getName]
  if {$inverted != ($edge_pin eq "CLK_N")} {
    incr falling
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCD] connect $scan_tie_net
  [$scan_inst findITerm SCE] connect $scan_tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  dict incr swapped "[$master getName] -> [$twin getName]"
  set added_area [expr {$added_area + [master_area $twin] - [master_area $master]}]
}

# report
foreach pair [lsort [dict keys $swapped]] {
  puts [format "scan_replace: %-60s %6d" $pair [dict get $swapped $pair]]
}
foreach cell [lsort [dict keys $kept]] {
  puts [format "scan_replace: no scan twin for %s, %d left as they are" $cell [dict get $kept $cell]]
}
foreach port [lsort [dict keys $domains]] {
  puts [format "scan_replace: clock %-10s %6d scan flops" $port [dict get $domains $port]]
}
puts "scan_replace: $falling falling-edge flops"
puts [format "scan_replace: scan flops add %.0f um2 of cell area" $added_area]
if {[dict size $kept] > 0 || [dict exists $domains unclocked]} {
  error "scan_replace: some flops have no scan twin or no clock port"
}
