# ------------------------------------------------------------------
# func_bad.sdc    constraints with a stray name and a lost clock
# ------------------------------------------------------------------

source constraints/func.sdc

# A port that the block does not have
set_input_delay -clock clk_core -max 100 [get_ports pcs_rx_missing]

# clk_aon lost, so its registers have no clock
delete_clock [get_clocks clk_aon]
