#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh scripts/unit_cells.tcl NETLIST \[DEPTH\]"
    exit 2
}
lassign $argv netlist depth
if {$depth eq ""} { set depth 4 }

set channel [open $netlist r]
set total 0
set total_flops 0
array set cells {}
array set flops {}
array set copies {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} continue
    set flop [regexp {__(s?e?df|dlx|dlr|dln)} $master]
    incr total
    incr total_flops $flop
    set path [lrange [split $name .] 0 end-1]
    if {![llength $path]} { set path [list (top)] }
    for {set level 1} {$level <= min($depth, [llength $path])} {incr level} {
        set exact [join [lrange $path 0 $level-1] .]
        # copies of a generated unit share one row
        regsub -all {\[[0-9]+\]} $exact {[*]} key
        incr cells($key)
        incr flops($key) $flop
        dict set copies($key) $exact 1
    }
}
close $channel

if {!$total} {
    puts stderr "unit_cells: no cell instances found in $netlist"
    exit 1
}

puts [format "%-52s %7s %9s %9s %10s" unit copies cells flops "per copy"]
foreach key [lsort [array names cells]] {
    set count [dict size $copies($key)]
    puts [format "%-52s %7d %9d %9d %10d" $key $count $cells($key) $flops($key) [expr {$cells($key) / $count}]]
}
puts [format "%-52s %7s %9d %9d" total "" $total $total_flops]
