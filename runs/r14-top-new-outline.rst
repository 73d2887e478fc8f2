.. ==============================================================
.. r14-top-new-outline.rst  top on the new partition outline
.. ==============================================================

===============================================
Run R14: top on the new partition outline
===============================================

1 Scope
=======

Run R14 builds the top from synthesis on the new partition outline
(5,400 x 2,262.64 um). Placement, the clock tree and routing read the
views of the partition's built tree (``VIEWS_FROM=cts``, run R12), whose
pins and obstructions equal those of the routed partition. The ECO read
the routed views of R12 (``VIEWS_FROM=final``), twelve threads. It
carries the top changes of this round: the scan segments between each
partition output and its ``scan_out`` port, the supply taps of 160 x 30 um
on a 10 nm grid, the capture RAM pin buffers, the ``readout_ready`` repair
margin, the hold repair of the test modes, the partition clock balance,
the locked legalization and ``tdo_enable``.

2 What the tool reported
========================

.. code-block:: text

   capture RAMs: 128 read-data buffers, 184 pin channel buffers
   tap VDD 1    730.00  2232.64   890.00  2262.64 um on 8 straps
   after repair   slow  setup   0.124  tns     0.000  hold   0.196  hold tns    0.000
   after repair   fast  setup   3.144  tns     0.000  hold   0.022  hold tns    0.000
   eco: 331 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance capture_read_buffer_99

3 Diagnosis
===========

* Global route. The first attempt stopped at the stage's hold floor on
  one join register of the readout merge (-0.26 ns), whose data come
  straight from a drain slice register and whose gated clock arrives
  0.6 ns later. repair_timing gave up on it (RSZ-0064). Delay cells in
  front of such pins now mend the last endpoints, and the second attempt
  passed with setup +0.124 ns and hold +0.022 ns.
* Detailed route converged to no violation, as did the ECO's route of
  331 nets (R11: 1,059), with unchanged cells locked.
* A trial ECO on the tree's views stopped in its first antenna round on
  congested guides (DRT-0352). The antenna rounds now allow congestion as
  the ECO's global route does, and the ECO on the routed views passed them.
* The ECO then stopped at the supply join: global_connect skips the
  capture RAM pin buffers, which are marked dont_touch, and connecting
  their supply pins directly is refused too (ODB-0369). The join now
  lifts the mark for the moment. The stage was not run again.
* The partition clock balance did not converge: each step moved a clock
  pin by 0.25 to 0.3 ns on parasitics that the new nets lack, and the
  spread stayed between 0.17 and 0.30 ns after twelve steps.

4 Not run
=========

No final database, GDS or sign-off run of the top came from R14, so the
top's figures in the README remain those of run R11, and flat timing,
flat IR, the final targets and the scan shift of the final netlists were
not run on it.
