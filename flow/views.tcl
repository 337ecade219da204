# Hand-off views from the final database: abstract, timing model of one corner, constraints
source flow/load.tcl
read_db $out/6_final.odb
file mkdir $out/views
set view $::env(FLOW_VIEW)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  }
  lib {
    # The model is written from the functional SDC without its driving cells, because write_timing_model
    # counts the clock port's driver into every arc and the integrating level adds its own.
    set corner [lindex $corners 0]
    read_spef -corner $corner $out/6_final_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/adamite_fld_func.sdc
    set_drive 0 [all_inputs]
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
      $out/views/${design}_$corner.lib
  }
  sdc {
    foreach corner $corners { read_spef -corner $corner $out/6_final_$corner.spef }
    set ::clock_tree_built 1
    read_sdc constraints/adamite_fld_func.sdc
    write_sdc -no_timestamp $out/views/$design.sdc
  }
  default { error "unknown view $view" }
}
