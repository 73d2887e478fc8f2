.. ==============================================================
.. r20-release.rst  release run: make signoff on a clean checkout
.. ==============================================================

======================================================
Run R20: release run, make signoff on a clean checkout
======================================================

1 Scope
=======

Run R20 is ``make signoff NUM_CORES=12 SIGNOFF_J=4 SIGNOFF_RECORD=--record``
on a clean clone of commit ``f577363`` with an empty ``build/``: both
levels from synthesis to GDS (the top with two ECO rounds), both whole
sign-off runs, flat timing, flat IR, the final targets, the scan shift of
the final netlists, the four-state simulation and the hand-off views
(``make handoff`` is one of its steps). It started at 18:37. The machine
had 64 GB of swap added for the top's DRC decks (README, Tools).

2 What the tool reported
========================

.. code-block:: text

   SIGNOFF PASS raster_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks       30 of 32 items passed
           fail port_skew/func/slow_1p08V_125C/clk_smp: 0.50407 ns (at most 0.5),
                u_readout_merge.u_output_slice.main_data[48]$_DFFE_PP_/CLK at 3.689, mean 4.193;
                5 of 196 port registers over
           fail port_skew/mbist/slow_1p08V_125C/clk_smp: the same
   PASS  slack        84 of 84 items passed       (setup +0.115 ns, hold +0.072 ns)
   PASS  electrical   37 of 37 items passed
   PASS  crossings, drc, lvs, routing, equiv, rtl, gatesim, mutants, ir, power, levels, sdc
   SIGNOFF FAIL rasterizer (not signed off): 29 passed; failed: clocks

   eco: 713 nets to route again        (first ECO round)
   eco: 45 nets to route again         (second ECO round)
   FLAT TIMING PASS   worst setup +0.115 ns (func, slow), worst hold +0.037 ns (shift, fast);
                      port registers of the copies at most 0.183 ns from their mean (0.30)

3 Diagnosis
===========

* Partition: signed off again, setup +0.299 ns, hold +0.055 ns, 32.1 mW,
  IR 0.015%, utilization 53.0%.
* Top: every fix of R18 holds. Setup and hold are met in every mode and
  corner, the ``scan_in`` nets are within their limits, and the crossings
  pass. The only miss is the port-register balance of ``clk_smp`` at the
  slow corner: five registers of the readout output slice arrive 0.504 ns
  before the mean, 4 ps over the limit. The ECO's port balance aims at
  0.40 ns and found them inside that on the parasitics of its own round;
  the second round's routing moved them. A balance step on the final
  database, judged on the extracted result, is the next fix; it was not
  run.
* Flat timing passes in every mode at both corners, with the scan_out
  delay cells (R18's -0.058 ns is now met) and the second ECO round.

4 Result
========

R20 is the release run of release 1.0 (``doc/release.rst``). The partition
is signed off, the top is not, on one item; its figures are the README's.
The layout pictures are ``runs/images/r20_rasterizer_routed.png`` and
``runs/images/r20_partition_routed.png``.
