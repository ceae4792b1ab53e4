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
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
read_liberty $kit_lib/sky130_fd_sc_hd__[dict get $libraries $view].lib
# the SRAM has a typical view only, so every corner reads it
read_liberty [glob $platform/${sram}_TT*.lib]

# parasitics of the corner, extracted from the finished DEF
read_spef $views/lcs_$view.spef
set mode $::env(LCS_MODE)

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
