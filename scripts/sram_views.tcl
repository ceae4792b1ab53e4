#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/sram_views.tcl FOLDER"
    exit 2
}
set folder [lindex $argv 0]
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

file mkdir $folder

# lef with an antenna gate area on every input
# the kit's LEF has none, so the router's antenna check would pass nets that break the rule in the GDS
set inputs 0
set lef {}
foreach line [split [slurp $kit/lef/$macro.lef] \n] {
    lappend lef $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lef "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
# port 0: 32 data, 9 address, 4 mask and 3 control pins; port 1: 9 address and 2 control pins
if {$inputs != 59} {
    puts stderr "sram_views: found $inputs input pins in the LEF, expected 59"
    exit 1
}
spill $folder/$macro.lef [join $lef \n]

# liberty without the address and mask slew limit
set removed 0
set lib {}
foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lib $line
}
# addr0, wmask0 and addr1
if {$removed != 3} {
    puts stderr "sram_views: removed $removed slew limits from the Liberty, expected 3"
    exit 1
}
spill $folder/${macro}_TT_1p8V_25C.lib [join $lib \n]
