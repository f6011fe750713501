.. ---------------------------------------------------------------------------
.. README.rst : metal-only revisions of the fpc block
.. ---------------------------------------------------------------------------

=====================
fpc metal revisions
=====================

A metal-only revision changes the function of the 800 MHz block by rewiring
the spare cells of a routed release base. The release's RTL, testbench and
layout scripts are not edited. The change is carried as patches and a change
script in a folder of its own, and ``make REVISION=NAME`` builds the revision
in ``build/fpc_NAME``.

1 Revision files
================

A revision named NAME is made of the files in the table below.

=============================  ===================================================
File                           Content
=============================  ===================================================
``eco/NAME/rtl.patch``         The change to the RTL, applied to a copy of ``rtl/``
``eco/NAME/tb.patch``          The matching change to the testbench, applied to a
                               copy of ``tb/``
``eco/NAME/change.tcl``        The change on the routed base: nets found from
                               named registers, new logic on spare cells, scan
                               links for new flops
``design_NAME.json``           Design file of the patched sources
``design_NAME_locked.json``    Design file of the patched RTL with the unpatched
                               testbench
``signoff/fpc_NAME.toml``      Sign-off configuration with the release's limits
                               and a frozen table on the base
=============================  ===================================================

2 Flow
======

``make REVISION=NAME signoff`` runs the steps below from an empty build folder.

1. The base is rebuilt from the release's sources and settings in
   ``build/fpc_NAME/base``.
2. ``rtl/`` and ``tb/`` are copied to ``build/fpc_NAME/src`` and the two
   patches are applied to the copies.
3. The patched RTL is synthesized, and ``scripts/compare_cones.py`` lists the
   registers whose next state differs from the base's synthesis. The ECO stage
   stops unless these are exactly the registers that ``change.tcl`` covers.
4. ``flow/functional_eco.tcl`` runs ``change.tcl`` on the base's final
   database. It takes the nearest free spares, moves their inputs off the tie
   nets, rewires the base and routes only the touched nets again. No cell is
   added, removed, moved or resized.
5. The GDS and views are written, and ``scripts/compare_gds_layers.py`` lists
   the layers that differ from the base's GDS in
   ``build/fpc_NAME/reports/NAME_layers.txt``.
6. Sign-off runs with ``signoff/fpc_NAME.toml``, whose frozen table holds the
   base's cells, fill, pins, outline and clock tree.

``make REVISION=NAME locked-bench`` runs the locked testbench, unpatched, on the
patched RTL and on the revision's netlists. With the new controls left at reset
it must see the base's behaviour. ``make REVISION=NAME handoff-update`` writes
the revision's views to ``handoff/NAME/``.

3 Revision eco1
===============

Revision eco1 added CTRL bit 3, LOG_SKIP_UNVERIFIED, to the 800 MHz block on
the release 1.3 base. Its patches do not apply to later RTL, so it is rebuilt
and signed off from commit 61a363c with ``make signoff-eco1``. From release 1.4
on, its change is part of the RTL of every build.
