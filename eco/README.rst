.. ---------------------------------------------------------------------------
.. README.rst : metal-only revisions of the fpc block
.. ---------------------------------------------------------------------------

=====================
fpc metal revisions
=====================

1 Revision eco1
===============

Revision eco1 adds CTRL bit 3, LOG_SKIP_UNVERIFIED, to the 800 MHz block
(specification, section 14). The frozen RTL, testbench and layout scripts are
not edited. ``make REVISION=eco1`` copies ``rtl/`` and ``tb/`` into
``build/fpc_eco1/src`` and applies the patches below to the copies. The
revision's layout starts from the release's routed 1.3 base, which make
rebuilds from the frozen sources in ``build/fpc_eco1/base``, and changes only
the wiring of its spare cells.

The files are listed in the table below.

=================  =============================================================
File               Content
=================  =============================================================
``rtl.patch``      The register, its read-back and the log's write condition
``tb.patch``       Bit 3 in every CTRL check, the log model, and the
                   LOG_SKIP_UNVERIFIED sequence at the end of the registers run
``eco1.tcl``       The change on the routed base: nets found from named
                   registers, new logic on spare cells, the scan link
=================  =============================================================

2 Flow
======

``make signoff-eco1`` runs every step from an empty build folder.

1. The base is built with the release's settings.
2. The patched RTL is synthesized, and ``scripts/compare_cones.py`` lists the
   registers whose next state differs from the base's synthesis. The ECO stage
   stops unless these are exactly the registers that ``eco1.tcl`` covers.
3. ``flow/functional_eco.tcl`` runs ``eco1.tcl`` on the base's final
   database, takes the nearest free spares, moves their inputs off the tie
   nets, rewires the base, and routes only the touched nets again. No cell is
   added, removed, moved or resized.
4. The GDS and views are written, and ``scripts/compare_gds_layers.py``
   lists the layers that differ from the base's GDS.
5. Sign-off runs with ``signoff/fpc_eco1.toml``, whose frozen table holds the
   base's cells, fill, pins, outline and clock tree.

``make locked-bench REVISION=eco1`` runs the locked testbench, unpatched, on
the patched RTL and on the revision's netlists. With bit 3 left at 0 it must
see release 1.2's behaviour.
