..
   ------------------------------------------------------------------
   route_06_config_capture.rst    configuration fields off the north pins
   ------------------------------------------------------------------

==============================================
Route run 6: configuration captured at north
==============================================

1 Cause
=======

The worst setup path of sign-off run 3 at SS was ``tl_tx_data[44]`` to
``u_config.idle_timer[4]`` (+27.5 ps). The configuration registers sit
on the ungated branch near the clock root at the south centre, so the
fields of beat 0 ran from the north pins across the block within the
470 ps input budget. The worst 400 setup endpoints of that layout were
read at SS in one session (sign-off's parasitics and libraries, the
router's timer, which reads the slacks about 30 ps higher than
sign-off). The first lines were:

::

    59.1  tl_tx_valid         -> u_replay_ctrl.transfer_forward_q
    71.3  tl_tx_data[31]      -> u_config.retry_timeout[3]
    72.4  tl_tx_data[44]      -> u_config.idle_timer[12]
    72.4  tl_tx_data[44]      -> u_config.idle_timer[4]
    ...   18 more to u_config among the worst 25

The class led the list, with 21 of the 25 worst endpoints.

2 Change
========

link_config now takes its fields from the input register of slice 0 in
the replay store, which sits in the channel under the tl_tx pins, one
cycle after beat 0 moves, and its load flag from replay_ctrl's transfer
framing. A new value takes effect in the second cycle after beat 0 is
accepted (specification, section 5). The path from that register to the
configuration registers has a whole cycle.

3 Result
========

The same reading on the first full layout of the new RTL found no
configuration register among the worst 200 endpoints. The first lines
were:

::

     86.9  tl_tx_kind[0]                      -> u_replay_ctrl.ready_q
    101.4  tl_tx_data[73]                     -> u_store.g_slice[0].in_data_q[73]
    104.7  tl_tx_data[90]                     -> u_store.g_slice[0].in_data_q[90]
    107.8  u_decoder.u_rx_input.beat_data[435] -> u_decoder.u_syndrome.partial_q[34]

Sign-off's worst setup slack at SS went from +27.5 ps (signoff_03) to the
figure of signoff_04, which is given in its record.
