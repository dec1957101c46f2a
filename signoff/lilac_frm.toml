include = "signoff/lilac_frm.limits.toml"
design = "design.json"

# The timing audit traces each port of the wide lane buses on its own (about
# 2.5 s a trace at 85,000 cells on one thread), over 2,000 ports in each mode.
# The default time-out stopped it after an hour in the first full pass.
patience = 12

[files]
synth = "build/lilac_frm/1_synth.v"
def = "build/lilac_frm/final.def"
gds = "build/lilac_frm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lilac_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lilac_frm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane_a.write_code", "u_rx_lane_b.write_code", "u_rx_lane_a.read_code", "u_rx_lane_b.read_code",
        "u_rx_lane_a.g_event[*].count_gray", "u_rx_lane_b.g_event[*].count_gray",
        "u_rx_lane_a.g_side_channel.side_active", "u_rx_lane_a.g_side_channel.side_ready",
        "u_bridge.request", "u_bridge.answer"]
reason = "Gray-coded FIFO pointers and event counts, and single levels, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane_a.g_entry[*].value", "u_rx_lane_b.g_entry[*].value",
        "u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.answer_rdata"]
reason = "FIFO words and the register port's held fields, read only once a synchronized pointer or level shows them stable"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "mgmt_rst_n"]
reason = "core and register port resets, asserted asynchronously into flops that they clear themselves or whose contents nothing reads before the release, and released through a reset synchronizer in each domain they reach"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rx_a_rst_n", "rx_b_rst_n"]
reason = "lane resets, each into a two-flop synchronizer in its lane's domain and in core, so they are asserted and released on clock edges"

# SPARE AND IGNORED PINS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "rx_a_data[270]", "rx_a_data[271]", "rx_b_data[267]", "rx_b_data[268]",
         "rx_b_data[269]", "rx_b_data[270]", "rx_b_data[271]", "xbi_side[13]", "xbi_side[14]", "xbi_side[15]"]
reason = "register addresses are word aligned; bits 14 and 15 of the receive lane sideband, lane B's credit, ready and active bits and the crossbar's spare sideband bits are ignored by the interface"

[[allow]]
what = "constant_output"
names = ["tx_a_data[271]", "tx_b_data[271]"]
reason = "spare sideband bit 15 of the transmit lanes, driven 0 by the interface"
