..
   ------------------------------------------------------------------
   signoff_03.rst    third whole sign-off run, after the grid and the ECO
   ------------------------------------------------------------------

=====================================
Sign-off run 3: signed off
=====================================

1 Run
=====

The layout of route_04_scan_en_eco (top mesh at 5.4 um, bumps fed under
their pads, scan_en tree repaired in the ECO), rebuilt by ``make final
gds``, was judged by the command of ``make signoff`` with ``--record``
added (``signoff run signoff/toliman_fec.toml --out
build/signoff/toliman_fec --record``), which wrote runs/signoff.csv.
``make checks`` ran beside it on the same layout. The sign-off took about 30 minutes and ended as follows.

::

    SIGNOFF PASS toliman_fec: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

signoff/pending is empty.

2 Excerpts
==========

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    pass drop/VDD: 1.5326 % (at most 3), 10.7 mV at hold12139 (253.017, 146.07)
    pass drop/VSS: 1.6471 % (at most 3), 11.5 mV at hold12606 (237.492, 146.34)
    pass hold/func/FF: 0.003297 ns (at least 0), u_seq_check.g_slice[0].rx_data_q[127]$_DFFE_PP_/QN
         to u_store.g_slice[0].in_data_q[25]$_DFF_P_/SI
    pass setup/func/SS: 0.027513 ns (at least 0), tl_tx_data[44] to u_config.idle_timer[4]$_DFFE_PP_/D

3 Figures
=========

==================================  ================  ================
Figure                              signoff_02        signoff_03
==================================  ================  ================
checks passed                       26                28
setup slack, func SS / TT / FF      +65.9/+182.1/     +27.5/+159.9/
                                    +237.0 ps         +231.1 ps
setup slack, shift SS / FF          +850.3/+899.8 ps  +852.2/+900.4 ps
hold slack, func SS / FF            +33.8 / +6.9 ps   +32.1 / +3.3 ps
hold slack, shift FF                +8.9 ps           +3.3 ps
TNS, every mode and corner          0                 0
power at the workload               138.9 mW          138.9 mW
of it SRAM macros                   89.0 mW           89.0 mW
of it clock network                 7.6 mW            7.5 mW
static IR drop, VDD / VSS           6.05 / 8.47 %     1.53 / 1.65 %
scan_en pins over the slew limit    27                0
drc, router violations              0, 0              0, 0
gate simulation runs                24 of 24          24 of 24
==================================  ================  ================

The project's checks (``make checks``, build/checks) on the same layout:

===================================  ==========================  ===========
Check                                Figure                      Limit
===================================  ==========================  ===========
clk_core insertion, SS / FF          274.7 / 176.2 ps            350 ps
clk_core skew, all regions, SS / FF  40.8 / 31.2 ps              80 ps
skew per region, SS                  ungated 7.4, rx 23.7,       -
                                     replay 24.6, tx 16.8,
                                     SRAM clocks 14.9 ps
gate-enable slack, SS                rx 318.6, replay 251.8,     -
                                     tx 287.2 ps
idle ratio                           3.96 %                      15 %
registers behind a regional gate     99.51 %                     90 %
SLVT cells                           4.40 %                      35 %
scan shift, 32 chains                0 failed                    -
reset simulation, RTL and netlist    no unknown control output   -
bump feed against the layout         600 VDD, 420 VSS points     -
===================================  ==========================  ===========

The idle ratio is the standard-cell power of the idle run's idle window
(FIGURE idle_start_ns to idle_end_ns, 1.97 mW) over the workload's
(49.89 mW), both from ``signoff run --only power`` at TT.

4 Left as found
===============

- Hold at FF is 3.3 ps at sign-off against 10.1 ps in the flow, which
  reads one SPEF for both corners.
- The sign-off figure clock_skew_ns reads 126.5 ps. Its port_skew items
  show clk_scan's registers spread by 110 ps at SS in shift mode; the
  figure was not traced further, and the project's clock report gives
  40.8 ps over all clk_core registers.
- Two mutant survivors remain, as in signoff_02.
