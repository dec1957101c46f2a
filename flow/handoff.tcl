source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $handoff

# CONSTRAINTS AND ABSTRACT
# Each mode's constraints are written as the timer holds them once the tree
# is built, so port delays keep their reference registers. The timing model
# is written from a copy without the ports' driving cell, which it would
# otherwise count into every arc.
if {$view eq "constraints"} {
  set ::clock_tree_built 1
  load_stage $results/final.odb
  set mode $::env(MODE)
  write_sdc $handoff/lilac_frm_$mode.sdc
  if {$mode eq "func"} {
    set source [open $handoff/lilac_frm_func.sdc]
    set target [open $handoff/lilac_frm_model.sdc w]
    while {[gets $source line] >= 0} {
      if {![string match "set_driving_cell*" $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    write_abstract_lef -bloat_occupied_layers $handoff/lilac_frm.lef
  }
}

# TIMING MODEL
# One corner a session, so that the model's clock-to-output is that corner's.
if {$view eq "model"} {
  read_db $results/final.odb
  read_corners
  read_sdc $handoff/lilac_frm_model.sdc
  read_spef $results/final.spef
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name lilac_frm_$corner $handoff/lilac_frm_$corner.lib
}
