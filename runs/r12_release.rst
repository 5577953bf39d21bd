.. ----------------------------------------------------------------------------
.. r12_release.rst
.. Release 1.0 of usrx on the build of run r12
.. ----------------------------------------------------------------------------

======================================
Release 1.0: usrx on run r12's build
======================================

Release 1.0 hands off the block built by run r12, ``make signoff`` of
commit 5b32e37 from a clean checkout (runs/r12_signoff.rst). Its views are
listed with their sizes and SHA-256 digests in runs/r12_manifest.rst, which
``make manifest RUN=r12 COMMIT=5b32e37`` wrote from ``build/views``.

1 Release check
===============

``signoff run signoff/usrx.toml --release -j 12 --out build/signoff/r12_release``
ran in the main checkout on r12's build, with the locked limits beside it
and with ``runs/signoff.csv`` holding r12's own ``--record`` figures. It
ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 476 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS usrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the report's release
flag is set with no check left out. Frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no committed
view is listed), levels (one level) and faults (none listed) had nothing to
judge. The record check compared the run's figures with ``runs/signoff.csv``
and found all 22 within 2%.

2 Views read back
=================

``make read-views RUN=r12`` read each view as chip integration reads it,
and every check passed. The tools and what each read are given in the
following table.

==============  ===========================  ==========================================
View            Tool                         Read and checked
==============  ===========================  ==========================================
usrx.lef        OpenROAD, with the kit's     Outline 281.880 x 187.920 um, equal to the
                tech LEF                     die; 292 pins on their edges and equal to
                                             the layout's; 14 M7 strips open
usrx.gds        KLayout (Python module)      Top cell usrx, bounding box equal to the
                                             die
usrx_ss.lib,    OpenSTA in OpenROAD, each    Pins equal to the LEF's, every timed port
usrx_ff.lib     view in a corner of its own  with its arcs, SS slower than FF, and the
                                             port-group table of the integration notes
usrx.v          Text                         Module header, 292 port bits
usrx.spef       Text                         Header, design usrx
usrx_func.sdc,  Text                         Clock period and the scan controls of
usrx_shift.sdc                               each mode
==============  ===========================  ==========================================

The feed points of the power sign-off were checked to lie on straps of
their own rail, and the drop and mean register arrival were read from the
sign-off run of ``make signoff``. ``make read-views-fails`` made sixteen
broken copies of r12's views, and each failed its own check and no other.

Not read back: shift-mode timing from the views (the Liberty views are
functional only), the SPEF beyond its header (sign-off's parasitics check
covers the extraction), the GDS beyond its top cell and outline (sign-off's
DRC and LVS cover it), and the top's own grid.

3 Figures
=========

The release's figures are r12's (README, table of targets): setup +11.9 ps
at SS, hold +3.6 ps at FF, worst data slew 315.4 ps at FF, clock slew
43.4 ps at TT, static drop 0.92% on VDD and 0.74% on VSS, and 95.74 mW on
the workload at TT. The SRAM margins, the SRAMs' share of the power and
the drop rest on the SRAMs' typical-only views and are estimates.

4 Last read
===========

Before the release, the following were read as chip integration reads
them, for figures from one run and commit and for a document that still
took an earlier run as the design of record: the README, the integration
notes, the specification's sections 12 to 14, the verification plan's
section 8, the runs table, and the records of r11 and r12 with the
manifest. Every figure in them is r12's, or is named as r10's where it
was measured there (the synthesized area of the frozen outline, the tree
stage's clock table, and the worst-path timing session, whose netlist,
placement and slack r12 repeats). The read found three faults, which were
fixed before this record: the integration notes still gave r10's drop and
commands, the stage-usage report printed GiB under a GB heading, and the
specification's LLR metrics broke the document's build. The interface
document, the design review, the RTL, the testbench and the flow scripts
that the closure work left unchanged were not read again.
