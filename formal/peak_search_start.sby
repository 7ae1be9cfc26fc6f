[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
plugin -i slang
read_liberty -lib sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
# read_slang cannot take the peak search's concurrent assertions, so the design is read without assertions and the
# checks of peak_search_start.sv become assertions here
read_slang --top spectrum_monitor --single-unit --ignore-assertions --blackboxed-module monitor_dwell polonaise_pkg.sv clock_gate.sv spectrum_ram.sv monitor_nco_table.sv hann_table.sv monitor_dwell.sv monitor_offset_table.sv monitor_partner_table.sv monitor_peak_search.sv spectrum_monitor.sv peak_search_start.sv
cd spectrum_monitor
add -assert u_peak_search_start_props.window_clear_at_start -if rst_n
add -assert u_peak_search_start_props.issue_bounded -if rst_n
add -assert u_peak_search_start_props.reads_counted -if rst_n
add -assert u_peak_search_start_props.issue_cleared -if rst_n
add -assert u_peak_search_start_props.tags_idle -if rst_n
add -assert u_peak_search_start_props.window_idle -if rst_n
cd ..
script peak_search_cut.ys
delete -output w:read_ack w:read_data
expose -input w:table_data
delete t:sg13g2_slgcp_1 t:RM_IHPSG13_1P_256x32_c2_bm_bist
opt_clean
async2sync

[files]
build/formal/pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
build/formal/pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
rtl/polonaise_pkg.sv
rtl/clock_gate.sv
rtl/spectrum_ram.sv
rtl/monitor_nco_table.sv
rtl/hann_table.sv
rtl/monitor_dwell.sv
rtl/monitor_offset_table.sv
rtl/monitor_partner_table.sv
monitor_peak_search.sv build/formal/peak_search_97/mutant.sv
rtl/spectrum_monitor.sv
formal/peak_search_start.sv
formal/peak_search_cut.ys
