.. ==============================================================
.. r9-partition-second-pass.rst  partition clock and slew fixes
.. ==============================================================

=============================================
Run R9: partition clock and slew fixes
=============================================

1 Scope
=======

Run R9 takes the partition from the floorplan to GDS again with the two
fixes that R5 called for (``make partition-final``, eight threads), and
tried a second repair round on extracted parasitics for the slew misses
that the first round's own routing made (four threads). Its views are the
ones that the top of run R11 was built on.

2 Causes and fixes
==================

* Bank macro clock pins. R5 buffered far clock sinks from the macro's
  origin, 385 um from the clock pin, which gave ``B_CLK`` 0.708 ns against
  0.595 ns. The far-sink buffers now go beside each register's clock pin
  and leave the macros out (98 registers).
* Register clock pins. One leaf net of the queue reached 156.6 ps at the
  typical corner. The ECO stage now gives every register clock pin over
  170 ps at the slow corner (about 134 ps at the typical corner) a buffer
  beside it. It found 26, and rerouted 605 nets. The router took 22
  iterations and 1 h 40 min to clear them (R5: 424 nets, 7 iterations),
  since the buffers sit in the crowded band between the banks.
* Signal slew. After that rerouting one net (``_08714_/Y``) carried
  507 fF against 300 fF, and seven pins were over the slew limit at the
  slow corner, the worst at 3.36 ns against 2.51 ns. Its six loads span
  about 290 x 120 um, so the route is about six times the span. A
  separate stage that repaired slew and load only, on the extracted ECO
  database, inserted 12 buffers on eight other nets, rerouted 78 nets in
  40 minutes and left this net as it was. That stage was taken out again,
  and the final stage reads the first ECO round, which reproduced the
  final database and views byte for byte.

3 Result
========

A sign-off run of the clock, slack and electrical checks on the first
ECO round's GDS (``--only electrical,clocks,slack``) gave the following.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   OPEN  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst place4405/A 3.355 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _08714_/Y 506.5 fF (at most 300)
   FAIL  clocks       15 of 16 items passed
         fail pending/*: nothing fails under the pending row raster_partition:clocks: remove the row
   figures: setup_slack_ns=0.22984 hold_slack_ns=0.022217

The clock pin slew and the macro pin slews are met. The figures before
and after are given in the following table (ns, sign-off extraction).

.. table:: Partition R5 and R9

   ================================ ============== ==============
   Figure                           R5             R9, first ECO
   ================================ ============== ==============
   setup, slow corner               +0.223         +0.230
   hold, fast corner                +0.054         +0.022
   worst macro pin slew, slow       0.708          met
   worst clock pin slew, typical    156.6 ps       met
   signal pins over slew, slow      0              7 (one net)
   ================================ ============== ==============

Hold fell from +0.054 to +0.022 ns, because the clock-pin buffers move
the latest leaves by about 60 ps.

4 Whole sign-off run
====================

The whole run on the same GDS (``signoff run signoff/raster_partition.toml
-j 6 --record``) gave ``SIGNOFF OPEN``: 27 checks pass, and only
``electrical`` is open, on the one net above. ``runs/signoff.csv`` holds its
figures as ``--record`` wrote them.

.. table:: Partition R9, sign-off figures

   ================================ ===================================
   Figure                           Value
   ================================ ===================================
   setup, slow corner               +0.230 ns
   hold, fast corner                +0.022 ns
   clock latency, port skew         2.42 ns, 0.279 ns
   worst clock pin slew, typical    123.5 ps
   standard-cell area               230,940 um2, 12,694 placed cells
   utilization                      55.5%
   power at virus activity          32.3 mW
   DRC (kit deck), LVS              0, passed
   IR drop at virus power           0.016% (VDD), 0.012% (VSS), limit 0.4%
   gate-level runs, mutants         24 of 24, 96.7% and 95%
   ================================ ===================================

What remains is the one over-long net. A fix would reroute it alone, or
buffer it by hand, as a scripted ECO on the routed database.
