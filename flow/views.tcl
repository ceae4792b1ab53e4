set build $::env(LCS_BUILD)
set views $::env(LCS_VIEWS)
set platform $::env(LCS_PLATFORM)
set view $::env(LCS_VIEW)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(LCS_THREADS)
file mkdir $views/work
read_db $build/finish.odb

# abstract and netlist
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/work/lcs_occupied.lef

  # The block's only met5 shapes are its supply straps, which the LEF holds
  # as pins. Their obstruction over the whole die is taken out, so that the
  # top's own met5 straps can pass between them.
  set file [open $views/work/lcs_occupied.lef]
  set text [read $file]
  close $file
  set met5 {\n *LAYER met5 ;\n *RECT +0 +0 +[0-9.]+ +[0-9.]+ ;}
  if {[regsub $met5 $text {} text] != 1} {
    error "views: no single met5 obstruction over the die in the abstract"
  }
  set file [open $views/lcs.lef w]
  puts -nonewline $file $text
  close $file

  write_verilog -include_pwr_gnd $views/lcs_pg.v
  exit
}

# one corner
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  ss {library ss_100C_1v60 rules max}
  tt {library tt_025C_1v80 rules nom}
  ff {library ff_n40C_1v95 rules min}
}
set corner [dict get $corners $view]
read_liberty $kit_lib/sky130_fd_sc_hd__[dict get $corner library].lib
# the SRAM has a typical view only, so every corner reads it
read_liberty [glob $platform/${sram}_TT*.lib]

# The layout's technology LEF carries lower via3 and via4 resistances than
# the kit's own technology LEF, so every cut layer takes the kit's value.
set tech_lef [open $::env(LCS_TECH_LEF)]
set layer ""
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
      puts "views: $layer at $ohms ohm a cut"
    }
  }
}
close $tech_lef

# parasitics
set mode $::env(LCS_MODE)
extract_parasitics -ext_model_file $kit_rules/rules.openrcx.sky130A.[dict get $corner rules].calibre
if {$mode eq "func"} {
  set spef $views/lcs_$view.spef
} else {
  set spef $views/work/lcs_${mode}_$view.spef
}
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
  file delete $spef
}

# The model is written without the ports' driving cell and load, because
# those would enter every arc of the model; the top sets its own.
set sdc [open $::env(LCS_SDC)]
set model_sdc [open $views/work/${mode}_model.sdc w]
set port_sdc [open $views/work/${mode}_ports.sdc w]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    puts $port_sdc $line
  } else {
    puts $model_sdc $line
  }
}
close $sdc
close $model_sdc
close $port_sdc

set ::clock_tree_built 1
read_sdc $views/work/${mode}_model.sdc
report_checks -path_delay max -format end
report_checks -path_delay min -format end
write_timing_model -library_name lcs_${mode}_$view -cell_name lcs $views/lcs_${mode}_$view.lib

# constraints as the timer resolved them, with the port drivers and loads
if {$view eq "ss"} {
  read_sdc $views/work/${mode}_ports.sdc
  write_sdc $views/lcs_$mode.sdc
}
