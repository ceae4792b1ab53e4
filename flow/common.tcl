set build $::env(LCS_BUILD)
set platform $::env(LCS_PLATFORM)
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(LCS_THREADS)
file mkdir $build

# views
read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef [glob $platform/$sram*.lef]

# the SRAM has a typical view only, so both corners read it
define_corners ss ff
read_liberty -corner ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {ss ff} {
  read_liberty -corner $corner [glob $platform/${sram}_TT*.lib]
}

set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# wire parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# macros of the block
proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_named {bank} {
  foreach inst [srams] {
    if {[regexp "(^|\[./\])${bank}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM instance for $bank"
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repairs can leave rebuffered trees whose root lost its driver, or whose
# leaves lost their loads. They are removed, one level a pass, with the nets
# that nothing joins any more.
proc net_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc net_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_dead_trees {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set output_net [$output getNet]
      if {$input eq "NULL" || $output_net eq "NULL" || ![net_driven $input] || ![net_loaded $output_net]} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      odb::dbInst_destroy $inst
    }
    incr removed [llength $dead]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
