foreach lef $::env(LCS_LEFS) {
  read_lef $lef
}
read_def $::env(LCS_DEF)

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
      puts "extract_spef: $layer at $ohms ohm a cut"
    }
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LCS_RULES)
write_spef $::env(LCS_SPEF)
