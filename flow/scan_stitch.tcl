set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set band_target 100.0
set enable_fanout 24

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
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
      break
    }
    set inst [$driver getInst]
    if {[string match *inv* [[$inst getMaster] getName]]} {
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
      break
    }
  }
  return [list {} $inverted]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [clock_pin $inst] ne "NULL"} {
    lappend flops $inst
  }
}
set falling 0
set domain [dict create]
foreach inst $flops {
  lassign [clock_port [clock_pin $inst]] port inverted
  if {$port ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  if {$inverted != ([[[clock_pin $inst] getMTerm] getName] eq "CLK_N")} {
    incr falling
  }
  dict lappend domain $port $inst
}
puts "scan_stitch: [llength [dict get $domain clk]] clk flops, [llength [dict get $domain pclk]] pclk flops, $falling falling-edge flops"
if {$falling} {
  error "scan_stitch: falling-edge flops need a lockup latch or a chain of their own"
}

# A synchronizer's first stage goes straight before its second stage, so
# its output feeds its own second stage alone and no chain ends on it.
set follower [dict create]
set followed [dict create]
foreach inst $flops {
  if {![string match *sync.first_stage* [$inst getName]]} {
    continue
  }
  set second NULL
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] && $second eq "NULL"} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
        set second $load
      } elseif {[[$iterm getMTerm] getName] eq "A" && [$load findITerm X] ne "NULL"} {
        # placement may have buffered the link
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  if {$second eq "NULL"} {
    error "scan_stitch: no second stage behind [$inst getName]"
  }
  dict set follower $inst $second
  dict set followed $second $inst
}
puts "scan_stitch: [dict size $follower] synchronizers kept in order"

# serpentine over the rows: each chain takes a strip of rows, runs west
# from the east edge on even bands and back east on odd ones, so both of
# its ends lie beside the scan pins
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

proc serpentine {units} {
  set ys [lmap unit $units {lindex [location [lindex $unit 0]] 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set first_row [expr {($bottom - $::core_bottom) / $::row_height}]
  set rows [expr {($top - $::core_bottom) / $::row_height - $first_row + 1}]
  set bands [expr {max(2, 2 * round(($top - $bottom) / [dbu $::band_target] / 2.0))}]
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set row [expr {($y - $::core_bottom) / $::row_height - $first_row}]
    set band [expr {min($bands - 1, $row * $bands / $rows)}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {[dict exists $::followed $inst]} {
      continue
    }
    if {[dict exists $::follower $inst]} {
      lappend units [list $inst [dict get $::follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# clk strips of equal length, north to south
set units [lsort -decreasing -command {apply {{a b} {
  lassign [location [lindex $a 0]] ax ay
  lassign [location [lindex $b 0]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
}}} [units_of [dict get $domain clk]]]
set total [llength [dict get $domain clk]]
set chains {}
set strip {}
set taken 0
foreach unit $units {
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= round(double([llength $chains] + 1) * $total / $core_chains)} {
    lappend chains [serpentine $strip]
    set strip {}
  }
}
if {[llength $strip]} {
  lappend chains [serpentine $strip]
}
lappend chains [serpentine [units_of [dict get $domain pclk]]]
if {[llength $chains] != $core_chains + 1} {
  error "scan_stitch: made [llength $chains] chains"
}

# the provisional tie goes
foreach inst $flops {
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCE] disconnect
}
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  set tie_net [[$tie findITerm LO] getNet]
  odb::dbInst_destroy $tie
  if {$tie_net ne "NULL"} {
    odb::dbNet_destroy $tie_net
  }
}

# stitch
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance, position 0 next to scan_in; written by flow/scan_stitch.tcl"
set wire 0
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set from [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    lassign [location $inst] x y
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    set from [list $x $y]
    puts $chain_file "$index $position [$inst getName]"
    set net [output_net [$inst findITerm Q] "scan_q_${index}_$position"]
    incr position
  }

  # the port's own buffer takes the last flop in place of the tie
  set out_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$port_buffer findITerm X] connect $out_net
  }
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set used [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]}}]
    if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]] && [tcl::mathop::+ {*}$used] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set box [$scan_out getBBox]
  set wire [expr {$wire + abs([lindex $from 0] - [$box xMin]) + abs([lindex $from 1] - [$box yMin])}]
  puts [format "scan_stitch: chain %2d (%s) %5d flops" $index [expr {$index < $core_chains ? "clk" : "pclk"}] [llength $chain]]
  incr index
}
close $chain_file
puts [format "scan_stitch: %.0f um of scan wire by Manhattan distance" [um $wire]]

# scan_en tree for the flops, apart from the clock gates' own: groups of
# neighbours along the chains share a buffer, level by level
set all [concat {*}$chains]
set loads [lmap inst $all {$inst findITerm SCE}]
set level 0
set cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
set enable_buffers 0
while {1} {
  set master [$db findMaster [lindex $cells [expr {min($level, 2)}]]]
  set drivers {}
  set points {}
  for {set first 0} {$first < [llength $loads]} {incr first $enable_fanout} {
    set group [lrange $loads $first [expr {$first + $enable_fanout - 1}]]
    set name "scan_enable_${level}_[llength $drivers]"
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    lappend drivers [$inst findITerm A]
    incr enable_buffers
  }
  set loads $drivers
  incr level
  if {[llength $loads] == 1} {
    break
  }
}
set scan_en_net [[$block findBTerm scan_en] getNet]
[lindex $loads 0] connect $scan_en_net
puts "scan_stitch: scan_en reaches [llength $all] flops through $enable_buffers buffers on $level levels"

# check the chains by their connections
set index 0
set broken 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    if {[[$inst findITerm SCD] getNet] ne $net} {
      incr broken
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $chain] && [string match *sync.first_stage* [[lindex $chain end] getName]]} {
    incr broken
  }
  incr index
}
if {$broken || [llength $all] != [llength $flops]} {
  error "scan_stitch: $broken broken links, [llength $all] of [llength $flops] flops in chains"
}
