source [file dirname [info script]]/common.tcl
source $::env(LCS_ECO_HOOK)

read_db $::env(LCS_ECO_START)
set block [ord::get_db_block]

# start layout
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set changed_nets [take_revision_netlist $::env(LCS_ECO_NETLIST)]
puts "eco patch: the netlist update changed the pins of $changed_nets nets"

# A metal-only change keeps every start cell where it is, so a start cell
# that the update removed, resized or moved stops the stage.
set lost {}
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
dict for {name cell} $start_cells {
  if {![dict exists $kept $name] || [lindex [dict get $kept $name] 0] ne [lindex $cell 0]} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  error "eco patch: the update removed or resized [llength $lost] start cells, such as [lrange $lost 0 4]"
}

# the cells that the update added
set patch {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend patch $inst
  }
}
set flops [lmap inst $patch {expr {[$inst findITerm CLK] ne "NULL" ? [$inst getName] : [continue]}}]
if {[llength $flops]} {
  error "eco patch: the change adds [llength $flops] flops ([lrange $flops 0 4]), and the spares hold none"
}

# patch file
set in_patch [dict create]
foreach inst $patch {
  dict set in_patch $inst 1
}
set nets [dict create]
set file [open $::env(LCS_ECO_PATCH) w]
puts $file "# cells that the netlist update adds to the start layout, with their nets; written by flow/eco_metal_patch.tcl"
foreach inst $patch {
  puts $file "cell\t[$inst getName]\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $file "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
    dict set nets $net 1
  }
}
foreach net [dict keys $nets] {
  set driver none
  set loads 0
  foreach iterm [$net getITerms] {
    set outside [expr {![dict exists $in_patch [$iterm getInst]]}]
    if {[$iterm isOutputSignal]} {
      set driver [expr {$outside ? "outside" : "patch"}]
    } elseif {$outside} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver outside
    } else {
      incr loads
    }
  }
  puts $file "net\t[$net getName]\t$driver\t$loads"
}
close $file
puts "eco patch: [llength $patch] new cells on [dict size $nets] nets written to $::env(LCS_ECO_PATCH)"
