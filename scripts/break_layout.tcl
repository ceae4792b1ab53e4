set out $::env(LCS_BROKEN)
set kit_lef $::env(FLOW_HOME)/platforms/sky130hd/lef

read_lef $kit_lef/sky130_fd_sc_hd.tlef
read_lef $kit_lef/sky130_fd_sc_hd_merged.lef
read_lef [glob $::env(LCS_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8*.lef]
read_def $::env(LCS_DEF)
set block [ord::get_db_block]

# Each fault goes on the first object in name order among plain names, so
# that the name reads the same in every report.
proc first {candidates what} {
  set plain [lsearch -all -inline -regexp -index 0 $candidates {^[A-Za-z0-9_.$]+$}]
  if {![llength $plain]} {
    error "break_layout: no $what to break"
  }
  return [lindex [lsort -index 0 $plain] 0 1]
}

set planted [open $out/planted.txt w]

# macro off the manufacturing grid
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend candidates [list [$inst getName] $inst]
  }
}
set macro [first $candidates macro]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
$macro setPlacementStatus $status
puts $planted "FAIL\tmacro placement\t[$macro getName]"

# cell off its supply
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VPWR] ne "NULL" && [$inst findITerm X] ne "NULL"} {
    lappend candidates [list [$inst getName] $inst]
  }
}
set cell [first $candidates cell]
[$cell findITerm VPWR] disconnect
puts $planted "FAIL\tsupply connections\t[$cell getName]/VPWR"

# net without wiring
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    lappend candidates [list [$net getName] $net]
  }
}
set net [first $candidates net]
odb::dbWire_destroy [$net getWire]
puts $planted "FAIL\trouted nets\t[$net getName]"

# output port that the constraints do not know, on a register output
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    lappend candidates [list [$inst getName] $inst]
  }
}
set flop [first $candidates register]
set port [odb::dbBTerm_create [[$flop findITerm Q] getNet] planted_out]
$port setIoType OUTPUT
puts $planted "FAIL\tunconstrained endpoints\tplanted_out"

write_def $out/finish.def

# router report with one more violation
file copy -force $::env(LCS_DRC_REPORT) $out/finish_drc.rpt
set report [open $out/finish_drc.rpt a]
puts $report "violation type: Short"
puts $report "\tsrcs: net:[$net getName] inst:[$cell getName]"
puts $report "\tbbox = (10.0000, 10.0000) - (10.5000, 10.1700) on Layer met1"
close $report
puts $planted "FAIL\trouter violations\tShort"

# constraints with a port that does not exist and margins that no path meets
file copy -force $::env(LCS_SDC) $out/func.sdc
set sdc [open $out/func.sdc a]
puts $sdc "set_input_delay 1.0 -clock clk \[get_ports no_such_port\]"
puts $sdc "set_clock_uncertainty -setup 2.0 \[get_clocks clk\]"
puts $sdc "set_clock_uncertainty -hold 1.0 \[get_clocks clk\]"
close $sdc
puts $planted "FAIL\tconstraints\tno_such_port"
puts $planted "FAIL\tsetup at ss\tworst slack -"

# a pending row for the hold fault
set rows [open $out/pending w]
puts $rows "layout-hold  hold margin planted in the broken copy"
close $rows
puts $planted "PENDING\thold at ff\tlayout-hold"

close $planted
