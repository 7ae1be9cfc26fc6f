include = ["signoff/polonaise_agc_eco2.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml", "signoff/polonaise_agc_eco2_frozen.toml"]
# the patched copy of the RTL and the bench that make eco2-copy writes (release 1.1's patches, then release 1.2's)
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/1_2_yosys.v"
odb = "build/eco2/flow/6_final.odb"
gds = "build/eco2/flow/6_final.gds"

# release 1.1's routed layout, which the ECO changes only where its cells are
[frozen]
start = "build/eco1/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch's cells and registers (eco2_* and the peak search's new peak_up and peak_partner registers) are new, and the cells of the released peak-search cones and their antenna diodes are removed, all listed in the generated except list (signoff/polonaise_agc_eco2_frozen.toml, written by eco/frozen_except.py and checked by make eco2); the repair rounds moved no released cell"

# the ECO's own bounds, from the size of the patch (eco/cone_patch.py on release 1.1's routed netlist and the
# resynthesized one, build/eco2/flow/reports/cone_patch.rpt) before its first run; that run's patch also copied the
# clock mux and reset gating of the new registers (three gates more), which the patch stage no longer copies
# cells added: 1,286 gates and 14 registers of the new cones, and up to half as many again for ties, leaf buffers,
# drive and hold repair and antenna diodes
[[goal]]
figure = "cells_added"
max = 2000

# cells removed: the 1,007 cells of release 1.1's layout that the patch leaves without a load (the released
# peak-search cones and their antenna diodes), with half again
[[goal]]
figure = "cells_removed"
max = 1550

# cells resized: the repair rounds size cells on the paths through the new cones, at most one cell in five of the
# new cones
[[goal]]
figure = "cells_resized"
max = 270

# cells moved: only new and resized cells are placed again, so no more than those resized
[[goal]]
figure = "cells_moved"
max = 270

# nets rerouted: the 1,507 nets of the patch's cells and twice as many again for the repair rounds and the
# neighbours that the detailed router moves
[[goal]]
figure = "nets_rerouted"
max = 4600

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted and stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain crosses from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["lane_data0[0]", "lane_data0[1]", "lane_data0[2]", "lane_data0[3]", "lane_data0[4]", "lane_data0[5]", "lane_data1[0]", "lane_data1[1]", "lane_data1[2]", "lane_data1[3]", "lane_data1[4]", "lane_data1[5]", "lane_data2[0]", "lane_data2[1]", "lane_data2[2]", "lane_data2[3]", "lane_data2[4]", "lane_data2[5]", "lane_data3[0]", "lane_data3[1]", "lane_data3[2]", "lane_data3[3]", "lane_data3[4]", "lane_data3[5]", "penable", "paddr[0]", "paddr[1]"]
reason = "a lane word carries its sample in bits 15:6 and bits 5:0 are ignored; accesses start from psel alone and are word aligned, so penable and paddr[1:0] are not needed"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_front_end.overflow", "g_lane[*].u_lane_front_end.wr_ptr_gray", "u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_lane_aligner.rd_bin", "u_lane_aligner.rd_ptr_gray"]
reason = "Gray write and read pointers of the elastic buffers (the top bit of the binary read pointer is merged with the Gray one), the sticky overflow flags and the bridge's request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_front_end.g_entry[*].entry_word", "u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_write_data", "u_register_file.access_read_data", "u_register_file.access_error"]
reason = "buffer entries are read only once the synchronized write pointer shows them written, and the bridge's held address, data and response are stable while their toggle is in flight"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn", "lane_rst_n*", "u_apb_bridge.core_ready"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a synchronizer in each domain; a lane reset and presetn also reach the core through two-flop synchronizers"
