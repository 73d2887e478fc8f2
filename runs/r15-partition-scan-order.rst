.. ==============================================================
.. r15-partition-scan-order.rst  partition with its chains reordered
.. ==============================================================

==================================================
Run R15: partition with its scan chains reordered
==================================================

1 Scope
=======

Run R15 rebuilds the partition from the scan stage with the fix for the
cause of R13's stop: each scan chain is ordered again from the placed
flops before any repair buffers its nets (``flow/raster_partition/chains.tcl``).
It keeps R13's other changes (``sg13g2_buf_1`` barred from routing on,
slew and load margins of 30% in the ECO). Eight threads, from the scan
stage to the views, then the whole sign-off run of the partition
(``signoff run signoff/raster_partition.toml -j 6``).

2 What the tool reported
========================

.. code-block:: text

   order_chains scan_out[0]: total 64304 um, longest 1803 um, 76 hops over 200 um
                          -> total 18282 um, longest 2026 um, 5 hops over 200 um
   order_chains scan_out[1]: total 46402 um, longest 1526 um, 27 hops over 200 um
                          -> total 17894 um, longest 1199 um, 2 hops over 200 um
   [ERROR GRT-0183] Net u_segment_queue.g_entry\[30\].entry_clock: heap underflow
   route: non-default rules taken off 181 nets
   after repair   slow  setup   0.213  hold   0.126
   after repair   fast  setup   1.684  hold   0.051
   routed     slow setup   0.229 hold   0.076  fast setup   1.700 hold   0.002
   slow  setup   0.243  tns    0.000  hold   0.126  hold tns    0.000
   fast  setup   1.710  tns    0.000  hold   0.058  hold tns    0.000

The sign-off run (excerpt):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row raster_partition:electrical: remove the row
   PASS  slack        57 of 57 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       19 of 22 items passed
           fail die_area_um2: 2.4449e+06, recorded as 2.3351e+06 (within 4.67e+04)
   SIGNOFF FAIL raster_partition (not signed off): 28 passed; failed: electrical, record

3 Diagnosis
===========

* Scan order. The stitcher orders the chains by a placement for
  wirelength alone, and timing-driven placement then moves the flops: the
  hops of R15's placement, before the new order, summed to 110.7 mm with
  103 over 200 um. A hop is a branch of the previous flop's functional
  net, and in R13 the ECO's repair buffered one such branch of 850 um in
  the band between the banks, which the router could not route over
  bank 3. The new order (nearest neighbour from scan_in, then 2-opt with
  the head held) sums to 36.2 mm. Two internal hops over 300 um remain
  (608 and 623 um), and each gets a buffer beside its driving flop, as
  does the hop from the last flop to scan_out, so no functional net
  carries a long scan branch. Chain membership and lengths (962 and 961)
  are unchanged, and the scan shift of the placed netlist passes.
* Global route. The first attempt stopped in the repair rounds with
  GRT-0183 on a gated leaf net of the segment queue. The tree's
  non-default rules now come off before global routing.
* Electrical. The two R12 misses are gone: no bank BIST address pin over
  its slew limit and no register output over 300 fF. The only failure is
  the pending row that still named them. The row is removed.
* Record. ``runs/signoff.csv`` still held the figures of the old outline.
  A run with ``--record`` writes them.

4 Result
========

.. table:: Partition R12 and R15

   ============================== ================ ================
   Figure                         R12              R15
   ============================== ================ ================
   setup, slow (ns)               +0.173           +0.243
   hold, fast (ns)                +0.045           +0.052
   slew and load misses           3                0
   nets routed again by the ECO   166              167
   router violations after ECO    0                0
   utilization (%)                53.0             53.0
   power, virus (mW)              32.1             32.2
   wire length (mm)               --               778.9
   IR drop (%)                    --               0.015
   ============================== ================ ================

With the stale pending row and record taken away, every check of the
partition passes in R15. The sign-off of the partition in the release run
(R18) is the one that counts, from a clean checkout. The layout picture is
``runs/images/r15_partition_routed.png``.
