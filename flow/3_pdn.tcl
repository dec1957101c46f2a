source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
load_stage $results/2_floorplan.odb
check_endpoints

# CORE GRID
# Each layer runs across the one below: M5 up and down, M6 across, M7 up and
# down, M8 across, M9 up and down. M6 and M8 run the same way, and the first
# full pass joined them by vias stacked along their whole length, which left
# M7 bars 300 um wide, against the rule of at most 640 nm across an M7 shape
# (68 markers). M7 now carries straps of its own, 0.544 um wide, which is no
# multiple of M7's 64 nm width, and each crossing takes one via array. At a
# pitch of 10.8 um the static drop came to 3.14% at SS (limit 3%, second full
# pass), against 1.92% with the stacked vias, so M7 repeats the M6 pitch.
# M9 carries the block's supply pins, where the chip's grid feeds it. At a
# pitch of 21.6 um the drop at the forward descriptor queue came to 4.04%
# (closure pass), a part of it in the M8 straps between M9 pins up to 11 um
# away; at 10.8 um a pin pair lies over every 10.8 um of the core. Signals
# end at M7, so M8 and M9 carry supply only.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Default via arrays break the cut spacing of V6, V7 and V8, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The two descriptor queues are register files 8.36 um wide that draw 3 mW
# each. At the 5.4 um pitch above, one M5 strap of each net crossed such a
# file, and its 18 supply stripes drew all their current through that one
# strap and its five M6 crossings (4.04% drop at the forward queue, closure
# pass). A pitch of 1.08 um puts six straps of each net over the file, each
# landing on every stripe and on every M6 strap that crosses it, and leaves
# most of the M5 tracks over it (about 14 of every 22) to signals.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
  -cells {fakeregfile_64x64} -halo 2.16
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}


# Every macro has its supply pins as M4 stripes across its width. The M5
# straps over it land on each stripe.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram7_256x32} -halo 2.16
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
global_connect
check_supply_pins
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_pdn.odb
