.. ==============================================================
.. r12-partition-outline.rst  partition on its routed-area outline
.. ==============================================================

=============================================
Run R12: partition on its routed-area outline
=============================================

1 Scope
=======

Run R12 takes the partition from the floorplan to GDS on a new outline
(``make partition-final``, eight threads, about 35 minutes), and a whole
sign-off run follows (``signoff run signoff/raster_partition.toml -j 4``,
16 minutes).

2 Causes and fixes
==================

* Outline. R9 sized the core for 53% of the synthesized area, and the
  routed cells then filled 55.5%. The floorplan now scales the synthesized
  area by the measured growth of 1.33 (plan, section 7.1), which gives
  2,200 x 1,111.32 um, 2,444,904 um2, inside the specification's range of
  2,410,000 to 2,490,000 um2.
* Over-long net of R9. Its route grew from 176 fF before the ECO to 438 fF
  after it in the flow's own extraction. The ECO had buffered 26 slow
  register clock pins in the crowded band between the banks, and the
  legalizer then moved their neighbours, so 605 nets were routed again
  there. Slow clock pins now get their buffer before detailed routing, on
  global-route parasitics , and the ECO locks every unchanged cell
  around legalization. The ECO found no slow clock pin and routed 166 nets
  again, and the net is within its limits.
* GDS beyond the outline. The cells' NWell and pSD reach 0.24 um beyond a
  row end, and the rows began at the die edge. The rows now stop one site
  inside the east and west edges. The GDS spans exactly 2,200 x 1,111.32 um
  (read with KLayout).

The route stage first stopped with a floating-point fault in the
legalizer (``dpl::Opendp::pointOffMacro`` inside ``insert_buffer``),
because no detailed placement had run in that session. One
``detailed_placement`` ahead of the clock pin buffers set it up.

3 Result
========

.. code-block:: text

   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank3.u_sram.u_macro/A_BIST_ADDR[3] 0.7374 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_control.decay_shift_register[0]$_DFF_PN0_/Q 305.3 fF (at most 300)
   FAIL  record       20 of 22 items passed
         fail die_area_um2: 2.4449e+06, recorded as 2.3351e+06 (within 4.67e+04)
   SIGNOFF FAIL raster_partition (not signed off): 28 passed; failed: record; open: electrical

Every other check passes, DRC, LVS, IR, gate-level runs and mutants among
them. ``record`` fails only because ``runs/signoff.csv`` still holds the R9
outline. The figures before and after are given in the following table.

.. table:: Partition R9 and R12 (sign-off extraction)

   ============================= ================= =================
   Figure                        R9                R12
   ============================= ================= =================
   outline                       2,160 x 1,081.08  2,200 x 1,111.32
   utilization of the core       55.5%             53.0%
   setup, slow                   +0.230 ns         +0.173 ns
   hold, fast                    +0.022 ns         +0.045 ns
   nets routed again by the ECO  605               166
   worst signal slew             3.355 ns          0.737 ns (bank pin)
   power                         32.3 mW           32.1 mW
   ============================= ================= =================

4 Diagnosis of the new misses
=============================

The BIST address bit 3 net of bank 3 is driven by a ``sg13g2_buf_1``
(``wire5822``) that repair strung after placement as a repeater, with the
two bank pins beside it and a ``sg13g2_buf_2`` 260 um away. The flow's own
final report already showed 0.67 ns against 0.60 ns. The smallest buffer
is now barred from repair after placement, as it is at the top, and the
ECO's slew and load margins are 30% in place of 20%, because sign-off's
slow extraction reads this register output at 305 fF where the flow's
margin of 20% left it. Run R13 carries both.
