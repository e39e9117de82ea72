..
   ------------------------------------------------------------------
   integration.rst    Toliman-FEC notes for chip integration
   ------------------------------------------------------------------

=====================================
Toliman-FEC integration notes
=====================================

1 Block
=======

``toliman_fec`` is one hardened block that terminates one x2 link. The chip
carries 72 copies, four for each of its 18 ports. The die is 276.48 um wide
and 172.80 um tall (1.6:1, wide east-west). Signals use M1 to M7, and M8
and M9 carry the supply mesh only. The SRAM row lies along the north edge
of the core, and the block is clocked from the south centre.

2 Pins
======

Every signal pin sits on the die's edge, on the layers given in the
following table. Each data bus is split into five slices of 128 bits
(slice k holds bits 128k to 128k + 127), and the pins of slice k lie
above or below SRAM pair k, slice 0 at the west. Within an edge the
horizontal pins use M4 and M6 and the vertical ones M5 and M7, at a
pitch of at least 0.096 um on M5 and 0.128 um on M7.

=============================  =====  ========  ================================================
Pins                           Edge   Layers    Place (x or y from the south-west die corner)
=============================  =====  ========  ================================================
clk_core                       south  M5        centre of the south edge
pcs_rx_data, pcs_tx_data       south  M5, M7    slice k under SRAM pair k, slice 0 from
                                                26 um, slice 4 to 248 um
pcs_rx_valid, pcs_rx_early,    south  M5, M7    within 6 um of the centre (132 to 145 um)
pcs_tx_valid, pcs_tx_first,
pcs_tx_ready
tl_tx_data, tl_rx_data         north  M5, M7    slice k over the channel of SRAM pair k
tl_tx_valid, tl_tx_first,      north  M5, M7    over the middle channel (120 to 123 um)
tl_tx_kind, tl_tx_ready,
tl_tx_open, tl_tx_seq,
tl_rx_valid, tl_rx_first,
tl_ack_valid, tl_ack_kind,
tl_ack_seq, tl_ack_tag
clk_aon, clk_scan,             west   M4, M6    83.7 to 84.7 um
rst_core_n, rst_aon_n,
pm_idle, pm_wake_req,
pm_wake_ack,
scan_mode, scan_en
scan_in                        west   M4, M6    2.2 to 3.9 um
scan_out                       west   M4, M6    40.0 to 42.2 um
=============================  =====  ========  ================================================

The exact place of every pin is in the LEF abstract. The east edge holds
no pin.

3 Clocks
========

The clocks enter the block as the following table gives.

=========  =================  ===================================================
Clock      Pin                Requirement on the chip
=========  =================  ===================================================
clk_core   south edge centre  1.0625 GHz, or 1.2 GHz in the faster grade,
                              from the link PLL, the PCS word clock. The PCS
                              beats on pcs_rx and pcs_tx and the
                              transaction-layer beats are synchronous to it.
clk_aon    west edge          100 MHz from the reference oscillator,
                              asynchronous to clk_core.
clk_scan   west edge          200 MHz from the tester, used only while
                              scan_mode is high.
=========  =================  ===================================================

The clk_core insertion delay inside the block, from the pin to the
latest register, is 277 ps at SS and 179 ps at FF, and the skew across
every register of every region is 30 ps at SS and 32 ps at FF (clock
report, run signoff_05). The chip balances its own clk_core tree to the
mean arrival at the block's port registers (236 ps at SS and 144 ps at
FF, from sign-off run 5),
because the PCS and transaction-layer budgets (330 ps and 470 ps of
outside delay, 292 and 416 ps in the 1.2 GHz grade of section 11) count
from that arrival. The clock report in the hand-off
folder gives latency and skew per region at SS and FF.

clk_scan reaches both clock roots through a mux that ``scan_mode``
selects. In shift mode its latency is 400 ps at most at SS, and the
clk_aon registers are clocked about 142 ps before the latest clk_core
registers.
Shift timing across that gap is part of the block's sign-off.

4 Resets
========

Both resets are asynchronous and active low, and each is synchronized
inside the block. Their minimum lengths are given in the following
table, each with both clocks running.

===============================  ===============================  ==========================================
Reset                            Minimum length                   Effect
===============================  ===============================  ==========================================
``rst_core_n`` alone             16 cycles of clk_core            empties the window, drops every flit in
                                                                  flight, loads the configuration reset
                                                                  values and starts link initialization
``rst_aon_n`` alone              4 cycles of clk_aon              lowers pm_idle and pm_wake_ack and drops
                                                                  the wake request
both together                    2,048 cycles of clk_core         both of the above, and the request tags
                                 (1.93 us, or 1.71 us at 1.2      restart at 0
                                 GHz) with both low
===============================  ===============================  ==========================================

The reset of both domains is long enough for every answer to an
initialization request from before it to arrive during it, where it is
dropped. It can be applied at any time, also while the far end runs.
Any interval in which both resets are low counts as a reset of both
domains and must last the full 2,048 cycles, also where the two resets
come from different sources. The chip's reset bound on ``rst_core_n``
and ``rst_aon_n`` must allow for the latency to the synchronizer's first
stage, which the timing models place inside the arc.

The sequence at power-up is:

1. Hold ``rst_core_n`` and ``rst_aon_n`` low together, with both clocks
   running, for at least 2,048 cycles of clk_core.
2. Release them in either order. The core leaves reset at the third rising
   edge of clk_core after ``rst_core_n`` rises, and that edge already
   takes the inputs.
3. The first initialization request is on ``tl_ack`` in the cycle that
   this edge begins, and the local transmit path must send it as an
   initialization flit. The block repeats it until an answer arrives
   (specification, section 4.4).

No port accepts a transfer while the logic behind it is in reset, and the
valid, ready and acknowledgment outputs are low.

5 Transaction layer
===================

The transaction layer moves transfers of two beats on ``tl_tx``, beat 0
with ``tl_tx_first`` high and the kind on ``tl_tx_kind``, and beat 1 in the
next cycle. It samples ``tl_tx_open`` with beat 0 of a sequenced codeword,
puts ``tl_tx_seq`` into its header, and computes the CRC and parity. The
block takes a beat 1 that claims to be a beat 0 as beat 1, and accepts and
drops a beat 1 outside a transfer. These and a late beat 1 are faults of
the transaction layer, whose outcome the interface gives in section 4.

Acknowledgments leave ``tl_ack`` one a cycle, with no flow control. The
transaction layer sends each as a control or initialization flit, in the
order of ``tl_ack``, and sends every waiting one before its next sequenced
codeword or configuration packet. It may replace a waiting ACK by a newer
ACK. When ``rst_core_n`` falls it drops every flit that it has taken from
``tl_ack`` and not yet sent.

The block coalesces its ACKs. One ACK covers up to 16 in-order flits, and
it comes at most 64 cycles after the first of them. The far end's retry
timeout must allow for the delay and for a replay of a full window, about
1,180 cycles, which the reset value of 2,048 cycles does. Window limits
below 16 leave every ACK to the 64-cycle delay, and are meant for test
and bring-up.

After every reset of clk_core's domain the block waits for
initialization, keeps ``tl_tx_open`` low and repeats its request every
retry timeout until the far end answers, so the transmit path must be able
to send control flits while ``tl_tx_open`` is low. Flits in flight at the
reset are lost and are resent by the far end from its window.

Configuration packets are transfers of kind 2. Their fields, in beat 0,
are given in the following table. A field of 0, and a window limit above
256, leaves its register unchanged, and a new value takes effect in the
second cycle after beat 0 is accepted.

=========  ==============  ==========  =========================================
Bits       Field           Reset       Use
=========  ==============  ==========  =========================================
8:0        window_limit    256         most outstanding codewords, 1 to 256
31:16      retry_timeout   2048        cycles of clk_core before a replay or a
                                       repeated initialization request
47:32      idle_timer      64          idle cycles of clk_core before the
                                       regional gates close and pm_idle rises
=========  ==============  ==========  =========================================

6 Power
=======

The block is fed on M9 from VDD and VSS bumps on a 50 um grid for each
rail, the two rails staggered by 25 um. The block assumes that the first
VDD bump sits 12.5 um in from the south-west corner of the die, and that
each bump lands on a square pad of at least 16 um that joins every M9
strap of its rail beneath it. The M9 straps of each rail are 1.6 um wide
and 5.4 um apart, so every pad meets at least two of them wherever the
grid falls. ``scripts/bump_sources.py`` writes the feed points of the
sign-off configuration from the final layout and checks them against it.

With that feed the static IR drop is 1.87% on VDD and 1.75% on VSS of the
0.7 V supply at the workload, counting 6 mW in each SRAM (run
signoff_05). The 6 mW is an assumed figure, since the SRAM model has no
power data, so the drop is an estimate. The chip's own grid and package
drop add to the block's, and the 3% budget of the specification is
shared between them: the block leaves the chip 1.1% on VDD.

7 Test
======

``scan_mode`` high selects clk_scan at both clock roots and must be
static in functional use. ``scan_en`` is the shift enable of every scan
flop and the test enable of every clock gate, the three regional gates and
the unit gates below them. The block
has 32 chains from ``scan_in[i]`` to ``scan_out[i]``, given in the
following table. The scan flops have an inverting output, and
``build/pnr/scan_chains.txt`` lists every chain in order with its flops.
Shift leaves every register at a test value, so both resets must be
asserted for their minimum lengths (section 4) before functional
traffic. The slot ring of the delay line also returns to a single slot
within nine cycles on its own.

=========  =========  ======  ===========================================
Chains     Clock      Flops   Note
=========  =========  ======  ===========================================
0 to 30    clk_core   465 or  alternately 465 and 466, by location
                      466
31         clk_aon    9       the power-state sideband
=========  =========  ======  ===========================================

``scan_out`` is the last flop of each chain gated by ``scan_en``, so it is
low in functional use. The functional outputs are not held in shift: each
is driven by a register that shifts with its chain, so they toggle while
``scan_en`` is high, and the chip must ignore them while ``scan_mode`` is
high.

8 Views
=======

``make handoff`` builds every view from the committed sources into
``build/handoff``, as the following table gives. ``make signoff``
rebuilds the layout first and calls it.

================================  ============================================
File                              Content
================================  ============================================
toliman_fec.gds                   merged, filled layout that sign-off judges
toliman_fec.lef                   abstract: signal pins on their edges and
                                  layers, supply pins on every M8 and M9
                                  strap, obstructions on M1 to M7
toliman_fec_MODE_CORNER.lib       timing model of the func and shift modes at
                                  SS, TT and FF, each from a session that
                                  holds one corner, from constraints without
                                  input drivers
toliman_fec_1200mhz_MODE_CORNER   the same for the 1.2 GHz grade
.lib
toliman_fec.v                     final netlist
toliman_fec_supplies.v            final netlist with supply connections
toliman_fec.spef                  extracted parasitics of the final layout
func.sdc, shift.sdc               constraints of each mode as signed off
func_1200mhz.sdc,                 the same for the 1.2 GHz grade
shift_1200mhz.sdc
clock_report.txt                  latency and skew per region at SS and FF,
                                  gate-enable slack, idle ratio, clk_scan in
                                  shift
clock_report_1200mhz.txt          the same for the 1.2 GHz grade
================================  ============================================

The timing models agree with flat timing within 2.3 ps on input hold.
Output paths read up to 47 ps pessimistic, because a model shares no
clock path with the block's reference register, and the reset inputs
read up to 326 ps optimistic, as section 4 gives (runs/views_01, on the
layout of release 1.0, sign-off run 4). The
models' clock-to-output arcs carry no derate, so the chip applies its own
OCV derates to them.

The following figures are estimates. Timing through the SRAM pins rests
on the SRAM's typical-only timing view, which the constraints derate by
10% at every corner. The IR drop rests on the assumed 6 mW a SRAM, and
the power figures on the SRAM view's typical values.

9 Release 1.1
=============

Release 1.1 is a functional ECO on the routed layout of release 1.0.
The pins, their order and shapes, the outline, the placement of every
cell of release 1.0 and the clock tree are unchanged, which sign-off's
frozen check holds against the 1.0 database. The block is therefore a
drop-in replacement at every view.

9.1 Behaviour at the ports
--------------------------

While the block waits for initialization, an initialization answer whose
verdict falls in the cycle in which the retry timer repeats the request
is ignored, as an answer to the superseded request, and the repeated
request leaves ``tl_ack`` as usual (specification, section 4.4). No
initialization request leaves ``tl_ack`` once ``tl_tx_open`` has risen,
until the next core reset. Release 1.0 ended the wait on such an answer
and still sent the repeated request, which could let the far end deliver
one flit twice. A transaction layer needs no change for 1.1.

The assertion in seq_check on an ACK sent while a NAK was due fired in
release 1.0 on legal traffic, when a bad codeword's NAK was raised in
the cycle that chose a coalesced ACK. In release 1.1 it checks what was
pending when the ACK was chosen. A chip simulation that runs the RTL of
release 1.0 with assertions on can stop on that false alarm.

9.2 Views
---------

Every view of section 8 is rebuilt from the ECO layout. The netlists,
SPEF, GDS and timing models change with the patch and the spare cells.
The LEF abstract is byte for byte that of release 1.0, both written by
``make`` from their layouts. The timing models agree with flat timing
as in release 1.0: every port lies within its flat slack, output paths
read up to 47.3 ps pessimistic (scan_out, shift SS) and the reset inputs
up to 325.9 ps optimistic (rst_core_n, shift SS), as section 8 explains
(make eco-handoff at commit bd11827). The clk_core insertion is 277.2 ps at SS and
179.1 ps at FF, within 0.1 ps of release 1.0, and the skew over every
register 29.7 ps at SS and 31.9 ps at FF (clock report, make
eco-checks at the same commit).

9.3 Spare cells
---------------

Twelve groups of 54 spare cells (648 in all, plan section 7.3) serve
later fixes that change metal and vias only. Each group holds inverters,
buffers, NAND, NOR, AND, OR, AOI, OAI, AO22, XOR gates and two scan
flip-flops, with every input tied low by the group's own TIELO cell and
every output open. All are dont_touch. The groups lie as the following
table gives, in um from the south-west die corner (lower-left corners of
their cells, run eco_01).

=========  ===============  ===============  =================================
Group      x                y                Place
=========  ===============  ===============  =================================
channel0   25.3 to 36.2     122.6 to 131.8   channel of SRAM pair 0
channel1   78.8 to 89.3     122.6 to 131.8   channel of SRAM pair 1
channel2   132.1 to 142.8   122.3 to 132.0   channel of SRAM pair 2
channel3   185.7 to 196.3   122.6 to 131.8   channel of SRAM pair 3
channel4   239.1 to 249.8   122.6 to 132.0   channel of SRAM pair 4
band0      44.0 to 54.5     21.6 to 30.5     decoder band, south-west
band1      131.9 to 142.8   21.3 to 31.6     decoder band, south centre
band2      220.5 to 231.0   21.6 to 30.5     decoder band, south-east
band3      44.0 to 54.5     55.4 to 64.8     decoder band, north-west
band4      131.7 to 142.8   54.8 to 65.1     decoder band, north centre
band5      220.4 to 231.0   54.8 to 64.5     decoder band, north-east
west       11.2 to 23.9     81.8 to 91.0     west strip, power-state sideband
=========  ===============  ===============  =================================

Their cells are named ``spare_GROUP_NN``, the tie cell
``spare_GROUP_tie`` and its net ``spare_GROUP_low``. A spare flip-flop
has its clock tied low. A fix that uses it takes its clock from a
nearby leaf net of the clock tree and places it on a scan chain, and
the block is then timed and checked again.

10 Release 1.2
==============

Release 1.2 is a new layout of the block from its sources, with the
pins, their order and shapes, and the outline of releases 1.0 and 1.1,
which sign-off's frozen check holds against the routed layout of release
1.0. The LEF abstract is byte for byte that of release 1.0 and 1.1, so
the block is a drop-in replacement in the floorplan of the chip. Its
standard cells use 34.0 mW at the workload, against 49.8 mW in release
1.1 (runs/power_01), because the data registers are clocked only for the
beats that they take (specification, section 6.5).

10.1 Behaviour at the ports
---------------------------

Every output is the same in every cycle as in release 1.1, except where
a flit from ``tl_ack`` meets a replay (interface, sections 4.1, 6 and
9). A flit counts as waiting from the cycle after its ``tl_ack_valid``,
and the transaction layer may take up to 3 cycles to offer it. The block
then starts no replay while the flit waits, so it leaves ahead of the
replay, where release 1.1 could send a whole replay first. A due replay
is held back by flits for at most 15 cycles, which bounds the hold under
a stream of duplicate ACKs while the far end replays. In those cases
``tl_tx_ready`` stays high for a few more cycles, and the replay starts
later by as much. A transaction layer that meets the rules of release
1.1 needs no change. ``tl_rx_data`` and ``pcs_tx_data`` still change
only with a beat. A reset of clk_core's domain can change them once, in
the cycle in which the reset acts.

10.2 Clock
----------

The unit gates add a level of gating under the regional gates, and the
clk_core insertion rises to 326.2 ps at SS and 203.1 ps at FF (277.2
and 179.1 ps in release 1.1), with a skew of 32.5 ps and 29.9 ps over
every register (clock report, run signoff_06). The chip must balance its
clock tree to the new arrival, which the timing models and the clock
report of release 1.2 give. The port budgets still count from the mean
arrival at the port registers.

10.3 Views and figures
----------------------

Every view of section 8 is rebuilt from the new layout. The timing
models agree with flat timing as before, every port of func and shift
at SS, TT and FF lying within its flat slack (make check-models). Power
at the workload is 123.1 mW, of it 89.2 mW in the SRAMs (est.), and the
static IR drop is 1.63% on VDD and 1.56% on VSS (est.). Shift leaves
every register at a test value, so both resets must follow scan shift
(section 7).

10.4 Spare cells
----------------

The twelve spare groups of section 9.3 are placed by the flow of release
1.2 in the same places by unit. Their centres, in um from the south-west
die corner as the spare stage placed them before legalization, are given
in the following table.

=========  ========  ========  =================================
Group      x         y         Place
=========  ========  ========  =================================
channel0   31.3      128.6     channel of SRAM pair 0
channel1   84.8      128.6     channel of SRAM pair 1
channel2   138.3     128.6     channel of SRAM pair 2
channel3   191.8     128.6     channel of SRAM pair 3
channel4   245.3     128.6     channel of SRAM pair 4
band0      50.0      27.5      decoder band, south-west
band1      138.3     27.5      decoder band, south centre
band2      226.5     27.5      decoder band, south-east
band3      50.0      61.3      decoder band, north-west
band4      138.3     61.3      decoder band, north centre
band5      226.5     61.3      decoder band, north-east
west       20.1      92.1      west strip, power-state sideband
=========  ========  ========  =================================

The names, ties and use of the spare cells are as in section 9.3.

11 Release 1.3
==============

Release 1.3 is one new layout of the unchanged RTL that serves two speed
grades of clk_core. The pins, their order and shapes, and the outline
are those of release 1.0, which sign-off's frozen check holds in both
grades, so the block stays a drop-in replacement. Every output is the
same in every cycle as in release 1.2.1 at either clock.

11.1 Speed grades
-----------------

The chip selects the grade by the clock that it gives the block, and the
views of that grade. The clocks, budgets and views of each grade are
given in the following table. clk_aon, clk_scan, the sideband and scan
budgets and every figure counted in cycles are the same in both.

===================  ===============================  ===================================
Item                 1.0625 GHz grade                 1.2 GHz grade
===================  ===============================  ===================================
clk_core period      0.941 ns                         0.833 ns
pcs_* budget         330 ps input and output          292 ps input and output
tl_* budget          470 ps input and output          416 ps input and output
constraints          func.sdc, shift.sdc              func_1200mhz.sdc, shift_1200mhz.sdc
timing models        toliman_fec_MODE_CORNER.lib      toliman_fec_1200mhz_MODE_CORNER.lib
clock report         clock_report.txt                 clock_report_1200mhz.txt
reset of both        2,048 cycles (1.93 us)           2,048 cycles (1.71 us)
domains
===================  ===============================  ===================================

The budgets keep 35% of the cycle for the PCS on the south edge and 50%
for the transaction layer on the north edge. The two grades' func
constraints differ only in the period, these budgets and the bounds of
one clk_core period on the resets and the clk_aon crossings. The shift
constraints are the same file in both. The timing models of the two
grades hold the same arcs, since a model's arcs do not depend on the
period, and each is checked against flat timing with its own
constraints. The SRAM's minimum cycle of 0.157 ns lies well inside
either period.

11.2 Clock and figures
----------------------

The clk_core insertion delay is 307.3 ps at SS and 194.8 ps at FF, and
the skew over every register 26.1 ps at SS and 30.7 ps at FF (clock
reports, run signoff_09). The mean clock arrival at the port registers,
to which the chip balances its tree and from which the budgets count, is
270.9 ps at SS and 161.5 ps at FF in both grades. These figures replace
those of section 10.2. The worst gate-enable slack at SS is 259.5 ps at
1.0625 GHz and 151.5 ps at 1.2 GHz.

The timing models of both grades lie within their flat slack at every
port, in func and shift at SS, TT and FF (``make check-models``). Power
at the workload is 122.8 mW at 1.0625 GHz and 130.8 mW at 1.2 GHz, of it
89.2 and 92.8 mW in the SRAMs (est.), and the static IR drop is 1.54% and
1.72% on VDD and 1.91% and 2.13% on VSS (est.). The chip's own supply
plan must allow for the 1.2 GHz figures where it uses that grade.

11.3 Spare cells
----------------

The twelve spare groups of section 10.4 are placed by the same flow, at
the centres given there, except the west group, whose centre is at 18.9
um, 104.1 um in release 1.3 (spare stage report of the layout).

12 Release 1.3.1
================

Release 1.3.1 is a new layout of both grades with one mend in
replay_ctrl. The pins, their order and shapes, and the outline are
those of release 1.0, which sign-off's frozen check holds in both
grades, so the block stays a drop-in replacement. The views, their
names and the constraints are those of section 11.1.

12.1 Behaviour at the ports
---------------------------

A replay now ends, for NAKs, the retry timer and the post-replay hold,
in the cycle e in which the PCS takes its last beat (specification,
section 4.3). The ports differ from release 1.3 only in the following
cases.

- A NAK that acts in e + 1 or e + 2 is held, and its replay begins when
  the hold ends. Release 1.3 ignored it, so the replay came only with
  the retry timeout.
- With no acknowledgment after a replay, the timeout replay lowers
  ``tl_tx_ready`` in e + rt + 2, two cycles earlier than in release 1.3.

``tl_tx_ready`` rises in e + 4 as before, so the replay spacing and
every delay of interface section 6 are unchanged. A transaction layer
that meets the rules of release 1.3 needs no change.

12.2 Clock and figures
----------------------

The clk_core insertion delay is 303.9 ps at SS and 193.3 ps at FF, and
the skew over every register 25.3 ps at SS and 27.8 ps at FF (clock
reports, run signoff_10). The mean clock arrival at the port registers,
to which the chip balances its tree and from which the budgets count, is
268.5 ps at SS and 162.6 ps at FF in both grades. The worst gate-enable
slack at SS is 227.1 ps at 1.0625 GHz and 157.1 ps at 1.2 GHz. These
figures replace those of section 11.2.

The timing models of both grades lie within their flat slack at every
port, in func and shift at SS, TT and FF (``make check-models``). Power
at the workload is 122.7 mW at 1.0625 GHz and 130.6 mW at 1.2 GHz, of it
89.2 and 92.8 mW in the SRAMs (est.), and the static IR drop is 1.61%
and 1.80% on VDD and 1.60% and 1.78% on VSS (est.).

12.3 Spare cells
----------------

The twelve spare groups are placed by the same flow at the centres of
section 10.4, except the west group, whose centre is at 19.9 um,
109.7 um in release 1.3.1 (spare stage report of the layout).

13 Release 1.3.2
================

Release 1.3.2 is a new layout of both grades with one mend in
replay_ctrl. The pins, their order and shapes, and the outline are
those of release 1.0, which sign-off's frozen check holds in both
grades, so the block stays a drop-in replacement. The views, their
names and the constraints are those of section 11.1.

13.1 Behaviour at the ports
---------------------------

A replay now covers the entries outstanding when its NAK or retry
timeout acts, and is dropped once acknowledgments retire all of them
before it begins (specification, section 4.3). The ports differ from
release 1.3.1 only in the following cases.

- A replay held by the post-replay hold or by flits from ``tl_ack``
  whose covered entries are all acknowledged no longer resends the
  codewords stored after its request. Those wait for their own
  acknowledgment or retry timeout.
- A replay dropped in the cycle in which it is due lowers
  ``tl_tx_ready`` for one cycle, against two in release 1.3.1, and one
  dropped while it is held does not lower it.

No cycle figure of interface section 6 is longer than in release 1.3.1,
and a transaction layer that meets its rules needs no change. The
twelve runs of the sign-off bench do not meet these cases, and every
port of every run is identical to release 1.3.1 in every cycle at both
periods (``make trace-compare``, run signoff_11).

13.2 Clock and figures
----------------------

The clk_core insertion delay is 312.9 ps at SS and 202.4 ps at FF, and
the skew over every register 32.3 ps at SS and 37.4 ps at FF (clock
reports, run signoff_11). The mean clock arrival at the port registers,
to which the chip balances its tree and from which the budgets count, is
277.1 ps at SS and 166.3 ps at FF in both grades. The worst gate-enable
slack at SS is 210.7 ps at 1.0625 GHz and 102.7 ps at 1.2 GHz. These
figures replace those of section 12.2.

The timing models of both grades lie within their flat slack at every
port, in func and shift at SS, TT and FF (``make check-models``). Power
at the workload is 122.8 mW at 1.0625 GHz and 130.8 mW at 1.2 GHz, of it
89.2 and 92.8 mW in the SRAMs (est.), and the static IR drop is 1.69%
and 1.89% on VDD and 1.86% and 2.07% on VSS (est.).

13.3 Spare cells
----------------

The twelve spare groups are placed by the same flow at the centres of
section 10.4, except the west group, whose centre is at 19.7 um,
103.5 um in release 1.3.2 (spare stage report of the layout).
