hierarchy -top spectrum_monitor -purge_lib
proc
flatten
memory_map

# dwell, sweep and swap become inputs
delete -output w:sweep_count w:active_table
expose -input w:search_start w:average_valid w:average_code w:result_bin w:active_table
delete t:monitor_dwell
opt_clean

# every flop resets to zero
zinit -all
