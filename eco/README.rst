..
   ------------------------------------------------------------------
   README.rst    ECO scripts and patches of earlier layouts
   ------------------------------------------------------------------

=====================================
Toliman-FEC ECOs of earlier layouts
=====================================

The present layout is built from the sources by the main flow and needs
no ECO script or patch of this folder. Neither the build nor CI reads
it. Each ECO is kept with the commit at which it runs, since it works on
the routed database of the release before it and on the flow of its own
commit.

==============  =========  ===============================================
Folder          Commit     ECO
==============  =========  ===============================================
release_1_1     bd11827    functional ECO of release 1.1 on the routed
                           layout of release 1.0 (593b6ab), with spare
                           cells, its own sign-off configuration and
                           frozen table (runs/eco_01_release_1_1)
==============  =========  ===============================================

At commit bd11827 the files lie under their own paths, which the
following table gives, and ``make signoff`` there rebuilds release 1.0,
applies the patches to a copy of the sources and runs the ECO and its
sign-off. The make include is tools/release_1_1/eco.mk here.

======================  ===================================================
File here               Path at commit bd11827
======================  ===================================================
design.json             eco/design.json
rtl.patch               eco/rtl.patch
tb.patch                eco/tb.patch
eco_patch.tcl           flow/eco_patch.tcl
eco_settings.tcl        flow/eco_settings.tcl
eco_cones.py            scripts/eco_cones.py
toliman_fec_eco.toml    signoff/toliman_fec_eco.toml
======================  ===================================================

The ECO stage flow/eco.tcl of that commit is the same file as the one in
the main flow today. Release 1.3.2 is a new layout of its own RTL and
uses no ECO of this folder.
