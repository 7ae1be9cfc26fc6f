source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/2_3_pdn.odb
read_constraints $func_sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers

# derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay

# global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $flow_dir/3_1_global_place.odb
