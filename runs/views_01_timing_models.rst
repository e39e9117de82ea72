..
   ------------------------------------------------------------------
   views_01_timing_models.rst    timing models against flat timing
   ------------------------------------------------------------------

==========================================
Views run 1: timing models against flat
==========================================

1 Check
=======

``make check-models`` times the block through each of its six Liberty
models (func and shift at SS, TT and FF) and compares the port slack
with flat timing of the same mode and corner. Both sides run in the
router's timer, one mode and corner a session. The flat side reads the
final netlist and SPEF of the hand-off folder. The model side links a
one-instance top around the model cell. Both read the signed-off
constraints unchanged, driving cells, loads and derates included, with
the clock tree counted as built.

The port budgets count from the clock arrival at the register nearest
the mean (``-reference_pin``), which a one-instance top does not have.
The model session therefore moves every port delay by that register's
arrival as the flat session of the same corner found it. The late
arrival is added to input maximum delays and taken from output minimum
delays, the early one serves the other two, which is how the flat
timer takes a reference pin.

The derates stay in the model session. The model's setup and hold
checks hold them already, but its clock-to-output arcs are written
underated and take the top's derates like any cell. Without them the
pcs_tx outputs read 11 to 22 ps optimistic at SS on the previous
layout.

A port fails when its model slack differs from flat by more than its
flat slack, or when one side times it and the other does not.

2 Result
========

On the final layout of the current RTL every port of every mode and
corner passed. The following table gives the largest difference, model
less flat in ps, for each kind of port. A negative figure means the
model is pessimistic.

======  ======  ===========  ==========  ============  ===========  ============
Mode    Corner  Input setup  Input hold  Output setup  Output hold  Reset setup
======  ======  ===========  ==========  ============  ===========  ============
func    SS      -2.3         +1.7        -25.9         -25.7        +210.6
func    TT      -2.1         +1.7        -20.2         -20.0        +160.0
func    FF      -2.0         +1.7        -17.0         -16.9        +132.3
shift   SS      -0.2         -0.2        -38.8         -38.5        +315.4
shift   TT      -0.2         +0.1        -28.8         -28.6        +236.8
shift   FF      +0.1         -0.1        -20.6         -20.7        +192.9
======  ======  ===========  ==========  ============  ===========  ============

The tightest ports are func mode's input hold at FF (10.0 ps flat, the
model within 1.7 ps), the shift mode outputs' hold at FF (49.1 ps flat)
and the reset inputs' setup (872.2 ps flat at SS). The previous layout
gave the same pattern, within 2.6 ps on inputs, -48.5 ps at most on
outputs and +306.0 ps on the resets.

3 Differences over 5 ps
=======================

3.1 Outputs
-----------

Every output reads 3 to 39 ps worse through the model, in both setup
and hold. The flat timer credits the clock path that the launching
register shares with the reference register of the output delay (clock
reconvergence pessimism removal). The model ends at its clock pin and
cannot share a path with a register inside the block, so the credit is
lost. The figure follows how far the two registers share their tree,
and is largest for the ports launched from the reference register's own
region. With the credit switched off in flat timing
(``scripts/model_check.py --no-crpr``), every output agrees within 1.2
ps. The following table gives three outputs at SS, slack in ps.

==============  =====  ======  ======  ===================  ======
Port            Mode   Check   Flat    Flat without credit  Model
==============  =====  ======  ======  ===================  ======
pm_wake_ack     func   setup   5793.3  5767.6               5767.4
pm_wake_ack     func   hold    128.5   102.8                102.8
pcs_tx_data[0]  func   setup   305.1   297.3                297.3
scan_out[10]    shift  setup   2653.0  2615.0               2614.2
scan_out[10]    shift  hold    240.1   202.1                201.9
==============  =====  ======  ======  ===================  ======

At a chip whose tree delivers clk_core to its own registers at the
block's mean latency, no such shared path exists, so the model's figure
is the one that holds there.

3.2 Reset inputs
----------------

rst_core_n and rst_aon_n read 132 to 315 ps better through the model.
The constraints bound both by one clk_core period to the synchronizer's
first stage with ``-ignore_clock_latency``. The model's check on those
ports counts from its clock pin, so the latency to that stage is part
of the arc, and no option of the top can take it out again. The flat
slack is 872 ps or more, so the difference is noted and not fixed. A
chip that bounds these inputs must allow for the latency of the
synchronizer (the figure in the table above).

4 Changes to the views
======================

The check found the models themselves sound. The abstract, the model
headers and the corners were changed, as the following table gives.

====================  ================================  ==================================
Item                  Before                            After
====================  ================================  ==================================
Supply pins           M9 straps only                    M8 (31 a net) and M9 (49 VDD,
                                                        50 VSS) straps
Obstructions          M1 to M9 over the whole die       M1 to M7 over the whole die
Model header at SS    0.70 V, 25 C                      0.63 V, 100 C
Model header at FF    0.70 V, 25 C                      0.77 V, 0 C
TT models             none                              func and shift
Parasitics            read once for every scene,        read for each scene by name,
                      not checked                       every loaded driver annotated
Netlist               without supplies                  with and without supplies
====================  ================================  ==================================

The abstract writer blocked M8 and M9 over the whole die, over the
supply pins that sit on M9, and gave the supplies none of their M8
straps. The views script now writes the supply pins from the layout's
M8 and M9 straps and drops the obstructions on those two layers.
``make check-abstract`` checks the result:

::

    pins    north  1327 shapes (M5 781, M7 546)
    pins    south  1286 shapes (M5 753, M7 533)
    pins    west     73 shapes (M4 40, M6 33)
    supply  VDD   POWER, M8 31, M9 49
    supply  VSS   GROUND, M8 31, M9 50
    blocked M1, M2, M3, M4, M5, M6, M7 (and LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP)
    PASS abstract 2686 signal pins on their edges, supplies on M8 and M9, M1 to M7 blocked

The die starts 0.027 um east of the abstract's origin, as it does in
the GDS, so the west pins lie on the die's edge and 27 nm inside the
abstract's outline. The origin was left alone, because moving it would
also move the GDS against the abstract in any merge that ignores the
FOREIGN offset.

The model writer puts 0.70 V and 25 C into every model. The views
script copies the voltage and temperature of the corner's cell
libraries into the header. The delays were right before.

A session that reads no parasitics now stops with the count of loaded
drivers left without. A model written so at FF (only as a test) gave
+118.2 ps of setup and -135.5 ps of hold against flat, and 1,869 port
failures. A model written with the driving cells left in the
constraints came out equal to the one without, apart from the header.

5 Layout of sign-off run 4
==========================

``make signoff`` of the clean checkout ran ``make check-models`` on the
layout of sign-off run 4, and every port of every mode and corner passed
again. The largest differences, model less flat in ps, are given in the
following table.

======  ======  ===========  ==========  ============  ===========  ============
Mode    Corner  Input setup  Input hold  Output setup  Output hold  Reset setup
======  ======  ===========  ==========  ============  ===========  ============
func    SS      -            +2.3        -41.2         -41.9        +221.2
func    TT      -            +2.3        -23.3         -23.9        +165.0
func    FF      -            +2.3        -17.7         -18.1        +134.5
shift   SS      -            -0.0        -47.1         -47.3        +326.0
shift   TT      -            +0.0        -34.5         -34.5        +241.5
shift   FF      -            +0.0        -26.3         -26.4        +195.1
======  ======  ===========  ==========  ============  ===========  ============

The report lists the most pessimistic and most optimistic port of each
check. The input setup column is left empty because no input's setup
difference was the extreme of its check. The causes are those of
section 3. The tightest flat slack among the differing ports is that of
``tl_tx_open`` hold at FF (76.4 ps flat, 58.3 ps through the model), and
the resets have 840 ps or more of flat slack.

The abstract check (``make check-abstract``) was run once by hand on a
copy of the abstract of sign-off run 4 in which the M8 supply shapes
were put on another layer, and failed as it must:

::

    FAIL abstract pin VDD is on ['M10', 'M9'], not on M8 and M9 alone
    FAIL abstract pin VSS is on ['M10', 'M9'], not on M8 and M9 alone

Neither the abstract check nor the model check has a bad case in
``make checks-bad``, because CI builds no routed layout to derive one
from.

6 Not checked
=============

The models were timed in the router's timer only. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, as
shift.sdc holds scan_en, so it leaves most shift registers untimed and
cannot give the flat side of shift mode. Its func mode flat figures
differ from the router's by up to about 30 ps on outputs, which was not
followed up. The model writer leaves out exceptions with ``-through``
or ``-to``, which the top's constraints then apply. The power figures
of the clock report were not part of this check.
