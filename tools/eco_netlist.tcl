# the router's own netlist update: registers, macros and output ports take the signals of the
# given netlist, cells that still serve stay, and new cells are put near their neighbours
proc take_revision_netlist {netlist} {
  return [update_netlist $netlist]
}

# a round of repair and routing that can be taken back, wires and all
proc begin_layout_round {} {
  begin_trial
}

proc end_layout_round {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# timing repair that moves no placed cell: without these options the router's repair may move
# cells along late paths or place a crowded die again, which would move start cells
proc repair_in_place {args} {
  repair_timing {*}$args -skip_cell_moves -skip_placing_again
}
