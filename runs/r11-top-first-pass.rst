.. ==============================================================
.. r11-top-first-pass.rst  top to GDS and a whole sign-off run
.. ==============================================================

=============================================
Run R11: top to GDS and a whole sign-off run
=============================================

1 Scope
=======

Run R11 takes the top from synthesis to GDS on the views of the routed
partition of run R9 (``make top-final VIEWS_FROM=final``, eight threads),
with the changes that run R10 called for, and runs the sign-off command
whole on it (``signoff run signoff/rasterizer.toml -j 8 --record``). The
ECO stage stopped on seven router shorts, and the final stage read the
database that it saved (``TOP_FINAL_INPUT=build/rasterizer/eco_violations.odb``),
so that the sign-off run shows them.

2 Stages
========

The clock wire estimate on Metal4 brought the tree stage close to the
routed result. The port registers that R10 found 0.78 ns early are now
within 0.26 ns of the mean once routed, and no register is early at the
ECO stage.

.. code-block:: text

   tree stage     slow  setup   0.125  hold   0.061    fast  hold   0.048
   global route   slow  setup   0.072  hold   0.107    fast  hold   0.050   after repair
   routed         slow  setup  -0.588  hold   0.050    fast  hold  -0.139   39 slew, 41 load misses
   final          slow  setup  -0.457  hold   0.063    fast  hold  -0.049   after the ECO

.. table:: Port register arrival against the mean, routed, slow corner (ns)

   ======================================= ============ ============
   Registers                               R10          R11
   ======================================= ============ ============
   readout output slice (130)              -0.78 to -0.40  -0.25 to +0.26
   ``rst_smp_n`` synchroniser              -0.77        -0.24
   sample and trigger registers (65)       +0.07 to +0.88  0.00 to +0.47
   AHB registers (65, ``hclk``)            -0.04 to +0.49  -0.08 to +0.45
   ======================================= ============ ============

Detailed routing ended without violations in 15 minutes. The ECO stage
sized up the buffers above 18 late sample registers, buffered one clock
pin, repaired 39 slew and 41 load misses, and rerouted 1,059 nets. The
router stalled at two shorts after 64 iterations, and two rounds of
rerouting the nets involved left seven, all on Metal5 over capture RAM2
and all with ``net3629``, a buffered net that the slew repair stretched
from the half-0 pin channel (x = 301 um) to the half-1 pin channel (x =
726 to 752 um). Metal5 is the only free layer for horizontal runs over the
RAMs.

3 Sign-off
==========

The whole run gave ``SIGNOFF FAIL``: 20 checks pass, seven are open in
``signoff/pending`` and three failed outside it. The figures are given in
the following table (ns, the command's own extraction).

.. table:: Top R11, sign-off figures

   ================================ ===================================
   Figure                           Value
   ================================ ===================================
   setup, slow corner               -0.807 (func, mbist; 137 endpoints)
   hold                             -0.053 (func, fast; one endpoint),
                                    -0.194 (shift, slow; seven)
   clock latency, port skew         4.31, 0.429
   worst clock pin slew, typical    118.5 ps
   standard-cell area               395,514 um2, 22,039 placed cells
   cells of both levels             44,656
   power at virus activity          151.2 mW (partitions 4 x 32.3 mW)
   IR drop at virus power, top      0.104% (VDD), 0.100% (VSS)
   router violations                5 shorts on Metal5
   gate-level runs, mutants         24 of 24, passed
   ================================ ===================================

The checks that pass are lock, design, size, antenna, placement, grid,
parasitics, coverage, bench, corners, constrained, clocks, sdc, macros,
exceptions, gatesim, power, ir, mutants and goals. The open ones and their
causes are as follows.

* ``slack``: every setup miss starts at ``readout_ready``, which fans out
  through buffers to the 130 skid registers at the east end of ``C`` (4.5
  ns of input delay leaves 5.5 ns). Hold misses one merge scan path at the
  fast corner and seven shift paths from ``scan_in``.
* ``electrical``: one net at 3.45 ns slew, and eight read-data pins of
  capture RAM1 at 74 fF against their 64 fF limit.
* ``routing``, ``lvs``: the shorts of section 2.
* ``drc``: the supply taps. Each TopMetal2 tap is 40 um wide, over the 30
  um that needs a slit, and the taps at one sixth and five sixths of the
  width lie off the 5 nm grid. TopVia2 and TopMetal1 break their rules at
  the north-west corner of ``u_partition0`` (x = 960 um).
* ``equiv``: eight partition scan inputs differ from the synthesized
  netlist, because the top's chains are stitched after synthesis.
* ``levels``: the partition's run R9 is OPEN.

The three failures outside the list were new at the first routed top.
``structure`` found 52 unread AHB inputs and 12 constant outputs that are
unused by design, ``crossings`` found the scan path into ``u_partition0``
entering from ``u_reset_sync_tck.stage2`` where the entry named another
flop, and ``rtl`` could not decide 35 registers and two outputs beside the
eight partition scan inputs. The configuration now lists the AHB signals
under ``[[allow]]`` and names the scan path by its end, and a run of those
two checks alone on the same layout follows in section 4. ``rtl`` is
listed in ``signoff/pending``.

4 Configuration fixes and own checks
====================================

With the ``[[allow]]`` and ``[[crossing]]`` entries above, a run of
``--only structure,crossings`` on the same layout passes both (7 of 7 and
14 of 14). The project's own checks ran on the outputs of both whole runs
(R9 and R11), with the following results.

.. table:: Own checks on R9 and R11

   ================================ ======== =====================================================
   Check                            Result   Figures
   ================================ ======== =====================================================
   ``make flat-ir``                 pass     0.646% (VDD), 0.607% (VSS) at 1.25 x virus power, limit 2%
   ``make final-targets``           pass     outline, channels, keep-out, taps, pin sides
   ``make scan-sim-final-top``      pass     8 of 8 top chains and 2 of 2 partition chains
   ``make flat-timing``             fail     see below
   ================================ ======== =====================================================

Flat timing fails in every mode. In the functional and BIST modes setup
is -0.983 ns on the ``readout_ready`` paths and hold -0.053 ns, as at the
top. In shift and capture, ``test_mode`` routes ``rst_smp_n`` past the
reset synchronizers into every partition register, and that path misses
its 10 ns bound by 3.84 ns at the slow corner (2,137 ns in all), a path
that the top alone times only to the partition pin. The port registers of
``u_partition3`` sit up to 0.329 ns from the mean of all copies, against
the script's 0.30 ns.

5 Next
======

* Register ``readout_ready`` at its pin, or give its skid select a
  shallower fan-out, for the setup misses.
* Keep the ECO's slew buffers out of the half-0 to half-1 Metal5 runs over
  the RAMs, and route the stretched net again.
* Draw the supply taps on the 5 nm grid with slits, and mend the TopVia2
  stack at the north-west corner of ``u_partition0``.
* Bound the test-mode reset bypass in the partition, or hold ``rst_smp_n``
  static in shift and capture with a reason.
* Name the partitions' scan inputs for the equivalence checks.
