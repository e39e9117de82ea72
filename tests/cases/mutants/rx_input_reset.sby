# ------------------------------------------------------------------
# rx_input_reset.sby    proof of the rx_input reset mutant
# ------------------------------------------------------------------

[tasks]
full
short

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
full: read -formal clock_gate_formal.sv rx_input.sv rx_input_mutant.sv rx_input_miter.sv
short: read -formal -DSHORT_RESETS clock_gate_formal.sv rx_input.sv rx_input_mutant.sv rx_input_miter.sv
prep -flatten -top rx_input_miter

[files]
clock_gate_formal.sv
rx_input.sv
rx_input_mutant.sv
rx_input_miter.sv
