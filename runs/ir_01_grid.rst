..
   ------------------------------------------------------------------
   ir_01_grid.rst    diagnosis of the static drop and the denser top mesh
   ------------------------------------------------------------------

=====================================
IR run 1: top mesh and bump feed
=====================================

1 Diagnosis
===========

Sign-off run 2 found a static drop of 6.05% on VDD (42.4 mV) and 8.47%
on VSS (59.3 mV), against 3%. Its per-instance voltages
(``ir/VDD.voltage.csv``, binned by 20 x 10 um) showed no hot spot: the
drop was 16 to 30 mV everywhere, even at the cells under a bump, and
highest in the channel rows at the foot of the SRAM row.

The drop was split into its parts with OpenROAD's analyze_power_grid on
sign-off's own database of that layout, with each instance's power from
its ``power/instances.tsv``, 8.9 mW in each SRAM, and the layer
resistances of sign-off's script. That analysis, fed as sign-off feeds
it, gave the same 6.05% on VDD. Fed on the whole of every M9 strap, it
still gave 18.6 mV on VDD (2.66%) and 19.9 mV on VSS (2.84%). So about
half of the drop lay below M9 and half in the top mesh and the feed:

- Below M9: the M8 straps of each net were 21.6 um apart, so each M5
  strap (0.12 um) carried its current up to 10.8 um to a via stack, and
  each stack from M5 to M8 fed 117 um2.
- Above: each net had 7.4% of M9 (1.6 um every 21.6 um), and each bump
  fed one point of 1.6 um on the nearest strap, up to 10.8 um from the
  bump. VSS had 15 bumps on the die against VDD's 24, which is why it
  dropped more.

This analysis was a probe for the diagnosis and is not part of the
flow; only sign-off's figures below judge the layout.

2 Changes
=========

- The M8 and M9 straps now have the pitch of M5 and M6, 5.4 um for each
  net (``mesh_pitch`` in flow/settings.tcl), a pair of M8 straps in every
  gap between the M6 pairs. Each M5 strap meets an M8 strap of its net
  every 5.4 um, and there are four times as many stacks.
- The integration notes now state the bump pad: at least 16 um square,
  joining every M9 strap of its rail beneath it. ``scripts/bump_sources.py``
  writes the feed as points along each such strap over the pad's length
  (600 points for VDD's 24 bumps, 420 for VSS's 15), and ``make
  check-bumps`` fails where the configuration differs from the layout.

The global route took the extra stacks without overflow, and the router
finished with 0 violations.

3 Result
========

``signoff run --only ir,electrical --out build/signoff/try_ir1`` on the
new layout:

::

    pass drop/VDD: 1.734 % (at most 3), 12.1 mV at hold15351 (253.044, 146.07)
    pass drop/VSS: 1.9784 % (at most 3), 13.8 mV at hold17841 (253.044, 146.34)

The worst points are still in a channel at the foot of the SRAM row.
The same run showed the scan_en slew worse than before (39 pins, up to
371 ps); route_04 records its repair.
