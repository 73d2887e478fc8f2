.. ==============================================================
.. r10-top-routed-trial.rst  first routed top and its port skew
.. ==============================================================

=============================================
Run R10: first routed top
=============================================

1 Scope
=======

Run R10 takes the top from the floorplan to GDS on the views of the
routed partition of run R5 (``make top-final VIEWS_FROM=final``, six
threads, in a build folder of its own), to find what stops the top
before the views of run R9 exist. Every stage ran, and sign-off's layout
checks were run on the result. Its timing decided the changes of run
R11.

2 Hold repair at global route
=============================

Run R8 stopped in the hold repair at global route, with -0.995 ns and a
placement failure (DPL-0036) at the east end of ``C``. R8 ran on the
placed partition's views, whose clocks inside are ideal. In them a
partition output follows its clock pin by 0.28 ns at the fast corner
(``cfg_busy``), while the top's tree, balanced to the partition's
insertion delay, clocks the capturing registers about 1.1 ns later. The
routed partition's views give 1.43 ns for the same arc. On them the
repair converged.

.. code-block:: text

   before repair  slow  setup  -0.802  tns   -19.095  hold  -0.377
   before repair  fast  setup   2.806  tns     0.000  hold  -0.220
   after repair   slow  setup   0.067  tns     0.000  hold   0.062
   after repair   fast  setup   3.055  tns     0.000  hold   0.050

Detailed routing ended without violations after 14 iterations, and the
partition GDS merged into the top's.

3 Port registers
================

On the routed database the readout registers at the east end of ``C``
arrive up to 0.78 ns before the mean ``clk_smp`` arrival at the slow
corner, and 19 sample registers up to 0.88 ns after it. Sign-off allows
0.5 ns. At the tree stage, on estimated parasitics, the same readout
registers were within 0.05 ns of the mean. The platform estimates clock
wires at 2.49 ohm/um, a Metal2 figure, while the trunk along ``C`` routed
on the upper layers (Metal4 has 0.63 ohm/um). The late sample registers
hang on one leaf net of 0.33 pF that runs about 560 um up the slot's
corridor.

.. table:: Port register arrival against the mean, slow corner (ns)

   ======================================= ============ ============
   Registers                               tree stage   routed
   ======================================= ============ ============
   readout output slice (130)              +0.05        -0.78 to -0.40
   ``rst_smp_n`` synchroniser              -0.33        -0.77
   sample and trigger registers (65)       +0.20        +0.07 to +0.88
   ======================================= ============ ============

The same early registers cost setup on the ``readout_ready`` path
(-0.38 ns after routing), since the port budget counts from the mean.

4 ECO on extracted parasitics
=============================

The first version of the top ECO stage turned -0.38 ns of setup into
-1.44 ns. New nets have no parasitics in that session, and the slew
repair chose a ``sg13g2_buf_1`` for a net that routed at 0.24 pF, where
it took 1.1 ns. Trials of the next version on the same routed database
found two more faults.

* Balancing the early port registers with a buffer a leaf net and round
  added 83 cells at the east end of ``C``, and the incremental global
  route stopped on congestion (GRT-0232). With congestion allowed, the
  router stalled on one short after 60 iterations, and the antenna round
  then refused the congested guides (DRT-0352).
* Sizing up the buffers above the late leaves moved none of the 19 late
  registers under the limit.

5 Changes that followed
=======================

* The tree stage estimates clock wires with the Metal4 figures, and the
  route and ECO stages keep clock nets on Metal3 to TopMetal1, so that
  the routed tree follows its estimate.
* The ECO stage bars ``sg13g2_buf_1`` from the slew repair, repairs setup
  by sizing and pin swaps only, balances early port registers only by
  0.4 ns and more, and routes the nets of any remaining short again.
* The partition views now come from the routed partition wherever the top
  is built past placement.
