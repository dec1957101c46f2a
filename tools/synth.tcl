set top $::env(DESIGN_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# LIBRARIES
# Standard cells come first since the first library sets the units (ps, fF). The SRAM views
# are in ns and pF and follow them.
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_KEEP_MODULES)} {
    set_keep_hierarchy -all
}

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# The transmit lanes' forwarded-clock gates are always enabled, and synthesis would
# otherwise replace them by a wire.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "Kept [llength $clock_gates] instantiated clock gates"

# Flops with an asynchronous reset have no scan twin. Only the registers that the RTL resets
# asynchronously (the reset synchronizers) may take one.
set asynchronous_registers {}
foreach pin [all_registers -async_pins] {
    lappend asynchronous_registers [lindex [split [get_full_name [get_cells -of_objects $pin]] {$}] 0]
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

# CHECKS
set unswappable {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master] || [regexp {^DFFHQNx[123]_} $master]} {
        continue
    }
    set name [get_full_name $cell]
    set register [lindex [split $name {$}] 0]
    if {![string match DFFASRHQN* $master] || $register ni $asynchronous_registers} {
        lappend unswappable "$name ($master)"
    }
}

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

if {[llength $unswappable]} {
    puts stderr "ERROR: [llength $unswappable] registers sit on cells that the scan swap cannot replace:"
    foreach entry [lrange $unswappable 0 19] {
        puts stderr "  $entry"
    }
    exit 1
}

write_netlist $::env(SYNTH_NETLIST)
