.. ==============================================================
.. r13-partition-eco-short.rst  partition ECO stopped on one net
.. ==============================================================

=============================================
Run R13: partition ECO stopped on one net
=============================================

1 Scope
=======

Run R13 rebuilds the partition from the clock tree with the two fixes
that R12 called for: ``sg13g2_buf_1`` barred from repair after placement,
and slew and load margins of 30% in the ECO. It stopped in the ECO stage
three times on the same net, and no final database was written. The top
of run R14 therefore reads the views of R12.

2 What the tool reported
========================

.. code-block:: text

   eco: 219 nets to route again
   violation type: Short
       srcs: net:VSS net:net5821
       bbox = (1619.9000, 371.0000) - (1620.1000, 373.0000) on Layer Metal5
   violation type: Short
       srcs: net:u_drain_engine.buffer_word\[3\]\[25\] net:net5821
       bbox = (1617.1600, 48.3200) - (1618.8000, 365.8000) on Layer TopMetal1
   Error: eco.tcl, 196 the rerouted partition keeps 5 routing violations

3 Diagnosis
===========

``net5821`` is driven by ``fanout5825``, a buffer that the ECO's slew and
load repair placed in the band between the banks at (1,592, 472) um. It
drives six gates beside it and the scan input of
``u_drain_slice.spare_valid`` in the south-east corner at (2,010, 45) um,
about 850 um away along the route. The router takes it south on
TopMetal1 over bank 3, over another net's TopMetal1 wire, and drops to
Metal5 against the bank's north edge at x = 1,620 um, across four Metal5
straps of the bank grid. Its last iterations left five shorts, the same
in each attempt.

The stage was changed twice. A first retry routed the nets named in the
report again, but found only ``net5821``, because the other net's name is
stored with its escapes. A second one found both. Both left the same
five shorts, since the global route of the net takes the same path over
the bank each time.

4 What follows
==============

The cause is a long scan branch on a functional net in the crowded band,
not the router's iteration count. Two fixes are open and were not run in
this session: the scan stitcher keeping each hop within a region (the
drain corner holds its own flops), and a TopMetal1 signal blockage over
the banks so that no route drops through the bank grid at a bank edge.
Either needs the partition from placement again (about 40 minutes) and
the top after it.

.. table:: Partition R12 and R13

   ============================= ================= =================
   Figure                        R12               R13
   ============================= ================= =================
   nets routed again by the ECO  166               219
   router violations after ECO   0                 5 (one net)
   final database                written           not written
   ============================= ================= =================
