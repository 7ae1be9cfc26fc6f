[options]
mode prove
multiclock on
depth 8

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang --top cw_canceller --single-unit nco_table.sv clock_gate_model.sv cw_canceller.sv regenerator_fits.sv
hierarchy -top cw_canceller
proc
flatten
opt_clean

[files]
rtl/nco_table.sv
formal/clock_gate_model.sv
rtl/cw_canceller.sv
formal/regenerator_fits.sv
