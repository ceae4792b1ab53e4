set def_file $::env(LCS_DEF)
set spef_file $::env(LCS_SPEF)
set sdc_file $::env(LCS_SDC)
set platform $::env(LCS_PLATFORM)
set figures_file $::env(LCS_FIGURES)
set port_skew_limit 0.300
if {[info exists ::env(LCS_PORT_SKEW_LIMIT)]} {
  set port_skew_limit $::env(LCS_PORT_SKEW_LIMIT)
}
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss tt ff}
set clocks {clk pclk}

# a failed run leaves no table behind
file delete $figures_file
foreach path [list $def_file $spef_file $sdc_file] {
  if {![file readable $path]} {
    error "clock figures: cannot read $path"
  }
}

# views
read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/$sram.lef
read_def $def_file

define_corners {*}$corners
read_liberty -corner ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner tt $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner $corners {
  read_liberty -corner $corner [glob $platform/${sram}_TT*.lib]
}

# constraints and extracted wires
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  if {[catch {read_spef -corner $corner $spef_file} message]} {
    error "clock figures: corner $corner cannot read $spef_file: $message"
  }
}

set failures 0
set lines {}

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc verdict {ok text} {
  if {$ok} {
    say "PASS  $text"
  } else {
    say "FAIL  $text"
    incr ::failures
  }
}

# Commands are handed to with_output_to_variable as lists, because it runs
# its body in its own scope and quietly returns nothing on an error.

# extracted wires on every loaded net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "clock figures: no parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach name [lrange [split $text \n] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name]} {
    break
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr unloaded
  }
}
verdict [expr {$unannotated == 0}] \
  "parasitics: $unannotated loaded nets without extracted wires ($unloaded drivers without a load left aside)"

# registers behind the ports, through logic but not through other registers or clock gates
proc port_registers {} {
  set block [ord::get_db_block]
  set skip {clk pclk rst_n presetn scan_en test_mode}
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $output} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[$inst findITerm Q] ne "NULL"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] != $output && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# rising-edge arrival, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# {pin arrival} of every pin that has one, and a verdict on those without
proc arrivals {pins clock corner what} {
  set found {}
  set missing 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      incr missing
    } else {
      lappend found $pin $arrival
    }
  }
  verdict [expr {[llength $pins] && !$missing}] "$what at $corner: $missing of [llength $pins] without an arrival"
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# register clock pins by clock, macros and clock gates left out
set register_pins [dict create]
set pin_clock [dict create]
foreach clock $clocks {
  dict set register_pins $clock {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      dict lappend register_pins $clock $pin
      dict set pin_clock [get_full_name $pin] [list $clock $pin]
    }
  }
}

set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    foreach name {clk0 clk1} {
      lappend sram_pins [get_pins [$inst getName]/$name]
    }
  }
}

# port registers by the clock at their clock pin
set port_pins [dict create]
foreach clock $clocks {
  dict set port_pins $clock {}
}
foreach name [port_registers] {
  set pin_name "[string map {\\ {}} $name]/CLK"
  if {![dict exists $pin_clock $pin_name]} {
    verdict 0 "port register $pin_name is clocked by neither [join $clocks { nor }]"
    continue
  }
  lassign [dict get $pin_clock $pin_name] clock pin
  dict lappend port_pins $clock $pin
}

# the timer's skew
# Every clock is reported at once because report_clock_skew fails on its
# -clocks option in this release.
set timer_skews [dict create]
foreach corner $corners {
  foreach check {setup hold} {
    with_output_to_variable text [list report_clock_skew -$check -scenes $corner -digits 4]
    set clock ""
    foreach line [split $text \n] {
      regexp {^Clock (\S+)$} $line -> clock
      if {[regexp "^\\s*(\[-0-9.\]+) $check skew" $line -> value]} {
        dict set timer_skews $clock $corner $check $value
      }
    }
  }
}

# figures by clock and corner
set figures [dict create]
foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    foreach check {setup hold} {
      if {[dict exists $timer_skews $clock $corner $check]} {
        dict set figures $key timer_$check [dict get $timer_skews $clock $corner $check]
      } else {
        verdict 0 "timer: no $check skew of $clock at $corner"
      }
    }

    set found [arrivals [dict get $register_pins $clock] $clock $corner "$clock registers"]
    dict set figures $key registers [llength [dict get $register_pins $clock]]
    if {![dict size $found]} {
      continue
    }
    lassign [spread [dict values $found]] low mean high
    dict set figures $key arrival [list $low $mean $high]

    set found [arrivals [dict get $port_pins $clock] $clock $corner "$clock port registers"]
    dict set figures $key ports [llength [dict get $port_pins $clock]]
    if {[dict size $found]} {
      dict set figures $key port_arrival [spread [dict values $found]]
      set worst ""
      dict for {pin arrival} $found {
        if {$worst eq "" || abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_pin $pin
        }
      }
      dict set figures $key port_offset $worst
      dict set figures $key port_register [get_full_name $worst_pin]
      verdict [expr {abs($worst) <= $port_skew_limit}] [format \
        "%s port registers at %s: furthest %+.3f ns from the mean arrival, at %s (limit %.3f ns)" \
        $clock $corner $worst [get_full_name $worst_pin] $port_skew_limit]
    }

    if {$clock ne "clk"} {
      continue
    }
    set found [arrivals $sram_pins $clock $corner "SRAM clock pins"]
    dict set figures $key srams [llength $sram_pins]
    if {[dict size $found]} {
      lassign [spread [dict values $found]] sram_low sram_mean sram_high
      dict set figures $key sram_arrival [list $sram_low $sram_mean $sram_high]
      dict set figures $key sram_offset [list [expr {$sram_low - $mean}] [expr {$sram_high - $mean}]]
    }
  }
}

proc figure {key name {index ""} {pattern %.3f}} {
  if {![dict exists $::figures $key $name]} {
    return -
  }
  set value [dict get $::figures $key $name]
  if {$index ne ""} {
    set value [lindex $value $index]
  }
  return [format $pattern $value]
}

# tables
say ""
say "clock arrival in ns, midway between early and late, at $def_file with $spef_file"
say ""
say [format "%-5s %-6s %-16s %6s %8s %8s %8s %8s" clock corner pins count min mean max spread]
foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    foreach {label count arrival} {registers registers arrival "port registers" ports port_arrival "SRAM clock pins" srams sram_arrival} {
      if {![dict exists $figures $key $count]} {
        continue
      }
      set width -
      if {[dict exists $figures $key $arrival]} {
        lassign [dict get $figures $key $arrival] low mean high
        set width [format %.3f [expr {$high - $low}]]
      }
      say [format "%-5s %-6s %-16s %6s %8s %8s %8s %8s" $clock $corner $label [dict get $figures $key $count] \
        [figure $key $arrival 0] [figure $key $arrival 1] [figure $key $arrival 2] $width]
    }
  }
}
say ""
say "skew in ns: setup and hold as the timer reports them (worst launch and capture pair), then the furthest"
say "port register and the earliest and latest SRAM clock pin against the mean arrival of the clock's registers"
say ""
say [format "%-5s %-6s %8s %8s %8s %8s %8s  %s" clock corner setup hold port sram_min sram_max "furthest port register"]
foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    say [format "%-5s %-6s %8s %8s %8s %8s %8s  %s" $clock $corner \
      [figure $key timer_setup] [figure $key timer_hold] [figure $key port_offset "" %+.3f] \
      [figure $key sram_offset 0 %+.3f] [figure $key sram_offset 1 %+.3f] [figure $key port_register "" %s]]
  }
}

# one line for each clock and corner, empty where a figure is missing
say ""
say "clock,corner,registers,arrival_min_ns,arrival_mean_ns,arrival_max_ns,skew_ns,timer_setup_skew_ns,timer_hold_skew_ns,port_registers,port_offset_ns,port_register,sram_pins,sram_arrival_min_ns,sram_arrival_mean_ns,sram_arrival_max_ns,sram_offset_min_ns,sram_offset_max_ns"
foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    set skew -
    if {[dict exists $figures $key arrival]} {
      set skew [format %.4f [expr {[lindex [dict get $figures $key arrival] 2] - [lindex [dict get $figures $key arrival] 0]}]]
    }
    set fields [list $clock $corner [figure $key registers "" %d] \
      [figure $key arrival 0 %.4f] [figure $key arrival 1 %.4f] [figure $key arrival 2 %.4f] $skew \
      [figure $key timer_setup "" %.4f] [figure $key timer_hold "" %.4f] \
      [figure $key ports "" %d] [figure $key port_offset "" %.4f] [figure $key port_register "" %s] \
      [figure $key srams "" %d] [figure $key sram_arrival 0 %.4f] [figure $key sram_arrival 1 %.4f] \
      [figure $key sram_arrival 2 %.4f] [figure $key sram_offset 0 %.4f] [figure $key sram_offset 1 %.4f]]
    say [join [lmap field $fields {if {$field eq "-"} {string cat} else {set field}}] ,]
  }
}
say ""
verdict [expr {$failures == 0}] "clock figures: $failures failed checks, port register limit $port_skew_limit ns"

set out [open $figures_file w]
puts $out [join $lines \n]
close $out
if {$failures} {
  exit 1
}
