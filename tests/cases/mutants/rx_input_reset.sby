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
full: read -formal rx_input.sv rx_input_mutant.sv rx_input_miter.sv
short: read -formal -DSHORT_RESETS rx_input.sv rx_input_mutant.sv rx_input_miter.sv
prep -top rx_input_miter

[files]
rx_input.sv
rx_input_mutant.sv
rx_input_miter.sv
