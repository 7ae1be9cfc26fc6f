source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/2_1_floorplan.odb
read_constraints $func_sdc

# scan flops
# flops are swapped before the power grid is built, because scan_replace stops on an IHP database that holds one.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

write_db $flow_dir/2_2_scan_replace.odb
