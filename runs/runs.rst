.. ==============================================================
.. runs.rst  table of implementation runs
.. ==============================================================

======================
Carnedd-RAW runs
======================

Every run that decided something is listed in the following table. Slack
figures are in ns, setup at the slow corner and hold at the fast corner in
the func mode, and area is the standard-cell area of the level's own cells.
A dash marks a figure that the stage reached does not give.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 22 8 8 8 9 8 15

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - raster_partition
     - placed, ideal clocks
     - +0.630
     - 0
     - -0.482
     - --
     - --
     - 204,758
   * - R1
     - rasterizer
     - placed, ideal clocks
     - +0.036
     - 0
     - -0.660
     - --
     - --
     - 345,300
   * - R4
     - raster_partition
     - global route, detailed route stopped at 2 violations
     - +0.076
     - 0
     - +0.022
     - 0
     - 2 (router)
     - --

   * - R5
     - raster_partition
     - GDS and a whole sign-off run (OPEN: 26 passed, 2 open)
     - +0.223
     - 0
     - +0.054
     - 0
     - 0
     - 234,215
   * - R6
     - rasterizer
     - clock tree; global route stopped on overflow
     - -0.371
     - -2.06
     - -0.013
     - about 10,700
     - --
     - --
   * - R7
     - rasterizer
     - whole sign-off run without a routed layout
     - --
     - --
     - --
     - --
     - --
     - --
   * - R8
     - rasterizer
     - global route without overflow; repair at global route stopped
     - +0.085
     - 0
     - +0.052
     - 0
     - --
     - --
   * - R9
     - raster_partition
     - GDS and a whole sign-off run (OPEN: 27 passed, 1 open)
     - +0.230
     - 0
     - +0.022
     - 0
     - 0
     - 230,940
   * - R10
     - rasterizer
     - GDS on R5's views, trial; ECO degraded setup
     - -1.442
     - -86.2
     - -0.129
     - 0
     - 0
     - --
   * - R11
     - rasterizer
     - GDS and a whole sign-off run (FAIL: 20 passed, 7 open, 3 failed)
     - -0.807
     - -47.5
     - -0.053
     - 0
     - 5 shorts
     - 395,514

   * - R12
     - raster_partition
     - GDS, whole sign-off run
     - +0.173
     - 0
     - +0.045
     - 0
     - 0
     - 229,920
   * - R13
     - raster_partition
     - ECO stopped, five shorts on one net
     - -
     - -
     - -
     - 0
     - 5 shorts
     - -
   * - R14
     - rasterizer
     - ECO routed clean, stopped at the supply join
     - +0.124
     - 0
     - +0.022
     - 0
     - 0
     - -
   * - R15
     - raster_partition
     - whole sign-off run, chains reordered
     - +0.243
     - 0
     - +0.052
     - 0
     - 0
     - 230,102
   * - R16
     - rasterizer
     - ECO and whole sign-off run on R12 views
     - -0.499
     - -16.36
     - -0.033
     - 0
     - --
     - --
   * - R17
     - rasterizer
     - ECO on scaled parasitics, final stage
     - -0.024
     - -0.024
     - +0.024
     - 0
     - --
     - --
   * - R18
     - raster_partition
     - clean make signoff, SIGNOFF PASS
     - +0.231
     - 0
     - +0.055
     - 0
     - 0
     - 230,035
   * - R18
     - rasterizer
     - clean make signoff, SIGNOFF FAIL
     - -0.100
     - -0.239
     - -0.012
     - 0
     - 0
     - 403,314
   * - R19
     - rasterizer
     - second ECO round on R18, final stage
     - +0.178
     - 0
     - +0.080
     - 0
     - --
     - --
   * - R20
     - raster_partition
     - release run, SIGNOFF PASS
     - +0.299
     - 0
     - +0.055
     - 0
     - 0
     - 230,031
   * - R20
     - rasterizer
     - release run, SIGNOFF FAIL on clocks
     - +0.115
     - 0
     - +0.072
     - 0
     - 0
     - 404,546
   * - R21
     - rasterizer
     - ECO with midway latencies on R20's routed top, clocks, slack and electrical pass
     - +0.123
     - 0
     - +0.072
     - 0
     - 0
     - --
   * - R22
     - raster_partition
     - release run, SIGNOFF PASS
     - +0.299
     - 0
     - +0.055
     - 0
     - 0
     - 230,031
   * - R22
     - rasterizer
     - release run, SIGNOFF PASS
     - +0.123
     - 0
     - +0.072
     - 0
     - 0
     - 404,693
   * - R23
     - raster_partition
     - clean run, SIGNOFF PASS
     - +0.277
     - 0
     - +0.049
     - 0
     - 0
     - 220,079
   * - R23
     - rasterizer
     - clean run, final stage, stopped
     - -0.095
     - -0.225
     - +0.080
     - 0
     - 0
     - -
   * - R24
     - rasterizer
     - R23's build, top from the ECO on, SIGNOFF FAIL (electrical)
     - +0.064
     - 0
     - +0.059
     - 0
     - 0
     - 386,115
   * - R25
     - raster_partition
     - R24's placement, new tree and eco stages, final stage
     - +0.394
     - 0
     - +0.058
     - 0
     - 0
     - -
   * - R26
     - raster_partition
     - trial, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R26
     - rasterizer
     - trial, SIGNOFF PASS
     - +0.144
     - 0
     - +0.070
     - 0
     - 0
     - 386,239
   * - R27
     - raster_partition
     - clean run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R27
     - rasterizer
     - clean run, SIGNOFF PASS
     - +0.144
     - 0
     - +0.070
     - 0
     - 0
     - 386,239
   * - R28
     - raster_partition
     - trial on R27's base, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R28
     - rasterizer
     - trial ECO, fourth top, FAIL (slack, electrical)
     - -14.736
     - \-
     - +0.074
     - 0
     - 0
     - \-
   * - R33
     - raster_partition
     - release run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R33
     - rasterizer
     - release run, ECO, FAIL (antenna)
     - +0.145
     - 0
     - +0.080
     - 0
     - 0
     - 395,679
   * - R34
     - raster_partition
     - continuation of R33, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R34
     - rasterizer
     - continuation of R33, SIGNOFF PASS
     - +0.146
     - 0
     - +0.081
     - 0
     - 0
     - 395,701
   * - R36
     - raster_partition
     - release run, SIGNOFF PASS
     - +0.368
     - 0
     - +0.046
     - 0
     - 0
     - 219,711
   * - R36
     - rasterizer
     - release run, new layout, SIGNOFF PASS
     - +0.109
     - 0
     - +0.081
     - 0
     - 0
     - 389,642
   * - R38
     - raster_partition
     - release 1.5's partition rebuilt to GDS, strict antenna reading FAIL
     - --
     - --
     - --
     - 0
     - --
     - --
   * - R39
     - raster_partition
     - release run, diodes at the bank pins, SIGNOFF PASS
     - +0.370
     - 0
     - +0.030
     - 0
     - 0
     - 226,711
   * - R39
     - rasterizer
     - release run, diodes at the macro pins, SIGNOFF PASS
     - +0.086
     - 0
     - +0.081
     - 0
     - 0
     - 394,380
   * - R40
     - raster_partition
     - release run from an empty build, SIGNOFF PASS, layout equal to R39's
     - +0.370
     - 0
     - +0.030
     - 0
     - 0
     - 226,711
   * - R40
     - rasterizer
     - release run, second routing session of the first ECO round, SIGNOFF PASS
     - +0.226
     - 0
     - +0.065
     - 0
     - 0
     - 394,558

R40's, R39's and R36's figures come from the sign-off command's own
extraction (records of R40, R39 and R36); R38 ran no sign-off.
R33's and R34's figures come from the sign-off command's own extraction
(record of R33; R31 and R35 ran no sign-off). R32 was a release run
stopped during the base (record of R31). R28's figures come from the sign-off command's own extraction, its top's
from the whole sign-off run of its fourth top (record, section 3.3). R29
and R30 were release runs stopped during the base (record, section 1).
R5, R9, R11, R12, R15, R16, R18, R20, R21, R22, R24, R26, R27 and R23's partition figures come from the sign-off command's own extraction,
R25's from the flow's final stage,
R23's top figures from the flow's final stage,
R17's and R19's from the flow's final stage on parasitics scaled as sign-off's (R16's hold
figure is the shift mode's, its func hold passed),
R14's from its global route (the readout_ready budget 0.6 ns tighter),
and R10's from the flow's final stage.
``runs/signoff.csv`` holds the main figures of both levels as R40's
``signoff run --record`` wrote them. R6 and R8 figures are
from the clock-tree stage on estimated parasitics.

Records:

* ``r1-trial-placement.rst``: the first placement of both levels, the
  bench and its mutants, and the flat IR estimate.
* ``r12-partition-outline.rst``: the partition on its routed-area outline.
* ``r13-partition-eco-short.rst``: the partition ECO stopped on one scan
  branch over bank 3.
* ``r14-top-new-outline.rst``: the top on the new outline, stopped after
  its ECO's routing.
* ``r15-partition-scan-order.rst``: the partition with its scan chains
  ordered again from the placed flops, and its whole sign-off run.
* ``r16-top-eco-trials.rst``: two top ECO trials on the routed R14 top,
  the first with a whole sign-off run, the second on scaled parasitics.
* ``r18-clean-signoff.rst``: the first ``make signoff`` from a clean
  checkout, with the partition signed off and the second ECO round (R19).
* ``r20-release.rst``: the release run of release 1.0, from a clean
  checkout.
* ``r22-release.rst``: the cause of R20's port skew, the ECO trial on
  R20's top (R21) and the release run of release 1.1 (R22).
* ``r23-release.rst``: the changes of release 1.2, the clean run R23 and
  its continuation R24.
* ``r25-release.rst``: the causes of R24's misses and the trials of R25,
  the trial build R26 and the release run of release 1.3 (R27).
* ``r28-eco.rst``: the functional ECO of the 32-bit ``HOLDOFF`` on a copy
  of R27's build, the base rebuild, and the stopped release runs R29 and
  R30.
* ``r31-eco-trials.rst``: trials of the ECO's routing window and repair
  rounds on R28's copy of R27's build, stage by stage, and the stopped
  release run R32.
* ``r33-release.rst``: the release run R33 of release 1.4, its
  continuation R34 with the antenna stage, and R35, which built the
  hand-off views and compared the top LEF.
* ``r36-release.rst``: the release run R36 of release 1.5, a new layout
  of both levels, with the scan and global-route faults of its build,
  the partition's ``scan_en`` budget and the power virus.
* ``r38-antenna.rst``: the strict antenna reading of release 1.5's
  partition (R38), the diodes at the macro pins, the two stopped attempts
  at the top's route stage and the release run R39 of release 1.6.
* ``r40-clean-run.rst``: the release run R40 of release 1.7 from an empty
  ``build/``, the top's placement that did not repeat R39's, and the
  ECO round's shorts that a second routing session cleared.
* ``r2-bench-mutants.rst``: the bench strengthened against the survivors of
  R1, with the mutant and coverage figures.
* ``r3-own-simulations.rst``: the four-state simulation of the RTL and the
  scan shift simulation of both placed netlists.
* ``r4-partition-route-trial.rst``: the partition's first clock tree and
  routing, stopped in detailed routing.
* ``r5-partition-first-pass.rst``: the partition from synthesis to GDS, the
  clock-tree, routing and repair fixes that two trial sign-off runs called
  for, and the whole sign-off run.
* ``r6-top-tree-global-route.rst``: the top's clock tree and the global
  route that overflows over the capture RAMs and at the east end of C.
* ``r7-top-whole-run.rst``: the first whole sign-off run of the top, without
  a routed layout.
* ``r8-top-upright-rams.rst``: the capture RAMs stood upright and the top's
  route reserves lowered, which clears the global-route overflow.
* ``r9-partition-second-pass.rst``: the partition with the clock-pin and
  macro-pin fixes, the over-long net that the ECO left, and its whole
  sign-off run.
* ``r10-top-routed-trial.rst``: the first routed top, the cause of R8's
  stop, and the port-register skew of the routed tree.
* ``r11-top-first-pass.rst``: the top to GDS, its whole sign-off run and
  the project's own checks on both levels.
