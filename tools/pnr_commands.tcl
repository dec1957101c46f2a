# Commands of laypnr that OpenROAD does not have, each behind a procedure of
# the project's own. The layout scripts in flow/ call only these procedures
# and OpenROAD's commands; flow/platform.tcl sources this file from the path
# in PNR_COMMANDS, which tools.mk exports to every layout stage.

# Marks cells that hold repair may use and setup repair may not.
proc hold_only_cells {cells} {
  set_hold_only $cells
}

# Extraction with the kit's rules file. With -for_timing the router's patches
# are left out, as the timer reads them.
proc extract_layout {rules args} {
  set_extraction_rules_file $rules
  extract_parasitics {*}$args
}

# Repair on the routed design's own extraction, with rounds of routing in
# between, each undone where it makes timing worse.
proc repair_on_extraction {rules hold_margin setup_margin} {
  set_extraction_rules_file $rules
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin
}
