.. ==============================================================
.. release.rst  release notes
.. ==============================================================

=======================================
Carnedd-RAW rasterizer: release 1.0
=======================================

1 Run
=====

Release 1.0 comes from run R20: one ``make signoff NUM_CORES=12
SIGNOFF_J=4 SIGNOFF_RECORD=--record`` on a clean checkout of commit
``f577363`` with an empty ``build/``, which rebuilds both levels from
synthesis to GDS, runs both whole sign-off runs and the project's own
checks, and builds the hand-off views (``make handoff`` is one of its
steps). It took 115 minutes on 15 cores. The release commit adds only
documents, the run records and ``runs/signoff.csv`` as that run wrote it.
The record is ``runs/r20-release.rst``.

2 Verdicts
==========

.. table:: Verdicts of run R20

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 29 checks passed
   ``rasterizer``          SIGNOFF FAIL on ``clocks`` alone, 29 checks passed
   flat timing             PASS, every mode at both corners
   flat IR                 PASS, 0.573% (VDD) and 0.659% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   hand-off views          built and read back
   ======================= ===================================================

The design is not signed off: the top's ``clocks`` check fails.

3 Delivered
===========

``make handoff`` writes into ``build/handoff``, for both levels: GDS, LEF
abstract (the partition's is the one the top reads), Liberty at the slow,
typical and fast corners (one corner a session, from extracted
parasitics), the final netlist with and without supply pins, SPEF, the SDC
of each mode (``func``, ``shift``, ``capture``, ``mbist``), the IR maps of
both rails and a manifest with the run, commit and checksum of every file.
The views are generated and not committed. The integration notes are
"Carnedd-RAW rasterizer: integration".

4 Open items
============

Every open item stands in ``signoff/pending``:

* ``rasterizer:clocks``: five registers of the readout output slice arrive
  0.504 ns before the mean of the ``clk_smp`` port registers at the slow
  corner, against 0.5 ns.
* The reset table's ``hresetn`` entry for the sample ports is not checked
  at its edge by the bench.
* The top's mutant 10 survives, reasoned equivalent, with no proof.

Further limitations are listed in the integration notes, section 9: the
hand-off SPEF corners use the kit's maximum and minimum rules, not
sign-off's scaling of the nominal extraction; the top's sign-off DRC needs
about 100 GB of memory and swap at ``SIGNOFF_J=4``; the virus captures at
about half rate with short carries.
